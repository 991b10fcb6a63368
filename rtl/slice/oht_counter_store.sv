// ============================================================================
// oht_counter_store.sv  PM counter accumulators and counter RAM access
// ============================================================================

module oht_counter_store (
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mem_ready,
  input  logic        cnt_inc_valid,
  input  logic [5:0]  cnt_inc_context,
  input  logic [4:0]  cnt_inc_ne_blocks,
  input  logic [4:0]  cnt_inc_ne_errors,
  input  logic [4:0]  cnt_inc_fe_blocks,
  input  logic [4:0]  cnt_inc_bei,
  input  logic        cnt_req,
  input  logic        cnt_we,
  input  logic [7:0]  cnt_addr,
  input  logic [31:0] cnt_wdata,
  output logic        cnt_ack,
  output logic [31:0] cnt_rdata,
  output logic        ram_en,
  output logic        ram_wr_en,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wr_data,
  input  logic [63:0] ram_rd_data,
  output logic        overflow,
  output logic [5:0]  overflow_context,
  output logic        busy
);

  typedef struct packed {
    logic [1:0] ne_blocks;
    logic [4:0] ne_errors;
    logic [1:0] fe_blocks;
    logic [4:0] bei;
  } increment_t;

  increment_t  accumulator [64];
  logic [63:0] waiting;
  logic [63:0] entry_clock;
  logic [63:0] entry_write;
  logic        clear_all;
  logic        capture;
  logic [63:0] port_onehot;
  increment_t  port_read;
  increment_t  inc_sum;
  increment_t  write_value;
  logic        inc_saturated;
  logic        ne_blocks_saturated;
  logic        ne_errors_saturated;
  logic        fe_blocks_saturated;
  logic        bei_saturated;
  logic [5:0]  ne_blocks_total;
  logic [5:0]  ne_errors_total;
  logic [5:0]  fe_blocks_total;
  logic [5:0]  bei_total;

  logic        drain_live;
  logic [5:0]  drain_grant;
  logic [63:0] drain_onehot;

  logic        op_active;
  logic        op_counter_access;
  logic [1:0]  op_phase;
  logic        op_last;
  logic        op_free;
  logic [5:0]  op_context;
  logic        op_word;
  logic        op_half;
  logic        op_we;
  logic [31:0] op_wdata;
  increment_t  op_increment;
  logic        start_access;
  logic        start_drain;
  logic        access_waiting;
  logic [5:0]  access_context;
  logic [63:0] read_q;
  logic [31:0] high_increment;
  logic [31:0] low_increment;
  logic [31:0] read_half;

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The accumulators have one port. An increment uses it in its own cycle,
  // and a drain captures its context only in a cycle without one.
  assign clear_all    = !rst_n | !mem_ready;
  assign capture      = start_drain;
  assign port_onehot  = cnt_inc_valid ? (64'd1 << cnt_inc_context)
                      : capture       ? drain_onehot
                      :                 64'd0;

  always_comb begin
    port_read = '0;
    for (int c = 0; c < 64; c++) begin
      port_read = port_read | (port_onehot[c] ? accumulator[c] : '0);
    end
  end

  assign ne_blocks_total = 6'(port_read.ne_blocks) + 6'(cnt_inc_ne_blocks);
  assign ne_errors_total = 6'(port_read.ne_errors) + 6'(cnt_inc_ne_errors);
  assign fe_blocks_total = 6'(port_read.fe_blocks) + 6'(cnt_inc_fe_blocks);
  assign bei_total       = 6'(port_read.bei)       + 6'(cnt_inc_bei);

  assign ne_blocks_saturated = ne_blocks_total > 6'd3;
  assign ne_errors_saturated = ne_errors_total > 6'd31;
  assign fe_blocks_saturated = fe_blocks_total > 6'd3;
  assign bei_saturated       = bei_total       > 6'd31;
  assign inc_saturated       = ne_blocks_saturated | ne_errors_saturated
                             | fe_blocks_saturated | bei_saturated;

  assign inc_sum.ne_blocks = ne_blocks_saturated ? 2'd3  : ne_blocks_total[1:0];
  assign inc_sum.ne_errors = ne_errors_saturated ? 5'd31 : ne_errors_total[4:0];
  assign inc_sum.fe_blocks = fe_blocks_saturated ? 2'd3  : fe_blocks_total[1:0];
  assign inc_sum.bei       = bei_saturated       ? 5'd31 : bei_total[4:0];

  assign write_value = (clear_all | capture) ? '0 : inc_sum;
  assign entry_write = {64{clear_all}} | port_onehot;

  for (genvar c = 0; c < 64; c++) begin : g_entry
    oht_clock_gate u_gate (
      .clk       (clk_root),
      .enable    (entry_write[c]),
      .scan_en   (scan_en),
      .clk_gated (entry_clock[c])
    );

    increment_t entry;
    logic       entry_waiting;

    always_ff @(posedge entry_clock[c]) begin
      entry         <= write_value;
      entry_waiting <= !(clear_all | capture);
    end

    assign accumulator[c] = entry;
    assign waiting[c]     = entry_waiting;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= cnt_inc_valid & inc_saturated & mem_ready;
    end
  end

  always_ff @(posedge clk_root) begin
    overflow_context <= cnt_inc_context;
  end

  oht_pm_round_robin u_drain_arbiter (
    .clk          (clk_root),
    .rst_n        (rst_n),
    .request      (waiting),
    .served       (start_drain),
    .grant_live   (drain_live),
    .grant        (drain_grant),
    .grant_onehot (drain_onehot)
  );

  // ==========================================================================
  // RAM operations
  // ==========================================================================

  // A drain reads both words, then writes both back, in four cycles. A
  // counter access reads its word, waits for the data and then answers or
  // writes, in three. A counter access goes first at every free edge.
  assign op_last      = op_counter_access ? (op_phase == 2'd2) : (op_phase == 2'd3);
  assign op_free      = !op_active | op_last;
  assign start_access = op_free & access_waiting & !(op_active & op_counter_access) & mem_ready;
  assign start_drain  = op_free & !start_access & drain_live & mem_ready & !cnt_inc_valid;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      access_waiting <= 1'b0;
    end else if (cnt_req) begin
      access_waiting <= 1'b1;
    end else if (op_active && op_counter_access && op_last && mem_ready) begin
      access_waiting <= 1'b0;
    end
  end

  // An access starts at the earliest one cycle after cnt_req, so its fields
  // are always taken from these registers.
  always_ff @(posedge clk_root) begin
    if (cnt_req) begin
      access_context <= cnt_addr[7:2];
      op_we          <= cnt_we;
      op_wdata       <= cnt_wdata;
      op_word        <= cnt_addr[1];
      op_half        <= cnt_addr[0];
    end
  end

  always_ff @(posedge clk_root) begin
    if (clear_all) begin
      op_active <= 1'b0;
      op_phase  <= '0;
    end else if (start_access || start_drain) begin
      op_active <= 1'b1;
      op_phase  <= '0;
    end else if (op_last) begin
      op_active <= 1'b0;
    end else if (op_active) begin
      op_phase  <= op_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (start_access) begin
      op_counter_access <= 1'b1;
      op_context        <= access_context;
    end else if (start_drain) begin
      op_counter_access <= 1'b0;
      op_context        <= drain_grant;
      op_increment      <= port_read;
    end
  end

  always_ff @(posedge clk_root) begin
    if (op_active) begin
      read_q <= ram_rd_data;
    end
  end

  assign high_increment = op_phase[0] ? 32'(op_increment.fe_blocks) : 32'(op_increment.ne_blocks);
  assign low_increment  = op_phase[0] ? 32'(op_increment.bei)       : 32'(op_increment.ne_errors);

  always_comb begin
    ram_en      = 1'b0;
    ram_wr_en   = 1'b0;
    ram_addr    = {op_context, op_word};
    ram_wr_data = {read_q[63:32] + high_increment, read_q[31:0] + low_increment};
    if (op_active && op_counter_access) begin
      ram_en    = (op_phase == 2'd0) | ((op_phase == 2'd2) & op_we);
      ram_wr_en = (op_phase == 2'd2) & op_we;
      if (op_half) begin
        ram_wr_data = {read_q[63:32], op_wdata};
      end else begin
        ram_wr_data = {op_wdata, read_q[31:0]};
      end
    end else if (op_active) begin
      ram_en    = 1'b1;
      ram_wr_en = op_phase[1];
      ram_addr  = {op_context, op_phase[0]};
    end
  end

  // ==========================================================================
  // Counter access response
  // ==========================================================================

  assign read_half = op_half ? read_q[31:0] : read_q[63:32];

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cnt_ack <= 1'b0;
    end else begin
      cnt_ack <= op_active & op_counter_access & op_last & mem_ready;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cnt_rdata <= '0;
    end else if (op_active && op_counter_access && op_last) begin
      cnt_rdata <= read_half;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = (|waiting) | op_active | access_waiting | cnt_ack | overflow;

endmodule
