// Reset synchronizer with asynchronous assert and a test-mode bypass.
module gce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan needs the reset pin to reach every register directly
  gce_clk_mux u_bypass (
    .clk_func  (sync_q[1]),
    .clk_test  (rst_n_in),
    .test_mode (test_mode),
    .clk_out   (rst_n_out)
  );

endmodule
