module gls_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  icefish_gce_tb bench ();

  // WINDOW EVENTS
  // Each output tile's last pixel, and each MBIST hold of the store, which
  // is the span in which fill_tready is 0 outside the core reset.
  real store_taken_ns = -1.0;

  always @(posedge bench.clk_core) begin
    if (bench.out_tvalid === 1'b1 && bench.out_tready === 1'b1 && bench.out_tlast === 1'b1)
      $display("GLS WINDOW tile_end %0.3f", $realtime);
  end

  always @(posedge bench.clk_core) begin
    if (bench.rst_core_n !== 1'b1 || bench.core_in_reset) begin
      store_taken_ns = -1.0;
    end else if (bench.fill_tready === 1'b0 && store_taken_ns < 0.0) begin
      store_taken_ns = $realtime;
    end else if (bench.fill_tready === 1'b1 && store_taken_ns >= 0.0) begin
      $display("GLS WINDOW store %0.3f %0.3f", store_taken_ns, $realtime);
      store_taken_ns = -1.0;
    end
  end

  // WINDOW END
  // The activity is written from the window's start to the end of the run,
  // so the second run stops at the window's end.
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("GLS WINDOW stop %0.3f", $realtime);
      $finish;
    end
  end

endmodule
