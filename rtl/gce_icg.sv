// Clock gate wrapper around the kit's scan-enabled latch gate.
module gce_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en: keeps the clock running in shift
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
