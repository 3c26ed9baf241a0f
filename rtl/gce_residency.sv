// Residency tracker: window tile IDs, slot table, stall, victim choice, requests and prefetch.
module gce_residency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        coord_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0] coord_line,     // bits 30:29 and 1:0 unused
  input  logic [21:0] coord_sample,   // bits 1:0 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  coord_band,
  input  logic        coord_first,
  input  logic        coord_last,

  output logic        pipe_enable,
  input  logic        out_almost_full,

  output logic        desc_valid,
  output logic [4:0]  desc_line,
  output logic [4:0]  desc_sample,
  output logic [11:0] desc_slot,
  output logic [5:0]  desc_px,
  output logic [5:0]  desc_py,
  output logic [1:0]  desc_band,
  output logic        desc_first,
  output logic        desc_last,

  output logic [31:0] req_data,
  output logic        req_valid,
  input  logic        req_ready,

  input  logic [7:0]  fill_slot_resident,
  input  logic [7:0]  fill_slot_free,
  input  logic [7:0]  fill_slot_barred,

  input  logic        next_fp_valid,
  input  logic [1:0]  next_fp_band,
  input  logic [15:0] next_fp_line_min,
  input  logic [15:0] next_fp_line_max,
  input  logic [8:0]  next_fp_sample_min,
  input  logic [8:0]  next_fp_sample_max,
  input  logic        cur_fp_valid,
  input  logic [1:0]  cur_fp_band,
  input  logic [15:0] cur_fp_line_min,
  input  logic [15:0] cur_fp_line_max,
  input  logic [8:0]  cur_fp_sample_min,
  input  logic [8:0]  cur_fp_sample_max,

  input  logic        cfg_prefetch,
  input  logic [15:0] cfg_overdue_limit,

  input  logic        bist_drain,
  input  logic        bist_clear,

  output logic [15:0] slot_state,
  output logic        core_busy,
  output logic        idle,
  output logic        ev_overdue,
  output logic        ev_no_victim
);

  localparam int SLOTS = 8;

  // A tile ID is {band[1:0], line tile[15:0], sample tile[8:0]}
  function automatic logic [26:0] tile_id(logic [1:0] band, logic [15:0] line_tile, logic [8:0] sample_tile);
    return {band, line_tile, sample_tile};
  endfunction

  function automatic logic in_footprint(logic [26:0] id, logic valid, logic [1:0] band,
                                        logic [15:0] line_min, logic [15:0] line_max,
                                        logic [8:0] sample_min, logic [8:0] sample_max);
    logic line_above;
    logic line_below;
    logic line_in;
    line_above = id[24:9] >= line_min;
    line_below = id[24:9] <= line_max;
    // The line range may wrap at 2^16
    line_in = (line_max < line_min) ? (line_above || line_below) : (line_above && line_below);
    return valid && id[26:25] == band && line_in && id[8:0] >= sample_min && id[8:0] <= sample_max;
  endfunction

  // SLOT TABLE
  logic [SLOTS-1:0]        slot_pending;
  logic [SLOTS-1:0]        slot_resident;
  logic [SLOTS-1:0]        slot_barred;
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0][26:0]  slot_tag;

  assign slot_free = ~(slot_pending | slot_resident | slot_barred);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[2*s +: 2] = {slot_resident[s] | slot_barred[s], slot_pending[s] | slot_barred[s]};
    end
  end

  // ISSUE SIGNALS
  // Declared here because the window, the pins and the slot table all see them.
  logic [SLOTS-1:0] issue_slot;     // one-hot slot that turns PENDING at this edge
  logic [26:0]      issue_tile;
  logic             issue;
  logic             fix_q;          // the edge after an issue: tag column of the window is redone

  // COORDINATE TO WINDOW
  // The window spans L0 = line - 1 to line + 2. Line tiles are kept modulo
  // 2^16, so line bits above 20 are not needed.
  logic [20:0]      line_origin;
  logic [13:0]      sample_origin;
  logic [1:0][15:0] coord_line_tile;
  logic [1:0][8:0]  coord_sample_tile;

  assign line_origin = coord_line[28:8] - 21'd1;
  assign sample_origin = coord_sample[21:8] - 14'd1;
  assign coord_line_tile[0] = line_origin[20:5];
  assign coord_line_tile[1] = coord_line[28:13] + 16'(coord_line[12:8] >= 5'd30);
  assign coord_sample_tile[0] = sample_origin[13:5];
  assign coord_sample_tile[1] = coord_sample[21:13] + 9'(coord_sample[12:8] >= 5'd30);

  // Tags are compared once per line tile, sample tile and band, and the four
  // window tiles are formed from those.
  logic [3:0][SLOTS-1:0] coord_match;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        coord_match[k][s] = slot_tag[s][26:25] == coord_band
                          && slot_tag[s][24:9] == coord_line_tile[k / 2]
                          && slot_tag[s][8:0] == coord_sample_tile[k % 2];
      end
    end
  end

  // P1 WINDOW REGISTER
  logic            window_clk;
  logic            window_valid;
  logic [4:0]      window_line;        // L0 mod 32
  logic [4:0]      window_sample;      // S0 mod 32
  logic [5:0]      window_py;
  logic [5:0]      window_px;
  logic [1:0]      window_band;
  logic            window_first;
  logic            window_last;
  logic [1:0][15:0] window_line_tile;
  logic [1:0][8:0]  window_sample_tile;

  gce_icg u_icg_window (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= coord_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    window_line <= line_origin[4:0];
    window_sample <= sample_origin[4:0];
    window_py <= coord_line[7:2];
    window_px <= coord_sample[7:2];
    window_band <= coord_band;
    window_first <= coord_first;
    window_last <= coord_last;
    window_line_tile <= coord_line_tile;
    window_sample_tile <= coord_sample_tile;
  end

  logic [3:0][26:0] window_tile;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_tile[k] = tile_id(window_band, window_line_tile[k / 2], window_sample_tile[k % 2]);
    end
  end

  // WINDOW MATCH VECTORS
  // Bit s of window_match[k] is 1 when slot s carries the tag of window tile
  // k. The vectors are loaded with the window, and after an issue the column
  // of the issued slot is compared again against the new tag, because the
  // window may have been loaded against the old one.
  logic                  match_clk;
  logic [3:0][SLOTS-1:0] window_match;
  logic [2:0]            req_slot;
  logic [26:0]           req_tile;
  logic [3:0][SLOTS-1:0] window_match_fixed;

  gce_icg u_icg_match (
    .clk         (clk),
    .enable      (pipe_enable | fix_q),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_comb begin
    window_match_fixed = window_match;
    for (int k = 0; k < 4; k++) begin
      window_match_fixed[k][req_slot] = window_tile[k] == req_tile;
    end
  end

  always_ff @(posedge match_clk) begin
    if (pipe_enable) begin
      window_match <= coord_match;
    end else begin
      window_match <= window_match_fixed;
    end
  end

  // CHECK AND STALL
  // The stall is kept to an AND-OR of registered bits, because it drives the
  // clock gate enables and the macro B_REN pins across the die.
  logic [3:0][SLOTS-1:0] window_hit;
  logic [3:0]            tile_resident;
  logic                  window_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_hit[k] = window_match[k] & slot_resident;
      tile_resident[k] = |window_hit[k];
    end
  end

  assign window_ready = &tile_resident;
  assign pipe_enable = !out_almost_full && (!window_valid || window_ready);

  // DESCRIPTOR
  logic             desc_clk;
  logic [SLOTS-1:0] window_uses;
  logic [11:0]      window_slot;

  always_comb begin
    window_uses = '0;
    for (int k = 0; k < 4; k++) begin
      window_uses = window_uses | window_hit[k];
    end
  end

  always_comb begin
    window_slot = '0;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (window_hit[k][s]) begin
          window_slot[3*k +: 3] = window_slot[3*k +: 3] | 3'(s);
        end
      end
    end
  end

  gce_icg u_icg_desc (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= window_valid;
    end
  end

  always_ff @(posedge desc_clk) begin
    desc_line <= window_line;
    desc_sample <= window_sample;
    desc_slot <= window_slot;
    desc_px <= window_px;
    desc_py <= window_py;
    desc_band <= window_band;
    desc_first <= window_first;
    desc_last <= window_last;
  end

  // PINS
  // A slot is pinned while a window between the descriptor and the read
  // data register reads it, kept as one slot vector per stage that moves
  // with the pipe. The window in P1 protects the slots whose tags it names.
  logic             pin_clk;
  logic [SLOTS-1:0] pin_desc;
  logic [SLOTS-1:0] pin_address;
  logic [SLOTS-1:0] pin_read;
  logic             data_valid;      // window in the read data register, edge 5
  logic [SLOTS-1:0] window_names;
  logic [SLOTS-1:0] pinned;

  gce_icg u_icg_pins (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_desc <= '0;
      pin_address <= '0;
      pin_read <= '0;
      data_valid <= 1'b0;
    end else begin
      pin_desc <= window_valid ? window_uses : '0;
      pin_address <= pin_desc;
      pin_read <= pin_address;
      data_valid <= |pin_read;
    end
  end

  always_comb begin
    window_names = '0;
    for (int k = 0; k < 4; k++) begin
      window_names = window_names | window_match[k];
    end
    if (!window_valid) begin
      window_names = '0;
    end
  end

  assign pinned = pin_desc | pin_address | pin_read | window_names;

  // LEAST RECENTLY USED ORDER
  // One bit per slot pair: age[pair(i, j)] is 1 when slot i was used less
  // recently than slot j (i < j). Slots used by a window entering the
  // descriptor, and slots turning RESIDENT, become the most recent. The
  // window's use is taken one edge late from pin_desc, which still pins it.
  function automatic int pair(int i, int j);
    return i * (2 * SLOTS - 1 - i) / 2 + (j - i - 1);
  endfunction

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  logic [PAIRS-1:0]                age;
  logic [SLOTS-1:0][SLOTS-1:0]     older;   // older[i][j]: slot i is older than slot j
  logic                            desc_new;
  logic [SLOTS-1:0]                touched;

  always_comb begin
    older = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        older[i][j] = age[pair(i, j)];
        older[j][i] = !age[pair(i, j)];
      end
    end
  end

  assign touched = (desc_new ? pin_desc : '0) | fill_slot_resident;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_new <= 1'b0;
      age <= '1;
    end else begin
      desc_new <= pipe_enable && window_valid;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (touched[i] && !touched[j]) begin
            age[pair(i, j)] <= 1'b0;
          end else if (touched[j] && !touched[i]) begin
            age[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // FOOTPRINT MEMBERSHIP
  // One slot a cycle is checked against both footprints, so the flags are
  // at most nine cycles old. They steer only the prefetch victim, while the
  // pins alone keep windows safe. The same slot tag also serves the prefetch
  // sweep below, which adds a ninth step to decide.
  logic [3:0]       scan_phase;
  logic [2:0]       scan_slot;
  logic [26:0]      scan_tag;
  logic [SLOTS-1:0] in_current;
  logic [SLOTS-1:0] in_next;

  assign scan_slot = scan_phase[2:0];
  assign scan_tag = slot_tag[scan_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase <= '0;
      in_current <= '0;
      in_next <= '0;
    end else begin
      scan_phase <= scan_phase[3] ? 4'd0 : scan_phase + 4'd1;
      in_current[scan_slot] <= in_footprint(scan_tag, cur_fp_valid, cur_fp_band, cur_fp_line_min,
                                            cur_fp_line_max, cur_fp_sample_min, cur_fp_sample_max);
      in_next[scan_slot] <= in_footprint(scan_tag, next_fp_valid, next_fp_band, next_fp_line_min,
                                         next_fp_line_max, next_fp_sample_min, next_fp_sample_max);
    end
  end

  // VICTIM CHOICE
  // The victims are chosen from the table one edge old and registered. At
  // the issuing edge the chosen slot is checked again: still FREE, or still
  // RESIDENT and not named by the window now in P1.
  logic [SLOTS-1:0] evictable;
  logic [SLOTS-1:0] prefetchable;
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] oldest_evictable;
  logic [SLOTS-1:0] oldest_prefetchable;
  logic [SLOTS-1:0] victim_demand;
  logic [SLOTS-1:0] victim_prefetch;
  logic [SLOTS-1:0] usable;

  assign evictable = slot_resident & ~pinned;
  assign prefetchable = evictable & ~in_current & ~in_next;
  assign free_first = slot_free & (~slot_free + 8'd1);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest_evictable[i] = evictable[i];
      oldest_prefetchable[i] = prefetchable[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          oldest_evictable[i] = oldest_evictable[i] && (!evictable[j] || older[i][j]);
          oldest_prefetchable[i] = oldest_prefetchable[i] && (!prefetchable[j] || older[i][j]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_demand <= '0;
      victim_prefetch <= '0;
    end else begin
      victim_demand <= (slot_free != '0) ? free_first : oldest_evictable;
      victim_prefetch <= (slot_free != '0) ? free_first : oldest_prefetchable;
    end
  end

  assign usable = slot_free | (slot_resident & ~window_names);

  // DEMAND
  // A window tile that no slot holds, PENDING or RESIDENT, is requested.
  logic [3:0]  tile_absent;
  logic        demand_need;
  logic [26:0] demand_tile;
  logic        demand_issue;
  logic        stuck;
  logic        stuck_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tile_absent[k] = window_valid && (window_match[k] & (slot_pending | slot_resident)) == '0;
    end
  end

  assign demand_need = |tile_absent;

  always_comb begin
    demand_tile = window_tile[3];
    for (int k = 2; k >= 0; k--) begin
      if (tile_absent[k]) begin
        demand_tile = window_tile[k];
      end
    end
  end

  assign demand_issue = demand_need && !req_valid && (victim_demand & usable) != '0;

  // Every slot RESIDENT and read by a window that waits behind this miss
  assign stuck = demand_need && slot_resident == '1 && evictable == '0;

  // PREFETCH
  // The next tile's footprint is walked one tile per sweep of nine cycles.
  // The tile is compared with one slot tag a cycle and the result is taken
  // in the ninth. A tile found absent in a sweep without any issue may be
  // requested during the next sweep, until any issue clears it.
  logic        prefetch_active;
  logic        sweep_end;
  logic [2:0]  scan_line_offset;
  logic [2:0]  scan_sample_offset;
  logic [26:0] scan_tile;
  logic        scan_valid;
  logic        scan_found;
  logic        scan_dirty;
  logic        scan_hit;
  logic        scan_absent;
  logic        scan_clean;
  logic        prefetch_ready;
  logic [26:0] prefetch_tile;
  logic        prefetch_issue;

  assign prefetch_active = cfg_prefetch && !bist_drain;
  assign sweep_end = scan_phase[3];
  assign scan_hit = scan_tag == scan_tile && (slot_pending[scan_slot] || slot_resident[scan_slot]);
  assign scan_absent = !scan_found;
  assign scan_clean = !(scan_dirty || issue);

  // Both possible next tiles are formed ahead of the sweep result, which
  // then only selects one, to keep the tag compare off the adders.
  logic [15:0] line_span;
  logic [8:0]  sample_span;
  logic        sample_last;
  logic        line_last;
  logic        scan_advance;
  logic [2:0]  line_offset_step;
  logic [2:0]  sample_offset_step;
  logic [26:0] tile_stay;
  logic [26:0] tile_step;
  logic        valid_stay;
  logic        valid_step;

  assign line_span = next_fp_line_max - next_fp_line_min;
  assign sample_span = next_fp_sample_max - next_fp_sample_min;
  assign sample_last = {6'd0, scan_sample_offset} >= sample_span || scan_sample_offset == 3'd7;
  assign line_last = {13'd0, scan_line_offset} >= line_span || scan_line_offset == 3'd7;
  assign scan_advance = !scan_valid || !scan_absent;

  always_comb begin
    if (sample_last) begin
      sample_offset_step = 3'd0;
      line_offset_step = line_last ? 3'd0 : scan_line_offset + 3'd1;
    end else begin
      sample_offset_step = scan_sample_offset + 3'd1;
      line_offset_step = scan_line_offset;
    end
  end

  assign tile_stay = tile_id(next_fp_band, next_fp_line_min + 16'(scan_line_offset),
                             next_fp_sample_min + 9'(scan_sample_offset));
  assign tile_step = tile_id(next_fp_band, next_fp_line_min + 16'(line_offset_step),
                             next_fp_sample_min + 9'(sample_offset_step));
  assign valid_stay = next_fp_valid
                   && {13'd0, scan_line_offset} <= line_span
                   && {6'd0, scan_sample_offset} <= sample_span;
  assign valid_step = next_fp_valid
                   && {13'd0, line_offset_step} <= line_span
                   && {6'd0, sample_offset_step} <= sample_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_line_offset <= '0;
      scan_sample_offset <= '0;
      scan_valid <= 1'b0;
      scan_found <= 1'b0;
      scan_dirty <= 1'b0;
      prefetch_ready <= 1'b0;
    end else begin
      if (sweep_end) begin
        if (!next_fp_valid) begin
          scan_line_offset <= '0;
          scan_sample_offset <= '0;
        end else if (scan_advance) begin
          scan_line_offset <= line_offset_step;
          scan_sample_offset <= sample_offset_step;
        end
        scan_valid <= scan_advance ? valid_step : valid_stay;
        scan_found <= 1'b0;
        scan_dirty <= 1'b0;
      end else begin
        scan_found <= scan_found || scan_hit;
        scan_dirty <= scan_dirty || issue;
      end
      if (sweep_end) begin
        prefetch_ready <= scan_valid && scan_absent && scan_clean;
      end else if (issue) begin
        prefetch_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_end) begin
      scan_tile <= scan_advance ? tile_step : tile_stay;
      prefetch_tile <= scan_tile;
    end
  end

  assign prefetch_issue = prefetch_ready
                       && prefetch_active
                       && !demand_need
                       && !req_valid
                       && (victim_prefetch & usable) != '0;

  // REQUEST
  assign issue = demand_issue || prefetch_issue;
  assign issue_slot = demand_issue ? victim_demand : prefetch_issue ? victim_prefetch : '0;
  assign issue_tile = demand_issue ? demand_tile : prefetch_tile;

  logic [2:0] issue_number;

  always_comb begin
    issue_number = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_slot[s]) begin
        issue_number = issue_number | 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      fix_q <= 1'b0;
    end else begin
      if (issue) begin
        req_valid <= 1'b1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
      fix_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_slot <= issue_number;
      req_tile <= issue_tile;
    end
  end

  assign req_data = {2'b00, req_slot, req_tile};

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= '0;
      slot_resident <= '0;
      slot_barred <= '0;
    end else if (bist_clear) begin
      slot_pending <= '0;
      slot_resident <= '0;
      slot_barred <= '0;
    end else begin
      slot_pending <= (slot_pending | issue_slot) & ~(fill_slot_resident | fill_slot_free | fill_slot_barred);
      slot_resident <= (slot_resident & ~issue_slot) | fill_slot_resident;
      slot_barred <= (slot_barred | fill_slot_barred) & ~fill_slot_free;
    end
  end

  // Tags are reset although a FREE slot's tag is never used, because the
  // window match vectors are taken from every tag and a four-state
  // simulation would otherwise carry unknown matches into the miss logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tag <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue_slot[s]) begin
          slot_tag[s] <= issue_tile;
        end
      end
    end
  end

  // OVERDUE
  // Each slot counts 256-cycle ticks while PENDING, one slot a cycle in the
  // first eight cycles of every 256, so a slot reports between limit - 1
  // and limit ticks after its request.
  logic [7:0]             cycle_count;
  logic [2:0]             tick_slot;
  logic [SLOTS-1:0][15:0] wait_count;
  logic [SLOTS-1:0]       overdue_seen;
  logic                   tick;
  logic [15:0]            count_next;
  logic                   count_step;
  logic [15:0]            limit_before;
  logic                   overdue;

  assign tick_slot = cycle_count[2:0];
  assign tick = cycle_count[7:3] == 5'd0;
  assign count_next = wait_count[tick_slot] + 16'd1;
  assign count_step = tick && slot_pending[tick_slot] && !overdue_seen[tick_slot];
  // The compare takes limit - 1 from the configuration, which keeps the
  // incrementer off the path into the event.
  assign limit_before = cfg_overdue_limit - 16'd1;
  assign overdue = count_step && cfg_overdue_limit != 16'd0 && wait_count[tick_slot] >= limit_before;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_slot[s]) begin
        wait_count[s] <= '0;
      end else if (count_step && tick_slot == 3'(s)) begin
        wait_count[s] <= count_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      overdue_seen <= '0;
      ev_overdue <= 1'b0;
      ev_no_victim <= 1'b0;
      stuck_q <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      overdue_seen <= (overdue_seen & ~issue_slot) | (overdue ? 8'd1 << tick_slot : 8'd0);
      ev_overdue <= overdue;
      ev_no_victim <= stuck && !stuck_q;
      stuck_q <= stuck;
    end
  end

  // STATUS AND DRAIN
  logic pipe_busy;

  assign pipe_busy = window_valid || desc_valid || pin_address != '0 || pin_read != '0 || data_valid;
  assign core_busy = coord_valid || pipe_busy || slot_pending != '0;
  assign idle = !pipe_busy && slot_pending == '0 && slot_barred == '0 && !req_valid;

  // ASSERTIONS
  for (genvar k = 0; k < 4; k++) begin : g_check
    logic [2:0] slot_number;

    assign slot_number = window_slot[3*k +: 3];

    window_reads_its_tile: assert property (
      @(posedge clk)
      window_valid && pipe_enable |-> slot_resident[slot_number] && slot_tag[slot_number] == window_tile[k]
    );
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    pinned_slot_resident: assert property (
      @(posedge clk)
      (pin_desc[s] || pin_address[s] || pin_read[s]) |-> slot_resident[s]
    );

    victim_not_pinned: assert property (
      @(posedge clk)
      issue_slot[s] |-> slot_free[s] || (slot_resident[s] && !pinned[s])
    );

    request_not_held: assert property (
      @(posedge clk)
      issue && !issue_slot[s] && (slot_pending[s] || slot_resident[s]) |-> slot_tag[s] != issue_tile
    );

    fill_event_pending: assert property (
      @(posedge clk)
      (fill_slot_resident[s] || fill_slot_barred[s]) |-> slot_pending[s]
    );
  end

endmodule
