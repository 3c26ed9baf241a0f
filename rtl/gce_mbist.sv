// Memory BIST controller: March C- on all sixteen banks at once, with the first-failure log.
module gce_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_start_toggle,
  input  logic        core_idle,
  output logic        bist_drain,
  output logic        bist_hold,
  output logic        bist_clear,
  output logic        ev_store_cleared,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren_a,
  output logic        bist_ren_b,
  output logic [8:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_sel_a,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [15:0] bist_fail,
  input  logic [63:0] bist_fail_bit,

  output logic [31:0] mbist_log
);

  localparam int ELEMENT_GAP = 4;  // idle steps after each element, so its last reads are compared first

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_DRAIN  = 3'd1,  // waiting for the core to empty
    STATE_HOLD   = 3'd2,  // functional enables off, BIST_EN still 0
    STATE_ENTER  = 3'd3,  // BIST_EN on, BIST enables still off
    STATE_MARCH  = 3'd4,
    STATE_LEAVE  = 3'd5,  // BIST enables off, BIST_EN still on
    STATE_EXIT   = 3'd6,  // BIST_EN off, functional enables still off
    STATE_FINISH = 3'd7
  } state_t;

  // START REQUEST

  logic start_level;
  logic start_seen_q;
  logic start_request;

  gce_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_start_toggle),
    .sync_out (start_level)
  );

  assign start_request = start_level != start_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b0;
    end else begin
      start_seen_q <= start_level;
    end
  end

  // SEQUENCE

  state_t      state_q;
  state_t      state_next;
  logic [1:0]  settle_q;
  logic        settle_done;
  logic [2:0]  element_q;
  logic [10:0] step_q;
  logic        two_ops;
  logic        descending;
  logic [10:0] element_steps;
  logic        element_done;
  logic        march_done;

  assign settle_done   = settle_q == 2'd2;
  assign two_ops       = element_q >= 3'd1 && element_q <= 3'd4;
  assign descending    = element_q == 3'd3 || element_q == 3'd4;
  assign element_steps = two_ops ? 11'd1024 : 11'd512;
  assign element_done  = step_q == element_steps + 11'(ELEMENT_GAP - 1);
  assign march_done    = element_done && element_q == 3'd6;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE:   if (start_request) state_next = STATE_DRAIN;
      STATE_DRAIN:  if (core_idle) state_next = STATE_HOLD;
      STATE_HOLD:   if (settle_done) state_next = STATE_ENTER;
      STATE_ENTER:  if (settle_done) state_next = STATE_MARCH;
      STATE_MARCH:  if (march_done) state_next = STATE_LEAVE;
      STATE_LEAVE:  if (settle_done) state_next = STATE_EXIT;
      STATE_EXIT:   if (settle_done) state_next = STATE_FINISH;
      STATE_FINISH: state_next = STATE_IDLE;
      default:      state_next = STATE_IDLE;
    endcase
  end

  logic busy_q;
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      settle_q  <= '0;
      element_q <= '0;
      step_q    <= '0;
      busy_q    <= 1'b0;
      bist_hold <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      state_q   <= state_next;
      settle_q  <= state_next != state_q ? 2'd0 : settle_q + 2'd1;
      busy_q    <= state_next != STATE_IDLE;
      bist_hold <= state_next != STATE_IDLE && state_next != STATE_DRAIN;
      bist_en   <= state_next == STATE_ENTER || state_next == STATE_MARCH || state_next == STATE_LEAVE;
      bist_men  <= state_next == STATE_MARCH;
      clear_q   <= state_next == STATE_FINISH;

      if (state_q != STATE_MARCH) begin
        element_q <= '0;
        step_q    <= '0;
      end else if (element_done) begin
        element_q <= element_q + 3'd1;
        step_q    <= '0;
      end else begin
        step_q <= step_q + 11'd1;
      end
    end
  end

  assign bist_drain       = busy_q;
  assign bist_clear       = clear_q;
  assign ev_store_cleared = clear_q;

  // MARCH COMMANDS

  // Two-operation elements read on even steps and write on odd ones, so the
  // two ports are never active in the same cycle.
  logic       operating;
  logic       op_read;
  logic       op_write;
  logic [8:0] step_addr;

  assign operating = state_q == STATE_MARCH && step_q < element_steps;
  assign op_write  = two_ops ? step_q[0] : element_q == 3'd0;
  assign op_read   = two_ops ? !step_q[0] : element_q >= 3'd5;
  assign step_addr = two_ops ? step_q[9:1] : step_q[8:0];

  logic       check0;
  logic       expect0;
  logic [2:0] check_q;
  logic [2:0] expect_q;

  assign check0  = operating && op_read;
  assign expect0 = element_q == 3'd2 || element_q == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wen   <= 1'b0;
      bist_ren_a <= 1'b0;
      bist_ren_b <= 1'b0;
      bist_sel_a <= 1'b0;
      bist_addr  <= '0;
      bist_wdata <= 1'b0;
      check_q    <= '0;
      expect_q   <= '0;
    end else begin
      bist_wen   <= operating && op_write;
      bist_ren_a <= check0 && element_q == 3'd6;
      bist_ren_b <= check0 && element_q != 3'd6;
      bist_sel_a <= state_q == STATE_MARCH && element_q == 3'd6;
      bist_addr  <= descending ? ~step_addr : step_addr;
      bist_wdata <= element_q == 3'd1 || element_q == 3'd3;
      check_q    <= {check_q[1:0], check0};
      expect_q   <= {expect_q[1:0], expect0};
    end
  end

  // These leave two edges after their command, so that the collar takes them
  // with the read data
  assign bist_check  = check_q[2];
  assign bist_expect = expect_q[2];

  // Address and element of each read, delayed to meet its fail flags
  logic [3:0][8:0] log_addr_pipe_q;
  logic [4:0][2:0] log_element_pipe_q;

  always_ff @(posedge clk) begin
    log_addr_pipe_q    <= {log_addr_pipe_q[2:0], bist_addr};
    log_element_pipe_q <= {log_element_pipe_q[3:0], element_q};
  end

  // FIRST FAILURE

  logic       fail_any;
  logic [3:0] fail_macro;
  logic [3:0] fail_bit;

  assign fail_any = |bist_fail;

  // Lowest macro number wins a tie
  always_comb begin
    fail_macro = 4'd0;
    fail_bit   = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (bist_fail[k]) begin
        fail_macro = 4'(k);
        fail_bit   = bist_fail_bit[4*k +: 4];
      end
    end
  end

  logic       found_q;
  logic [3:0] found_macro_q;
  logic [8:0] found_addr_q;
  logic [3:0] found_bit_q;
  logic [2:0] found_element_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q         <= 1'b0;
      found_macro_q   <= '0;
      found_addr_q    <= '0;
      found_bit_q     <= '0;
      found_element_q <= '0;
    end else if (state_q == STATE_HOLD) begin
      found_q <= 1'b0;
    end else if (fail_any && !found_q) begin
      found_q         <= 1'b1;
      found_macro_q   <= fail_macro;
      found_addr_q    <= log_addr_pipe_q[3];
      found_bit_q     <= fail_bit;
      found_element_q <= log_element_pipe_q[4];
    end
  end

  // LOG

  // The log fields change only at the end of a run, while BUSY is still 1,
  // so a reader in another domain can take the word whenever its synchronized
  // BUSY is 0.
  logic       log_done_q;
  logic       log_fail_q;
  logic [3:0] log_macro_q;
  logic [8:0] log_addr_q;
  logic [3:0] log_bit_q;
  logic [2:0] log_element_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_done_q    <= 1'b0;
      log_fail_q    <= 1'b0;
      log_macro_q   <= '0;
      log_addr_q    <= '0;
      log_bit_q     <= '0;
      log_element_q <= '0;
    end else if (state_q == STATE_FINISH) begin
      log_done_q    <= 1'b1;
      log_fail_q    <= found_q;
      log_macro_q   <= found_q ? found_macro_q : 4'd0;
      log_addr_q    <= found_q ? found_addr_q : 9'd0;
      log_bit_q     <= found_q ? found_bit_q : 4'd0;
      log_element_q <= found_q ? found_element_q : 3'd0;
    end
  end

  assign mbist_log = {9'd0, log_element_q, log_bit_q, log_addr_q, log_macro_q, busy_q, log_fail_q, log_done_q};

endmodule
