module gls_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real TCK_PERIOD = 50.0;

  // CLOCKS
  // The functional clocks run too, so a shift that followed them instead of tck would fail.
  logic tck = 1'b0;
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;

  initial forever #(TCK_PERIOD / 2.0) tck = ~tck;
  initial begin #1.3; forever #4.25 clk_core = ~clk_core; end
  initial begin #2.9; forever #10.0 apb_clk = ~apb_clk; end

  // DUT
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              grid_tready, req_valid, fill_tready, out_tvalid, out_tlast, out_tuser;
  logic              apb_pready, apb_pslverr, tdo;
  logic [31:0]       req_data, apb_prdata;
  logic [15:0]       out_tdata;
  logic [1:0]        out_tdest;

  icefish_gce dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .grid_tdata  (32'd0),
    .grid_tvalid (1'b0),
    .grid_tlast  (1'b0),
    .grid_tready (grid_tready),
    .req_data    (req_data),
    .req_valid   (req_valid),
    .req_ready   (1'b0),
    .fill_tdata  (64'd0),
    .fill_tvalid (1'b0),
    .fill_tlast  (1'b0),
    .fill_tid    (3'd0),
    .fill_tready (fill_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tdest   (out_tdest),
    .out_tready  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .trst_n      (1'b1),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("GLS FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // CHAIN PATTERNS
  // Every chain gets its own xorshift stream, so a chain that picks up a
  // neighbour's bits is caught too.
  int     latency[CHAINS];
  int     longest = 0;
  logic   sent[CHAINS][$];
  logic   seen[CHAINS][$];
  logic [31:0] state[CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[0];
  endfunction

  // One tck cycle: inputs change an eighth of a period after the rising
  // edge, and scan_out is read a quarter after it, well away from both edges.
  task automatic cycle(logic enable);
    @(posedge tck);
    #(TCK_PERIOD / 8.0);
    scan_en = enable;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k].push_back(next_bit(k));
      scan_in[k] = sent[k][$];
    end
    #(TCK_PERIOD / 8.0);
    for (int k = 0; k < CHAINS; k++) seen[k].push_back(scan_out[k]);
  endtask

  task automatic expect_quiet(string when);
    @(posedge tck);
    #(TCK_PERIOD / 8.0);
    scan_en = 1'b0;
    @(posedge tck);
    #(TCK_PERIOD / 4.0);
    if (scan_out !== '0) fail($sformatf("scan_out is %b with scan_en at 0 %s", scan_out, when));
  endtask

  // SHIFT
  // Each chain shifts a pattern as long as the longest chain, and every bit
  // must leave scan_out exactly its latency later.
  task automatic run_shift();
    int total;
    int checked = 0;
    total = 2 * longest;
    for (int n = 0; n < total; n++) cycle(1'b1);
    for (int k = 0; k < CHAINS; k++) begin
      int wrong = 0;
      for (int n = latency[k]; n < total; n++) begin
        checked++;
        if (seen[k][n] !== sent[k][n - latency[k]]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("chain %0d: bit %0d left as %b, sent %b", k, n - latency[k], seen[k][n],
                           sent[k][n - latency[k]]));
        end
      end
      $display("chain %0d: latency %0d, %0d bits checked, %0d wrong", k, latency[k], total - latency[k], wrong);
    end
    expect_quiet("after the shift");
  endtask

  // CAPTURE
  // Load, one capture cycle with scan_en at 0, and unload. The first
  // latency bits that leave each chain are its captured state.
  task automatic run_capture();
    int start;
    int unknown = 0;
    int changed = 0;
    for (int n = 0; n < longest; n++) cycle(1'b1);
    cycle(1'b0);
    start = seen[0].size();
    for (int n = 0; n < longest + 4; n++) cycle(1'b1);
    for (int k = 0; k < CHAINS; k++) begin
      int chain_unknown = 0;
      int chain_changed = 0;
      for (int i = 0; i < latency[k]; i++) begin
        if ($isunknown(seen[k][start + i])) begin
          chain_unknown++;
          if (chain_unknown <= 3)
            fail($sformatf("chain %0d: stage %0d from scan_out captured %b", k, i, seen[k][start + i]));
        end
        // Without the capture this bit would have been the load pattern's.
        if (seen[k][start + i] !== sent[k][start + i - latency[k]]) chain_changed++;
      end
      $display("chain %0d: %0d stages unloaded, %0d unknown, %0d differ from the load", k, latency[k],
               chain_unknown, chain_changed);
      unknown += chain_unknown;
      changed += chain_changed;
    end
    if (changed == 0) fail("the capture cycle changed no flop, so nothing was captured");
    $display("capture: %0d unknown bits, %0d bits changed by the capture", unknown, changed);
    expect_quiet("after the unload");
  endtask

  // MAIN
  initial begin
    string mode;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", k), latency[k])) begin
        fail($sformatf("no +latency%0d given", k));
        latency[k] = 1;
      end
      longest = latency[k] > longest ? latency[k] : longest;
      state[k] = 32'h9E37_79B9 * (k + 1);
    end
    if (!$value$plusargs("mode=%s", mode)) mode = "shift";
    $display("scan %s on %0d chains, longest %0d", mode, CHAINS, longest);

    expect_quiet("before the shift");
    if (mode == "shift") run_shift();
    else if (mode == "capture") run_capture();
    else fail({"no mode named ", mode});

    if (errors == 0) $display("GLS PASS");
    else $display("GLS FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    fail("watchdog");
    $display("GLS FAIL: %0d errors", errors);
    $finish;
  end

endmodule
