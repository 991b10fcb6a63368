// ============================================================================
// oht_trace_event_queue.sv  Queue of acceptance and dTIM events
// ============================================================================

module oht_trace_event_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       push_accepted,
  input  logic       push_tim,
  input  logic [7:0] push_context,
  input  logic       push_value,
  output logic       tev_valid,
  input  logic       tev_ready,
  output logic [7:0] tev_context,
  output logic [1:0] tev_kind,
  output logic       tev_value,
  output logic [3:0] count
);

  localparam int DEPTH = 8;

  logic [7:0] entry_context  [DEPTH];
  logic       entry_accepted [DEPTH];
  logic       entry_value    [DEPTH];

  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] second_pointer;
  logic       pop;
  logic [3:0] push_count;

  // An acceptance goes ahead of a dTIM change of the same multiframe
  assign second_pointer = write_pointer + {2'd0, push_accepted};
  assign push_count     = {3'd0, push_accepted} + {3'd0, push_tim};
  assign pop            = tev_valid & tev_ready;

  // Entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!rst_n) begin
        entry_context[k]  <= 8'd0;
        entry_accepted[k] <= 1'b0;
        entry_value[k]    <= 1'b0;
      end else if (push_accepted && write_pointer == 3'(k)) begin
        entry_context[k]  <= push_context;
        entry_accepted[k] <= 1'b1;
        entry_value[k]    <= push_value;
      end else if (push_tim && second_pointer == 3'(k)) begin
        entry_context[k]  <= push_context;
        entry_accepted[k] <= 1'b0;
        entry_value[k]    <= push_value;
      end
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + push_count[2:0];
      count         <= count + push_count - {3'd0, pop};
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // The check starts at the first reset, since a random start state can
  // hold any count while rst_n is already high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Never full when a push arrives
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (count + push_count) <= 4'(DEPTH) + {3'd0, pop});
`endif

  // Head
  assign tev_valid   = count != 4'd0;
  assign tev_context = entry_context[read_pointer];
  assign tev_kind    = entry_accepted[read_pointer] ? 2'd2 : 2'd1;
  assign tev_value   = entry_value[read_pointer];

endmodule
