// IEEE 1149.1 test access port with the identification and MBIST instructions.
module gce_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        start_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [31:0] mbist_log,
  output logic        bist_start_toggle
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  OP_IDCODE = 4'h1;
  localparam logic [3:0]  OP_MBIST_START = 4'h8;
  localparam logic [3:0]  OP_MBIST_LOG = 4'h9;
  localparam logic [31:0] IDCODE = 32'h41CE_F1E3;
  localparam logic [31:0] LOG_BUSY = 32'h0000_0004;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= OP_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= OP_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. The 32-bit ones shift in
  // at bit 31 and the one-bit ones (bypass, MBIST_START) at bit 0.
  logic        log_busy;
  logic        wide_register;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;

  gce_sync u_sync_log_busy (
    .clk      (tck),
    .rst_n    (rst_n),
    .async_in (mbist_log[2]),
    .sync_out (log_busy)
  );

  assign wide_register = instruction == OP_IDCODE || instruction == OP_MBIST_LOG;

  // The log word is read only while the synchronized BUSY is 0, which
  // holds it still.
  always_comb begin
    case (instruction)
      OP_IDCODE:    dr_capture = IDCODE;
      OP_MBIST_LOG: dr_capture = log_busy ? LOG_BUSY : mbist_log;
      default:      dr_capture = 32'd0;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[31:1]};
      if (!wide_register) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // START REQUEST
  // The toggle is cleared by the core reset, not by trst_n, so that a TAP
  // reset never looks like a start to the core.
  always_ff @(posedge tck or negedge start_rst_n) begin
    if (!start_rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == OP_MBIST_START && dr_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // TDO
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
