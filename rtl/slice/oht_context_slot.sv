// ============================================================================
// oht_context_slot.sv  Next state of one frame slot
// ============================================================================

module oht_context_slot (
  input  logic [30:0] slot_in,
  input  logic        base_valid,
  input  logic        kept,
  input  logic        hit_frame,
  input  logic        hit_next,
  input  logic        hit_received,
  input  logic [7:0]  parity0,
  input  logic [5:0]  count0,
  input  logic [13:0] target0,
  input  logic [7:0]  parity1,
  input  logic [5:0]  count1,
  input  logic [13:0] target1,
  input  logic [7:0]  received_bip,
  output logic [30:0] slot_out,
  output logic        check,
  output logic        retire
);

  localparam logic [13:0] FULL_COUNT    = 14'(oht_pkg::OPU_BYTES);
  // A checked frame keeps this count and takes no more bytes
  localparam logic [13:0] CHECKED_COUNT = 14'h3FFF;

  logic        rx_valid;
  logic [7:0]  rx_bip;
  logic [13:0] count;
  logic [7:0]  parity;

  logic [13:0] sum0;
  logic [13:0] sum1;
  logic [13:0] kept_count;
  logic [5:0]  added_count;
  logic [7:0]  added_parity;
  logic [7:0]  kept_parity;
  logic        checked;
  logic        full;
  logic        new_rx_valid;
  logic [7:0]  new_rx_bip;
  logic [13:0] new_count;
  logic [7:0]  new_parity;

  assign {rx_valid, rx_bip, count, parity} = slot_in;

  // ==========================================================================
  // Counts
  // ==========================================================================

  // Both sums and all three compares are formed before the slot decode,
  // because at a window of 3 the decode depends on the base and comes late.
  assign sum0 = count + 14'(count0);
  assign sum1 = count + 14'(count1);

  assign checked = count == CHECKED_COUNT;

  always_comb begin
    if (hit_frame) begin
      kept_count  = sum0;
      added_count = count0;
      full        = count == target0;
    end else if (hit_next) begin
      kept_count  = sum1;
      added_count = count1;
      full        = count == target1;
    end else begin
      kept_count  = count;
      added_count = 6'd0;
      full        = count == FULL_COUNT;
    end
  end

  // ==========================================================================
  // Parity and received BIP-8
  // ==========================================================================

  assign added_parity = ({8{hit_frame}} & parity0) ^ ({8{hit_next}} & parity1);
  assign kept_parity  = parity ^ added_parity;

  assign new_rx_valid = hit_received | (kept & rx_valid);
  assign new_rx_bip   = hit_received ? received_bip : rx_bip;

  // ==========================================================================
  // Check and retirement
  // ==========================================================================

  assign check  = kept & !checked & full & new_rx_valid;
  assign retire = base_valid & !kept & !checked & (count != 14'd0);

  // ==========================================================================
  // New slot
  // ==========================================================================

  always_comb begin
    if (!kept) begin
      new_count  = 14'(added_count);
      new_parity = added_parity;
    end else if (checked || check) begin
      new_count  = CHECKED_COUNT;
      new_parity = kept_parity;
    end else begin
      new_count  = kept_count;
      new_parity = kept_parity;
    end
  end

  assign slot_out = {new_rx_valid, new_rx_bip, new_count, new_parity};

endmodule
