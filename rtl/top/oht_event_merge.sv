// ============================================================================
// oht_event_merge.sv  Round-robin merge of slice and trace events
// ============================================================================

module oht_event_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,

  // Slice event streams, slice s at [16s +: 16]
  input  logic [3:0]  slice_ev_tvalid,
  output logic [3:0]  slice_ev_tready,
  input  logic [63:0] slice_ev_tdata,

  // Trace unit events
  input  logic        tev_valid,
  output logic        tev_ready,
  input  logic [7:0]  tev_context,
  input  logic [1:0]  tev_kind,
  input  logic        tev_value,

  // Defect changes to the trace unit
  output logic        dfct_valid,
  input  logic        dfct_ready,
  output logic [7:0]  dfct_context,
  output logic [3:0]  dfct_value,

  // Event port
  output logic        ev_tvalid,
  input  logic        ev_tready,
  output logic [63:0] ev_tdata
);

  localparam int SOURCES = 5;
  localparam int TRACE   = 4;

  // Entry: {defect change, kind[1:0], global context[7:0], bits[9:0]}
  localparam int ENTRY_W = 21;

  logic [SOURCES-1:0]              source_valid;
  logic [SOURCES-1:0][ENTRY_W-1:0] source_entry;
  logic [SOURCES-1:0]              source_ready;

  logic [SOURCES-1:0]              head_valid;
  logic [SOURCES-1:0][ENTRY_W-1:0] head_entry;

  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0]              masked_request;
  logic [SOURCES-1:0]              winner;
  logic [SOURCES-1:0]              grant;
  logic [SOURCES-1:0]              priority_mask;
  logic                            dfct_free;
  logic                            merge_ready;
  logic                            merge_fire;
  logic [2:0]                      merge_source;
  logic [ENTRY_W-1:0]              merge_entry;
  logic [63:0]                     merge_word;

  logic                            skid_valid;
  logic [63:0]                     skid_word;

  // ==========================================================================
  // Source entries
  // ==========================================================================

  // A word that a slice offered through BIST was made before it. The slice
  // keeps it unchanged, so its defect change is dropped here when it is
  // taken. The slice clears bit 5 of the event waiting behind it.
  for (genvar s = 0; s < 4; s++) begin : g_slice_entry
    logic [15:0] word;
    logic        stale;
    logic        change;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale <= 1'b0;
      end else if (bist_run) begin
        stale <= 1'b1;
      end else if (!slice_ev_tvalid[s] || source_ready[s]) begin
        stale <= 1'b0;
      end
    end

    assign word              = slice_ev_tdata[16*s +: 16];
    assign change            = word[5] & !stale;
    assign source_valid[s]   = slice_ev_tvalid[s];
    assign source_entry[s]   = {change, 2'd0, 2'(s), word[15:10], word[9:6], change, word[4:0]};
    assign slice_ev_tready[s] = source_ready[s];
  end

  assign source_valid[TRACE] = tev_valid;
  assign source_entry[TRACE] = {1'b0, tev_kind, tev_context, 9'b0, (tev_kind == 2'd1) && tev_value};
  assign tev_ready           = source_ready[TRACE];

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  // One entry per source, whose ready is the register's own empty flag. A
  // source is then taken at most every other cycle, and at most six events
  // reach the port between a source handing over an event and that event.
  for (genvar s = 0; s < SOURCES; s++) begin : g_input
    assign source_ready[s] = !head_valid[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
      end else if (s == TRACE && bist_run) begin
        head_valid[s] <= 1'b0;
      end else if (!head_valid[s]) begin
        head_valid[s] <= source_valid[s];
      end else if (grant[s]) begin
        head_valid[s] <= 1'b0;
      end
    end

    // While BIST runs, every event here or on its way from a slice was made
    // before BIST, and its defect change and bit 5 are dropped, because BIST
    // and the initialisation after it empty every defect word. The event
    // still leaves, whereas a trace-unit event is dropped.
    always_ff @(posedge clk) begin
      if (!head_valid[s] && source_valid[s]) begin
        head_entry[s] <= source_entry[s];
      end
      if (bist_run) begin
        head_entry[s][ENTRY_W-1] <= 1'b0;
        head_entry[s][5]         <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // The winner is chosen among all waiting sources, and nothing moves while
  // it cannot. A defect change that waits on the dfct register then holds
  // the other sources back instead of letting them pass it, which keeps the
  // bound of six events.
  assign dfct_free   = !dfct_valid || dfct_ready;
  assign merge_ready = !skid_valid;

  // A trace-unit event reports a dTIM or trace change that BIST undoes, so
  // one that waits here when BIST starts is dropped instead of sent.
  assign request = {head_valid[TRACE] & !bist_run, head_valid[TRACE-1:0]};

  // priority_mask marks the sources at and above the one that has priority.
  assign masked_request = request & priority_mask;
  assign winner         = (masked_request != '0) ? (masked_request & (~masked_request + 1'b1))
                                                 : (request & (~request + 1'b1));

  always_comb begin
    merge_source = '0;
    merge_entry  = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (winner[s]) begin
        merge_source = 3'(s);
        merge_entry  = head_entry[s];
      end
    end
  end

  assign merge_fire = (request != '0) && merge_ready && (dfct_free || !merge_entry[ENTRY_W-1]);
  assign grant      = merge_fire ? winner : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (merge_fire) begin
      priority_mask <= ~((winner << 1) - 1'b1);
    end
  end

  assign merge_word = {merge_source, 3'b0, merge_entry[19:18], merge_entry[17:10], 38'b0, merge_entry[9:0]};

  // ==========================================================================
  // Defect changes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfct_valid <= 1'b0;
    end else if (bist_run) begin
      dfct_valid <= 1'b0;
    end else if (merge_fire && merge_entry[ENTRY_W-1]) begin
      dfct_valid <= 1'b1;
    end else if (dfct_ready) begin
      dfct_valid <= 1'b0;
    end
  end

  // dfct_value is {dBDI, dLCK, dOCI, dAIS}, the slice word's bits 6 to 9.
  always_ff @(posedge clk) begin
    if (merge_fire && merge_entry[ENTRY_W-1]) begin
      dfct_context <= merge_entry[17:10];
      dfct_value   <= {merge_entry[6], merge_entry[7], merge_entry[8], merge_entry[9]};
    end
  end

  // ==========================================================================
  // Output skid buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ev_tvalid || ev_tready) begin
      ev_tvalid  <= skid_valid || merge_fire;
      skid_valid <= 1'b0;
    end else if (merge_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ev_tvalid || ev_tready) begin
      ev_tdata <= skid_valid ? skid_word : merge_word;
    end
    if (merge_fire && ev_tvalid && !ev_tready) begin
      skid_word <= merge_word;
    end
  end

endmodule
