// Output stage: round and clamp, the output buffer and the pixel stream.
module gce_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_enable,

  input  logic        vf_valid,
  input  logic [14:0] vf_value,
  input  logic [3:0]  vf_flags,
  input  logic [1:0]  vf_band,
  input  logic        vf_first,
  input  logic        vf_last,

  output logic        out_almost_full,

  output logic        out_tvalid,
  output logic [15:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  output logic [1:0]  out_tdest,
  input  logic        out_tready,

  output logic        ev_tile_done
);

  localparam int DEPTH = 4;
  localparam logic [2:0] ALMOST_FULL = 3'd3;  // one entry spare for a registered stall

  typedef struct packed {
    logic [1:0]  band;
    logic        last;
    logic        first;
    logic [15:0] pixel;
  } entry_t;

  // ROUND AND CLAMP

  logic [14:0] rounded;
  logic [11:0] radiance;
  entry_t      entry;

  // vf_value starts at the rounding bit, so adding one and dropping it rounds
  assign rounded  = 15'(({vf_value[14], vf_value} + 16'd1) >> 1);
  assign radiance = rounded[14] ? 12'd0 : |rounded[13:12] ? 12'd4095 : rounded[11:0];
  assign entry    = {vf_band, vf_last, vf_first, vf_flags, radiance};

  // OUTPUT BUFFER

  entry_t [DEPTH-1:0] buffer_q;
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic       push;
  logic       pop;
  logic       out_valid_q;
  entry_t     out_entry_q;

  assign push       = vf_valid && pipe_enable;
  assign pop        = count_q != 3'd0 && (!out_valid_q || out_tready);
  assign count_next = count_q + 3'(push) - 3'(pop);

  // The free entry at the write pointer takes the pixel while the pipe
  // stalls too, which keeps the late pipe_enable off the buffer enables.
  always_ff @(posedge clk) begin
    if (vf_valid && count_q != 3'(DEPTH)) begin
      buffer_q[write_ptr_q] <= entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q     <= '0;
      read_ptr_q      <= '0;
      count_q         <= '0;
      out_almost_full <= 1'b0;
      out_valid_q     <= 1'b0;
      out_entry_q     <= '0;
      ev_tile_done    <= 1'b0;
    end else begin
      write_ptr_q     <= write_ptr_q + 2'(push);
      read_ptr_q      <= read_ptr_q + 2'(pop);
      count_q         <= count_next;
      buffer_overflow: assert (!(push && count_q == 3'(DEPTH)));
      out_almost_full <= count_next >= ALMOST_FULL;
      ev_tile_done    <= out_valid_q && out_tready && out_entry_q.last;
      if (pop) begin
        out_valid_q <= 1'b1;
        out_entry_q <= buffer_q[read_ptr_q];
      end else if (out_tready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // STREAM

  assign out_tvalid = out_valid_q;
  assign out_tdata  = out_entry_q.pixel;
  assign out_tuser  = out_entry_q.first;
  assign out_tlast  = out_entry_q.last;
  assign out_tdest  = out_entry_q.band;

endmodule
