// Bilinear walk of each output tile, one clamped source coordinate per pipe step.
module gce_grid_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_enable,

  input  logic [13:0] cfg_img_samples,
  input  logic [23:0] cfg_img_lines,
  input  logic        bist_drain,

  input  logic        node_ready,
  input  logic [1:0]  node_band,
  input  logic [31:0] node_head_line,
  input  logic [22:0] node_head_sample,
  input  logic [31:0] node_tap_line,
  input  logic [22:0] node_tap_sample,
  output logic        node_shift,
  output logic        tile_start,
  output logic        tile_done,

  output logic        coord_valid,
  output logic [30:0] coord_line,
  output logic [21:0] coord_sample,
  output logic [1:0]  coord_band,
  output logic        coord_first,
  output logic        coord_last,
  output logic        idle
);

  // Every register here moves only with the pipe.
  logic walk_clk;

  gce_icg u_icg_walk (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  // WALK STATE
  // For each pixel row, column value v[c] is the node column c interpolated
  // down to that row (times 8), and g[c] is its step to the next row. Along
  // the row the sum s (times 64) steps by d = v[c + 1] - v[c].
  logic               walking;
  logic [4:0]         x;
  logic [4:0]         y;
  logic [2:0]         setup_count;  // columns loaded for the next tile
  logic signed [34:0] v_line [5];
  logic signed [32:0] g_line [5];
  logic signed [25:0] v_sample [5];
  logic signed [23:0] g_sample [5];
  logic signed [35:0] d_line;
  logic signed [26:0] d_sample;
  logic signed [37:0] s_line;
  logic signed [28:0] s_sample;
  logic [1:0]         band;
  logic [23:0]        line_top;     // IMG_LINES - 3 of this tile
  logic [13:0]        sample_top;   // IMG_SAMPLES - 3 of this tile

  // SCHEDULE
  // Column c is stepped once the d that reads it has been loaded. In the last
  // row, columns are loaded for the next tile at the same points instead, so
  // tiles follow without a gap.
  logic       row_end;
  logic       row_start;
  logic       setup_done;
  logic       setup_free;
  logic       setup_step;
  logic       column_step;
  logic       column_op;
  logic       column_reload;
  logic [2:0] column;
  logic [2:0] setup_lowest;
  logic       d_load;
  logic [2:0] d_column;

  assign row_end = x == 5'd31;
  assign tile_done = walking && row_end && y == 5'd31;
  assign setup_done = setup_count == 3'd5;
  assign tile_start = setup_done && !bist_drain && (!walking || tile_done);
  assign row_start = tile_start || (walking && row_end && y != 5'd31);

  assign setup_lowest = (setup_count > 3'd3) ? 3'd3 : setup_count;
  assign setup_free = !walking || (y == 5'd31 && {1'b0, x[4:3]} >= setup_lowest);
  assign setup_step = node_ready && !setup_done && setup_free;

  assign column_step = walking
                     && y != 5'd31
                     && (x == 5'd0 || x == 5'd8 || x == 5'd16 || x == 5'd24 || x == 5'd25);
  assign column_op = column_step || setup_step;
  assign column_reload = setup_step || (column_step && y[2:0] == 3'd7);
  assign node_shift = column_reload;

  always_comb begin
    if (setup_step) begin
      column = setup_count;
    end else if (x == 5'd25) begin
      column = 3'd4;
    end else begin
      column = {1'b0, x[4:3]};
    end
  end

  assign d_load = row_start || (walking && x[2:0] == 3'd7);
  assign d_column = row_start ? 3'd0 : {1'b0, x[4:3]} + 3'd1;

  // Reads stay inside the five columns, because an index of 5 to 7 reads as
  // 4. The load at the last pixel of a tile would name column 5, and its d is
  // never used.
  logic [2:0] column_read;
  logic [2:0] d_next_column;
  logic [2:0] d_right;

  assign column_read = {column[2], column[1:0] & {2{!column[2]}}};
  assign d_next_column = d_column + 3'd1;
  assign d_right = {d_next_column[2], d_next_column[1:0] & {2{!d_next_column[2]}}};

  // CONTROL
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      x <= 5'd0;
      y <= 5'd0;
      setup_count <= 3'd0;
    end else begin
      if (tile_start) begin
        walking <= 1'b1;
        x <= 5'd0;
        y <= 5'd0;
      end else if (walking) begin
        x <= x + 5'd1;
        if (row_end) begin
          y <= y + 5'd1;
        end
        if (tile_done) begin
          walking <= 1'b0;
        end
      end
      if (tile_start) begin
        setup_count <= 3'd0;
      end else if (setup_step) begin
        setup_count <= setup_count + 3'd1;
      end
    end
  end

  // COLUMN VALUES
  logic signed [34:0] v_line_next;
  logic signed [32:0] g_line_next;
  logic signed [25:0] v_sample_next;
  logic signed [23:0] g_sample_next;

  always_comb begin
    if (setup_step) begin
      v_line_next = {node_head_line, 3'b000};
      v_sample_next = {node_head_sample, 3'b000};
    end else begin
      v_line_next = v_line[column_read] + 35'(g_line[column_read]);
      v_sample_next = v_sample[column_read] + 26'(g_sample[column_read]);
    end
    g_line_next = 33'(signed'(node_tap_line)) - 33'(signed'(node_head_line));
    g_sample_next = 24'(signed'(node_tap_sample)) - 24'(signed'(node_head_sample));
  end

  always_ff @(posedge walk_clk) begin
    for (int c = 0; c < 5; c++) begin
      if (column_op && column == 3'(c)) begin
        v_line[c] <= v_line_next;
        v_sample[c] <= v_sample_next;
      end
      if (column_reload && column == 3'(c)) begin
        g_line[c] <= g_line_next;
        g_sample[c] <= g_sample_next;
      end
    end
  end

  // ROW SUMS
  always_ff @(posedge walk_clk) begin
    if (d_load) begin
      d_line <= 36'(v_line[d_right]) - 36'(v_line[d_column]);
      d_sample <= 27'(v_sample[d_right]) - 27'(v_sample[d_column]);
    end
    if (row_start) begin
      s_line <= {v_line[0], 3'b000};
      s_sample <= {v_sample[0], 3'b000};
    end else begin
      s_line <= s_line + 38'(d_line);
      s_sample <= s_sample + 29'(d_sample);
    end
    if (tile_start) begin
      band <= node_band;
      line_top <= cfg_img_lines - 24'd3;
      sample_top <= cfg_img_samples - 14'd3;
    end
  end

  // CLAMP
  // The sum divided by 64 is the coordinate with 8 fraction bits. The
  // bounds keep the whole 4x4 window inside the image.
  logic signed [31:0] line_value;
  logic signed [22:0] sample_value;
  logic        [31:0] line_limit;
  logic        [21:0] sample_limit;
  logic        [30:0] line_clamped;
  logic        [21:0] sample_clamped;

  assign line_value = s_line[37:6];
  assign sample_value = s_sample[28:6];
  assign line_limit = {line_top, 8'h00};
  assign sample_limit = {sample_top, 8'h00};

  always_comb begin
    if (line_value < 32'sd256) begin
      line_clamped = 31'd256;
    end else if (unsigned'(line_value) > line_limit) begin
      line_clamped = line_limit[30:0];
    end else begin
      line_clamped = line_value[30:0];
    end
    if (sample_value < 23'sd256) begin
      sample_clamped = 22'd256;
    end else if (sample_value[21:0] > sample_limit) begin
      sample_clamped = sample_limit;
    end else begin
      sample_clamped = sample_value[21:0];
    end
  end

  // COORDINATE REGISTER
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else begin
      coord_valid <= walking;
    end
  end

  always_ff @(posedge walk_clk) begin
    coord_line <= line_clamped;
    coord_sample <= sample_clamped;
    coord_band <= band;
    coord_first <= x == 5'd0 && y == 5'd0;
    coord_last <= tile_done;
  end

  assign idle = !walking && !coord_valid;

endmodule
