// Grid packet receiver with two node buffers and the tile footprints.
module gce_grid_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_enable,

  input  logic [31:0] grid_tdata,
  input  logic        grid_tvalid,
  input  logic        grid_tlast,
  output logic        grid_tready,

  input  logic        cfg_enable,
  input  logic [13:0] cfg_img_samples,
  input  logic [23:0] cfg_img_lines,
  input  logic        bist_drain,
  output logic        ev_grid_error,

  output logic        node_ready,
  output logic [1:0]  node_band,
  output logic [31:0] node_head_line,
  output logic [22:0] node_head_sample,
  output logic [31:0] node_tap_line,
  output logic [22:0] node_tap_sample,
  input  logic        node_shift,
  input  logic        tile_start,
  input  logic        tile_done,

  output logic        next_fp_valid,
  output logic [1:0]  next_fp_band,
  output logic [15:0] next_fp_line_min,
  output logic [15:0] next_fp_line_max,
  output logic [8:0]  next_fp_sample_min,
  output logic [8:0]  next_fp_sample_max,
  output logic        cur_fp_valid,
  output logic [1:0]  cur_fp_band,
  output logic [15:0] cur_fp_line_min,
  output logic [15:0] cur_fp_line_max,
  output logic [8:0]  cur_fp_sample_min,
  output logic [8:0]  cur_fp_sample_max
);

  localparam logic [5:0] LAST_WORD = 6'd50;
  localparam logic [4:0] LAST_READ = 5'd19;

  logic [1:0] buffer_full;
  logic       read_buffer;
  logic       read_started;
  logic [4:0] read_count;

  // PACKET FRAMING
  logic [5:0] rx_word;       // index of the next word in the packet
  logic       rx_discard;    // tail of an overlong packet
  logic       rx_buffer;
  logic       accept;
  logic       at_header;
  logic       at_last_word;
  logic       short_end;
  logic       complete;
  logic       long_end;
  logic [5:0] rx_word_next;
  logic       rx_discard_next;
  logic       rx_buffer_next;
  logic       ready_next;

  assign accept = grid_tvalid & grid_tready;
  assign at_header = !rx_discard && rx_word == 6'd0;
  assign at_last_word = !rx_discard && rx_word == LAST_WORD;
  assign short_end = accept && !rx_discard && !at_last_word && grid_tlast;
  assign complete = accept && at_last_word;
  assign long_end = complete && !grid_tlast;

  always_comb begin
    rx_word_next = rx_word;
    rx_discard_next = rx_discard;
    rx_buffer_next = rx_buffer;
    if (accept) begin
      if (rx_discard) begin
        rx_discard_next = !grid_tlast;
      end else if (short_end || complete) begin
        rx_word_next = 6'd0;
      end else begin
        rx_word_next = rx_word + 6'd1;
      end
    end
    if (long_end) begin
      rx_discard_next = 1'b1;
    end
    if (complete) begin
      rx_buffer_next = !rx_buffer;
    end
  end

  // A new packet waits for an empty buffer and for the end of a BIST drain,
  // while a packet already started runs to its end.
  assign ready_next = cfg_enable
                    && (rx_discard_next
                        || rx_word_next != 6'd0
                        || (!buffer_full[rx_buffer_next] && !bist_drain));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word <= 6'd0;
      rx_discard <= 1'b0;
      rx_buffer <= 1'b0;
      grid_tready <= 1'b0;
      ev_grid_error <= 1'b0;
    end else begin
      rx_word <= rx_word_next;
      rx_discard <= rx_discard_next;
      rx_buffer <= rx_buffer_next;
      grid_tready <= ready_next;
      ev_grid_error <= short_end || long_end;
    end
  end

  // WORD REGISTER
  logic [31:0] wr_word;
  logic        wr_header;
  logic        wr_line;
  logic        wr_sample;
  logic        wr_first;     // first node of the packet
  logic        wr_complete;
  logic        wr_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_header <= 1'b0;
      wr_line <= 1'b0;
      wr_sample <= 1'b0;
      wr_complete <= 1'b0;
    end else begin
      wr_header <= accept && at_header;
      wr_line <= accept && !rx_discard && rx_word[0];
      wr_sample <= accept && !rx_discard && !rx_word[0] && rx_word != 6'd0;
      wr_complete <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_word <= grid_tdata;
      wr_first <= rx_word < 6'd3;
      wr_buffer <= rx_buffer;
    end
  end

  // Samples are held as sign, 14 integer and 8 fraction bits, so a node
  // sample beyond 16384 pixels off the image saturates there.
  logic [22:0] wr_sample_value;

  always_comb begin
    if (wr_word[31:22] == {10{wr_word[22]}}) begin
      wr_sample_value = wr_word[22:0];
    end else if (wr_word[31]) begin
      wr_sample_value = {1'b1, 22'd0};
    end else begin
      wr_sample_value = {1'b0, {22{1'b1}}};
    end
  end

  // NODE BUFFERS
  // Each buffer is a pair of shift registers in raster order. Node (r, c)
  // reaches the head after 5r + c reads, with node (r + 1, c) at tap 5.
  logic [1:0]  band [2];
  logic [31:0] head_line [2];
  logic [31:0] tap_line [2];
  logic [22:0] head_sample [2];
  logic [22:0] tap_sample [2];
  logic        read_shift;

  assign read_shift = pipe_enable && node_shift;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [31:0] line_sr [25];
    logic [22:0] sample_sr [25];
    logic        line_clk;
    logic        sample_clk;
    logic        line_enable;
    logic        sample_enable;

    assign line_enable = (wr_line && wr_buffer == b) || (read_shift && read_buffer == b);
    assign sample_enable = (wr_sample && wr_buffer == b) || (read_shift && read_buffer == b);

    gce_icg u_icg_line (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    gce_icg u_icg_sample (
      .clk         (clk),
      .enable      (sample_enable),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge line_clk) begin
      for (int i = 0; i < 24; i++) begin
        line_sr[i] <= line_sr[i + 1];
      end
      line_sr[24] <= wr_word;
    end

    always_ff @(posedge sample_clk) begin
      for (int i = 0; i < 24; i++) begin
        sample_sr[i] <= sample_sr[i + 1];
      end
      sample_sr[24] <= wr_sample_value;
    end

    assign head_line[b] = line_sr[0];
    assign tap_line[b] = line_sr[5];
    assign head_sample[b] = sample_sr[0];
    assign tap_sample[b] = sample_sr[5];
  end

  always_ff @(posedge clk) begin
    if (wr_header) begin
      band[wr_buffer] <= wr_word[31:30];
    end
  end

  // NODE RANGE
  logic signed [23:0] line_min [2];
  logic signed [23:0] line_max [2];
  logic signed [14:0] sample_min [2];
  logic signed [14:0] sample_max [2];
  logic signed [23:0] word_line;
  logic signed [14:0] word_sample;

  assign word_line = wr_word[31:8];
  assign word_sample = wr_sample_value[22:8];

  always_ff @(posedge clk) begin
    if (wr_line) begin
      if (wr_first || word_line < line_min[wr_buffer]) begin
        line_min[wr_buffer] <= word_line;
      end
      if (wr_first || word_line > line_max[wr_buffer]) begin
        line_max[wr_buffer] <= word_line;
      end
    end
    if (wr_sample) begin
      if (wr_first || word_sample < sample_min[wr_buffer]) begin
        sample_min[wr_buffer] <= word_sample;
      end
      if (wr_first || word_sample > sample_max[wr_buffer]) begin
        sample_max[wr_buffer] <= word_sample;
      end
    end
  end

  // BUFFER STATE
  logic release_buffer;

  assign release_buffer = read_shift && read_count == LAST_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      write_free: assert (!(wr_line || wr_sample) || !buffer_full[wr_buffer]);
      read_full: assert (!read_shift || buffer_full[read_buffer]);
      for (int b = 0; b < 2; b++) begin
        if (wr_complete && wr_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (release_buffer && read_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // READ SIDE
  // Five reads set up a tile and fifteen more feed its walk, after which
  // the buffer is released.
  logic walk_clk;

  gce_icg u_icg_walk (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_started <= 1'b0;
      read_count <= 5'd0;
    end else begin
      if (tile_start) begin
        read_started <= 1'b1;
      end
      if (node_shift) begin
        if (read_count == LAST_READ) begin
          read_count <= 5'd0;
          read_buffer <= !read_buffer;
          read_started <= 1'b0;
        end else begin
          read_count <= read_count + 5'd1;
        end
      end
    end
  end

  assign node_ready = buffer_full[read_buffer] && !read_started;
  assign node_band = band[read_buffer];
  assign node_head_line = head_line[read_buffer];
  assign node_head_sample = head_sample[read_buffer];
  assign node_tap_line = tap_line[read_buffer];
  assign node_tap_sample = tap_sample[read_buffer];

  // FOOTPRINT
  // The window reaches one pixel before and two after the clamped point.
  // Line tiles keep 16 bits of the index, which wraps.
  logic               next_buffer;
  logic               fp_valid;
  logic signed [24:0] line_top;
  logic signed [15:0] sample_top;
  logic signed [24:0] line_low;
  logic signed [24:0] line_high;
  logic signed [15:0] sample_low;
  logic signed [15:0] sample_high;
  logic        [23:0] line_first;
  logic        [23:0] line_last;
  logic        [13:0] sample_first;
  logic        [13:0] sample_last;

  assign next_buffer = read_started ? !read_buffer : read_buffer;
  assign fp_valid = buffer_full[next_buffer];
  assign line_top = {1'b0, cfg_img_lines - 24'd3};
  assign sample_top = {2'b00, cfg_img_samples - 14'd3};
  assign line_low = {line_min[next_buffer][23], line_min[next_buffer]};
  assign line_high = {line_max[next_buffer][23], line_max[next_buffer]};
  assign sample_low = {sample_min[next_buffer][14], sample_min[next_buffer]};
  assign sample_high = {sample_max[next_buffer][14], sample_max[next_buffer]};

  always_comb begin
    if (line_low < 25'sd1) begin
      line_first = 24'd0;
    end else if (line_low > line_top) begin
      line_first = line_top[23:0] - 24'd1;
    end else begin
      line_first = line_low[23:0] - 24'd1;
    end
    if (line_high < 25'sd1) begin
      line_last = 24'd3;
    end else if (line_high > line_top) begin
      line_last = line_top[23:0] + 24'd2;
    end else begin
      line_last = line_high[23:0] + 24'd2;
    end
    if (sample_low < 16'sd1) begin
      sample_first = 14'd0;
    end else if (sample_low > sample_top) begin
      sample_first = sample_top[13:0] - 14'd1;
    end else begin
      sample_first = sample_low[13:0] - 14'd1;
    end
    if (sample_high < 16'sd1) begin
      sample_last = 14'd3;
    end else if (sample_high > sample_top) begin
      sample_last = sample_top[13:0] + 14'd2;
    end else begin
      sample_last = sample_high[13:0] + 14'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_fp_valid <= 1'b0;
    end else begin
      next_fp_valid <= fp_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_fp_band <= band[next_buffer];
    next_fp_line_min <= 16'(line_first >> 5);
    next_fp_line_max <= 16'(line_last >> 5);
    next_fp_sample_min <= 9'(sample_first >> 5);
    next_fp_sample_max <= 9'(sample_last >> 5);
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_fp_valid <= 1'b0;
    end else if (tile_start) begin
      cur_fp_valid <= 1'b1;
    end else if (tile_done) begin
      cur_fp_valid <= 1'b0;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (tile_start) begin
      cur_fp_band <= band[next_buffer];
      cur_fp_line_min <= 16'(line_first >> 5);
      cur_fp_line_max <= 16'(line_last >> 5);
      cur_fp_sample_min <= 9'(sample_first >> 5);
      cur_fp_sample_max <= 9'(sample_last >> 5);
    end
  end

endmodule
