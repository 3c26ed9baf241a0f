// Bank row: four pixel banks, their read and fill paths, the horizontal filter and the BIST collar.
module gce_bank_row #(
  parameter  int ROW    = 0,
  parameter  int COEF_W = 10,
  localparam int ROW_W  = gce_coef::row_width(COEF_W)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             pipe_enable,

  input  logic             desc_valid,
  input  logic [4:0]       desc_line,
  input  logic [4:0]       desc_sample,
  input  logic [11:0]      desc_slot,
  input  logic [5:0]       desc_px,

  input  logic             fill_wr_valid,
  input  logic [1:0]       fill_wr_row,
  input  logic [8:0]       fill_wr_addr,
  input  logic [63:0]      fill_wr_data,

  input  logic             bist_hold,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren_a,
  input  logic             bist_ren_b,
  input  logic [8:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_sel_a,
  input  logic             bist_check,
  input  logic             bist_expect,
  output logic [3:0]       bist_fail,
  output logic [15:0]      bist_fail_bit,

  output logic [ROW_W-1:0] row_value,
  output logic [3:0]       row_flags
);

  localparam int FRAC_BITS   = COEF_W - 2;
  localparam int INNER_W     = gce_coef::inner_width(COEF_W);
  localparam int OUTER_W     = gce_coef::outer_width(COEF_W);
  localparam int OUTER_SUM_W = 13 + OUTER_W + 1;

  // BIST COLLAR, OUTBOUND

  logic       collar_en_q;
  logic       collar_en_last_q;
  logic       collar_men_q;
  logic       collar_wen_q;
  logic       collar_ren_a_q;
  logic       collar_ren_b_q;
  logic       collar_sel_a_q;
  logic       collar_check_q;
  logic [8:0] collar_addr_q;
  logic       collar_wdata_q;
  logic       collar_expect_q;

  // A core reset clears the BIST enables at once, but BIST_EN falls only two
  // edges later, so the banks see every port off on both sides of the change.
  // These two registers have no reset for that reason.
  always_ff @(posedge clk) begin
    collar_en_last_q <= bist_en;
    collar_en_q      <= bist_en || collar_en_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_men_q   <= 1'b0;
      collar_wen_q   <= 1'b0;
      collar_ren_a_q <= 1'b0;
      collar_ren_b_q <= 1'b0;
      collar_sel_a_q <= 1'b0;
      collar_check_q <= 1'b0;
    end else begin
      collar_men_q   <= bist_men;
      collar_wen_q   <= bist_wen;
      collar_ren_a_q <= bist_ren_a;
      collar_ren_b_q <= bist_ren_b;
      collar_sel_a_q <= bist_sel_a;
      collar_check_q <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr_q   <= bist_addr;
    collar_wdata_q  <= bist_wdata;
    collar_expect_q <= bist_expect;
  end

  // FILL WRITE REGISTER

  logic        fill_valid_q;
  logic [8:0]  fill_addr_q;
  logic [63:0] fill_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_wr_valid && fill_wr_row == 2'(ROW);
    end
  end

  always_ff @(posedge clk) begin
    fill_addr_q <= fill_wr_addr;
    fill_data_q <= fill_wr_data;
  end

  // WINDOW POSITION

  // Bank (i, j) reads line L0 + ((i - L0) mod 4) and sample S0 + ((j - S0) mod 4).
  // Their low bits are i and j, and the upper bits carry where i < L0 mod 4
  // or j < S0 mod 4.
  logic [3:0] line_carry;
  logic [3:0] sample_carry;
  logic [3:0] line_upper;

  assign line_carry   = (4'b0001 << desc_line[1:0]) - 4'd1;
  assign sample_carry = (4'b0001 << desc_sample[1:0]) - 4'd1;
  assign line_upper   = {1'b0, desc_line[4:2]} + 4'(line_carry[ROW]);

  // BANK ADDRESS AND READ DATA

  logic [3:0][8:0]  read_addr;
  logic [3:0]       read_valid;
  logic [3:0][15:0] read_data;
  logic [3:0][15:0] a_dout;
  logic [3:0][15:0] b_dout;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic        bank_clk;
    logic        valid_q;
    logic [8:0]  addr_q;
    logic [15:0] data_q;
    logic [3:0]  sample_upper;
    logic [1:0]  tile;
    logic [8:0]  addr_next;
    logic [15:0] capture_value;
    logic [15:0] read_next;
    logic [15:0] mismatch;
    logic [3:0]  lowest_bit;
    logic        fail_q;
    logic [3:0]  fail_bit_q;

    // The BIST run reads through the same registers, so the gate also opens
    // while the collar holds the macros in BIST.
    gce_icg u_gate (
      .clk         (clk),
      .enable      (pipe_enable || collar_en_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    assign sample_upper = {1'b0, desc_sample[4:2]} + 4'(sample_carry[j]);
    assign tile         = {line_upper[3], sample_upper[3]};
    assign addr_next    = {desc_slot[3*tile +: 3], line_upper[2:0], sample_upper[2:0]};

    // In capture the macro outputs are unknown, so the read register observes
    // the bank's own inputs instead.
    assign capture_value = {fill_data_q[16*j+10 +: 6], fill_data_q[16*j +: 10] ^ {pipe_enable, addr_q}};
    assign read_next     = test_mode ? capture_value : collar_sel_a_q ? a_dout[j] : b_dout[j];

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= desc_valid;
      end
    end

    always_ff @(posedge bank_clk) begin
      addr_q <= addr_next;
      data_q <= read_next;
    end

    assign read_valid[j] = valid_q;
    assign read_addr[j]  = addr_q;
    assign read_data[j]  = data_q;

    // Collar compare and lowest failing bit
    assign mismatch = data_q ^ {16{collar_expect_q}};

    always_comb begin
      lowest_bit = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (mismatch[b]) begin
          lowest_bit = 4'(b);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_q <= 1'b0;
      end else begin
        fail_q <= collar_check_q && |mismatch;
      end
    end

    always_ff @(posedge clk) begin
      fail_bit_q <= lowest_bit;
    end

    assign bist_fail[j]            = fail_q;
    assign bist_fail_bit[4*j +: 4] = fail_bit_q;
  end

  // BANKS

  gce_sram_2p u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (fill_valid_q && !bist_hold),
    .a_wen       (1'b1),
    .a_addr      (fill_addr_q),
    .a_din       (fill_data_q[15:0]),
    .a_dout      (a_dout[0]),
    .b_men       (read_valid[0] && !bist_hold),
    .b_ren       (pipe_enable),
    .b_addr      (read_addr[0]),
    .b_dout      (b_dout[0]),
    .bist_en     (collar_en_q),
    .a_bist_men  (collar_men_q),
    .a_bist_wen  (collar_wen_q),
    .a_bist_ren  (collar_ren_a_q),
    .a_bist_addr (collar_addr_q),
    .a_bist_din  ({16{collar_wdata_q}}),
    .b_bist_men  (collar_men_q),
    .b_bist_ren  (collar_ren_b_q),
    .b_bist_addr (collar_addr_q)
  );

  gce_sram_2p u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (fill_valid_q && !bist_hold),
    .a_wen       (1'b1),
    .a_addr      (fill_addr_q),
    .a_din       (fill_data_q[31:16]),
    .a_dout      (a_dout[1]),
    .b_men       (read_valid[1] && !bist_hold),
    .b_ren       (pipe_enable),
    .b_addr      (read_addr[1]),
    .b_dout      (b_dout[1]),
    .bist_en     (collar_en_q),
    .a_bist_men  (collar_men_q),
    .a_bist_wen  (collar_wen_q),
    .a_bist_ren  (collar_ren_a_q),
    .a_bist_addr (collar_addr_q),
    .a_bist_din  ({16{collar_wdata_q}}),
    .b_bist_men  (collar_men_q),
    .b_bist_ren  (collar_ren_b_q),
    .b_bist_addr (collar_addr_q)
  );

  gce_sram_2p u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (fill_valid_q && !bist_hold),
    .a_wen       (1'b1),
    .a_addr      (fill_addr_q),
    .a_din       (fill_data_q[47:32]),
    .a_dout      (a_dout[2]),
    .b_men       (read_valid[2] && !bist_hold),
    .b_ren       (pipe_enable),
    .b_addr      (read_addr[2]),
    .b_dout      (b_dout[2]),
    .bist_en     (collar_en_q),
    .a_bist_men  (collar_men_q),
    .a_bist_wen  (collar_wen_q),
    .a_bist_ren  (collar_ren_a_q),
    .a_bist_addr (collar_addr_q),
    .a_bist_din  ({16{collar_wdata_q}}),
    .b_bist_men  (collar_men_q),
    .b_bist_ren  (collar_ren_b_q),
    .b_bist_addr (collar_addr_q)
  );

  gce_sram_2p u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .a_men       (fill_valid_q && !bist_hold),
    .a_wen       (1'b1),
    .a_addr      (fill_addr_q),
    .a_din       (fill_data_q[63:48]),
    .a_dout      (a_dout[3]),
    .b_men       (read_valid[3] && !bist_hold),
    .b_ren       (pipe_enable),
    .b_addr      (read_addr[3]),
    .b_dout      (b_dout[3]),
    .bist_en     (collar_en_q),
    .a_bist_men  (collar_men_q),
    .a_bist_wen  (collar_wen_q),
    .a_bist_ren  (collar_ren_a_q),
    .a_bist_addr (collar_addr_q),
    .a_bist_din  ({16{collar_wdata_q}}),
    .b_bist_men  (collar_men_q),
    .b_bist_ren  (collar_ren_b_q),
    .b_bist_addr (collar_addr_q)
  );

  // ROW SIDEBAND, EDGES 3 TO 5

  logic            side_clk;
  logic [2:0][5:0] side_px_q;
  logic [2:0][1:0] side_sample_q;

  gce_icg u_gate_side (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_px_q[0]     <= desc_px;
    side_sample_q[0] <= desc_sample[1:0];
    side_px_q[1]     <= side_px_q[0];
    side_sample_q[1] <= side_sample_q[0];
    side_px_q[2]     <= side_px_q[1];
    side_sample_q[2] <= side_sample_q[1];
  end

  // COLUMN ROTATE, EDGE 6

  logic               rotate_clk;
  logic [11:0]        centre_q;         // window column 2
  logic [2:0][12:0]   offset_q;         // columns 0, 1 and 3 less column 2
  logic [3:0]         flags_rotate_q;
  logic [OUTER_W-1:0] tap0_q;           // magnitude
  logic [INNER_W-1:0] tap1_q;
  logic [OUTER_W-1:0] tap3_q;           // magnitude
  logic [3:0][11:0]   window;
  logic [3:0]         flags_next;
  gce_coef::taps_t    taps;

  gce_icg u_gate_rotate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  // Window column n comes from bank (S0 + n) mod 4
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      window[n] = read_data[2'(side_sample_q[2] + 2'(n))][11:0];
    end
  end

  assign flags_next = read_data[2'(side_sample_q[2] + 2'd1)][15:12] | read_data[2'(side_sample_q[2] + 2'd2)][15:12];
  assign taps       = gce_coef::taps(COEF_W, side_px_q[2]);

  always_ff @(posedge rotate_clk) begin
    centre_q       <= window[2];
    offset_q[0]    <= {1'b0, window[0]} - {1'b0, window[2]};
    offset_q[1]    <= {1'b0, window[1]} - {1'b0, window[2]};
    offset_q[2]    <= {1'b0, window[3]} - {1'b0, window[2]};
    flags_rotate_q <= flags_next;
    tap0_q         <= taps.outer0[OUTER_W-1:0];
    tap1_q         <= taps.inner1[INNER_W-1:0];
    tap3_q         <= taps.outer3[OUTER_W-1:0];
  end

  // PRODUCTS, EDGE 7

  logic                          product_clk;
  logic [ROW_W-1:0]              inner_sum_q;
  logic signed [OUTER_SUM_W-1:0] outer_sum_q;
  logic [3:0]                    flags_product_q;
  logic signed [ROW_W-1:0]       product1;
  logic signed [OUTER_SUM_W-1:0] product0;
  logic signed [OUTER_SUM_W-1:0] product3;

  gce_icg u_gate_product (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // The taps sum to 2^F, so tap 2 is folded into the others and one
  // multiplier goes: H = 2^F P2 + c1 (P1 - P2) - |c0| (P0 - P2) - |c3| (P3 - P2).
  assign product0 = signed'(offset_q[0]) * signed'({1'b0, tap0_q});
  assign product1 = signed'(offset_q[1]) * signed'({1'b0, tap1_q});
  assign product3 = signed'(offset_q[2]) * signed'({1'b0, tap3_q});

  always_ff @(posedge product_clk) begin
    inner_sum_q     <= (ROW_W'(centre_q) << FRAC_BITS) + ROW_W'(product1);
    outer_sum_q     <= product0 + product3;
    flags_product_q <= flags_rotate_q;
  end

  // ROW RESULT, EDGE 8

  logic row_clk;

  gce_icg u_gate_row (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_value <= inner_sum_q - ROW_W'(outer_sum_q);
    row_flags <= flags_product_q;
  end

endmodule
