module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] memory [512];

  // FAULT HOOK
  // The macro finds its bank row and bank in its instance path, and applies the faults listed for them.
  int macro_row = -1;
  int macro_bank = -1;

  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i+key.len()] >= "0" && path[i+key.len()] <= "9")
        return path[i+key.len()] - "0";
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    macro_row = index_after(path, "u_row");
    macro_bank = index_after(path, "u_bank");
  end

  function automatic logic [15:0] stored(input logic [8:0] addr, input bit port_a);
    logic [15:0] word;
    word = memory[addr];
    foreach (gce_tb_pkg::macro_faults[i]) begin
      if (gce_tb_pkg::macro_faults[i].row == macro_row && gce_tb_pkg::macro_faults[i].bank == macro_bank
          && gce_tb_pkg::macro_faults[i].addr == int'(addr) && (port_a || !gce_tb_pkg::macro_faults[i].port_a_only))
        word[gce_tb_pkg::macro_faults[i].bit_index] = gce_tb_pkg::macro_faults[i].value;
    end
    return word;
  endfunction

  // PIN SETS
  logic        a_read, a_write, b_read, b_write;
  logic [8:0]  a_addr, b_addr;
  logic [15:0] a_din, a_bm, b_din, b_bm;
  always_comb begin
    a_read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
    a_write = A_BIST_EN ? A_BIST_MEN && A_BIST_WEN : A_MEN && A_WEN;
    a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
    b_read = B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;
    b_write = B_BIST_EN ? B_BIST_MEN && B_BIST_WEN : B_MEN && B_WEN;
    b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  end

  // BIST_EN RULE
  // A port enabled at the edge before, at or after a BIST_EN change leaves its data unknown.
  logic a_bist_en_last = 1'b0;
  logic b_bist_en_last = 1'b0;
  logic a_enabled_last = 1'b0;
  logic b_enabled_last = 1'b0;
  logic a_changed_last = 1'b0;
  logic b_changed_last = 1'b0;
  logic a_enabled, b_enabled;
  logic a_rule_broken, b_rule_broken;
  assign a_enabled = A_MEN || A_BIST_MEN;
  assign b_enabled = B_MEN || B_BIST_MEN;
  assign a_rule_broken = (A_BIST_EN !== a_bist_en_last && (a_enabled || a_enabled_last)) || (a_changed_last && a_enabled);
  assign b_rule_broken = (B_BIST_EN !== b_bist_en_last && (b_enabled || b_enabled_last)) || (b_changed_last && b_enabled);

  always @(posedge A_CLK) begin
    bist_en_rule_a: assert (!a_rule_broken)
      else $error("%m: A_BIST_EN changed with port A enabled in this or the last cycle");
    bist_en_rule_b: assert (!b_rule_broken)
      else $error("%m: B_BIST_EN changed with port B enabled in this or the last cycle");

    // Both clock pins take the same clock, so port B's pins are read here as well.
    ports_apart: assert (!((a_read || a_write) && (b_read || b_write) && a_addr == b_addr))
      else $error("%m: port A and port B both access address %0d", a_addr);
  end

  // ACCESSES
  // A write that meets an access to its address on the other port leaves both unknown.
  task automatic access_a();
    if (a_rule_broken) begin
      A_DOUT <= 'x;
      if (a_write) memory[a_addr] <= 'x;
    end else begin
      if (a_write) begin
        if (b_write && b_addr == a_addr) memory[a_addr] <= 'x;
        else memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      end
      if (a_read && a_write) A_DOUT <= (stored(a_addr, 1'b1) & ~a_bm) | (a_din & a_bm);
      else if (a_read && b_write && b_addr == a_addr) A_DOUT <= 'x;
      else if (a_read) A_DOUT <= stored(a_addr, 1'b1);
    end
  endtask

  task automatic access_b();
    if (b_rule_broken) begin
      B_DOUT <= 'x;
      if (b_write) memory[b_addr] <= 'x;
    end else begin
      if (b_write && !(a_write && a_addr == b_addr))
        memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_read && b_write) B_DOUT <= (stored(b_addr, 1'b0) & ~b_bm) | (b_din & b_bm);
      else if (b_read && a_write && a_addr == b_addr) B_DOUT <= 'x;
      else if (b_read) B_DOUT <= stored(b_addr, 1'b0);
    end
  endtask

  always @(posedge A_CLK) begin
    if (!A_BIST_EN) access_a();
    a_bist_en_last <= A_BIST_EN;
    a_enabled_last <= a_enabled;
    a_changed_last <= A_BIST_EN !== a_bist_en_last;
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) access_a();
  end

  always @(posedge B_CLK) begin
    if (!B_BIST_EN) access_b();
    b_bist_en_last <= B_BIST_EN;
    b_enabled_last <= b_enabled;
    b_changed_last <= B_BIST_EN !== b_bist_en_last;
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN) access_b();
  end

endmodule
