// ================================================================
// bfc_pkg.sv - shared sizes of Boarfish-COMP
// ================================================================

package bfc_pkg;

  // Beat and tile geometry
  localparam int LANES          = 6;
  localparam int PARTITIONS     = 4;
  localparam int VALUES         = LANES * PARTITIONS;
  localparam int BEATS_PER_ROW  = 64;
  localparam int ROWS_PER_TILE  = 8;
  localparam int BEATS_PER_TILE = BEATS_PER_ROW * ROWS_PER_TILE;

  // Port widths
  localparam int IN_WIDTH       = 16 * VALUES;
  localparam int SLICE_WIDTH    = 16 * LANES;
  localparam int OUT_WIDTH      = 256;
  localparam int PT_WIDTH       = 512;
  localparam int ENC_WIDTH      = 128;

  // Scan chains
  localparam int PART_CHAINS    = 21;
  localparam int TOP_CHAINS     = 48;
  localparam int SCAN_PORTS     = TOP_CHAINS + PARTITIONS * PART_CHAINS;

  // Code and records
  localparam int MAX_CODE_BITS  = 12;
  localparam int RECORD_BITS    = 21;
  localparam int OUTLIER_WORDS  = 128;

  // Register map
  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_SCALE  = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TILES  = 8'h03;
  localparam logic [7:0] REG_ID     = 8'h04;
  localparam logic [31:0] BLOCK_ID  = 32'h4246_4301;
  localparam logic [31:0] SCALE_ONE = 32'h3F80_0000;
  localparam logic [7:0]  SCALE_EXP_MIN = 8'd7;
  localparam logic [7:0]  SCALE_EXP_MAX = 8'd252;

endpackage
