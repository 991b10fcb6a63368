// ============================================================================
// oht_trace_acceptance.sv  Multiframe acceptance and dTIM of one context
// ============================================================================

module oht_trace_acceptance (
  input  logic       tim,
  input  logic       accepted,
  input  logic [1:0] count,
  input  logic       differs_stored,
  input  logic       differs_expected,
  input  logic [4:0] next_index,
  input  logic [4:0] index,
  input  logic       byte_differs_stored,
  input  logic       byte_differs_expected,
  output logic       tim_new,
  output logic       accepted_new,
  output logic [1:0] count_new,
  output logic       differs_stored_new,
  output logic       differs_expected_new,
  output logic [4:0] next_index_new,
  output logic       newly_accepted,
  output logic       tim_changed
);

  always_comb begin
    tim_new              = tim;
    accepted_new         = accepted;
    count_new            = count;
    differs_stored_new   = differs_stored | byte_differs_stored;
    differs_expected_new = differs_expected | byte_differs_expected;
    next_index_new       = index + 5'd1;
    newly_accepted       = 1'b0;
    tim_changed          = 1'b0;

    // Start of a multiframe
    // Index 0 while another index was expected means the previous
    // multiframe lost its tail, so the run of identical ones restarts.
    if (index == 5'd0) begin
      differs_stored_new   = byte_differs_stored;
      differs_expected_new = byte_differs_expected;
      if (next_index != 5'd0) begin
        count_new = 2'd0;
      end

    // Skipped index
    // The rest of the multiframe is ignored until the next index 0.
    end else if (index != next_index) begin
      differs_stored_new = 1'b1;
      next_index_new     = 5'd0;
      count_new          = 2'd0;

    // End of a complete multiframe
    end else if (index == 5'd31) begin
      if (differs_stored_new) begin
        count_new = 2'd1;
      end else if (count != 2'd3) begin
        count_new = count + 2'd1;
      end
      if (count_new == 2'd3) begin
        accepted_new   = 1'b1;
        tim_new        = differs_expected_new;
        newly_accepted = count != 2'd3;
        tim_changed    = differs_expected_new != tim;
      end
    end
  end

endmodule
