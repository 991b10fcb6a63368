// ============================================================================
// oht_event_buffer.sv  Per-context coalescing events drained round-robin
// ============================================================================

module oht_event_buffer (
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mem_ready,
  input  logic        evt_valid,
  input  logic [5:0]  evt_context,
  input  logic [9:0]  evt_flags,
  input  logic        cnt_overflow,
  input  logic [5:0]  cnt_overflow_context,
  input  logic        tti_overflow,
  input  logic [5:0]  tti_overflow_context,
  output logic        ev_tvalid,
  input  logic        ev_tready,
  output logic [15:0] ev_tdata,
  output logic        busy
);

  logic [9:0]  entry_flags [64];
  logic [63:0] entry_clock;
  logic [63:0] entry_write;
  logic [63:0] pending;
  logic        clear_all;
  logic        write_valid;
  logic [5:0]  write_context;
  logic [63:0] write_onehot;
  logic [9:0]  write_read;
  logic        write_keeps;
  logic [9:0]  write_value;

  logic        grant_live;
  logic [5:0]  grant;
  logic [63:0] grant_onehot;
  logic        load;
  logic [9:0]  grant_flags;
  logic [15:0] load_data;

  logic        output_free;
  logic        skid_valid;
  logic [15:0] skid_data;

  // ==========================================================================
  // Write port
  // ==========================================================================

  // Every source in one cycle reports the same cell: the PM event leaves
  // stage B at the edge where the counter and trace overflows of that cell
  // are registered. One write port therefore serves all three.
  assign clear_all     = !rst_n | !mem_ready;
  assign write_valid   = evt_valid | cnt_overflow | tti_overflow;
  assign write_context = evt_valid    ? evt_context
                       : cnt_overflow ? cnt_overflow_context
                       :                tti_overflow_context;
  assign write_onehot  = write_valid ? (64'd1 << write_context) : 64'd0;

`ifndef SYNTHESIS
  // The checks start at the first reset. Before it, a random start state can
  // hold any source registers while rst_n is already high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk_root) disable iff (!rst_n || !reset_seen)
    !(evt_valid && cnt_overflow && evt_context != cnt_overflow_context));
  assert property (@(posedge clk_root) disable iff (!rst_n || !reset_seen)
    !(evt_valid && tti_overflow && evt_context != tti_overflow_context));
`endif

  always_comb begin
    write_read = '0;
    for (int c = 0; c < 64; c++) begin
      write_read = write_read | (write_onehot[c] ? entry_flags[c] : '0);
    end
  end

  // Sticky flags add to those still waiting, unless they leave in this cycle
  assign write_keeps = |(pending & write_onehot & ~(load ? grant_onehot : 64'd0));

  always_comb begin
    write_value      = write_read;
    write_value[5:0] = write_keeps ? write_read[5:0] : 6'd0;
    if (evt_valid) begin
      write_value[9:6] = evt_flags[9:6];
      write_value[5:0] = write_value[5:0] | evt_flags[5:0];
    end
    if (cnt_overflow || tti_overflow) begin
      write_value[0] = 1'b1;
    end
    if (clear_all) begin
      write_value = '0;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign entry_write = {64{clear_all}} | write_onehot;

  for (genvar c = 0; c < 64; c++) begin : g_entry
    logic [9:0] entry;

    oht_clock_gate u_gate (
      .clk       (clk_root),
      .enable    (entry_write[c]),
      .scan_en   (scan_en),
      .clk_gated (entry_clock[c])
    );

    always_ff @(posedge entry_clock[c]) begin
      entry <= write_value;
    end

    assign entry_flags[c] = entry;
  end

  always_ff @(posedge clk_root) begin
    if (clear_all) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~(load ? grant_onehot : 64'd0)) | write_onehot;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  oht_pm_round_robin u_arbiter (
    .clk          (clk_root),
    .rst_n        (rst_n),
    .request      (pending),
    .served       (load),
    .grant_live   (grant_live),
    .grant        (grant),
    .grant_onehot (grant_onehot)
  );

  always_comb begin
    grant_flags = '0;
    for (int c = 0; c < 64; c++) begin
      grant_flags = grant_flags | (grant_onehot[c] ? entry_flags[c] : '0);
    end
  end

  // The drain waits only on the skid register, never on ev_tready, because
  // the ready port arrives too late for the pending clears.
  assign load      = grant_live & !skid_valid;
  assign load_data = {grant, grant_flags};

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // An event loaded while the output register is stalled waits in the skid
  // register and goes out next. Both are cleared by reset alone, so an event
  // that is offered stays offered until it is taken.
  assign output_free = !ev_tvalid | ev_tready;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      ev_tvalid <= 1'b0;
    end else if (output_free) begin
      ev_tvalid <= skid_valid | load;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      ev_tdata <= '0;
    end else if (output_free && skid_valid) begin
      ev_tdata <= skid_data;
    end else if (output_free && load) begin
      ev_tdata <= load_data;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b1;
    end
  end

  // A skid event held through BIST or initialisation keeps its defects but
  // loses bit 5, because the top's defect words restart empty. It is not
  // offered yet, so the change is allowed. The merge clears bit 5 of the
  // offered word.
  always_ff @(posedge clk_root) begin
    if (load) begin
      skid_data <= load_data;
    end else if (clear_all) begin
      skid_data[5] <= 1'b0;
    end
  end

  assign busy = (|pending) | ev_tvalid | skid_valid;

endmodule
