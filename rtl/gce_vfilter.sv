// Vertical stage of the resampler: sideband delay, row rotate and the vertical 4-tap filter.
module gce_vfilter #(
  parameter  int COEF_W = 10,
  localparam int ROW_W  = gce_coef::row_width(COEF_W)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  pipe_enable,

  input  logic                  desc_valid,
  input  logic [1:0]            desc_line,   // L0 mod 4
  input  logic [5:0]            desc_py,
  input  logic [1:0]            desc_band,
  input  logic                  desc_first,
  input  logic                  desc_last,

  input  logic [3:0][ROW_W-1:0] row_value,
  input  logic [3:0][3:0]       row_flags,

  output logic                  vf_valid,
  output logic [14:0]           vf_value,
  output logic [3:0]            vf_flags,
  output logic [1:0]            vf_band,
  output logic                  vf_first,
  output logic                  vf_last
);

  localparam int FRAC_BITS = COEF_W - 2;
  localparam int INNER_W   = gce_coef::inner_width(COEF_W);
  localparam int OUTER_W   = gce_coef::outer_width(COEF_W);
  localparam int VERT_W    = gce_coef::vert_width(COEF_W);
  localparam int ROUND_BIT = 2 * FRAC_BITS - 1;

  // SIDEBAND DELAY, EDGES 3 TO 8

  logic            delay_clk;
  logic [5:0]      side_valid_q;
  logic [5:0][5:0] side_py_q;
  logic [5:0][1:0] side_line_q;
  logic [5:0][1:0] side_band_q;
  logic [5:0]      side_first_q;
  logic [5:0]      side_last_q;

  gce_icg u_gate_delay (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid_q <= '0;
    end else begin
      side_valid_q <= {side_valid_q[4:0], desc_valid};
    end
  end

  always_ff @(posedge delay_clk) begin
    side_py_q    <= {side_py_q[4:0], desc_py};
    side_line_q  <= {side_line_q[4:0], desc_line};
    side_band_q  <= {side_band_q[4:0], desc_band};
    side_first_q <= {side_first_q[4:0], desc_first};
    side_last_q  <= {side_last_q[4:0], desc_last};
  end

  // ROW ROTATE, EDGE 9

  logic                    rotate_clk;
  logic                    rotate_valid_q;
  logic [1:0]              rotate_band_q;
  logic                    rotate_first_q;
  logic                    rotate_last_q;
  logic [3:0]              rotate_flags_q;
  logic [ROW_W-1:0]        centre_q;    // window row 2
  logic [2:0][ROW_W:0]     offset_q;    // rows 0, 1 and 3 less row 2
  logic [OUTER_W-1:0]      tap0_q;      // magnitude
  logic [INNER_W-1:0]      tap1_q;
  logic [OUTER_W-1:0]      tap3_q;      // magnitude
  logic [3:0][ROW_W:0]     window;
  logic [3:0]              flags_next;
  gce_coef::taps_t         taps;

  gce_icg u_gate_rotate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  // Window row m comes from bank row (L0 + m) mod 4
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      window[m] = (ROW_W + 1)'(signed'(row_value[2'(side_line_q[5] + 2'(m))]));
    end
  end

  assign flags_next = row_flags[2'(side_line_q[5] + 2'd1)] | row_flags[2'(side_line_q[5] + 2'd2)];
  assign taps       = gce_coef::taps(COEF_W, side_py_q[5]);

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid_q <= 1'b0;
    end else begin
      rotate_valid_q <= side_valid_q[5];
    end
  end

  always_ff @(posedge rotate_clk) begin
    rotate_band_q  <= side_band_q[5];
    rotate_first_q <= side_first_q[5];
    rotate_last_q  <= side_last_q[5];
    rotate_flags_q <= flags_next;
    centre_q       <= window[2][ROW_W-1:0];
    offset_q[0]    <= window[0] - window[2];
    offset_q[1]    <= window[1] - window[2];
    offset_q[2]    <= window[3] - window[2];
    tap0_q         <= taps.outer0[OUTER_W-1:0];
    tap1_q         <= taps.inner1[INNER_W-1:0];
    tap3_q         <= taps.outer3[OUTER_W-1:0];
  end

  // FILTER RESULT, EDGE 10

  logic                     result_clk;
  logic signed [VERT_W-1:0] vertical_sum;
  logic [14:0]              value_next;

  gce_icg u_gate_result (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Tap 2 is folded as in the rows, and the sum may wrap in VERT_W bits
  // on the way, but not at the end.
  assign vertical_sum = (VERT_W'(signed'(centre_q)) <<< FRAC_BITS)
                      + signed'(offset_q[1]) * signed'({1'b0, tap1_q})
                      - signed'(offset_q[0]) * signed'({1'b0, tap0_q})
                      - signed'(offset_q[2]) * signed'({1'b0, tap3_q});

  // Bits below the rounding bit cannot change the rounded pixel, so they stay behind
  assign value_next = 15'(vertical_sum >>> ROUND_BIT);

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      vf_valid <= 1'b0;
    end else begin
      vf_valid <= rotate_valid_q;
    end
  end

  always_ff @(posedge result_clk) begin
    vf_value <= value_next;
    vf_flags <= rotate_flags_q;
    vf_band  <= rotate_band_q;
    vf_first <= rotate_first_q;
    vf_last  <= rotate_last_q;
  end

endmodule
