// ============================================================================
// oht_pm_round_robin.sv  Registered round-robin grant over 64 contexts
// ============================================================================

module oht_pm_round_robin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] request,
  input  logic        served,
  output logic        grant_live,
  output logic [5:0]  grant,
  output logic [63:0] grant_onehot
);

  logic        grant_valid;
  logic        advance;
  logic [63:0] above;
  logic [6:0]  upper_first;
  logic [6:0]  all_first;

  // Lowest set bit, by groups of eight: {found, index}
  function automatic logic [6:0] first_set(input logic [63:0] value);
    logic [7:0]  group_any;
    logic [23:0] group_index;
    logic [2:0]  group;

    for (int g = 0; g < 8; g++) begin
      group_any[g]           = |value[8*g +: 8];
      group_index[3*g +: 3]  = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (value[8*g + b]) begin
          group_index[3*g +: 3] = 3'(b);
        end
      end
    end

    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end

    return {|group_any, group, group_index[3*group +: 3]};
  endfunction

  // ==========================================================================
  // Current grant
  // ==========================================================================

  assign grant_onehot = 64'd1 << grant;
  assign grant_live   = grant_valid & (|(request & grant_onehot));

  // A grant that was served or has dropped its request moves on at once, so a
  // served context never blocks the next one for a cycle.
  assign advance = served | !grant_live;

  // ==========================================================================
  // Next grant
  // ==========================================================================

  // A served grant that is the only request may be picked again and then
  // drops out one cycle later, which costs nothing.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      above[i] = (6'(i) > grant);
    end
  end

  assign upper_first = first_set(request & above);
  assign all_first   = first_set(request);

  // ==========================================================================
  // Grant register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant       <= '0;
    end else if (advance) begin
      grant_valid <= all_first[6];
      if (upper_first[6]) begin
        grant <= upper_first[5:0];
      end else if (all_first[6]) begin
        grant <= all_first[5:0];
      end
    end
  end

endmodule
