// Tile fill stream into port A of the banks, with the packet checks.
module gce_tile_fill (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] fill_tdata,
  input  logic        fill_tvalid,
  input  logic        fill_tlast,
  input  logic [2:0]  fill_tid,
  output logic        fill_tready,

  input  logic [15:0] slot_state,
  input  logic        bist_hold,

  output logic        fill_wr_valid,
  output logic [1:0]  fill_wr_row,
  output logic [8:0]  fill_wr_addr,
  output logic [63:0] fill_wr_data,

  output logic [7:0]  fill_slot_resident,
  output logic [7:0]  fill_slot_free,
  output logic [7:0]  fill_slot_barred,
  output logic        fill_idle,

  output logic        ev_fill_short,
  output logic        ev_fill_long,
  output logic        ev_fill_unexpected
);

  localparam logic [1:0] SLOT_PENDING = 2'd1;

  typedef enum logic [1:0] {
    PACKET_WRITE   = 2'd0,
    PACKET_DISCARD = 2'd1,  // tag was not PENDING at the first beat
    PACKET_BARRED  = 2'd2   // 256 beats passed without fill_tlast
  } packet_mode_t;

  // INPUT REGISTER

  logic        ready_q;
  logic        beat_valid;
  logic        beat_last;
  logic [2:0]  beat_tid;
  logic [63:0] beat_data;

  assign fill_tready = ready_q && !bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_tid   <= '0;
    end else begin
      ready_q    <= 1'b1;
      beat_valid <= fill_tvalid && fill_tready;
      beat_last  <= fill_tlast;
      beat_tid   <= fill_tid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fill_tdata;
  end

  // SLOTS OPEN TO A NEW PACKET

  logic [7:0] completing_q1;
  logic [7:0] completing_q2;
  logic [7:0] closing;
  logic [7:0] slot_pending;

  // The tracker sees a close event one or more cycles late, so a slot with
  // one on its way is taken as no longer PENDING. This turns a second packet
  // with the same tag, right behind the first, into an unexpected one.
  assign closing = fill_slot_free | completing_q1 | completing_q2 | fill_slot_resident;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_pending[k] = slot_state[2*k +: 2] == SLOT_PENDING && !closing[k];
    end
  end

  // BEAT DECISION

  logic         packet_open;
  packet_mode_t packet_mode;
  logic [2:0]   packet_tag;
  logic [7:0]   packet_count;

  logic         continuing;
  logic         old_closes;
  logic [7:0]   beat_index;
  logic         beat_final;
  packet_mode_t beat_mode;

  assign continuing = packet_open && beat_tid == packet_tag;
  assign old_closes = beat_valid && packet_open && !continuing;
  assign beat_index = continuing ? packet_count : 8'd0;
  assign beat_final = &beat_index;

  always_comb begin
    if (continuing) begin
      beat_mode = packet_mode;
    end else if (slot_pending[beat_tid]) begin
      beat_mode = PACKET_WRITE;
    end else begin
      beat_mode = PACKET_DISCARD;
    end
  end

  logic beat_write;
  logic beat_complete;
  logic beat_short;
  logic beat_long;
  logic beat_bar_end;
  logic beat_unexpected;
  logic old_short;
  logic old_free;

  assign beat_write      = beat_valid && beat_mode == PACKET_WRITE;
  assign beat_complete   = beat_write && beat_last && beat_final;
  assign beat_short      = beat_write && beat_last && !beat_final;
  assign beat_long       = beat_write && !beat_last && beat_final;
  assign beat_bar_end    = beat_valid && beat_mode == PACKET_BARRED && beat_last;
  assign beat_unexpected = beat_valid && !continuing && beat_mode == PACKET_DISCARD;

  // A tag change ends the open packet before the new beat counts
  assign old_short = old_closes && packet_mode == PACKET_WRITE;
  assign old_free  = old_closes && packet_mode != PACKET_DISCARD;

  // PACKET STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      packet_mode  <= PACKET_DISCARD;
      packet_tag   <= '0;
      packet_count <= '0;
    end else if (beat_valid) begin
      packet_open  <= !beat_last;
      packet_mode  <= beat_long ? PACKET_BARRED : beat_mode;
      packet_tag   <= beat_tid;
      packet_count <= beat_index + 8'd1;
    end
  end

  // PORT A WRITE

  logic write_landing;  // beat in the bank row register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wr_valid <= 1'b0;
      fill_wr_row   <= '0;
      fill_wr_addr  <= '0;
      write_landing <= 1'b0;
    end else begin
      fill_wr_valid <= beat_write;
      fill_wr_row   <= beat_index[4:3];
      fill_wr_addr  <= {beat_tid, beat_index[7:5], beat_index[2:0]};
      write_landing <= fill_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_wr_data <= beat_data;
  end

  // SLOT EVENTS

  logic [7:0] beat_slot;
  logic [7:0] old_slot;

  assign beat_slot = 8'd1 << beat_tid;
  assign old_slot  = 8'd1 << packet_tag;

  // The completion passes two more registers, so the slot turns RESIDENT on
  // the edge after the macro takes the last write from the bank row register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot_free     <= '0;
      fill_slot_barred   <= '0;
      completing_q1      <= '0;
      completing_q2      <= '0;
      fill_slot_resident <= '0;
      ev_fill_short      <= 1'b0;
      ev_fill_long       <= 1'b0;
      ev_fill_unexpected <= 1'b0;
    end else begin
      fill_slot_free     <= (old_free ? old_slot : 8'd0) | (beat_short || beat_bar_end ? beat_slot : 8'd0);
      fill_slot_barred   <= beat_long ? beat_slot : 8'd0;
      completing_q1      <= beat_complete ? beat_slot : 8'd0;
      completing_q2      <= completing_q1;
      fill_slot_resident <= completing_q2;
      ev_fill_short      <= beat_short || old_short;
      ev_fill_long       <= beat_long;
      ev_fill_unexpected <= beat_unexpected;
    end
  end

  // IDLE FOR MBIST

  assign fill_idle = !beat_valid
                  && !fill_wr_valid
                  && !write_landing
                  && completing_q1 == 8'd0
                  && completing_q2 == 8'd0
                  && fill_slot_resident == 8'd0
                  && !(packet_open && packet_mode != PACKET_DISCARD);

  // ASSERTIONS

  write_targets_pending: assert property (
    @(posedge clk)
    fill_wr_valid |-> slot_state[2*fill_wr_addr[8:6] +: 2] == SLOT_PENDING
  );

endmodule
