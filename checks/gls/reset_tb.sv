module gls_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SETTLE_NS = 3000.0;     // watched after each release
  localparam int  RESET_CYCLES = 4;

  // CLOCKS
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;
  logic tck = 1'b0;

  initial begin #1.7; forever #4.25 clk_core = ~clk_core; end
  initial begin #3.1; forever #10.0 apb_clk = ~apb_clk; end
  initial begin #7.3; forever #25.0 tck = ~tck; end

  // DUT
  // Every flop, latch and macro word starts unknown. Data inputs stay
  // unknown too, and only the valid, ready, select and TAP mode inputs are
  // driven. Both readies are 0, so a register that lost its reset holds its
  // unknown value instead of loading a known one.
  logic        rst_core_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        grid_tready, req_valid, fill_tready, out_tvalid, out_tlast, out_tuser;
  logic        apb_pready, apb_pslverr, tdo;
  logic [31:0] req_data, apb_prdata;
  logic [15:0] out_tdata;
  logic [1:0]  out_tdest;
  logic [7:0]  scan_out;

  icefish_gce dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .grid_tdata  ('x),
    .grid_tvalid (1'b0),
    .grid_tlast  (1'bx),
    .grid_tready (grid_tready),
    .req_data    (req_data),
    .req_valid   (req_valid),
    .req_ready   (1'b0),
    .fill_tdata  ('x),
    .fill_tvalid (1'b0),
    .fill_tlast  (1'bx),
    .fill_tid    ('x),
    .fill_tready (fill_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tdest   (out_tdest),
    .out_tready  (1'b0),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   ('x),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'bx),
    .apb_pwdata  ('x),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'bx),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("GLS FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // RESET STATE
  // A domain's outputs are judged while its reset is applied, and after it
  // once every domain they depend on has been reset. The core's depend on
  // the APB domain, whose configuration they take, and on the TAP, whose
  // start requests they follow.
  bit core_was_reset = 1'b0;
  bit apb_was_reset = 1'b0;
  bit tap_was_reset = 1'b0;
  int checked[string];
  int unknown[string];

  function automatic void judge(string name, logic value, bit armed, bit must_be_zero);
    if (!armed) return;
    checked[name]++;
    if ($isunknown(value)) begin
      unknown[name]++;
      if (unknown[name] <= 3) fail($sformatf("%s is unknown", name));
    end else if (must_be_zero && value !== 1'b0) begin
      fail($sformatf("%s is %b where it must be 0", name, value));
    end
  endfunction

  // OUTPUT CHECKS
  // Outputs that change on a rising edge are read on the falling one; tdo
  // changes on the falling edge of tck and is read on the rising one.
  always @(negedge clk_core) begin
    bit armed;
    armed = !rst_core_n || (core_was_reset && apb_was_reset && tap_was_reset);
    judge("grid_tready", grid_tready, armed, !rst_core_n);
    judge("req_valid", req_valid, armed, !rst_core_n);
    judge("fill_tready", fill_tready, armed, !rst_core_n);
    judge("out_tvalid", out_tvalid, armed, !rst_core_n);
    for (int k = 0; k < 8; k++) judge($sformatf("scan_out[%0d]", k), scan_out[k], 1'b1, 1'b1);
  end

  always @(negedge apb_clk) begin
    judge("apb_pready", apb_pready, !apb_rst_n || apb_was_reset, !apb_rst_n);
    judge("apb_pslverr", apb_pslverr, !apb_rst_n || apb_was_reset, 1'b0);
  end

  // tms stays at 1, so the TAP never leaves Test-Logic-Reset and tdo must be 0.
  always @(posedge tck) judge("tdo", tdo, !trst_n || tap_was_reset, 1'b1);

  // RESET PULSES
  task automatic pulse(string domain);
    $display("%0.1f ns: %s reset", $realtime, domain);
    if (domain == "core" || domain == "all") rst_core_n = 1'b0;
    if (domain == "apb" || domain == "all") apb_rst_n = 1'b0;
    if (domain == "tap" || domain == "all") trst_n = 1'b0;
    if (domain == "tap") repeat (RESET_CYCLES) @(posedge tck);
    else if (domain == "apb") repeat (RESET_CYCLES) @(posedge apb_clk);
    else repeat (RESET_CYCLES) @(posedge clk_core);
    if (domain == "tap" || domain == "all") begin
      @(negedge tck);
      trst_n = 1'b1;
      tap_was_reset = 1'b1;
    end
    if (domain == "apb" || domain == "all") begin
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_was_reset = 1'b1;
    end
    if (domain == "core" || domain == "all") begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
      core_was_reset = 1'b1;
      $asserton;
    end
    #(SETTLE_NS * 1ns);
  endtask

  // MAIN
  // The macro model's pin assertions are off until the core has been reset,
  // since its pins are unknown before that.
  initial begin
    string order;
    string domain;
    $assertoff;
    if (!$value$plusargs("order=%s", order)) order = "tap,apb,core";
    $display("resets from an unknown state, in the order %s", order);
    #300;
    domain = "";
    for (int i = 0; i <= order.len(); i++) begin
      if (i == order.len() || order[i] == ",") begin
        if (!(domain inside {"core", "apb", "tap", "all"})) fail({"no reset named ", domain});
        else pulse(domain);
        domain = "";
      end else begin
        domain = {domain, string'(order[i])};
      end
    end

    foreach (checked[name])
      $display("%-12s %6d samples, %0d unknown", name, checked[name], unknown.exists(name) ? unknown[name] : 0);
    if (!checked.exists("out_tvalid")) fail("the core outputs were never judged");
    if (!checked.exists("apb_pready")) fail("the APB outputs were never judged");
    if (!checked.exists("tdo")) fail("tdo was never judged");
    if (errors == 0) $display("GLS PASS");
    else $display("GLS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
