// One pixel bank: the two-port SRAM macro with its tie-offs and test-mode enable block.
module gce_sram_2p (
  input  logic        clk,
  input  logic        rst_n,        // assertions only
  input  logic        test_mode,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,

  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_dout,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [15:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr
);

  // ENABLES

  logic a_men_pin;
  logic b_men_pin;
  logic a_bist_men_pin;
  logic b_bist_men_pin;

  // Scan shifts every register in front of the macro, so the enables are held
  // off for the whole of test mode and the array keeps its contents.
  assign a_men_pin      = a_men && !test_mode;
  assign b_men_pin      = b_men && !test_mode;
  assign a_bist_men_pin = a_bist_men && !test_mode;
  assign b_bist_men_pin = b_bist_men && !test_mode;

  // MACRO

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   ({16{1'b1}})
  );

  // ASSERTIONS

  logic any_men;
  logic a_access;
  logic b_access;

  assign any_men  = a_men_pin || b_men_pin || a_bist_men_pin || b_bist_men_pin;
  assign a_access = bist_en ? a_bist_men_pin && (a_bist_wen || a_bist_ren) : a_men_pin && a_wen;
  assign b_access = bist_en ? b_bist_men_pin && b_bist_ren : b_men_pin && b_ren;

  // The BIST_EN rule is checked one edge late, so that the edges on both
  // sides of a change are seen, with one to spare on the far side.
  bist_en_change_quiet: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(bist_en) == $past(bist_en, 2) || !(any_men || $past(any_men) || $past(any_men, 2))
  );

  // The macro has no collision handling. Fills never meet reads because a
  // slot is written only while PENDING and read only while RESIDENT, and
  // the March sequence drives one port at a time.
  ports_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(a_access && b_access && (bist_en ? a_bist_addr == b_bist_addr : a_addr == b_addr))
  );

endmodule
