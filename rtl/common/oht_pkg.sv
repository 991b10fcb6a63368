// ============================================================================
// oht_pkg.sv  Shared constants of the overhead terminator
// ============================================================================

package oht_pkg;

  // Sizes
  localparam int CONTEXTS      = 64;
  localparam int SLICES        = 4;
  localparam int WINDOW        = 3;
  localparam int LANES         = 56;

  // ODU frame
  localparam int ROW_BYTES     = 3824;
  localparam int ROWS          = 4;
  localparam int FRAME_BYTES   = 15296;
  localparam int OPU_FIRST_COL = 15;
  localparam int OPU_BYTES     = 15240;

  // PM overhead, row 3
  localparam int PM_ROW        = 3;
  localparam int PM_TTI_COL    = 10;
  localparam int PM_BIP_COL    = 11;
  localparam int PM_STAT_COL   = 12;

  // Port widths
  localparam int CFG_AW        = 10;
  localparam int EV_W          = 16;
  localparam int TTI_W         = 19;
  localparam int BI_W          = 12;

endpackage
