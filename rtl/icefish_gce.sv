// Icefish-GCE geometric correction engine, top level.
module icefish_gce #(
  parameter int COEF_W = 10          // coefficient width, 8 to 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [31:0] grid_tdata,
  input  logic        grid_tvalid,
  input  logic        grid_tlast,
  output logic        grid_tready,

  output logic [31:0] req_data,
  output logic        req_valid,
  input  logic        req_ready,

  input  logic [63:0] fill_tdata,
  input  logic        fill_tvalid,
  input  logic        fill_tlast,
  input  logic [2:0]  fill_tid,
  output logic        fill_tready,

  output logic [15:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic        out_tuser,
  output logic [1:0]  out_tdest,
  input  logic        out_tready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,   // no register has bits above 23
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,      // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int ROW_W = gce_coef::row_width(COEF_W);

  // Chains are stitched in layout, which drives these.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic core_clk;
  logic apb_clk_mux;
  logic core_rst_n;
  logic apb_rst_sync_n;
  logic tap_rst_n;
  logic start_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  gce_clk_mux u_clk_mux_core (
    .clk_func  (clk_core),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  gce_clk_mux u_clk_mux_apb (
    .clk_func  (apb_clk),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (apb_clk_mux)
  );

  gce_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  gce_reset_sync u_reset_sync_apb (
    .clk       (apb_clk_mux),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  gce_reset_sync u_reset_sync_tap (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // The TAP's start toggle is cleared with the core, so it takes the core
  // reset through a synchronizer of its own clock.
  gce_reset_sync u_reset_sync_start (
    .clk       (tck),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (start_rst_n)
  );

  // The configuration handshake is reset with the core and the status
  // handshake with the APB domain, on both sides, so each side takes the
  // other domain's reset through a synchronizer of its own clock.
  gce_reset_sync u_reset_sync_core_apb (
    .clk       (apb_clk_mux),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_apb_n)
  );

  gce_reset_sync u_reset_sync_apb_core (
    .clk       (core_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_core_n)
  );

  // INTERNAL SIGNALS
  logic                  pipe_enable;

  logic                  cfg_enable;
  logic                  cfg_prefetch;
  logic [13:0]           cfg_img_samples;
  logic [23:0]           cfg_img_lines;
  logic [15:0]           cfg_overdue_limit;
  logic                  cfg_update;

  logic                  node_ready;
  logic [1:0]            node_band;
  logic [31:0]           node_head_line;
  logic [22:0]           node_head_sample;
  logic [31:0]           node_tap_line;
  logic [22:0]           node_tap_sample;
  logic                  node_shift;
  logic                  tile_start;
  logic                  tile_done;

  logic                  next_fp_valid;
  logic [1:0]            next_fp_band;
  logic [15:0]           next_fp_line_min;
  logic [15:0]           next_fp_line_max;
  logic [8:0]            next_fp_sample_min;
  logic [8:0]            next_fp_sample_max;
  logic                  cur_fp_valid;
  logic [1:0]            cur_fp_band;
  logic [15:0]           cur_fp_line_min;
  logic [15:0]           cur_fp_line_max;
  logic [8:0]            cur_fp_sample_min;
  logic [8:0]            cur_fp_sample_max;

  logic                  coord_valid;
  logic [30:0]           coord_line;
  logic [21:0]           coord_sample;
  logic [1:0]            coord_band;
  logic                  coord_first;
  logic                  coord_last;

  logic                  desc_valid;
  logic [4:0]            desc_line;
  logic [4:0]            desc_sample;
  logic [11:0]           desc_slot;
  logic [5:0]            desc_px;
  logic [5:0]            desc_py;
  logic [1:0]            desc_band;
  logic                  desc_first;
  logic                  desc_last;

  logic                  fill_wr_valid;
  logic [1:0]            fill_wr_row;
  logic [8:0]            fill_wr_addr;
  logic [63:0]           fill_wr_data;
  logic [7:0]            fill_slot_resident;
  logic [7:0]            fill_slot_free;
  logic [7:0]            fill_slot_barred;

  logic [3:0][ROW_W-1:0] row_value;
  logic [3:0][3:0]       row_flags;

  logic                  vf_valid;
  logic [14:0]           vf_value;
  logic [3:0]            vf_flags;
  logic [1:0]            vf_band;
  logic                  vf_first;
  logic                  vf_last;
  logic                  out_almost_full;

  logic [15:0]           slot_state;
  logic                  core_busy;
  logic [31:0]           mbist_log;
  logic                  ev_fill_short;
  logic                  ev_fill_long;
  logic                  ev_fill_unexpected;
  logic                  ev_overdue;
  logic                  ev_no_victim;
  logic                  ev_store_cleared;
  logic                  ev_grid_error;
  logic                  ev_tile_done;

  logic                  bist_start_toggle;
  logic                  bist_drain;
  logic                  bist_hold;
  logic                  bist_clear;
  logic                  core_idle;
  logic                  interp_idle;
  logic                  residency_idle;
  logic                  fill_idle;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren_a;
  logic                  bist_ren_b;
  logic [8:0]            bist_addr;
  logic                  bist_wdata;
  logic                  bist_sel_a;
  logic                  bist_check;
  logic                  bist_expect;
  logic [3:0][3:0]       bist_fail;
  logic [3:0][15:0]      bist_fail_bit;

  assign core_idle = interp_idle && residency_idle && fill_idle;

  // GRID AND WALK
  gce_grid_in u_grid_in (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pipe_enable        (pipe_enable),
    .grid_tdata         (grid_tdata),
    .grid_tvalid        (grid_tvalid),
    .grid_tlast         (grid_tlast),
    .grid_tready        (grid_tready),
    .cfg_enable         (cfg_enable),
    .cfg_img_samples    (cfg_img_samples),
    .cfg_img_lines      (cfg_img_lines),
    .bist_drain         (bist_drain),
    .ev_grid_error      (ev_grid_error),
    .node_ready         (node_ready),
    .node_band          (node_band),
    .node_head_line     (node_head_line),
    .node_head_sample   (node_head_sample),
    .node_tap_line      (node_tap_line),
    .node_tap_sample    (node_tap_sample),
    .node_shift         (node_shift),
    .tile_start         (tile_start),
    .tile_done          (tile_done),
    .next_fp_valid      (next_fp_valid),
    .next_fp_band       (next_fp_band),
    .next_fp_line_min   (next_fp_line_min),
    .next_fp_line_max   (next_fp_line_max),
    .next_fp_sample_min (next_fp_sample_min),
    .next_fp_sample_max (next_fp_sample_max),
    .cur_fp_valid       (cur_fp_valid),
    .cur_fp_band        (cur_fp_band),
    .cur_fp_line_min    (cur_fp_line_min),
    .cur_fp_line_max    (cur_fp_line_max),
    .cur_fp_sample_min  (cur_fp_sample_min),
    .cur_fp_sample_max  (cur_fp_sample_max)
  );

  gce_grid_interp u_grid_interp (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pipe_enable      (pipe_enable),
    .cfg_img_samples  (cfg_img_samples),
    .cfg_img_lines    (cfg_img_lines),
    .bist_drain       (bist_drain),
    .node_ready       (node_ready),
    .node_band        (node_band),
    .node_head_line   (node_head_line),
    .node_head_sample (node_head_sample),
    .node_tap_line    (node_tap_line),
    .node_tap_sample  (node_tap_sample),
    .node_shift       (node_shift),
    .tile_start       (tile_start),
    .tile_done        (tile_done),
    .coord_valid      (coord_valid),
    .coord_line       (coord_line),
    .coord_sample     (coord_sample),
    .coord_band       (coord_band),
    .coord_first      (coord_first),
    .coord_last       (coord_last),
    .idle             (interp_idle)
  );

  // TRACKER AND FILL
  gce_residency u_residency (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .coord_valid        (coord_valid),
    .coord_line         (coord_line),
    .coord_sample       (coord_sample),
    .coord_band         (coord_band),
    .coord_first        (coord_first),
    .coord_last         (coord_last),
    .pipe_enable        (pipe_enable),
    .out_almost_full    (out_almost_full),
    .desc_valid         (desc_valid),
    .desc_line          (desc_line),
    .desc_sample        (desc_sample),
    .desc_slot          (desc_slot),
    .desc_px            (desc_px),
    .desc_py            (desc_py),
    .desc_band          (desc_band),
    .desc_first         (desc_first),
    .desc_last          (desc_last),
    .req_data           (req_data),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .fill_slot_resident (fill_slot_resident),
    .fill_slot_free     (fill_slot_free),
    .fill_slot_barred   (fill_slot_barred),
    .next_fp_valid      (next_fp_valid),
    .next_fp_band       (next_fp_band),
    .next_fp_line_min   (next_fp_line_min),
    .next_fp_line_max   (next_fp_line_max),
    .next_fp_sample_min (next_fp_sample_min),
    .next_fp_sample_max (next_fp_sample_max),
    .cur_fp_valid       (cur_fp_valid),
    .cur_fp_band        (cur_fp_band),
    .cur_fp_line_min    (cur_fp_line_min),
    .cur_fp_line_max    (cur_fp_line_max),
    .cur_fp_sample_min  (cur_fp_sample_min),
    .cur_fp_sample_max  (cur_fp_sample_max),
    .cfg_prefetch       (cfg_prefetch),
    .cfg_overdue_limit  (cfg_overdue_limit),
    .bist_drain         (bist_drain),
    .bist_clear         (bist_clear),
    .slot_state         (slot_state),
    .core_busy          (core_busy),
    .idle               (residency_idle),
    .ev_overdue         (ev_overdue),
    .ev_no_victim       (ev_no_victim)
  );

  gce_tile_fill u_tile_fill (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .fill_tdata         (fill_tdata),
    .fill_tvalid        (fill_tvalid),
    .fill_tlast         (fill_tlast),
    .fill_tid           (fill_tid),
    .fill_tready        (fill_tready),
    .slot_state         (slot_state),
    .bist_hold          (bist_hold),
    .fill_wr_valid      (fill_wr_valid),
    .fill_wr_row        (fill_wr_row),
    .fill_wr_addr       (fill_wr_addr),
    .fill_wr_data       (fill_wr_data),
    .fill_slot_resident (fill_slot_resident),
    .fill_slot_free     (fill_slot_free),
    .fill_slot_barred   (fill_slot_barred),
    .fill_idle          (fill_idle),
    .ev_fill_short      (ev_fill_short),
    .ev_fill_long       (ev_fill_long),
    .ev_fill_unexpected (ev_fill_unexpected)
  );

  // BANK ROWS
  gce_bank_row #(
    .ROW    (0),
    .COEF_W (COEF_W)
  ) u_row0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .pipe_enable   (pipe_enable),
    .desc_valid    (desc_valid),
    .desc_line     (desc_line),
    .desc_sample   (desc_sample),
    .desc_slot     (desc_slot),
    .desc_px       (desc_px),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_row   (fill_wr_row),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren_a    (bist_ren_a),
    .bist_ren_b    (bist_ren_b),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_sel_a    (bist_sel_a),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[0]),
    .bist_fail_bit (bist_fail_bit[0]),
    .row_value     (row_value[0]),
    .row_flags     (row_flags[0])
  );

  gce_bank_row #(
    .ROW    (1),
    .COEF_W (COEF_W)
  ) u_row1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .pipe_enable   (pipe_enable),
    .desc_valid    (desc_valid),
    .desc_line     (desc_line),
    .desc_sample   (desc_sample),
    .desc_slot     (desc_slot),
    .desc_px       (desc_px),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_row   (fill_wr_row),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren_a    (bist_ren_a),
    .bist_ren_b    (bist_ren_b),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_sel_a    (bist_sel_a),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[1]),
    .bist_fail_bit (bist_fail_bit[1]),
    .row_value     (row_value[1]),
    .row_flags     (row_flags[1])
  );

  gce_bank_row #(
    .ROW    (2),
    .COEF_W (COEF_W)
  ) u_row2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .pipe_enable   (pipe_enable),
    .desc_valid    (desc_valid),
    .desc_line     (desc_line),
    .desc_sample   (desc_sample),
    .desc_slot     (desc_slot),
    .desc_px       (desc_px),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_row   (fill_wr_row),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren_a    (bist_ren_a),
    .bist_ren_b    (bist_ren_b),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_sel_a    (bist_sel_a),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[2]),
    .bist_fail_bit (bist_fail_bit[2]),
    .row_value     (row_value[2]),
    .row_flags     (row_flags[2])
  );

  gce_bank_row #(
    .ROW    (3),
    .COEF_W (COEF_W)
  ) u_row3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .pipe_enable   (pipe_enable),
    .desc_valid    (desc_valid),
    .desc_line     (desc_line),
    .desc_sample   (desc_sample),
    .desc_slot     (desc_slot),
    .desc_px       (desc_px),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_row   (fill_wr_row),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren_a    (bist_ren_a),
    .bist_ren_b    (bist_ren_b),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_sel_a    (bist_sel_a),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[3]),
    .bist_fail_bit (bist_fail_bit[3]),
    .row_value     (row_value[3]),
    .row_flags     (row_flags[3])
  );

  // FILTER AND OUTPUT
  gce_vfilter #(
    .COEF_W (COEF_W)
  ) u_vfilter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pipe_enable (pipe_enable),
    .desc_valid  (desc_valid),
    .desc_line   (desc_line[1:0]),
    .desc_py     (desc_py),
    .desc_band   (desc_band),
    .desc_first  (desc_first),
    .desc_last   (desc_last),
    .row_value   (row_value),
    .row_flags   (row_flags),
    .vf_valid    (vf_valid),
    .vf_value    (vf_value),
    .vf_flags    (vf_flags),
    .vf_band     (vf_band),
    .vf_first    (vf_first),
    .vf_last     (vf_last)
  );

  gce_out u_out (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pipe_enable     (pipe_enable),
    .vf_valid        (vf_valid),
    .vf_value        (vf_value),
    .vf_flags        (vf_flags),
    .vf_band         (vf_band),
    .vf_first        (vf_first),
    .vf_last         (vf_last),
    .out_almost_full (out_almost_full),
    .out_tvalid      (out_tvalid),
    .out_tdata       (out_tdata),
    .out_tuser       (out_tuser),
    .out_tlast       (out_tlast),
    .out_tdest       (out_tdest),
    .out_tready      (out_tready),
    .ev_tile_done    (ev_tile_done)
  );

  // REGISTERS
  gce_apb_regs u_apb_regs (
    .apb_clk            (apb_clk_mux),
    .apb_rst_n          (apb_rst_sync_n),
    .apb_paddr          (apb_paddr[11:2]),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata[23:0]),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_rst_apb_n     (core_rst_apb_n),
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .apb_rst_core_n     (apb_rst_core_n),
    .cfg_enable         (cfg_enable),
    .cfg_prefetch       (cfg_prefetch),
    .cfg_img_samples    (cfg_img_samples),
    .cfg_img_lines      (cfg_img_lines),
    .cfg_overdue_limit  (cfg_overdue_limit),
    .cfg_update         (cfg_update),
    .ev_fill_short      (ev_fill_short),
    .ev_fill_long       (ev_fill_long),
    .ev_fill_unexpected (ev_fill_unexpected),
    .ev_overdue         (ev_overdue),
    .ev_store_cleared   (ev_store_cleared),
    .ev_no_victim       (ev_no_victim),
    .ev_grid_error      (ev_grid_error),
    .ev_tile_done       (ev_tile_done),
    .slot_state         (slot_state),
    .core_busy          (core_busy),
    .mbist_log          (mbist_log)
  );

  // TEST
  gce_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bist_start_toggle (bist_start_toggle),
    .core_idle         (core_idle),
    .bist_drain        (bist_drain),
    .bist_hold         (bist_hold),
    .bist_clear        (bist_clear),
    .ev_store_cleared  (ev_store_cleared),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren_a        (bist_ren_a),
    .bist_ren_b        (bist_ren_b),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_sel_a        (bist_sel_a),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_fail         (bist_fail),
    .bist_fail_bit     (bist_fail_bit),
    .mbist_log         (mbist_log)
  );

  gce_tap u_tap (
    .tck               (tck),
    .rst_n             (tap_rst_n),
    .start_rst_n       (start_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_log         (mbist_log),
    .bist_start_toggle (bist_start_toggle)
  );

  // ASSERTIONS

  // An accepted coordinate shows on the output port twelve edges later when
  // the pipe does not stall. A reset anywhere in the look-back flushes the
  // coordinate, so the core reset must have been high at every edge of it,
  // and no unknown from before a reset is sampled.
  latency_bound: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !($past(core_rst_n, 12) === 1'b1
      && $past(coord_valid && pipe_enable, 12)
      && $past(pipe_enable && core_rst_n, 11)
      && $past(pipe_enable && core_rst_n, 10)
      && $past(pipe_enable && core_rst_n, 9)
      && $past(pipe_enable && core_rst_n, 8)
      && $past(pipe_enable && core_rst_n, 7)
      && $past(pipe_enable && core_rst_n, 6)
      && $past(pipe_enable && core_rst_n, 5)
      && $past(pipe_enable && core_rst_n, 4)
      && $past(pipe_enable && core_rst_n, 3)
      && $past(pipe_enable && core_rst_n, 2)
      && $past(core_rst_n, 1))
    || out_tvalid
  );

endmodule
