module icefish_gce_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import gce_tb_pkg::*;

  localparam int LATENCY_BOUND = 21;        // last grid word to first pixel, all tiles resident
  localparam int CONFIG_WAIT_NS = 8 * 20 + 8 * 9 + 40;
  localparam int STALL_LIMIT = 20000;       // core cycles without a pixel while one is due
  localparam int BIST_CYCLE_LIMIT = 8000;
  localparam int OVERDUE_REPORT = 40;       // event register and the status crossing (8 APB and 8 core cycles)

  // CLOCKS
  real  core_period;
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5;
    #1.7;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

  initial begin
    #7.3;
    forever #25.0 tck = ~tck;
  end

  // DUT
  logic        rst_core_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic [31:0] grid_tdata = '0;
  logic        grid_tvalid = 1'b0;
  logic        grid_tlast = 1'b0;
  logic        grid_tready;
  logic [31:0] req_data;
  logic        req_valid;
  logic        req_ready = 1'b0;
  logic [63:0] fill_tdata = '0;
  logic        fill_tvalid = 1'b0;
  logic        fill_tlast = 1'b0;
  logic [2:0]  fill_tid = '0;
  logic        fill_tready;
  logic [15:0] out_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tuser;
  logic [1:0]  out_tdest;
  logic        out_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  icefish_gce dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tlast  (grid_tlast),
    .grid_tready (grid_tready),
    .req_data    (req_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .fill_tdata  (fill_tdata),
    .fill_tvalid (fill_tvalid),
    .fill_tlast  (fill_tlast),
    .fill_tid    (fill_tid),
    .fill_tready (fill_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tdest   (out_tdest),
    .out_tready  (out_tready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REPORTING
  int    error_count = 0;
  string test_name = "";
  bit    checks_armed = 1'b0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("BENCH FAIL %s: %s", now(), message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  always @(error_count) begin
    if (error_count >= 40) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // WATCHDOG
  real watchdog_ns = 4.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // RANDOM STREAMS
  // A separate xorshift state per consumer keeps each stream independent of process order.
  localparam int RNG_READY = 0;
  localparam int RNG_DMA = 1;
  localparam int RNG_GRID = 2;
  localparam int RNG_TEST = 3;
  logic [31:0] rng_state [4] = '{32'h1234_5678, 32'h9ABC_DEF1, 32'h2468_ACE0, 32'h1357_9BDF};

  function automatic logic [31:0] random32(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return percent >= 100 || int'(random32(stream) % 100) < percent;
  endfunction

  // CYCLES AND RESET WINDOWS
  // A domain is in reset while its pin is low and for two rising edges after the pin rises.
  longint cycle = 0;
  int     core_epoch = 0;
  int     core_edges = 0;
  int     apb_edges = 0;
  logic   core_in_reset;
  logic   apb_in_reset;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge rst_core_n) core_epoch++;

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_edges <= 0;
    else if (apb_edges < 3) apb_edges <= apb_edges + 1;
  end

  assign core_in_reset = !rst_core_n || core_edges < 2;
  assign apb_in_reset = !apb_rst_n || apb_edges < 2;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // CASE DATA
  logic [31:0] grid_mem [MAX_TILES * GRID_WORDS];
  logic [31:0] tile_mem [MAX_TILES * TILE_WORDS];
  logic [17:0] expect_mem [MAX_TILES * TILE_PIXELS];
  int          tile_total = 0;

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (tile_mem[i]) tile_mem[i] = '1;
    $readmemh({folder, "tiles.hex"}, tile_mem);
    $readmemh({folder, "grid.hex"}, grid_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    tile_total = 0;
    while (tile_total < MAX_TILES && tile_mem[tile_total * TILE_WORDS] !== 32'hFFFF_FFFF) tile_total++;
    if (tile_total == 0) fail({"no tiles read from ", folder});
    else $display("case %s: %0d tiles", name, tile_total);
  endtask

  function automatic logic [1:0] tile_band(int tile);
    return tile_mem[tile * TILE_WORDS][1:0];
  endfunction

  function automatic int tile_samples(int tile);
    return int'(tile_mem[tile * TILE_WORDS + 1]);
  endfunction

  function automatic int tile_lines(int tile);
    return int'(tile_mem[tile * TILE_WORDS + 2]);
  endfunction

  // Nodes of the tile lie further apart than the guaranteed spacing
  function automatic bit tile_beyond_spacing(int tile);
    return tile_mem[tile * TILE_WORDS + 8][0];
  endfunction

  // Footprint of every window of the tile (and of its twin): line tiles before the wrap, sample tiles.
  function automatic bit in_footprint(int tile, logic [26:0] id);
    logic [31:0] line_min, line_max, sample_min, sample_max;
    logic [15:0] offset;
    line_min = tile_mem[tile * TILE_WORDS + 3];
    line_max = tile_mem[tile * TILE_WORDS + 4];
    sample_min = tile_mem[tile * TILE_WORDS + 5];
    sample_max = tile_mem[tile * TILE_WORDS + 6];
    offset = id[24:9] - line_min[15:0];
    return id[26:25] == tile_band(tile) && 32'(offset) <= line_max - line_min
           && {23'd0, id[8:0]} >= sample_min && {23'd0, id[8:0]} <= sample_max;
  endfunction

  // GRID DRIVER
  typedef struct packed {
    logic [7:0] tile;
    logic [7:0] alternative;   // another tile whose pixels are also accepted, or 8'hFF
    logic [7:0] short_at;      // word that carries grid_tlast too early, or 0
    logic [7:0] extra;         // words sent after word 50
    logic       configure;     // program the tile's image size first, once the engine is idle
  } grid_job_t;

  typedef struct packed {
    logic [7:0]  tile;
    logic [7:0]  alternative;
    logic [63:0] accept_cycle; // cycle of word 50
  } expect_t;

  grid_job_t grid_q[$];
  expect_t   expect_q[$];
  bit        grid_busy = 1'b0;
  int        grid_gap_percent = 0;
  int        grid_words_accepted = 0;
  longint    grid_last_accept = 0;
  longint    progress_cycle = 0;

  task automatic send(int tile, int alternative = -1);
    grid_job_t job;
    job.tile = 8'(tile);
    job.alternative = alternative < 0 ? 8'hFF : 8'(alternative);
    job.short_at = 8'd0;
    job.extra = 8'd0;
    job.configure = 1'b0;
    grid_q.push_back(job);
  endtask

  task automatic play(int tile, int alternative = -1);
    send(tile, alternative);
    grid_q[grid_q.size() - 1].configure = 1'b1;
  endtask

  task automatic send_bad(int tile, int short_at, int extra);
    grid_job_t job;
    job.tile = 8'(tile);
    job.alternative = 8'hFF;
    job.short_at = 8'(short_at);
    job.extra = 8'(extra);
    job.configure = 1'b0;
    grid_q.push_back(job);
  endtask

  initial begin : grid_driver
    forever begin
      grid_job_t job;
      int        length;
      int        epoch;
      bit        aborted;
      while (grid_q.size() == 0) @(posedge clk_core);
      job = grid_q.pop_front();
      grid_busy = 1'b1;
      if (job.configure && (tile_samples(int'(job.tile)) != cfg_samples || tile_lines(int'(job.tile)) != cfg_lines)) begin
        while (expect_q.size() > 0) @(posedge clk_core);
        configure(tile_samples(int'(job.tile)), tile_lines(int'(job.tile)));
      end
      epoch = core_epoch;
      aborted = 1'b0;
      length = job.short_at != 0 ? int'(job.short_at) + 1 : GRID_WORDS + int'(job.extra);
      for (int word = 0; word < length && !aborted; word++) begin
        @(negedge clk_core);
        if (grid_gap_percent > 0 && chance(RNG_GRID, grid_gap_percent)) begin
          grid_tvalid = 1'b0;
          @(negedge clk_core);
        end
        grid_tdata = word < GRID_WORDS ? grid_mem[int'(job.tile) * GRID_WORDS + word] : 32'hEEEE_0000 + 32'(word);
        grid_tlast = word == length - 1;
        grid_tvalid = 1'b1;
        do @(posedge clk_core); while (grid_tready !== 1'b1 && epoch == core_epoch);
        if (epoch != core_epoch) begin
          aborted = 1'b1;
        end else begin
          grid_words_accepted++;
          if (word == GRID_WORDS - 1 && job.short_at == 0) begin
            expect_t entry;
            entry.tile = job.tile;
            entry.alternative = job.alternative;
            entry.accept_cycle = 64'(cycle);
            expect_q.push_back(entry);
            grid_last_accept = cycle;
            progress_cycle = cycle;
          end
        end
      end
      @(negedge clk_core);
      grid_tvalid = 1'b0;
      grid_tlast = 1'b0;
      grid_busy = 1'b0;
    end
  end

  // OUTPUT MONITOR
  int     ready_percent = 100;
  int     pixel_index = 0;
  bit     match_main = 1'b1;
  bit     match_alternative = 1'b1;
  bit     tile_reported = 1'b0;
  string  main_mismatch = "";
  string  alternative_mismatch = "";
  int     tiles_done = 0;           // since the core reset, as TILE_COUNT
  int     tiles_checked = 0;        // whole run
  longint pixel_cycle [$];          // first and last pixel cycle of each checked tile, in pairs
  longint previous_pixel_cycle = 0;
  bit     gap_check = 1'b0;
  int     latency_last = 0;

  // Inputs change on the falling edge, away from the edge at which the engine samples them.
  always @(negedge clk_core) begin
    out_tready = ready_percent >= 100 ? 1'b1 : chance(RNG_READY, ready_percent);
  end

  function automatic string pixel_text(logic [17:0] value);
    return $sformatf("band %0d 0x%04x", value[17:16], value[15:0]);
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      if (pixel_index != 0) void'(pixel_cycle.pop_back());
      expect_q.delete();
      pixel_index = 0;
      match_main = 1'b1;
      match_alternative = 1'b1;
      tile_reported = 1'b0;
      tiles_done = 0;
    end else if (out_tvalid === 1'b1 && out_tready && !core_in_reset) begin
      progress_cycle = cycle;
      if (expect_q.size() == 0) begin
        fail($sformatf("out_tdata: pixel 0x%04x band %0d with no output tile due", out_tdata, out_tdest));
      end else begin
        expect_t     entry;
        logic [17:0] got;
        logic [17:0] main_value;
        logic [17:0] alternative_value;
        int          y;
        int          x;
        entry = expect_q[0];
        y = pixel_index / 32;
        x = pixel_index % 32;
        got = {out_tdest, out_tdata};
        main_value = expect_mem[int'(entry.tile) * TILE_PIXELS + pixel_index];
        if (out_tuser !== (pixel_index == 0))
          fail($sformatf("out_tuser: tile %0d pixel (%0d,%0d) expected %0d got %b", entry.tile, y, x,
                         pixel_index == 0, out_tuser));
        if (out_tlast !== (pixel_index == TILE_PIXELS - 1))
          fail($sformatf("out_tlast: tile %0d pixel (%0d,%0d) expected %0d got %b", entry.tile, y, x,
                         pixel_index == TILE_PIXELS - 1, out_tlast));
        if (match_main && got !== main_value) begin
          match_main = 1'b0;
          main_mismatch = $sformatf("tile %0d pixel (%0d,%0d) expected %s got %s", entry.tile, y, x,
                                    pixel_text(main_value), pixel_text(got));
        end
        if (entry.alternative == 8'hFF) begin
          match_alternative = 1'b0;
        end else if (match_alternative) begin
          alternative_value = expect_mem[int'(entry.alternative) * TILE_PIXELS + pixel_index];
          if (got !== alternative_value) begin
            match_alternative = 1'b0;
            alternative_mismatch = $sformatf("tile %0d pixel (%0d,%0d) expected %s", entry.alternative, y, x,
                                             pixel_text(alternative_value));
          end
        end
        if (!match_main && !match_alternative && !tile_reported) begin
          tile_reported = 1'b1;
          if (entry.alternative == 8'hFF) fail({"out_tdata: ", main_mismatch});
          else fail({"out_tdata: ", main_mismatch, "; nor ", alternative_mismatch});
        end
        if (pixel_index == 0) begin
          pixel_cycle.push_back(cycle);
          latency_last = int'(cycle - longint'(entry.accept_cycle));
        end else if (gap_check && cycle != previous_pixel_cycle + 1) begin
          fail($sformatf("out_tvalid: tile %0d pixel (%0d,%0d) came %0d cycles after the previous one",
                         entry.tile, y, x, cycle - previous_pixel_cycle));
        end
        previous_pixel_cycle = cycle;
        if (pixel_index == TILE_PIXELS - 1) begin
          pixel_cycle.push_back(cycle);
          void'(expect_q.pop_front());
          pixel_index = 0;
          match_main = 1'b1;
          match_alternative = 1'b1;
          tile_reported = 1'b0;
          tiles_done++;
          tiles_checked++;
        end else begin
          pixel_index++;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (expect_q.size() > 0 && cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no output pixel for %0d cycles with %0d tiles due (tile %0d at pixel %0d)", STALL_LIMIT,
                     expect_q.size(), expect_q[0].tile, pixel_index));
      $display("last pixel at cycle %0d; req_valid %b, %0d requests queued at the DMA", progress_cycle, req_valid,
               dma_q.size());
      for (int k = 0; k < 8; k++) $display("  slot %0d %-8s %s", k, slot_name(slot_state[k]), tile_text(slot_id[k]));
      finish_run();
    end
  end

  // Pixel rate from the first pixel of checked tile first to the last pixel of checked tile last.
  function automatic real pixel_rate(int first, int last);
    longint cycles;
    cycles = pixel_cycle[2 * last + 1] - pixel_cycle[2 * first] + 1;
    return real'((last - first + 1) * TILE_PIXELS) / (real'(cycles) * core_period) * 1000.0;
  endfunction

  // FETCH DMA MODEL
  // Each request is answered after 128 cycles, then one beat per cycle; packets go out in the order set by
  // dma_order, so tiles come back out of request order. A core reset drops every request and packet.
  localparam int DMA_LATENCY = 128;
  localparam int DMA_HOLD = 600;          // order 3 keeps a lone request back this long for a younger one

  typedef struct packed {
    logic [2:0]  tag;
    logic [26:0] id;
    logic [63:0] due;
  } dma_request_t;

  typedef enum int {
    PACKET_GOOD,
    PACKET_SHORT_LAST,     // fill_tlast on beat next_length
    PACKET_SHORT_SWITCH,   // next_length beats, then the next packet with another tag
    PACKET_LONG,           // 256 beats without fill_tlast, next_length idle cycles, one surplus beat with it
    PACKET_LONG_SWITCH,    // 256 beats without fill_tlast, then the next packet
    PACKET_TWICE           // a good packet, then a second one with the same tag and other data
  } packet_kind_t;

  dma_request_t dma_q[$];
  int           dma_order = 0;          // 0 newest first, 1 random, 2 oldest first, 3 newest first after a hold
  int           dma_extra_latency = 0;
  int           dma_delay = 0;
  int           req_ready_percent = 100;
  packet_kind_t next_kind = PACKET_GOOD;
  packet_kind_t target_kind = PACKET_GOOD;  // for the packet of target_id alone
  logic [26:0]  target_id = '0;
  int           next_length = 0;
  bit           drop_next_request = 1'b0;
  bit           send_unexpected = 1'b0;
  logic [2:0]   unexpected_tag = '0;
  int           unexpected_beats = FILL_BEATS;
  int           requests_seen = 0;
  int           packets_sent = 0;
  int           dropped_requests = 0;
  logic [2:0]   faulty_tag = '0;
  logic [26:0]  faulty_id = '0;
  bit           dma_in_gap = 1'b0;

  function automatic logic [26:0] other_tile(logic [26:0] id);
    return id ^ 27'h2A5_A5A5;
  endfunction

  always @(negedge clk_core) req_ready = rst_core_n && chance(RNG_DMA, req_ready_percent);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dma_q.delete();
    end else begin
      if (req_valid === 1'b1 && req_ready && !core_in_reset) begin
        dma_request_t entry;
        requests_seen++;
        entry.tag = req_data[29:27];
        entry.id = req_data[26:0];
        entry.due = 64'(cycle + DMA_LATENCY + dma_delay);
        if (dma_extra_latency > 0) entry.due += 64'(random32(RNG_DMA) % (dma_extra_latency + 1));
        if (drop_next_request) begin
          drop_next_request = 1'b0;
          dropped_requests++;
          faulty_tag = entry.tag;
          faulty_id = entry.id;
        end else begin
          dma_q.push_back(entry);
        end
      end
    end
  end

  function automatic int pick_request();
    int eligible[$];
    foreach (dma_q[i]) if (longint'(dma_q[i].due) <= cycle) eligible.push_back(i);
    if (eligible.size() == 0) return -1;
    if (dma_order == 3 && dma_q.size() == 1 && longint'(dma_q[0].due) + DMA_HOLD > cycle) return -1;
    if (dma_order == 0 || dma_order == 3) return eligible[eligible.size() - 1];
    if (dma_order == 1) return eligible[random32(RNG_DMA) % eligible.size()];
    return eligible[0];
  endfunction

  // One loop sends every beat; a packet is planned as segments so that faults need no code of their own.
  typedef struct packed {
    logic [2:0]  tag;
    logic [26:0] id;
    logic [8:0]  beats;
    logic        with_last;
    logic [15:0] gap;        // idle cycles before the segment
  } segment_t;

  segment_t plan[$];

  function automatic void plan_segment(logic [2:0] tag, logic [26:0] id, int beats, bit with_last, int gap = 0);
    segment_t segment;
    segment.tag = tag;
    segment.id = id;
    segment.beats = 9'(beats);
    segment.with_last = with_last;
    segment.gap = 16'(gap);
    plan.push_back(segment);
  endfunction

  // A packet cut without fill_tlast ends at the next beat with another tag: the next request if one falls due
  // soon, else a packet for a slot that is neither PENDING nor BARRED.
  function automatic void plan_other_tag(logic [2:0] tag);
    for (int k = 0; k < 8; k++) begin
      if (k != int'(tag) && slot_state[k] != SLOT_PENDING && slot_state[k] != SLOT_BARRED) begin
        plan_segment(3'(k), other_tile({2'd3, 16'h0555, 9'h055}), FILL_BEATS, 1'b1);
        return;
      end
    end
  endfunction

  function automatic void plan_packet(dma_request_t request, packet_kind_t kind);
    case (kind)
      PACKET_SHORT_LAST: plan_segment(request.tag, request.id, next_length, 1'b1);
      PACKET_SHORT_SWITCH: plan_segment(request.tag, request.id, next_length, 1'b0);
      PACKET_LONG: begin
        plan_segment(request.tag, request.id, FILL_BEATS, 1'b0);
        plan_segment(request.tag, other_tile(request.id), 1, 1'b1, next_length);
      end
      PACKET_LONG_SWITCH: plan_segment(request.tag, request.id, FILL_BEATS, 1'b0);
      PACKET_TWICE: begin
        plan_segment(request.tag, request.id, FILL_BEATS, 1'b1);
        plan_segment(request.tag, other_tile(request.id), FILL_BEATS, 1'b1);
      end
      default: plan_segment(request.tag, request.id, FILL_BEATS, 1'b1);
    endcase
  endfunction

  initial begin : dma_server
    forever begin
      dma_request_t request;
      packet_kind_t kind;
      segment_t     segment;
      int           pick;
      int           epoch;
      bit           cut;
      @(posedge clk_core);
      plan.delete();
      cut = 1'b0;
      epoch = core_epoch;
      if (rst_core_n && send_unexpected) begin
        send_unexpected = 1'b0;
        plan_segment(unexpected_tag, other_tile({2'd3, 16'h0777, 9'h077}), unexpected_beats, 1'b1);
      end else if (!core_in_reset) begin
        pick = pick_request();
        if (pick >= 0) begin
          request = dma_q[pick];
          dma_q.delete(pick);
          kind = next_kind;
          next_kind = PACKET_GOOD;
          if (request.id == target_id && target_kind != PACKET_GOOD) begin
            kind = target_kind;
            target_kind = PACKET_GOOD;
          end
          packets_sent++;
          if (kind != PACKET_GOOD) begin
            faulty_tag = request.tag;
            faulty_id = request.id;
          end
          cut = kind == PACKET_SHORT_SWITCH || kind == PACKET_LONG_SWITCH;
          plan_packet(request, kind);
        end
      end
      while (plan.size() > 0 && epoch == core_epoch) begin
        segment = plan.pop_front();
        dma_in_gap = segment.gap != 0;
        for (int wait_cycle = 0; wait_cycle < int'(segment.gap) && epoch == core_epoch; wait_cycle++)
          @(posedge clk_core);
        dma_in_gap = 1'b0;
        for (int beat = 0; beat < int'(segment.beats) && epoch == core_epoch; beat++) begin
          @(negedge clk_core);
          fill_tdata = fill_beat(segment.id, beat);
          fill_tid = segment.tag;
          fill_tlast = segment.with_last && beat == int'(segment.beats) - 1;
          fill_tvalid = 1'b1;
          do @(posedge clk_core); while (fill_tready !== 1'b1 && epoch == core_epoch);
        end
        @(negedge clk_core);
        fill_tvalid = 1'b0;
        fill_tlast = 1'b0;
        if (plan.size() == 0 && cut) begin
          cut = 1'b0;
          for (int wait_cycle = 0; wait_cycle < 300 && pick_request() < 0 && epoch == core_epoch; wait_cycle++)
            @(posedge clk_core);
          if (pick_request() < 0) plan_other_tag(segment.tag);
        end
      end

    end
  end

  // SLOT MODEL
  // Slot states follow the requests and fill beats seen at the ports, by the fill packet outcome rules.
  logic [1:0]  slot_state [8];
  logic [26:0] slot_id [8];
  longint      pending_since [8];
  bit          packet_open = 1'b0;
  logic [2:0]  packet_tag = '0;
  int          packet_beats = 0;
  int          packet_mode = 0;            // 0 filling, 1 barred, 2 discarded
  logic [6:0]  sticky_expected = '0;
  int          overdue_limit = 16'hFFFF;
  bit          overdue_required = 1'b0;
  bit          overdue_possible = 1'b0;
  bit          bist_start_pending = 1'b0;
  bit          bist_hold = 1'b0;
  longint      bist_hold_start = 0;
  int          bist_runs = 0;
  bit          fill_ready_last = 1'b0;
  bit          prefetch_off_check = 1'b0;
  int          early_requests = 0;
  int          requests_into_faulty_tag = 0;
  int          forbidden_line_tile = -1;
  longint      drain_check_from = 0;
  bit          stray_requested = 1'b0;      // a tag requested while a discarded packet on it was open
  longint      request_start = 0;          // first cycle of the word on req_data; the issue was one edge earlier
  bit          request_waiting = 1'b0;
  longint      port_activity_cycle = 0;     // last request or fill beat

  function automatic string slot_name(logic [1:0] state);
    case (state)
      SLOT_FREE: return "FREE";
      SLOT_PENDING: return "PENDING";
      SLOT_RESIDENT: return "RESIDENT";
      default: return "BARRED";
    endcase
  endfunction

  function automatic int slots_in(logic [1:0] state);
    int count;
    count = 0;
    for (int k = 0; k < 8; k++) if (slot_state[k] == state) count++;
    return count;
  endfunction

  function automatic logic [15:0] slot_word();
    logic [15:0] word;
    for (int k = 0; k < 8; k++) word[2*k+:2] = slot_state[k];
    return word;
  endfunction

  function automatic string tile_text(logic [26:0] id);
    return $sformatf("(band %0d, line tile %0d, sample tile %0d)", id[26:25], id[24:9], id[8:0]);
  endfunction

  function automatic void clear_slots();
    for (int k = 0; k < 8; k++) begin
      slot_state[k] = SLOT_FREE;
      slot_id[k] = '0;
      pending_since[k] = 0;
    end
    packet_open = 1'b0;
  endfunction

  initial clear_slots();

  function automatic void close_packet();
    if (packet_mode == 0) begin
      slot_state[packet_tag] = SLOT_FREE;
      sticky_expected[ST_FILL_SHORT] = 1'b1;
    end else if (packet_mode == 1) begin
      slot_state[packet_tag] = SLOT_FREE;
    end
    packet_open = 1'b0;
  endfunction

  function automatic void observe_beat(logic [2:0] tag, logic last);
    if (packet_open && tag != packet_tag) close_packet();
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_tag = tag;
      packet_beats = 0;
      if (slot_state[tag] == SLOT_PENDING) begin
        packet_mode = 0;
      end else begin
        packet_mode = 2;
        sticky_expected[ST_FILL_UNEXPECTED] = 1'b1;
      end
    end
    packet_beats++;
    if (packet_mode == 0) begin
      if (last) begin
        if (packet_beats == FILL_BEATS) begin
          slot_state[tag] = SLOT_RESIDENT;
        end else begin
          slot_state[tag] = SLOT_FREE;
          sticky_expected[ST_FILL_SHORT] = 1'b1;
        end
        packet_open = 1'b0;
      end else if (packet_beats == FILL_BEATS) begin
        slot_state[tag] = SLOT_BARRED;
        sticky_expected[ST_FILL_LONG] = 1'b1;
        packet_mode = 1;
      end
    end else if (last) begin
      if (packet_mode == 1) slot_state[tag] = SLOT_FREE;
      packet_open = 1'b0;
    end
  endfunction

  function automatic bit in_flight_footprint(logic [26:0] id);
    foreach (expect_q[i]) begin
      if (in_footprint(int'(expect_q[i].tile), id)) return 1'b1;
      if (expect_q[i].alternative != 8'hFF && in_footprint(int'(expect_q[i].alternative), id)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Footprint of the tile being walked. Near the end of a tile the walker may already be on the next one.
  function automatic bit in_walk_footprint(logic [26:0] id);
    if (expect_q.size() == 0) return 1'b0;
    if (in_footprint(int'(expect_q[0].tile), id)) return 1'b1;
    return expect_q.size() > 1 && pixel_index >= TILE_PIXELS - 32 && in_footprint(int'(expect_q[1].tile), id);
  endfunction

  // The walker runs at most about 20 pixels ahead of the output port, so from pixel 32 to pixel 991 it is on the
  // tile at the head of the output queue, and its footprint flags in the tracker are up to date.
  function automatic bit walk_settled();
    return expect_q.size() > 0 && pixel_index >= 32 && pixel_index < TILE_PIXELS - 32;
  endfunction

  function automatic void check_request(logic [31:0] word);
    logic [2:0]  tag;
    logic [26:0] id;
    tag = word[29:27];
    id = word[26:0];
    if (word[31:30] != 2'b00) fail($sformatf("req_data: bits 31:30 are %b in 0x%08x", word[31:30], word));
    if (slot_state[tag] == SLOT_PENDING || slot_state[tag] == SLOT_BARRED)
      fail($sformatf("req_data: request for %s into slot %0d, which is %s", tile_text(id), tag,
                     slot_name(slot_state[tag])));
    for (int k = 0; k < 8; k++) begin
      if ((slot_state[k] == SLOT_PENDING || slot_state[k] == SLOT_RESIDENT) && slot_id[k] == id)
        fail($sformatf("req_data: request for %s into slot %0d, which is already %s in slot %0d", tile_text(id),
                       tag, slot_name(slot_state[k]), k));
    end
    if (!in_flight_footprint(id))
      fail($sformatf("req_data: request for %s outside the footprint of every output tile in flight",
                     tile_text(id)));
    if (bist_hold) fail($sformatf("req_data: request for %s while MBIST holds the store", tile_text(id)));
    if (forbidden_line_tile >= 0 && int'(id[24:9]) == forbidden_line_tile)
      fail($sformatf("req_data: request for %s, a line tile past the last image line", tile_text(id)));
    if (prefetch_off_check && expect_q.size() > 0 && !in_walk_footprint(id))
      fail($sformatf("req_data: request for %s outside the tile being walked while PREFETCH is 0", tile_text(id)));
    if (bist_start_pending && cycle >= drain_check_from && expect_q.size() > 0 && !in_walk_footprint(id))
      fail($sformatf("req_data: prefetch of %s after the MBIST start request reached the core", tile_text(id)));

    // A request outside the walked tile is a prefetch, whose victim must lie outside the footprints of that tile
    // and of the next. The tracker's footprint flags may be nine cycles old, so the next tile counts from 24
    // cycles after its last grid word.
    if (slot_state[tag] == SLOT_RESIDENT && walk_settled() && !in_footprint(int'(expect_q[0].tile), id)) begin
      if (in_footprint(int'(expect_q[0].tile), slot_id[tag]))
        fail($sformatf("req_data: prefetch of %s evicts %s from slot %0d, inside the footprint of tile %0d being walked",
                       tile_text(id), tile_text(slot_id[tag]), tag, expect_q[0].tile));
      else if (expect_q.size() > 1 && cycle > longint'(expect_q[1].accept_cycle) + 24
               && in_footprint(int'(expect_q[1].tile), slot_id[tag]))
        fail($sformatf("req_data: prefetch of %s evicts %s from slot %0d, inside the footprint of the next tile %0d",
                       tile_text(id), tile_text(slot_id[tag]), tag, expect_q[1].tile));
    end
    if (expect_q.size() > 0 && pixel_index > 0 && pixel_index < TILE_PIXELS - 32
        && !in_footprint(int'(expect_q[0].tile), id))
      early_requests++;
    if (packet_open && packet_mode == 2 && packet_tag == tag) stray_requested = 1'b1;
    if (tag == faulty_tag) requests_into_faulty_tag++;
    slot_state[tag] = SLOT_PENDING;
    slot_id[tag] = id;
    pending_since[tag] = request_start - 1;
  endfunction

  always @(negedge rst_core_n) begin
    clear_slots();
    sticky_expected = '0;
    overdue_required = 1'b0;
    overdue_possible = 1'b0;
    bist_start_pending = 1'b0;
    bist_hold = 1'b0;
    fill_ready_last = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && !core_in_reset) begin
      if (req_valid === 1'b1 && !request_waiting) request_start = cycle;
      request_waiting = req_valid === 1'b1 && !req_ready;
      if (req_valid === 1'b1 && req_ready) begin
        check_request(req_data);
        port_activity_cycle = cycle;
      end
      if (fill_tvalid && fill_tready === 1'b1) begin
        observe_beat(fill_tid, fill_tlast);
        port_activity_cycle = cycle;
      end

      // MBIST hold, seen as fill_tready low out of reset
      if (fill_ready_last && fill_tready !== 1'b1) begin
        if (!bist_start_pending) fail("fill_tready: low out of reset with no MBIST start pending");
        for (int k = 0; k < 8; k++) begin
          if (slot_state[k] == SLOT_PENDING || slot_state[k] == SLOT_BARRED)
            fail($sformatf("fill_tready: MBIST took the store with slot %0d %s", k, slot_name(slot_state[k])));
        end
        if (packet_open && packet_mode != 2) fail("fill_tready: MBIST took the store inside a fill packet");
        bist_start_pending = 1'b0;
        bist_hold = 1'b1;
        bist_hold_start = cycle;
      end else if (!fill_ready_last && fill_tready !== 1'b1 && !bist_hold && core_edges >= 3) begin
        fail("fill_tready: still 0 on the second edge after the core domain left reset");
      end else if (!fill_ready_last && fill_tready === 1'b1 && bist_hold) begin
        bist_hold = 1'b0;
        bist_runs++;
        if (cycle - bist_hold_start >= BIST_CYCLE_LIMIT)
          fail($sformatf("fill_tready: MBIST held the store for %0d cycles", cycle - bist_hold_start));
        $display("%s: MBIST run %0d held the store for %0d cycles", now(), bist_runs, cycle - bist_hold_start);
        clear_slots();
        sticky_expected[ST_STORE_CLEARED] = 1'b1;
      end
      fill_ready_last = fill_tready === 1'b1;
      if (bist_hold && grid_tvalid && grid_tready === 1'b1)
        fail("grid_tready: grid word accepted while MBIST holds the store");

      // OVERDUE window
      for (int k = 0; k < 8; k++) begin
        if (slot_state[k] == SLOT_PENDING && overdue_limit != 0) begin
          if (cycle - pending_since[k] > longint'(overdue_limit) * 256 + OVERDUE_REPORT) overdue_required = 1'b1;
          if (cycle - pending_since[k] >= longint'(overdue_limit - 1) * 256) overdue_possible = 1'b1;
        end
      end
    end
  end

  // PORT RULES
  logic        out_held = 1'b0;
  logic [19:0] out_held_value = '0;
  logic        req_held = 1'b0;
  logic [31:0] req_held_value = '0;

  always @(posedge clk_core) begin
    if (checks_armed) begin
      if (core_in_reset) begin
        if (grid_tready !== 1'b0) fail($sformatf("grid_tready: %b while the core domain is in reset", grid_tready));
        if (fill_tready !== 1'b0) fail($sformatf("fill_tready: %b while the core domain is in reset", fill_tready));
        if (req_valid !== 1'b0) fail($sformatf("req_valid: %b while the core domain is in reset", req_valid));
        if (out_tvalid !== 1'b0) fail($sformatf("out_tvalid: %b while the core domain is in reset", out_tvalid));
      end else begin
        if ($isunknown({grid_tready, fill_tready, req_valid, out_tvalid}))
          fail($sformatf("unknown handshake: grid_tready %b fill_tready %b req_valid %b out_tvalid %b", grid_tready,
                         fill_tready, req_valid, out_tvalid));
        if (out_held && (out_tvalid !== 1'b1 || {out_tdata, out_tuser, out_tlast, out_tdest} !== out_held_value))
          fail($sformatf("out stream: changed before out_tready (was 0x%06x, now valid %b 0x%06x)", out_held_value,
                         out_tvalid, {out_tdata, out_tuser, out_tlast, out_tdest}));
        if (req_held && (req_valid !== 1'b1 || req_data !== req_held_value))
          fail($sformatf("req_data: 0x%08x withdrawn or changed before req_ready (valid %b, now 0x%08x)",
                         req_held_value, req_valid, req_data));
      end
      if (scan_out !== 8'd0) fail($sformatf("scan_out: 0x%02x while scan_en is 0", scan_out));
    end
    out_held <= !core_in_reset && out_tvalid === 1'b1 && !out_tready;
    out_held_value <= {out_tdata, out_tuser, out_tlast, out_tdest};
    req_held <= !core_in_reset && req_valid === 1'b1 && !req_ready;
    req_held_value <= req_data;
  end

  always @(posedge apb_clk) begin
    if (checks_armed) begin
      if (apb_in_reset && apb_pready !== 1'b0)
        fail($sformatf("apb_pready: %b while the APB domain is in reset", apb_pready));
      if (!apb_in_reset && $isunknown(apb_pready)) fail("apb_pready: unknown out of reset");
    end
  end

  // TAP MODEL
  // The bench follows the TAP state from tms, including the two edges that the reset synchronizer holds.
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TAP_RESET;
  int         tap_edges = 0;
  logic [3:0] tap_ir = IR_IDCODE;
  realtime    tck_fall = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      tap_edges <= 0;
    end else begin
      if (checks_armed && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo: %b in TAP state %s", tdo, tap_state.name()));
      if (tap_edges < 2) begin
        tap_edges <= tap_edges + 1;
        tap_state <= TAP_RESET;
      end else begin
        tap_state <= tap_next(tap_state, tms);
      end
    end
  end

  always @(negedge tck) tck_fall = $realtime;

  always @(tdo) begin
    if (checks_armed && trst_n && $realtime != tck_fall) fail("tdo: changed away from a falling edge of tck");
  end

  // TAP DRIVER
  // One process drives tms and tdi for every operation; callers post an operation and wait for it.
  typedef enum int {TAP_DO_RESET, TAP_DO_IR, TAP_DO_DR, TAP_DO_PARK, TAP_DO_UPDATE, TAP_DO_STEP} tap_operation_t;

  tap_operation_t tap_operation = TAP_DO_RESET;
  logic [63:0]    tap_data_in = '0;
  logic [63:0]    tap_data_out = '0;
  int             tap_length = 0;
  int             tap_posted = 0;
  int             tap_served = 0;

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin : tap_server
    forever begin
      logic bit_out;
      int   steps;
      wait (tap_posted != tap_served);
      tap_data_out = '0;
      case (tap_operation)
        TAP_DO_RESET: begin
          for (int i = 0; i < 6; i++) tap_step(i < 5, 1'b0, bit_out);
        end
        TAP_DO_STEP: begin
          tap_step(tap_data_in[0], tap_data_in[1], bit_out);
          tap_data_out[0] = bit_out;
        end
        TAP_DO_UPDATE: begin
          for (int i = 0; i < 3; i++) tap_step(i < 2, 1'b0, bit_out);      // Exit2-DR, Update-DR, Run-Test/Idle
        end
        default: begin
          steps = tap_operation == TAP_DO_IR ? 4 : 3;                     // to Shift-IR or Shift-DR
          for (int i = 0; i < steps; i++) tap_step(i == 0 || (i == 1 && steps == 4), 1'b0, bit_out);
          for (int i = 0; i < tap_length; i++) begin
            tap_step(i == tap_length - 1, tap_data_in[i], bit_out);
            tap_data_out[i] = bit_out;
          end
          tap_step(tap_operation != TAP_DO_PARK, 1'b0, bit_out);          // Update or Pause-DR
          if (tap_operation != TAP_DO_PARK) tap_step(1'b0, 1'b0, bit_out); // Run-Test/Idle
        end
      endcase
      tap_served++;
    end
  end

  task automatic tap_do(tap_operation_t operation, logic [63:0] data_in, int length, output logic [63:0] data_out);
    wait (tap_posted == tap_served);
    tap_operation = operation;
    tap_data_in = data_in;
    tap_length = length;
    tap_posted++;
    wait (tap_posted == tap_served);
    data_out = tap_data_out;
  endtask

  task automatic tap_reset();
    logic [63:0] unused;
    tap_do(TAP_DO_RESET, '0, 0, unused);
    tap_ir = IR_IDCODE;
  endtask

  task automatic tap_load_ir(logic [3:0] instruction);
    logic [63:0] captured;
    tap_do(TAP_DO_IR, {60'd0, instruction}, 4, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("tdo: Capture-IR shifted out %b, expected 0001", captured[3:0]));
    tap_ir = instruction;
  endtask

  // From Run-Test/Idle through one DR scan; with park the TAP waits in Pause-DR for mbist_start_now.
  task automatic tap_scan_dr(logic [63:0] data_in, int length, output logic [63:0] data_out, input bit park = 1'b0);
    tap_do(park ? TAP_DO_PARK : TAP_DO_DR, data_in, length, data_out);
  endtask

  // The start request reaches the core a few cycles after Update-DR, which lies one TCK period before this call.
  function automatic void note_bist_start();
    if (!bist_hold) begin
      bist_start_pending = 1'b1;
      drain_check_from = cycle + 8;
    end
  endfunction

  task automatic mbist_start(bit park = 1'b0);
    logic [63:0] unused;
    if (tap_ir != IR_MBIST_START) tap_load_ir(IR_MBIST_START);
    tap_scan_dr(64'd1, 1, unused, park);
    if (!park) note_bist_start();
  endtask

  task automatic mbist_start_now();
    logic [63:0] unused;
    tap_do(TAP_DO_UPDATE, '0, 0, unused);
    note_bist_start();
  endtask

  // One TCK edge with the given TMS and TDI, returning TDO as sampled at that edge
  task automatic tap_clock(logic tms_value, logic tdi_value, output logic tdo_value);
    logic [63:0] data;
    tap_do(TAP_DO_STEP, {62'd0, tdi_value, tms_value}, 0, data);
    tdo_value = data[0];
  endtask

  // TMS bits from bit 0 up, one TCK edge each, with TDI at 0
  task automatic tap_tms(logic [15:0] pattern, int count);
    logic unused;
    for (int i = 0; i < count; i++) tap_clock(pattern[i], 1'b0, unused);
  endtask

  // Shift from Shift-IR or Shift-DR, leaving for Exit1 on the last bit
  task automatic tap_shift(logic [63:0] data_in, int length, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) tap_clock(i == length - 1, data_in[i], data_out[i]);
  endtask

  task automatic tap_read_log(output logic [31:0] value);
    logic [63:0] data;
    if (tap_ir != IR_MBIST_LOG) tap_load_ir(IR_MBIST_LOG);
    tap_scan_dr(64'h5A5A_5A5A, 32, data);
    value = data[31:0];
  endtask

  task automatic tap_expect_id(string where);
    logic [63:0] data;
    tap_scan_dr(64'h0, 32, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("tdo: IDCODE %s read 0x%08x, expected 0x%08x", where, data[31:0], IDCODE_VALUE));
  endtask

  // APB MASTER
  logic        apb_write_command = 1'b0;
  logic [11:0] apb_addr_command = '0;
  logic [31:0] apb_wdata_command = '0;
  logic [31:0] apb_rdata_result = '0;
  logic        apb_error_result = 1'b0;
  bit          apb_setup_in_reset = 1'b0;  // setup phase of the last access sampled in APB reset
  int          apb_posted = 0;
  int          apb_served = 0;

  // A setup phase sampled while the APB domain is in reset is answered after exactly one wait state. Every
  // other access has none.
  initial begin : apb_server
    forever begin
      int waits;
      wait (apb_posted != apb_served);
      @(negedge apb_clk);
      apb_paddr = apb_addr_command;
      apb_pwrite = apb_write_command;
      apb_pwdata = apb_wdata_command;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(posedge apb_clk);
      apb_setup_in_reset = apb_in_reset;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
      end while (apb_pready !== 1'b1 && waits < 1000);
      apb_rdata_result = apb_prdata;
      apb_error_result = apb_pslverr;
      if (waits >= 1000) fail($sformatf("apb_pready: access to 0x%03x never completed", apb_addr_command));
      else if (apb_setup_in_reset && waits != 2)
        fail($sformatf("apb_pready: %0d wait states on the access to 0x%03x set up in APB reset, expected 1", waits - 1,
                       apb_addr_command));
      else if (!apb_setup_in_reset && waits > 1)
        fail($sformatf("apb_pready: %0d wait states on the access to 0x%03x", waits - 1, apb_addr_command));
      if ($isunknown({apb_pslverr, apb_write_command ? 32'd0 : apb_prdata}))
        fail($sformatf("apb_prdata: unknown bits on the access to 0x%03x", apb_addr_command));
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_served++;
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    wait (apb_posted == apb_served);
    apb_write_command = write;
    apb_addr_command = addr;
    apb_wdata_command = wdata;
    apb_posted++;
    wait (apb_posted == apb_served);
    rdata = apb_rdata_result;
    error = apb_error_result;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    logic error;
    apb_access(1'b0, addr, 32'd0, value, error);
    if (error) fail($sformatf("apb_pslverr: read of 0x%03x", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, addr, value, unused, error);
    if (error) fail($sformatf("apb_pslverr: write of 0x%08x to 0x%03x", value, addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("apb_prdata: %s at 0x%03x expected 0x%08x got 0x%08x (mask 0x%08x)", what, addr, expected,
                     value, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr, string what);
    logic [31:0] value;
    logic        error;
    apb_access(write, addr, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b1) fail($sformatf("apb_pslverr: 0 on %s (0x%03x)", what, addr));
    if (!write && value !== 32'd0) fail($sformatf("apb_prdata: 0x%08x on %s (0x%03x), expected 0", value, what, addr));
  endtask

  // SEQUENCE HELPERS
  int cfg_samples = 12000;
  int cfg_lines = 32'h7F_FFFF;

  task automatic settle();
    #(CONFIG_WAIT_NS * 1ns);
  endtask

  task automatic wait_idle();
    while (grid_q.size() > 0 || grid_busy || expect_q.size() > 0) @(posedge clk_core);
  endtask

  task automatic wait_bist_runs(int count);
    for (int i = 0; i < 40000 && bist_runs < count; i++) @(posedge clk_core);
    if (bist_runs < count) fail($sformatf("fill_tready: MBIST run %0d never took or released the store", count));
  endtask

  task automatic wait_pixel(int tile, int index);
    for (int i = 0; i < 40000; i++) begin
      if (expect_q.size() > 0 && int'(expect_q[0].tile) == tile && pixel_index >= index) return;
      @(posedge clk_core);
    end
    fail($sformatf("scenario: pixel %0d of tile %0d never came", index, tile));
  endtask

  // Register checks run in one process, which keeps the runs short.
  typedef enum int {CHECK_STATUS, CHECK_STATUS_KEEP, CHECK_IDLE, CONFIGURE} check_operation_t;

  check_operation_t check_operation = CHECK_STATUS;
  string            check_where = "";
  int               check_posted = 0;
  int               check_served = 0;
  int               configure_samples = 0;
  int               configure_lines = 0;

  initial begin : check_server
    forever begin
      logic [31:0] value;
      logic [6:0]  mask;
      wait (check_posted != check_served);
      case (check_operation)
        CONFIGURE: begin
          reg_write(REG_IMG_SAMPLES, configure_samples);
          reg_write(REG_IMG_LINES, configure_lines);
          cfg_samples = configure_samples;
          cfg_lines = configure_lines;
          settle();
        end
        CHECK_IDLE: begin
          settle();
          reg_read(REG_SLOT_STATE, value);
          if (value !== {16'd0, slot_word()})
            fail($sformatf("apb_prdata: SLOT_STATE %s 0x%08x, expected 0x%08x", check_where, value,
                           {16'd0, slot_word()}));
          reg_read(REG_STATUS, value);
          if (value[ST_BUSY] || value[ST_MBIST_BUSY])
            fail($sformatf("apb_prdata: STATUS %s busy bits in 0x%08x", check_where, value));
          reg_read(REG_TILE_COUNT, value);
          if (value !== 32'(tiles_done & 16'hFFFF))
            fail($sformatf("apb_prdata: TILE_COUNT %s 0x%08x, expected 0x%08x", check_where, value,
                           tiles_done & 16'hFFFF));
        end
        default: begin
          // STATUS sticky bits against the slot model
          settle();
          reg_read(REG_STATUS, value);
          mask = 7'b111_0111;
          if ((value[6:0] & mask) !== (sticky_expected & mask))
            fail($sformatf("apb_prdata: STATUS %s sticky bits 0x%02x, expected 0x%02x", check_where,
                           value[6:0] & mask, sticky_expected & mask));
          if (overdue_required && !value[ST_OVERDUE]) fail($sformatf("apb_prdata: STATUS %s lacks OVERDUE", check_where));
          if (!overdue_possible && value[ST_OVERDUE])
            fail($sformatf("apb_prdata: STATUS %s has OVERDUE too early", check_where));
          if (value[31:10] != 0 || value[7])
            fail($sformatf("apb_prdata: STATUS %s reserved bits in 0x%08x", check_where, value));
          if (check_operation == CHECK_STATUS && value[6:0] != 0) begin
            reg_write(REG_STATUS, {25'd0, value[6:0]});
            sticky_expected = '0;
            overdue_required = 1'b0;
            overdue_possible = 1'b0;
          end
        end
      endcase
      check_served++;
    end
  end

  task automatic check_do(check_operation_t operation, string where, int samples = 0, int lines = 0);
    wait (check_posted == check_served);
    check_operation = operation;
    check_where = where;
    configure_samples = samples;
    configure_lines = lines;
    check_posted++;
    wait (check_posted == check_served);
  endtask

  task automatic check_status(string where, bit clear = 1'b1);
    check_do(clear ? CHECK_STATUS : CHECK_STATUS_KEEP, where);
  endtask

  task automatic check_idle_registers(string where);
    check_do(CHECK_IDLE, where);
  endtask

  task automatic configure(int samples, int lines);
    check_do(CONFIGURE, "", samples, lines);
  endtask

  function automatic void expect_event(int status_bit, string what);
    if (!sticky_expected[status_bit]) fail($sformatf("scenario: %s did not take place at the ports", what));
  endfunction

  // RUNS
  task automatic run_workload();
    real rate;
    load_case("workload");
    for (int tile = 0; tile < tile_total; tile++) play(tile);
    wait_idle();
    rate = pixel_rate(1, tile_total - 1);
    $display("FIGURE sustained_mpixel_s %0.2f", rate);
    if (rate < 67.2) fail($sformatf("out_tvalid: sustained rate %0.2f Mpixel/s is below 67.2", rate));
    check_status("after the workload");
    check_idle_registers("after the workload");
  endtask

  task automatic run_resident();
    real rate;
    int  first;
    int  requests_before;
    int  latency;
    load_case("resident");
    play(0);
    play(1);
    wait_idle();
    core_cycles(40);
    first = tiles_checked;
    requests_before = requests_seen;
    gap_check = 1'b1;
    for (int k = 0; k < 8; k++) play(k % 2);
    wait_pixel(0, 1);
    latency = latency_last;
    wait_idle();
    gap_check = 1'b0;
    $display("FIGURE first_pixel_cycles %0d", latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("out_tvalid: first pixel %0d cycles after the last grid word, bound %0d", latency,
                     LATENCY_BOUND));
    rate = pixel_rate(first, first + 7);
    $display("FIGURE resident_mpixel_s %0.2f", rate);
    if (rate < 117.6) fail($sformatf("out_tvalid: resident rate %0.2f Mpixel/s is below 117.6", rate));
    if (requests_seen != requests_before)
      fail($sformatf("req_valid: %0d requests with every tile resident", requests_seen - requests_before));
    check_status("after the resident passes");
    check_idle_registers("after the resident passes");
  endtask

  // TILE_COUNT during traffic is never ahead of the tiles seen at the port, and its snapshot is at most 8 APB
  // and 8 core cycles old when the read samples it.
  task automatic check_tile_count();
    int          low;
    logic [31:0] value;
    low = tiles_done;
    core_cycles(32);
    reg_read(REG_TILE_COUNT, value);
    if (value > 32'(tiles_done) || value < 32'(low))
      fail($sformatf("apb_prdata: TILE_COUNT %0d during traffic, expected %0d to %0d", value, low, tiles_done));
  endtask

  task automatic run_stalls();
    int order[] = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 5, 0};
    load_case("stalls");
    ready_percent = 60;
    dma_order = 1;
    dma_extra_latency = 200;
    req_ready_percent = 50;
    grid_gap_percent = 10;
    foreach (order[i]) play(order[i]);
    while (grid_q.size() > 0 || grid_busy || expect_q.size() > 0) begin
      check_tile_count();
      core_cycles(997);
    end
    ready_percent = 100;
    req_ready_percent = 100;
    check_status("after random stalls");
    check_idle_registers("after random stalls");
  endtask

  task automatic run_bands();
    int sequential[] = '{0, 4, 1, 5, 2, 6, 3, 7};
    load_case("bands");
    ready_percent = 90;
    for (int tile = 0; tile < 8; tile++) play(tile);
    wait_idle();
    check_status("after band-interleaved tiles");
    foreach (sequential[i]) play(sequential[i]);
    wait_idle();
    check_status("after band-sequential tiles");
    check_idle_registers("after both band orders");
  endtask

  // Each group of six tiles is two output tile rows of three; the rotation grows from group to group.
  task automatic run_rowchange();
    load_case("rowchange");
    ready_percent = 50;
    dma_order = 3;
    for (int tile = 0; tile < tile_total; tile++) play(tile);
    wait_idle();
    check_status("after output row changes with younger requests served first");
    dma_order = 1;
    for (int tile = 0; tile < tile_total; tile++) play(tile);
    wait_idle();
    ready_percent = 100;
    check_status("after output row changes");
    check_idle_registers("after output row changes");
  endtask

  task automatic run_fillerr();
    logic [31:0] value;
    int          tag_requests;
    load_case("fillerr");
    reg_write(REG_OVERDUE_LIMIT, 12);
    overdue_limit = 12;

    // short packet closed by fill_tlast
    next_kind = PACKET_SHORT_LAST;
    next_length = 100;
    play(0);
    wait_idle();
    expect_event(ST_FILL_SHORT, "a short packet");
    check_status("after a packet with fill_tlast on beat 100");

    // short packet cut by another tag
    next_kind = PACKET_SHORT_SWITCH;
    next_length = 37;
    play(1);
    wait_idle();
    expect_event(ST_FILL_SHORT, "a packet cut by another tag");
    check_status("after a packet cut by another tag at beat 37");

    // 257 beats, the surplus beat 600 cycles late: SLOT_STATE shows BARRED meanwhile
    next_kind = PACKET_LONG;
    next_length = 600;
    play(2);
    while (!dma_in_gap) @(posedge clk_core);
    settle();
    reg_read(REG_SLOT_STATE, value);
    if (value[2*faulty_tag+:2] !== SLOT_BARRED)
      fail($sformatf("apb_prdata: SLOT_STATE slot %0d is %s in the gap of a 257-beat packet, expected BARRED",
                     faulty_tag, slot_name(value[2*faulty_tag+:2])));
    wait_idle();
    expect_event(ST_FILL_LONG, "a 257-beat packet");
    check_status("after a 257-beat packet with a late surplus beat");

    // A prefetch packet of 257 beats with the surplus beat 3000 cycles late, and an MBIST start as the prefetch
    // is requested. The drain keeps the walker off tile 6 and stops prefetching, so nothing asks for its tile
    // again. The store must wait for the surplus beat, and OVERDUE must not count the gap although it is longer
    // than the limit. Tile 0 is played twice and is resident on its second pass, so no demand waits either.
    target_id = {tile_band(6), tile_mem[6 * TILE_WORDS + 3][15:0], tile_mem[6 * TILE_WORDS + 5][8:0]};
    target_kind = PACKET_LONG;
    next_length = 3000;
    play(0);
    wait_idle();
    ready_percent = 50;
    mbist_start(1'b1);
    play(0);
    wait_pixel(0, 64);
    play(6);
    while (!target_requested()) @(posedge clk_core);
    mbist_start_now();
    while (!dma_in_gap) @(posedge clk_core);
    if (faulty_id != target_id || expect_q.size() < 2 || bist_hold)
      fail("scenario: no BARRED prefetch for tile 6 while tile 0 is output and MBIST drains");
    wait_bist_runs(1);
    ready_percent = 100;
    wait_idle();
    expect_event(ST_FILL_LONG, "a 257-beat prefetch packet");
    check_status("after a BARRED prefetch across an MBIST start");

    // 257 beats back to back: the tile is requested again and may take the same slot
    next_kind = PACKET_LONG;
    next_length = 0;
    tag_requests = requests_into_faulty_tag;
    play(3);
    wait_idle();
    expect_event(ST_FILL_LONG, "a 257-beat packet");
    $display("%s: %0d requests into slot %0d after its 257-beat packet", now(),
             requests_into_faulty_tag - tag_requests, faulty_tag);
    check_status("after a 257-beat packet with its surplus beat at once");

    // 256 beats without fill_tlast, then another tag
    next_kind = PACKET_LONG_SWITCH;
    play(4);
    wait_idle();
    expect_event(ST_FILL_LONG, "a packet without fill_tlast");
    check_status("after a packet without fill_tlast");

    // a packet for a RESIDENT slot must leave that tile intact
    for (int k = 0; k < 8; k++) begin
      if (slot_state[k] == SLOT_RESIDENT && in_footprint(4, slot_id[k])) begin
        unexpected_tag = 3'(k);
        break;
      end
    end
    send_unexpected = 1'b1;
    while (send_unexpected || fill_tvalid) @(posedge clk_core);
    core_cycles(4);
    expect_event(ST_FILL_UNEXPECTED, "a packet for a RESIDENT slot");
    play(4);
    wait_idle();

    // the same tag twice in a row
    next_kind = PACKET_TWICE;
    play(5);
    wait_idle();
    play(5);
    wait_idle();
    check_status("after packets for slots that were not PENDING");

    // grid packets of the wrong length; the tail of the last one is as long as a whole packet
    send_bad(0, 20, 0);
    send_bad(1, 0, 3);
    send_bad(3, 0, GRID_WORDS + 9);
    sticky_expected[ST_GRID_ERROR] = 1'b1;
    play(2);
    wait_idle();
    check_status("after a short and two long grid packets");

    // a lost packet at two limits: OVERDUE inside its window, then recovery by a core reset
    lost_packet(0);
    check_status("after the core reset");
    reg_expect(REG_OVERDUE_LIMIT, 12, "OVERDUE_LIMIT after a core reset");

    // A stray packet of 300 beats on tag 0, the first FREE slot, which tile 1 requests while the packet runs.
    // The packet is discarded up to its fill_tlast, and the request is answered after it.
    unexpected_tag = 3'd0;
    unexpected_beats = 300;
    stray_requested = 1'b0;
    send_unexpected = 1'b1;
    while (!fill_tvalid) @(posedge clk_core);
    play(1);
    wait_idle();
    unexpected_beats = FILL_BEATS;
    if (!stray_requested) fail("scenario: tag 0 was not requested while the stray packet ran");
    expect_event(ST_FILL_UNEXPECTED, "a stray packet of 300 beats");
    check_status("after a 300-beat stray packet whose tag was requested while it ran");
    reg_write(REG_OVERDUE_LIMIT, 3);
    overdue_limit = 3;
    settle();
    lost_packet(3);
    play(0);
    play(1);
    wait_idle();
    check_status("after recovery");
    check_idle_registers("after recovery");
  endtask

  function automatic bit target_requested();
    for (int k = 0; k < 8; k++) if (slot_state[k] == SLOT_PENDING && slot_id[k] == target_id) return 1'b1;
    return 1'b0;
  endfunction

  // OVERDUE may be set from (limit - 1) units after the request and must be set by the limit. STATUS is read
  // just before the first bound and once the second has had time to cross.
  task automatic lost_packet(int tile);
    logic [31:0] value;
    longint      issued;
    drop_next_request = 1'b1;
    play(tile);
    while (dropped_requests == 0 || drop_next_request) @(posedge clk_core);
    issued = pending_since[faulty_tag];
    while (cycle < issued + longint'(overdue_limit - 1) * 256 - 24) @(posedge clk_core);
    reg_read(REG_STATUS, value);
    if (value[ST_OVERDUE])
      fail($sformatf("apb_prdata: STATUS has OVERDUE %0d cycles after the request, limit %0d units", cycle - issued,
                     overdue_limit));
    while (cycle < issued + longint'(overdue_limit) * 256 + OVERDUE_REPORT) @(posedge clk_core);
    reg_read(REG_STATUS, value);
    if (!value[ST_OVERDUE])
      fail($sformatf("apb_prdata: STATUS lacks OVERDUE %0d cycles after the request, limit %0d units", cycle - issued,
                     overdue_limit));
    if (!value[ST_BUSY]) fail("apb_prdata: STATUS.BUSY is 0 with a slot PENDING");
    if (!overdue_required) fail("scenario: the lost request did not stay PENDING past OVERDUE_LIMIT");
    check_status("with a lost packet", 1'b0);
    reg_read(REG_SLOT_STATE, value);
    if (value[2*faulty_tag+:2] !== SLOT_PENDING)
      fail($sformatf("apb_prdata: SLOT_STATE slot %0d of the lost packet is %s", faulty_tag,
                     slot_name(value[2*faulty_tag+:2])));
    core_reset_pulse(6);
    core_cycles(8);
    dropped_requests = 0;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    grid_q.delete();
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic run_mbist_traffic();
    logic [31:0] value;
    int          requests_before;
    int          early_before;
    load_case("mbist");

    // start with a demand miss outstanding: the TAP waits in Pause-DR for the first request
    mbist_start(1'b1);
    play(0);
    while (requests_seen == 0) @(posedge clk_core);
    mbist_start_now();
    if (dma_q.size() == 0 && !fill_tvalid) fail("scenario: no fill outstanding when MBIST was started");
    play(1);
    wait_bist_runs(1);
    wait_idle();
    tap_read_log(value);
    if ((value & 32'hFF80_0007) !== 32'h1) fail($sformatf("tdo: MBIST_LOG 0x%08x after a clean run", value));
    check_status("after MBIST with a demand miss outstanding");

    // start with a prefetch outstanding: tile 2 is another band, so its first request while tile 0 is
    // being output is a prefetch
    mbist_start(1'b1);
    play(0);
    wait_pixel(0, 64);
    // The DMA holds its answers back, so the prefetch is still PENDING when the pipe has emptied.
    early_before = early_requests;
    dma_delay = 2500;
    play(2);
    for (int i = 0; i < 3000 && early_requests == early_before; i++) @(posedge clk_core);
    if (early_requests == early_before) fail("req_valid: no prefetch while tile 0 was output");
    mbist_start_now();
    dma_delay = 0;
    if (dma_q.size() == 0 && !fill_tvalid) fail("scenario: no prefetch outstanding when MBIST was started");
    play(3);
    while (expect_q.size() > 0 && expect_q[0].tile == 0) @(posedge clk_core);
    if (slots_in(SLOT_PENDING) == 0 || dma_q.size() == 0)
      fail("scenario: no prefetch outstanding when tile 0 left the pipe");
    while (!bist_hold && bist_runs < 2) @(posedge clk_core);
    mbist_start();
    tap_read_log(value);
    if (bist_hold && value !== 32'h4) fail($sformatf("tdo: MBIST_LOG 0x%08x during a run, expected 0x4", value));
    wait_bist_runs(2);
    wait_idle();
    core_cycles(600);
    if (bist_runs != 2 || bist_hold) fail("fill_tready: a start request during a run was not ignored");
    tap_read_log(value);
    if ((value & 32'hFF80_0007) !== 32'h1) fail($sformatf("tdo: MBIST_LOG 0x%08x after a clean run", value));
    reg_expect(REG_MBIST_LOG, 32'h1, "MBIST_LOG after a clean run", 32'hFF80_0007);
    check_status("after MBIST with a prefetch outstanding");

    // traffic resumes on a cleared store
    requests_before = requests_seen;
    play(1);
    play(3);
    wait_idle();
    if (requests_seen == requests_before) fail("req_valid: no request after MBIST cleared the store");
    check_status("after traffic resumed");
    check_idle_registers("after traffic resumed");
  endtask

  // Pulse apb_rst_n so that the setup phase of the access is sampled at the edge that releases the domain.
  task automatic apb_access_at_release(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                                       output logic error);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_access(write, addr, wdata, rdata, error);
    if (!apb_setup_in_reset)
      fail($sformatf("scenario: setup phase of the access to 0x%03x missed the release of apb_rst_n", addr));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic        error;
    logic [63:0] data;
    int          requests_before;
    load_case("resets");
    configure(tile_samples(0), tile_lines(0));

    // trst_n alone, with an MBIST start issued in mid-traffic
    play(0);
    play(2);
    wait_pixel(0, 200);
    mbist_start();
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    tap_ir = IR_IDCODE;
    @(posedge tck);                            // first edge: the synchronizer holds Test-Logic-Reset
    tap_do(TAP_DO_STEP, 64'd1, 0, data);       // second edge, still Test-Logic-Reset
    tap_do(TAP_DO_STEP, 64'd0, 0, data);       // Run-Test/Idle
    tap_expect_id("in the first scan after trst_n");
    wait_bist_runs(1);
    wait_idle();
    tap_read_log(value);
    if ((value & 32'hFF80_0007) !== 32'h1)
      fail($sformatf("tdo: MBIST_LOG 0x%08x after a run across a TAP reset", value));

    // apb_rst_n alone: the next tile takes the reset configuration
    play(4);
    wait_pixel(4, 300);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_access(1'b0, REG_IMG_SAMPLES, 32'd0, value, error);
    if (error || value !== 32'd12000)
      fail($sformatf("apb_prdata: IMG_SAMPLES 0x%08x (pslverr %b) in the first access after apb_rst_n", value,
                     error));
    cfg_samples = 12000;
    cfg_lines = 32'h7F_FFFF;
    reg_expect(REG_CTRL, 32'h3, "CTRL after apb_rst_n");
    reg_expect(REG_IMG_LINES, 32'h7F_FFFF, "IMG_LINES after apb_rst_n");
    settle();
    play(7);
    wait_idle();
    settle();
    reg_expect(REG_TILE_COUNT, 32'(tiles_done), "TILE_COUNT across apb_rst_n", 32'h0000_FFFF);
    check_status("after apb_rst_n");

    // accesses with the setup phase at the release of apb_rst_n
    apb_access_at_release(1'b1, REG_OVERDUE_LIMIT, 32'h0000_0123, value, error);
    if (error !== 1'b0) fail("apb_pslverr: write to OVERDUE_LIMIT at the release of apb_rst_n");
    reg_expect(REG_OVERDUE_LIMIT, 32'h123, "OVERDUE_LIMIT written at the release of apb_rst_n");
    apb_access_at_release(1'b0, REG_ID, 32'd0, value, error);
    if (error !== 1'b0 || value !== ID_VALUE)
      fail($sformatf("apb_prdata: ID 0x%08x (pslverr %b) read at the release of apb_rst_n, expected 0x%08x", value,
                     error, ID_VALUE));
    apb_access_at_release(1'b0, 12'h024, 32'd0, value, error);
    if (error !== 1'b1 || value !== 32'd0)
      fail($sformatf("apb_pslverr: %b with prdata 0x%08x on a read of unmapped 0x024 at the release of apb_rst_n",
                     error, value));
    apb_access_at_release(1'b1, REG_ID, 32'h1234_5678, value, error);
    if (error !== 1'b1) fail("apb_pslverr: 0 on a write to ID at the release of apb_rst_n");
    reg_expect(REG_ID, ID_VALUE, "ID after a write at the release of apb_rst_n");
    reg_expect(REG_OVERDUE_LIMIT, 32'hFFFF, "OVERDUE_LIMIT after apb_rst_n");
    reg_expect(REG_CTRL, 32'h3, "CTRL after a write to ID");
    configure(tile_samples(0), tile_lines(0));

    // rst_core_n alone with requests outstanding; a grid word waits at the port through the reset
    requests_before = requests_seen;
    play(0);
    for (int i = 0; i < 4000 && (requests_seen == requests_before || dma_q.size() == 0); i++) @(posedge clk_core);
    if (dma_q.size() == 0) fail("scenario: no request outstanding for the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    grid_q.delete();
    core_cycles(3);
    send(2);
    repeat (4) @(negedge clk_core);

    // a stale packet, offered while the synchronizer still holds the core, must be discarded
    unexpected_tag = 3'd0;
    send_unexpected = 1'b1;
    rst_core_n = 1'b1;
    while (send_unexpected || fill_tvalid) @(posedge clk_core);
    core_cycles(4);
    expect_event(ST_FILL_UNEXPECTED, "a stale packet after the core reset");
    settle();
    reg_expect(REG_TILE_COUNT, 32'd0, "TILE_COUNT after rst_core_n");
    reg_expect(REG_STATUS, 32'h4, "STATUS after rst_core_n and a stale packet", 32'h0000_007F);
    reg_expect(REG_MBIST_LOG, 32'd0, "MBIST_LOG after rst_core_n");
    tap_read_log(value);
    if (value !== 32'd0) fail($sformatf("tdo: MBIST_LOG 0x%08x after rst_core_n", value));
    reg_expect(REG_IMG_SAMPLES, 32'(tile_samples(0)), "IMG_SAMPLES across rst_core_n");
    wait_idle();
    play(4);
    play(6);
    wait_idle();
    check_status("after rst_core_n");
    check_idle_registers("after rst_core_n");

    // rst_core_n for two edges while a tile is output
    play(0);
    wait_pixel(0, 100);
    core_reset_pulse(2);
    play(0);
    play(2);
    wait_idle();
    check_status("after rst_core_n in mid-tile");
    check_idle_registers("after rst_core_n in mid-tile");
  endtask

  // Scans through the pause states, and scans that leave Capture without a shift
  task automatic tap_paths();
    logic [63:0] data;
    logic [63:0] low;
    logic [63:0] high;

    // BYPASS with two edges in Pause-IR before Update-IR
    tap_tms(4'b0011, 4);                                  // Select-DR, Select-IR, Capture-IR, Shift-IR
    tap_shift({60'd0, IR_BYPASS}, 4, data);
    if (data[3:0] !== 4'b0001) fail($sformatf("tdo: Capture-IR shifted out %b, expected 0001", data[3:0]));
    tap_tms(5'b01100, 5);                                 // Pause-IR twice, Exit2-IR, Update-IR, Run-Test/Idle
    tap_ir = IR_BYPASS;
    tap_scan_dr(64'h1B5, 9, data);
    if (data[8:0] !== 9'h16A) fail($sformatf("tdo: BYPASS loaded through Pause-IR shifted 0x%03x", data[8:0]));

    // SAMPLE/PRELOAD shifted in two halves with Pause-IR and Exit2-IR between them
    tap_tms(4'b0011, 4);
    tap_shift({62'd0, IR_SAMPLE[1:0]}, 2, low);
    tap_tms(3'b010, 3);                                   // Pause-IR, Exit2-IR, Shift-IR
    tap_shift({62'd0, IR_SAMPLE[3:2]}, 2, high);
    tap_tms(2'b01, 2);                                    // Update-IR, Run-Test/Idle
    if ({high[1:0], low[1:0]} !== 4'b0001)
      fail($sformatf("tdo: Capture-IR shifted out %b across Pause-IR, expected 0001", {high[1:0], low[1:0]}));
    tap_ir = IR_SAMPLE;
    tap_scan_dr(64'h1B5, 9, data);
    if (data[8:0] !== 9'h16A) fail($sformatf("tdo: SAMPLE/PRELOAD loaded in two halves shifted 0x%03x", data[8:0]));

    // Capture-IR straight to Exit1-IR and Update-IR loads the captured 0001, which is IDCODE
    tap_tms(6'b011011, 6);                                // to Capture-IR, Exit1-IR, Update-IR, Run-Test/Idle
    tap_ir = IR_IDCODE;
    tap_expect_id("after an IR scan without a shift");

    // IDCODE read in two halves with Pause-DR and Exit2-DR between them
    tap_tms(3'b001, 3);                                   // Select-DR, Capture-DR, Shift-DR
    tap_shift(64'd0, 16, low);
    tap_tms(3'b010, 3);                                   // Pause-DR, Exit2-DR, Shift-DR
    tap_shift(64'd0, 16, high);
    tap_tms(2'b01, 2);                                    // Update-DR, Run-Test/Idle
    if ({high[15:0], low[15:0]} !== IDCODE_VALUE)
      fail($sformatf("tdo: IDCODE read across Pause-DR as 0x%08x", {high[15:0], low[15:0]}));

    // Capture-DR straight to Exit1-DR and Update-DR
    tap_tms(5'b01101, 5);                                 // to Capture-DR, Exit1-DR, Update-DR, Run-Test/Idle
    tap_expect_id("after a DR scan without a shift");
  endtask

  // Start a run from idle and pull rst_core_n low for two edges in the cycle that presents access `offset` of the
  // run to the macros, counted in core edges from the edge at which fill_tready is seen low.
  task automatic core_reset_in_march(int offset, string where);
    logic [31:0] value;
    mbist_start();
    for (int i = 0; i < 1000 && !bist_hold; i++) @(posedge clk_core);
    if (!bist_hold) fail($sformatf("scenario: MBIST never took the store for a core reset %s", where));
    while (cycle < bist_hold_start + offset - 1) @(posedge clk_core);
    if (!bist_hold) fail($sformatf("scenario: MBIST gave the store back before the core reset %s", where));
    core_reset_pulse(2);

    tap_read_log(value);
    if (value !== 32'd0) fail($sformatf("tdo: MBIST_LOG 0x%08x after a core reset %s", value, where));
    reg_expect(REG_MBIST_LOG, 32'd0, {"MBIST_LOG after a core reset ", where});
    check_idle_registers({"after a core reset ", where});
    check_status({"after a core reset ", where});

    play(0);
    wait_idle();
    check_status({"after traffic that followed a core reset ", where});
  endtask

  task automatic run_mbist_pass();
    logic [63:0] data;
    logic [31:0] value;
    logic [3:0]  bypass_codes[] = '{IR_EXTEST, IR_SAMPLE, IR_BYPASS, 4'h5, 4'hC};

    // identification and bypass
    tap_expect_id("selected by Test-Logic-Reset");
    tap_load_ir(IR_IDCODE);
    tap_expect_id("after loading IDCODE");
    foreach (bypass_codes[i]) begin
      tap_load_ir(bypass_codes[i]);
      tap_scan_dr(64'h1B5, 9, data);
      if (data[8:0] !== {8'hB5, 1'b0})
        fail($sformatf("tdo: instruction 0x%0h shifted 0x1b5 out as 0x%03x, expected a 1-bit bypass (0x16a)",
                       bypass_codes[i], data[8:0]));
    end
    tap_paths();
    tap_read_log(value);
    if (value !== 32'd0) fail($sformatf("tdo: MBIST_LOG 0x%08x before any run", value));
    reg_expect(REG_MBIST_LOG, 32'd0, "MBIST_LOG before any run");

    // Core resets inside the March elements. Seen at the macro pins, element 0 writes from access 8, elements 1
    // to 4 start at 524, 1552, 2580 and 3608 with reads on even accesses, element 5 starts at 4636 and element 6
    // at 5152.
    load_case("mbist");
    core_reset_in_march(100, "on a write of element 0");
    core_reset_in_march(1000, "on a read of element 1");
    core_reset_in_march(3185, "on a write of element 3");
    core_reset_in_march(5400, "on a port A read of element 6");

    // a clean run; a second start during it is ignored
    mbist_start();
    tap_read_log(value);
    if (value !== 32'h4) fail($sformatf("tdo: MBIST_LOG 0x%08x during a run, expected 0x4", value));
    reg_read(REG_MBIST_LOG, value);
    if (value !== 32'h4) fail($sformatf("apb_prdata: MBIST_LOG 0x%08x during a run, expected 0x4", value));
    reg_read(REG_STATUS, value);
    if (!value[ST_MBIST_BUSY]) fail($sformatf("apb_prdata: STATUS 0x%08x lacks MBIST_BUSY during a run", value));
    mbist_start();
    wait_bist_runs(1);
    core_cycles(600);
    if (bist_runs != 1 || bist_hold) fail("fill_tready: a start request during a run was not ignored");
    tap_read_log(value);
    if ((value & 32'hFF80_0007) !== 32'h1) fail($sformatf("tdo: MBIST_LOG 0x%08x after a clean run", value));
    reg_expect(REG_MBIST_LOG, 32'h1, "MBIST_LOG after a clean run", 32'hFF80_0007);
    check_status("after a clean MBIST run");

    // traffic after the run
    play(0);
    play(1);
    wait_idle();
    check_status("after traffic");
    check_idle_registers("after traffic");
  endtask

  function automatic logic [31:0] fail_log(int macro, int addr, int bit_index, int element);
    return {9'd0, 3'(element), 4'(bit_index), 9'(addr), 4'(macro), 1'b0, 1'b1, 1'b1};
  endfunction

  function automatic void add_fault(int row, int bank, int addr, int bit_index, bit value, bit port_a_only = 1'b0);
    macro_fault_t fault;
    fault.row = row;
    fault.bank = bank;
    fault.addr = addr;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.port_a_only = port_a_only;
    if (!$test$plusargs("fault=none")) macro_faults.push_back(fault);
  endfunction

  task automatic mbist_fault_case(string what, logic [31:0] expected);
    logic [31:0] value;
    int          runs;
    runs = bist_runs + 1;
    mbist_start();
    wait_bist_runs(runs);
    tap_read_log(value);
    foreach (macro_faults[index]) begin
      string path;
      path = macro_faults[index].port_a_only ? " on the port A read path" : "";
      $display("MBIST fault injected: macro %0d (row %0d bank %0d) address %0d bit %0d stuck at %0d%s",
               macro_faults[index].row * 4 + macro_faults[index].bank, macro_faults[index].row, macro_faults[index].bank,
               macro_faults[index].addr, macro_faults[index].bit_index, macro_faults[index].value, path);
    end
    $display("MBIST log read over the TAP: 0x%08x, macro %0d address %0d bit %0d element %0d", value, value[6:3],
             value[15:7], value[19:16], value[22:20]);
    if (value !== expected)
      fail($sformatf("tdo: MBIST_LOG 0x%08x %s, expected 0x%08x (macro %0d address %0d bit %0d element %0d)", value,
                     what, expected, expected[6:3], expected[15:7], expected[19:16], expected[22:20]));
    reg_expect(REG_MBIST_LOG, expected, {"MBIST_LOG ", what});
    check_status(what);
    macro_faults.delete();
  endtask

  // +fault=none leaves the macros whole, which every case below must then report as a miss.
  task automatic run_mbist_fault();
    // March C- meets a stuck 1 at the first read of element 1 (r0), a stuck 0 in element 2 (r1)
    add_fault(2, 1, 300, 5, 1'b1);
    mbist_fault_case("after a run with one stuck-at-1 bit", fail_log(9, 300, 5, 1));
    add_fault(1, 0, 7, 12, 1'b0);
    mbist_fault_case("after a run with one stuck-at-0 bit", fail_log(4, 7, 12, 2));

    // two macros fail at the same read: the lower macro number, with its own lowest bit
    add_fault(3, 2, 100, 2, 1'b1);
    add_fault(1, 2, 100, 11, 1'b1);
    add_fault(1, 2, 100, 9, 1'b1);
    mbist_fault_case("after a run with two macros failing at one read", fail_log(6, 100, 9, 1));

    // element 1 at address 450 comes before element 2 at address 40
    add_fault(0, 3, 40, 0, 1'b0);
    add_fault(2, 2, 450, 7, 1'b1);
    mbist_fault_case("after a run with failures in two elements", fail_log(10, 450, 7, 1));

    // only the port A read of element 6 sees this bit
    add_fault(3, 3, 511, 15, 1'b1, 1'b1);
    mbist_fault_case("after a run with a fault on the port A read path", fail_log(15, 511, 15, 6));
  endtask

  task automatic run_edges();
    load_case("edges");
    forbidden_line_tile = 100;
    for (int tile = 0; tile < 7; tile++) play(tile);
    wait_idle();
    forbidden_line_tile = -1;
    play(7);
    play(8);
    wait_idle();
    check_status("after the edge tiles");
    check_idle_registers("after the edge tiles");

    // Node (0, 1) lies 39 cells further along the line, so the first pixels of tile 9 step 40 samples each and
    // four windows in a row touch ten source tiles.
    play_beyond_spacing(9);

    // the limit tile after a tile of another band
    play(10);
    play(11);
    wait_idle();
    check_status("after a tile at the node spacing limit");
    check_idle_registers("after a tile at the node spacing limit");
  endtask

  // Beyond the guaranteed node spacing the tile either resamples correctly or stops the pipe with NO_VICTIM set
  // and all eight slots RESIDENT. A stop is taken once the ports have been quiet for STOP_CYCLES with nothing
  // left at the DMA, and is then held until a core reset.
  localparam int STOP_CYCLES = 2000;

  function automatic bit ports_quiet(int cycles);
    return expect_q.size() > 0 && dma_q.size() == 0 && !fill_tvalid && req_valid !== 1'b1
           && cycle - progress_cycle > cycles && cycle - port_activity_cycle > cycles;
  endfunction

  task automatic play_beyond_spacing(int tile);
    logic [31:0] value;
    int          stop_pixel;
    if (!tile_beyond_spacing(tile)) fail($sformatf("scenario: tile %0d lies within the guaranteed node spacing", tile));
    play(tile);
    while ((grid_q.size() > 0 || grid_busy || expect_q.size() > 0) && !ports_quiet(STOP_CYCLES))
      @(posedge clk_core);
    if (expect_q.size() == 0) begin
      $display("%s: tile %0d beyond the node spacing limit resampled correctly", now(), tile);
      check_status("after a tile beyond the node spacing limit");
      return;
    end

    stop_pixel = pixel_index;
    $display("%s: tile %0d stopped at pixel %0d", now(), tile, stop_pixel);
    reg_read(REG_STATUS, value);
    if (!value[ST_NO_VICTIM] || !value[ST_BUSY])
      fail($sformatf("apb_prdata: STATUS 0x%08x with the pipe stopped on tile %0d, expected NO_VICTIM and BUSY",
                     value, tile));
    reg_expect(REG_SLOT_STATE, 32'hAAAA, "SLOT_STATE with the pipe stopped");
    if (slot_word() != 16'hAAAA) fail("scenario: the slot model does not show eight RESIDENT slots at the stop");
    sticky_expected[ST_NO_VICTIM] = 1'b1;
    core_cycles(STOP_CYCLES);
    if (pixel_index != stop_pixel || !ports_quiet(2 * STOP_CYCLES))
      fail($sformatf("out_tvalid: tile %0d went on after NO_VICTIM", tile));
    check_status("with the pipe stopped by NO_VICTIM");

    core_reset_pulse(6);
    core_cycles(8);
    check_status("after the core reset that ends the stop");
  endtask

  task automatic run_apb();
    logic [31:0] value;
    int          accepted;
    int          early_before;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h3, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_IMG_SAMPLES, 32'd12000, "IMG_SAMPLES reset value");
    reg_expect(REG_IMG_LINES, 32'h7F_FFFF, "IMG_LINES reset value");
    reg_expect(REG_OVERDUE_LIMIT, 32'hFFFF, "OVERDUE_LIMIT reset value");
    reg_expect(REG_SLOT_STATE, 32'h0, "SLOT_STATE reset value");
    reg_expect(REG_MBIST_LOG, 32'h0, "MBIST_LOG reset value");
    reg_expect(REG_TILE_COUNT, 32'h0, "TILE_COUNT reset value");

    // unmapped addresses and read-only registers
    reg_expect_error(1'b0, 12'h024, "a read of an unmapped address");
    reg_expect_error(1'b0, 12'hFFC, "a read of an unmapped address");
    reg_expect_error(1'b1, 12'h800, "a write to an unmapped address");
    reg_expect_error(1'b1, REG_ID, "a write to ID");
    reg_expect_error(1'b1, REG_SLOT_STATE, "a write to SLOT_STATE");
    reg_expect_error(1'b1, REG_MBIST_LOG, "a write to MBIST_LOG");
    reg_expect_error(1'b1, REG_TILE_COUNT, "a write to TILE_COUNT");
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_TILE_COUNT, 32'h0, "TILE_COUNT after a write");

    // field widths, lower bounds and byte address bits
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3, "CTRL after writing all ones");
    reg_write(REG_IMG_SAMPLES, 32'hFFFF_FFFF);
    reg_expect(REG_IMG_SAMPLES, 32'h3FFF, "IMG_SAMPLES after writing all ones");
    reg_write(REG_IMG_SAMPLES, 32'd2);
    reg_expect(REG_IMG_SAMPLES, 32'd4, "IMG_SAMPLES after writing 2");
    reg_write(REG_IMG_LINES, 32'hFFFF_FFFF);
    reg_expect(REG_IMG_LINES, 32'hFF_FFFF, "IMG_LINES after writing all ones");
    reg_write(REG_IMG_LINES, 32'd1);
    reg_expect(REG_IMG_LINES, 32'd4, "IMG_LINES after writing 1");
    reg_write(REG_OVERDUE_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_OVERDUE_LIMIT, 32'hFFFF, "OVERDUE_LIMIT after writing all ones");
    reg_write(REG_IMG_SAMPLES | 12'h2, 32'd1234);
    reg_expect(REG_IMG_SAMPLES | 12'h3, 32'd1234, "IMG_SAMPLES written and read with paddr[1:0] set");
    load_case("apb");
    configure(tile_samples(0), tile_lines(0));

    // ENABLE holds grid packets off
    reg_write(REG_CTRL, 32'h2);
    settle();
    accepted = grid_words_accepted;
    send(0);
    core_cycles(300);
    if (grid_words_accepted != accepted)
      fail($sformatf("grid_tready: %0d words accepted with CTRL.ENABLE 0", grid_words_accepted - accepted));
    reg_write(REG_CTRL, 32'h3);
    wait_idle();

    // PREFETCH 0: requests only for the tile being walked; PREFETCH 1: a request for the next tile early
    reg_write(REG_CTRL, 32'h1);
    settle();
    prefetch_off_check = 1'b1;
    early_before = early_requests;
    send(0);
    send(6);
    wait_idle();
    prefetch_off_check = 1'b0;
    if (early_requests != early_before) fail("req_valid: a request ahead of the walk with CTRL.PREFETCH 0");
    reg_write(REG_CTRL, 32'h3);
    settle();
    early_before = early_requests;
    send(0);
    wait_pixel(0, 8);
    send(2);
    wait_idle();
    if (early_requests == early_before) fail("req_valid: no request ahead of the walk with CTRL.PREFETCH 1");

    // GRID_ERROR is sticky and cleared by writing 1
    send_bad(0, 10, 0);
    core_cycles(40);
    settle();
    reg_expect(REG_STATUS, 32'h40, "STATUS after a short grid packet", 32'h0000_007F);
    reg_write(REG_STATUS, 32'h0);
    settle();
    reg_expect(REG_STATUS, 32'h40, "STATUS after writing 0", 32'h0000_007F);
    reg_write(REG_STATUS, 32'h40);
    settle();
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1 to GRID_ERROR", 32'h0000_007F);

    // configuration changes apply at tile boundaries
    send(0);
    wait_pixel(0, 100);
    reg_read(REG_STATUS, value);
    if (!value[ST_BUSY]) fail($sformatf("apb_prdata: STATUS 0x%08x lacks BUSY during a tile", value));
    reg_write(REG_IMG_SAMPLES, 32'(tile_samples(3)));
    cfg_samples = tile_samples(3);
    send(3);
    wait_pixel(3, TILE_PIXELS - 24);
    send(4, 5);
    reg_write(REG_IMG_SAMPLES, 32'(tile_samples(4)));
    cfg_samples = tile_samples(4);
    settle();
    send(6);
    wait_idle();
    check_status("after configuration changes");
    check_idle_registers("after configuration changes");
  endtask

  // MAIN
  bit run_started = 1'b0;

  task automatic end_run();
    $display("%s: %0d tiles checked, %0d requests, %0d packets", now(), tiles_checked, requests_seen, packets_sent);
    finish_run();
  endtask

  initial begin : main
    int    seed;
    string runs[] = '{"workload", "resident", "stalls", "bands", "rowchange", "fillerr", "mbist_traffic", "resets",
                      "mbist_pass", "mbist_fault", "edges", "apb"};
    bit    known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      foreach (rng_state[i]) rng_state[i] = rng_state[i] ^ (32'(seed) * 32'h9E37_79B9) ^ 32'(i);
    end
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    known = 1'b0;
    foreach (runs[i]) if (runs[i] == test_name) known = 1'b1;

    // power-on reset of every domain
    #0.5;
    rst_core_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    core_cycles(3);
    checks_armed = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    tap_reset();
    if (!known) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  // Each run is a process of its own.
  initial begin wait (run_started); if (test_name == "workload") begin run_workload(); end_run(); end end
  initial begin wait (run_started); if (test_name == "resident") begin run_resident(); end_run(); end end
  initial begin wait (run_started); if (test_name == "stalls") begin run_stalls(); end_run(); end end
  initial begin wait (run_started); if (test_name == "bands") begin run_bands(); end_run(); end end
  initial begin wait (run_started); if (test_name == "rowchange") begin run_rowchange(); end_run(); end end
  initial begin wait (run_started); if (test_name == "fillerr") begin run_fillerr(); end_run(); end end
  initial begin wait (run_started); if (test_name == "mbist_traffic") begin run_mbist_traffic(); end_run(); end end
  initial begin wait (run_started); if (test_name == "resets") begin run_resets(); end_run(); end end
  initial begin wait (run_started); if (test_name == "mbist_pass") begin run_mbist_pass(); end_run(); end end
  initial begin wait (run_started); if (test_name == "mbist_fault") begin run_mbist_fault(); end_run(); end end
  initial begin wait (run_started); if (test_name == "edges") begin run_edges(); end_run(); end end
  initial begin wait (run_started); if (test_name == "apb") begin run_apb(); end_run(); end end

endmodule
