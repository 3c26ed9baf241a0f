// APB register file with the configuration and status crossings to the core.
module gce_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [23:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_apb_n,  // core reset, released by apb_clk

  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_core_n,  // APB reset, released by clk
  output logic        cfg_enable,
  output logic        cfg_prefetch,
  output logic [13:0] cfg_img_samples,
  output logic [23:0] cfg_img_lines,
  output logic [15:0] cfg_overdue_limit,
  output logic        cfg_update,

  input  logic        ev_fill_short,
  input  logic        ev_fill_long,
  input  logic        ev_fill_unexpected,
  input  logic        ev_overdue,
  input  logic        ev_store_cleared,
  input  logic        ev_no_victim,
  input  logic        ev_grid_error,
  input  logic        ev_tile_done,
  input  logic [15:0] slot_state,
  input  logic        core_busy,
  input  logic [31:0] mbist_log
);

  localparam logic [31:0] BLOCK_ID = 32'h4743_4531;
  localparam logic [13:0] SAMPLES_RESET = 14'd12000;
  localparam logic [23:0] LINES_RESET = 24'h7F_FFFF;
  localparam logic [15:0] OVERDUE_RESET = 16'hFFFF;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_SAMPLES = 10'h003;
  localparam logic [9:0] ADDR_LINES = 10'h004;
  localparam logic [9:0] ADDR_OVERDUE = 10'h005;
  localparam logic [9:0] ADDR_SLOTS = 10'h006;
  localparam logic [9:0] ADDR_MBIST = 10'h007;
  localparam logic [9:0] ADDR_TILES = 10'h008;

  // APB DOMAIN

  logic        ctrl_enable;
  logic        ctrl_prefetch;
  logic [13:0] img_samples;
  logic [23:0] img_lines;
  logic [15:0] overdue_limit;
  logic [6:0]  seen_sticky;     // STATUS bits of the last snapshot
  logic [1:0]  seen_live;
  logic [15:0] seen_slots;
  logic [31:0] seen_log;
  logic [15:0] seen_tiles;
  logic [6:0]  clear_pending;   // W1C bits not yet sent
  logic [6:0]  clear_hold;      // W1C bits of the round in flight

  // ACCESS DECODE
  // Read data and the error are loaded in the first cycle of a transfer that
  // the released logic sees, so the access phase drives them from flops. A
  // setup phase sampled in reset is lost, and its access phase then waits one
  // cycle while the data is loaded.
  logic        access_ready;
  logic        access_load;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  assign access_load = apb_psel && !access_ready;
  assign apb_pready = access_ready;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_ready <= 1'b0;
    end else begin
      access_ready <= apb_psel && !(apb_penable && access_ready);
    end
  end

  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
        writable = 1'b0;
      end
      ADDR_CTRL: begin
        read_value = {30'd0, ctrl_prefetch, ctrl_enable};
      end
      ADDR_STATUS: begin
        read_value = {22'd0, seen_live, 1'b0, seen_sticky & ~(clear_pending | clear_hold)};
      end
      ADDR_SAMPLES: begin
        read_value = {18'd0, img_samples};
      end
      ADDR_LINES: begin
        read_value = {8'd0, img_lines};
      end
      ADDR_OVERDUE: begin
        read_value = {16'd0, overdue_limit};
      end
      ADDR_SLOTS: begin
        read_value = {16'd0, seen_slots};
        writable = 1'b0;
      end
      ADDR_MBIST: begin
        read_value = seen_log;
        writable = 1'b0;
      end
      ADDR_TILES: begin
        read_value = {16'd0, seen_tiles};
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= access_load && (!mapped || (apb_pwrite && !writable));
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (access_load) begin
      if (apb_pwrite || !mapped) begin
        apb_prdata <= 32'd0;
      end else begin
        apb_prdata <= read_value;
      end
    end
  end

  // REGISTER WRITES
  logic        write_strobe;
  logic        config_write;
  logic [6:0]  status_clear;
  logic [13:0] samples_value;
  logic [23:0] lines_value;

  assign write_strobe = apb_psel && apb_penable && access_ready && apb_pwrite && !apb_pslverr;
  assign config_write = write_strobe
                      && (apb_paddr == ADDR_CTRL || apb_paddr == ADDR_SAMPLES
                          || apb_paddr == ADDR_LINES || apb_paddr == ADDR_OVERDUE);
  assign status_clear = (write_strobe && apb_paddr == ADDR_STATUS) ? apb_pwdata[6:0] : 7'd0;
  assign samples_value = (apb_pwdata[13:0] < 14'd4) ? 14'd4 : apb_pwdata[13:0];
  assign lines_value = (apb_pwdata[23:0] < 24'd4) ? 24'd4 : apb_pwdata[23:0];

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_prefetch <= 1'b1;
      img_samples <= SAMPLES_RESET;
      img_lines <= LINES_RESET;
      overdue_limit <= OVERDUE_RESET;
    end else if (write_strobe) begin
      case (apb_paddr)
        ADDR_CTRL: begin
          ctrl_enable <= apb_pwdata[0];
          ctrl_prefetch <= apb_pwdata[1];
        end
        ADDR_SAMPLES: begin
          img_samples <= samples_value;
        end
        ADDR_LINES: begin
          img_lines <= lines_value;
        end
        ADDR_OVERDUE: begin
          overdue_limit <= apb_pwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION SEND
  // The set is sent after every write, after an APB reset, and whenever the
  // core reports that its reset has discarded the set it held. The hold
  // registers have no reset and the request toggle is reset only with the
  // core, so an APB reset never changes a set that the core may be taking.
  // The toggle follows the load by one edge and only out of reset, so a set
  // loaded as an APB reset asserts is never announced.
  logic        cfg_req;
  logic        cfg_ack_seen;
  logic        core_fresh_seen;
  logic        cfg_dirty;
  logic        cfg_send;
  logic        cfg_loaded;
  logic        send_rst_n;
  logic        hold_enable;
  logic        hold_prefetch;
  logic [13:0] hold_samples;
  logic [23:0] hold_lines;
  logic [15:0] hold_overdue;
  logic        core_fresh;
  logic        cfg_ack;

  gce_sync u_sync_cfg_ack (
    .clk      (apb_clk),
    .rst_n    (core_rst_apb_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_seen)
  );

  gce_sync u_sync_core_fresh (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_fresh),
    .sync_out (core_fresh_seen)
  );

  assign cfg_send = cfg_req == cfg_ack_seen && !cfg_loaded && (cfg_dirty || core_fresh_seen);

  // Either reset clears the send, so that it starts again from a known state
  // once both domains have been reset in any order.
  assign send_rst_n = apb_rst_n && core_rst_apb_n;

  always_ff @(posedge apb_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_loaded <= cfg_send;
      if (cfg_send) begin
        cfg_dirty <= config_write;
      end else if (config_write) begin
        cfg_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (cfg_send) begin
      hold_enable <= ctrl_enable;
      hold_prefetch <= ctrl_prefetch;
      hold_samples <= img_samples;
      hold_lines <= img_lines;
      hold_overdue <= overdue_limit;
    end
  end

  always_ff @(posedge apb_clk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      cfg_req <= 1'b0;
    end else if (cfg_loaded) begin
      cfg_req <= !cfg_req;
    end
  end

  // STATUS ROUNDS
  // A round runs all the time: it carries the pending W1C bits to the core
  // and brings back a snapshot of every status register. Mirroring the
  // configuration send, the snapshot has no reset, the acknowledge toggle is
  // reset only with the APB domain, and the core acknowledges one edge after
  // the snapshot and only out of reset.
  logic        status_req;
  logic        status_ack_seen;
  logic        status_returned;
  logic        status_idle;
  logic        status_ack;
  logic [6:0]  snap_sticky;
  logic [1:0]  snap_live;
  logic [15:0] snap_slots;
  logic [31:0] snap_log;
  logic [15:0] snap_tiles;

  gce_sync u_sync_status_ack (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_seen)
  );

  assign status_idle = status_req == status_ack_seen;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_req <= 1'b0;
      status_returned <= 1'b0;
      clear_pending <= 7'd0;
      seen_sticky <= 7'd0;
      seen_live <= 2'd0;
      seen_slots <= 16'd0;
      seen_log <= 32'd0;
      seen_tiles <= 16'd0;
    end else begin
      if (status_idle) begin
        status_req <= !status_req;
        status_returned <= 1'b1;
        clear_pending <= 7'd0;
      end else begin
        clear_pending <= clear_pending | status_clear;
      end
      if (status_idle && status_returned) begin
        seen_sticky <= snap_sticky;
        seen_live <= snap_live;
        seen_slots <= snap_slots;
        seen_log <= snap_log;
        seen_tiles <= snap_tiles;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (status_idle) begin
      clear_hold <= clear_pending | status_clear;
    end
  end

  // CORE DOMAIN

  // CONFIGURATION RECEIVE
  logic cfg_req_seen;

  gce_sync u_sync_cfg_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_seen)
  );

  // The core holds grid packets off until the first set has arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      core_fresh <= 1'b1;
      cfg_update <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_prefetch <= 1'b1;
      cfg_img_samples <= SAMPLES_RESET;
      cfg_img_lines <= LINES_RESET;
      cfg_overdue_limit <= OVERDUE_RESET;
    end else begin
      cfg_update <= cfg_req_seen != cfg_ack;
      if (cfg_req_seen != cfg_ack) begin
        cfg_ack <= cfg_req_seen;
        core_fresh <= 1'b0;
        cfg_enable <= hold_enable;
        cfg_prefetch <= hold_prefetch;
        cfg_img_samples <= hold_samples;
        cfg_img_lines <= hold_lines;
        cfg_overdue_limit <= hold_overdue;
      end
    end
  end

  // STICKY STATUS
  // A clear spares every event of the last two rounds, which covers all the
  // events that the snapshot read before the write could not show.
  logic        status_req_seen;
  logic        status_round;
  logic        status_taken;
  logic        round_rst_n;
  logic [6:0]  events;
  logic [6:0]  sticky;
  logic [6:0]  sticky_next;
  logic [6:0]  recent;
  logic [6:0]  recent_before;
  logic [15:0] tile_count;

  gce_sync u_sync_status_req (
    .clk      (clk),
    .rst_n    (apb_rst_core_n),
    .async_in (status_req),
    .sync_out (status_req_seen)
  );

  assign status_round = status_req_seen != status_ack && !status_taken;
  assign events = {ev_grid_error, ev_no_victim, ev_store_cleared, ev_overdue,
                   ev_fill_unexpected, ev_fill_long, ev_fill_short};

  always_comb begin
    sticky_next = sticky | events;
    if (status_round) begin
      sticky_next = (sticky & ~(clear_hold & ~(recent | recent_before))) | events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 7'd0;
      recent <= 7'd0;
      recent_before <= 7'd0;
      tile_count <= 16'd0;
    end else begin
      sticky <= sticky_next;
      if (status_round) begin
        recent <= 7'd0;
        recent_before <= recent | events;
      end else begin
        recent <= recent | events;
      end
      if (ev_tile_done) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // SNAPSHOT
  assign round_rst_n = rst_n && apb_rst_core_n;

  always_ff @(posedge clk or negedge round_rst_n) begin
    if (!round_rst_n) begin
      status_taken <= 1'b0;
    end else begin
      status_taken <= status_round;
    end
  end

  always_ff @(posedge clk or negedge apb_rst_core_n) begin
    if (!apb_rst_core_n) begin
      status_ack <= 1'b0;
    end else if (status_taken) begin
      status_ack <= !status_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (status_round) begin
      snap_sticky <= sticky_next;
      snap_live <= {mbist_log[2], core_busy};
      snap_slots <= slot_state;
      snap_log <= mbist_log[2] ? 32'h0000_0004 : mbist_log;
      snap_tiles <= tile_count;
    end
  end

endmodule
