package gce_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILE_PIXELS = 1024;
  localparam int GRID_WORDS = 51;
  localparam int FILL_BEATS = 256;
  localparam int TILE_WORDS = 9;          // words of one tiles.hex entry
  localparam int MAX_TILES = 32;

  // slot states as SLOT_STATE shows them
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_RESIDENT = 2'd2;
  localparam logic [1:0] SLOT_BARRED = 2'd3;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IMG_SAMPLES = 12'h00C;
  localparam logic [11:0] REG_IMG_LINES = 12'h010;
  localparam logic [11:0] REG_OVERDUE_LIMIT = 12'h014;
  localparam logic [11:0] REG_SLOT_STATE = 12'h018;
  localparam logic [11:0] REG_MBIST_LOG = 12'h01C;
  localparam logic [11:0] REG_TILE_COUNT = 12'h020;

  // STATUS bits
  localparam int ST_FILL_SHORT = 0;
  localparam int ST_FILL_LONG = 1;
  localparam int ST_FILL_UNEXPECTED = 2;
  localparam int ST_OVERDUE = 3;
  localparam int ST_STORE_CLEARED = 4;
  localparam int ST_NO_VICTIM = 5;
  localparam int ST_GRID_ERROR = 6;
  localparam int ST_BUSY = 8;
  localparam int ST_MBIST_BUSY = 9;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST = 4'h0;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SAMPLE = 4'h2;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_LOG = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam logic [31:0] IDCODE_VALUE = 32'h41CEF1E3;
  localparam logic [31:0] ID_VALUE = 32'h47434531;

  // MACRO FAULTS
  // The macro model reads this list at every read, so a run can change its faults between MBIST runs.
  typedef struct {
    int row;
    int bank;
    int addr;
    int bit_index;
    bit value;
    bit port_a_only;     // seen only by port A reads (element 6)
  } macro_fault_t;

  macro_fault_t macro_faults[$];

  // Test image; the reference model computes the same hash.
  function automatic logic [15:0] source_pixel(input logic [1:0] band, input logic [31:0] line,
                                               input logic [31:0] sample);
    logic [31:0] x;
    x = (line & 32'h001F_FFFF) * 32'h9E3779B1 + sample * 32'h85EBCA77 + {30'd0, band} * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return {(x[31:27] == 5'd0) ? x[15:12] : 4'h0, x[11:0]};
  endfunction

  // Beat n of the fill packet of tile (band, line tile, sample tile)
  function automatic logic [63:0] fill_beat(input logic [26:0] id, input int beat);
    logic [63:0] data;
    logic [31:0] line;
    logic [31:0] sample;
    line = {11'd0, id[24:9], 5'd0} + 32'(beat / 8);
    for (int k = 0; k < 4; k++) begin
      sample = {18'd0, id[8:0], 5'd0} + 32'(4 * (beat % 8) + k);
      data[16*k+:16] = source_pixel(id[26:25], line, sample);
    end
    return data;
  endfunction

endpackage
