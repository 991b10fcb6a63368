// ============================================================================
// oht_classifier.sv  Byte placement, BIP-8 trees and PM byte extraction
// ============================================================================

module oht_classifier
  import oht_pkg::*;
(
  input  logic         clk_root,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         s1_valid,
  input  logic [5:0]   s1_context,
  input  logic [15:0]  s1_frame,
  input  logic [2:0]   s1_row,
  input  logic [11:0]  s1_column,
  input  logic [447:0] s1_payload,
  output logic         s3_valid,
  output logic [5:0]   s3_context,
  output logic [15:0]  s3_frame,
  output logic [7:0]   s3_parity0,
  output logic [5:0]   s3_count0,
  output logic [7:0]   s3_parity1,
  output logic [5:0]   s3_count1,
  output logic         s3_next_frame,
  output logic         s3_tti_valid,
  output logic [7:0]   s3_tti_byte,
  output logic         s3_bip_valid,
  output logic [7:0]   s3_bip_byte,
  output logic         s3_stat_valid,
  output logic [7:0]   s3_stat_byte,
  output logic         busy
);

  // First start column at which the last lane wraps to the next row
  localparam int WRAP_FIRST_COLUMN      = ROW_BYTES - LANES + 2;
  // First start column that puts an OPU byte after the wrap
  localparam int OPU_WRAP_FIRST_COLUMN  = ROW_BYTES + OPU_FIRST_COL - LANES + 1;
  // First start column that carries a PM byte over from row 2
  localparam int TTI_WRAP_FIRST_COLUMN  = ROW_BYTES + PM_TTI_COL - LANES + 1;
  localparam int BIP_WRAP_FIRST_COLUMN  = ROW_BYTES + PM_BIP_COL - LANES + 1;
  localparam int STAT_WRAP_FIRST_COLUMN = ROW_BYTES + PM_STAT_COL - LANES + 1;
  // Block of 128 columns that holds every threshold near the end of a row
  localparam int HIGH_BASE              = WRAP_FIRST_COLUMN / 128 * 128;

  logic             clk_stage2;
  logic             clk_stage3;

  logic             low_block;
  logic             high_block;
  logic [8:0]       high_at_least;
  logic [15:0]      low_at_least;
  logic [LANES-1:0] lane_wraps;
  logic [LANES-1:0] lane_opu;
  logic [LANES-1:0] mask0;
  logic [LANES-1:0] mask1;
  logic             last_row;
  logic             next_frame;
  logic             before_opu;
  logic             wraps;
  logic             opu_after_wrap;
  logic [5:0]       bytes_left;
  logic [5:0]       next_row_count;
  logic [5:0]       count0;
  logic [5:0]       count1;
  logic             pm_row;
  logic             pm_previous_row;
  logic             tti_here;
  logic             bip_here;
  logic             stat_here;
  logic [5:0]       stat_lane;

  logic             s2_valid;
  logic             s2_next_frame;
  logic             s2_tti_valid;
  logic             s2_bip_valid;
  logic             s2_stat_valid;
  logic [5:0]       s2_context;
  logic [15:0]      s2_frame;
  logic [447:0]     s2_payload;
  logic [LANES-1:0] s2_mask0;
  logic [LANES-1:0] s2_mask1;
  logic [5:0]       s2_count0;
  logic [5:0]       s2_count1;
  logic [5:0]       s2_stat_lane;

  logic [7:0]       parity0;
  logic [7:0]       parity1;
  logic [463:0]     pm_source;
  logic [271:0]     pm_shift32;
  logic [143:0]     pm_shift16;
  logic [79:0]      pm_shift8;
  logic [47:0]      pm_shift4;
  logic [31:0]      pm_shift2;
  logic [23:0]      pm_window;

  // Column >= threshold, for a threshold in the block from HIGH_BASE
  function automatic logic column_at_least(input int threshold);
    int offset;
    offset = threshold - HIGH_BASE;
    return high_block & (high_at_least[offset / 16 + 1] | (high_at_least[offset / 16] & low_at_least[offset % 16]));
  endfunction

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  oht_clock_gate u_stage2_gate (
    .clk       (clk_root),
    .enable    (s1_valid | !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_stage2)
  );

  oht_clock_gate u_stage3_gate (
    .clk       (clk_root),
    .enable    (s2_valid | !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_stage3)
  );

  // ==========================================================================
  // Stage 2: lane masks
  // ==========================================================================

  // Column decode
  // Every threshold below lies in columns 2 to 15 or in the block of 128
  // columns from HIGH_BASE, so each compare is built from two small
  // thermometer codes instead of a 12-bit comparator. The compares rely on
  // the column being 1 to 3824, which the ingress checks for every valid cell.
  assign low_block  = s1_column[11:4] == 8'd0;
  assign high_block = s1_column[11:7] == 5'(HIGH_BASE / 128);

  assign high_at_least[0] = 1'b1;
  assign high_at_least[8] = 1'b0;
  assign low_at_least[0]  = 1'b1;

  for (genvar index = 1; index < 8; index++) begin : g_high_thermometer
    assign high_at_least[index] = s1_column[6:4] >= 3'(index);
  end

  for (genvar index = 1; index < 16; index++) begin : g_low_thermometer
    assign low_at_least[index] = s1_column[3:0] >= 4'(index);
  end

  assign last_row = s1_row == 3'(ROWS);

  // Lane masks
  // Lane k wraps when column >= ROW_BYTES + 1 - k and holds an OPU byte when
  // the column it lands on is OPU_FIRST_COL or more.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int WRAP_FROM     = ROW_BYTES + 1 - lane;
    localparam int OPU_FROM      = OPU_FIRST_COL - lane;
    localparam int WRAP_OPU_FROM = ROW_BYTES + OPU_FIRST_COL - lane;

    logic own_row_opu;
    logic next_row_opu;

    if (OPU_FROM > 1) begin : g_overhead
      assign own_row_opu = !low_block | low_at_least[OPU_FROM];
    end else begin : g_payload
      assign own_row_opu = 1'b1;
    end

    assign lane_wraps[lane] = column_at_least(WRAP_FROM);
    assign next_row_opu     = column_at_least(WRAP_OPU_FROM);
    assign lane_opu[lane]   = lane_wraps[lane] ? next_row_opu : own_row_opu;
    assign mask0[lane]      = lane_opu[lane] & !(lane_wraps[lane] & last_row);
    assign mask1[lane]      = lane_opu[lane] & lane_wraps[lane] & last_row;
  end

  assign next_frame = last_row & column_at_least(WRAP_FIRST_COLUMN);

  // OPU byte counts
  // The masks are contiguous runs of lanes, so their population counts
  // follow from the start column by a subtraction.
  assign before_opu      = low_block & !low_at_least[OPU_FIRST_COL];
  assign wraps           = column_at_least(WRAP_FIRST_COLUMN);
  assign opu_after_wrap  = column_at_least(OPU_WRAP_FIRST_COLUMN);
  assign bytes_left      = 6'(6'(ROW_BYTES + 1) - s1_column[5:0]);
  assign next_row_count  = opu_after_wrap ? 6'(s1_column[5:0] - 6'(OPU_WRAP_FIRST_COLUMN - 1)) : 6'd0;

  always_comb begin
    if (before_opu) begin
      count0 = 6'(s1_column[3:0]) + 6'(LANES - OPU_FIRST_COL);
    end else if (!wraps) begin
      count0 = 6'(LANES);
    end else if (opu_after_wrap & !last_row) begin
      count0 = 6'(LANES - OPU_FIRST_COL + 1);
    end else begin
      count0 = bytes_left;
    end
  end

  assign count1 = last_row ? next_row_count : 6'd0;

  // PM bytes of row 3
  // stat_lane is the lane of column 12. Columns 11 and 10 sit one and two
  // lanes below it, and any of the three may fall outside the cell.
  assign pm_row          = s1_row == 3'(PM_ROW);
  assign pm_previous_row = s1_row == 3'(PM_ROW - 1);

  assign tti_here  = (pm_row & low_block & !low_at_least[PM_TTI_COL + 1])
                   | (pm_previous_row & column_at_least(TTI_WRAP_FIRST_COLUMN));
  assign bip_here  = (pm_row & low_block & !low_at_least[PM_BIP_COL + 1])
                   | (pm_previous_row & column_at_least(BIP_WRAP_FIRST_COLUMN));
  assign stat_here = (pm_row & low_block & !low_at_least[PM_STAT_COL + 1])
                   | (pm_previous_row & column_at_least(STAT_WRAP_FIRST_COLUMN));
  assign stat_lane = 6'((pm_row ? 6'(PM_STAT_COL) : 6'(ROW_BYTES + PM_STAT_COL)) - s1_column[5:0]);

  // Stage-2 register
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_next_frame <= 1'b0;
      s2_tti_valid  <= 1'b0;
      s2_bip_valid  <= 1'b0;
      s2_stat_valid <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s2_next_frame <= s1_valid & next_frame;
      s2_tti_valid  <= s1_valid & tti_here;
      s2_bip_valid  <= s1_valid & bip_here;
      s2_stat_valid <= s1_valid & stat_here;
    end
  end

  always_ff @(posedge clk_stage2) begin
    s2_context   <= s1_context;
    s2_frame     <= s1_frame;
    s2_payload   <= s1_payload;
    s2_mask0     <= mask0;
    s2_mask1     <= mask1;
    s2_count0    <= count0;
    s2_count1    <= count1;
    s2_stat_lane <= stat_lane;
  end

  // ==========================================================================
  // Stage 3: BIP-8 trees and PM bytes
  // ==========================================================================

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic [LANES-1:0] frame0_bits;
    logic [LANES-1:0] frame1_bits;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign frame0_bits[lane] = s2_payload[8*lane+bit_index] & s2_mask0[lane];
      assign frame1_bits[lane] = s2_payload[8*lane+bit_index] & s2_mask1[lane];
    end

    assign parity0[bit_index] = ^frame0_bits;
    assign parity1[bit_index] = ^frame1_bits;
  end

  // PM byte window
  // Two zero bytes below lane 0 let the window start at lane -2. The shift
  // runs from the widest step to the narrowest, so each step keeps only the
  // bytes that the later steps can still reach.
  assign pm_source  = {s2_payload, 16'h0000};
  assign pm_shift32 = s2_stat_lane[5] ? 272'(pm_source >> 256) : pm_source[271:0];
  assign pm_shift16 = s2_stat_lane[4] ? pm_shift32[271:128] : pm_shift32[143:0];
  assign pm_shift8  = s2_stat_lane[3] ? pm_shift16[143:64] : pm_shift16[79:0];
  assign pm_shift4  = s2_stat_lane[2] ? pm_shift8[79:32] : pm_shift8[47:0];
  assign pm_shift2  = s2_stat_lane[1] ? pm_shift4[47:16] : pm_shift4[31:0];
  assign pm_window  = s2_stat_lane[0] ? pm_shift2[31:8] : pm_shift2[23:0];

  // Stage-3 register
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s3_next_frame <= 1'b0;
      s3_tti_valid  <= 1'b0;
      s3_bip_valid  <= 1'b0;
      s3_stat_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_next_frame <= s2_next_frame;
      s3_tti_valid  <= s2_tti_valid;
      s3_bip_valid  <= s2_bip_valid;
      s3_stat_valid <= s2_stat_valid;
    end
  end

  always_ff @(posedge clk_stage3) begin
    s3_context   <= s2_context;
    s3_frame     <= s2_frame;
    s3_parity0   <= parity0;
    s3_parity1   <= parity1;
    s3_count0    <= s2_count0;
    s3_count1    <= s2_count1;
    s3_tti_byte  <= pm_window[7:0];
    s3_bip_byte  <= pm_window[15:8];
    s3_stat_byte <= pm_window[23:16];
  end

  assign busy = s2_valid | s3_valid;

endmodule
