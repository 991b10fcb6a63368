// ============================================================================
// oht_pm_processor.sv  BI words, defect persistence and PM increments
// ============================================================================

module oht_pm_processor (
  input  logic        clk,
  input  logic        clk_root,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mem_ready,
  input  logic        s4_valid,
  input  logic [5:0]  s4_context,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s4_frame,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  s4_check_valid,
  input  logic [3:0]  s4_check0_errors,
  input  logic [3:0]  s4_check1_errors,
  input  logic        s4_tti_valid,
  input  logic [7:0]  s4_tti_byte,
  input  logic [5:0]  s4_tti_index,
  input  logic        s4_stat_valid,
  input  logic [7:0]  s4_stat_byte,
  input  logic        s4_late,
  input  logic [2:0]  s4_incomplete,
  input  logic [63:0] tim_defect,
  input  logic        prov_clear,
  input  logic [5:0]  prov_context,
  output logic        bi_tvalid,
  output logic [11:0] bi_tdata,
  output logic        cnt_inc_valid,
  output logic [5:0]  cnt_inc_context,
  output logic [4:0]  cnt_inc_ne_blocks,
  output logic [4:0]  cnt_inc_ne_errors,
  output logic [4:0]  cnt_inc_fe_blocks,
  output logic [4:0]  cnt_inc_bei,
  output logic        tti_valid,
  output logic [5:0]  tti_context,
  output logic [4:0]  tti_index,
  output logic [7:0]  tti_byte,
  output logic        evt_valid,
  output logic [5:0]  evt_context,
  output logic [9:0]  evt_flags,
  input  logic [5:0]  status_context,
  output logic [3:0]  status_defects,
  output logic [1:0]  inc_checks,
  output logic        busy
);

  typedef struct packed {
    logic       bdi;
    logic [2:0] bdi_count;
    logic       lck;
    logic [1:0] lck_count;
    logic       oci;
    logic [1:0] oci_count;
    logic       ais;
    logic [1:0] ais_count;
  } persistence_t;

  localparam bit SECOND_CHECK = (oht_pkg::WINDOW > 3);

  localparam logic [2:0] STAT_LCK = 3'b101;
  localparam logic [2:0] STAT_OCI = 3'b110;
  localparam logic [2:0] STAT_AIS = 3'b111;

  logic         cell_ok;
  logic         check_first;
  logic         check_second;
  logic [3:0]   first_errors;
  logic         ne_error0;
  logic         ne_error1;
  logic [3:0]   stat_bei;
  logic         fe_error;
  logic [63:0]  s4_onehot;

  persistence_t state [64];
  logic [3:0]   entry_defects [64];
  persistence_t state_write;
  logic [63:0]  state_clock;
  logic [63:0]  cleared;
  logic [63:0]  live;
  logic         clear_all;
  logic [63:0]  prov_onehot;
  logic [63:0]  status_onehot;
  persistence_t read_state;
  persistence_t next_state;
  logic         a_update;
  logic         a_active;
  logic [5:0]   a_context;
  logic [63:0]  a_onehot;
  logic         a_bdi_in;
  logic [2:0]   a_stat;
  persistence_t a_state;
  logic         a_report;
  logic         a_ne_error;
  logic         a_fe_error;
  logic         a_incomplete;
  logic         a_late;
  logic         a_changed;

  logic [63:0]  tim_q;
  logic [63:0]  bdi_now;
  logic [63:0]  bdi_sent;
  logic [63:0]  pending;
  logic         bdi_grant_live;
  logic [5:0]   bdi_grant;
  logic [63:0]  bdi_grant_onehot;

  logic [9:0]   queue_memory [64];
  logic [63:0]  queue_clock;
  logic [5:0]   queue_write;
  logic [5:0]   queue_read;
  logic [6:0]   queue_count;
  logic         head_valid;
  logic [5:0]   head_context;
  logic [3:0]   head_errors;
  logic [63:0]  head_onehot;
  logic         head_take;
  logic         queue_push;
  logic         queue_pop;

  logic         send_new;
  logic         send_queue;
  logic         send_bdi;
  logic         word_valid;
  logic [63:0]  word_onehot;
  logic [5:0]   word_context;
  logic [3:0]   word_bei;
  logic         word_bdi;

  // ==========================================================================
  // Stage-4 decode
  // ==========================================================================

  assign cell_ok      = s4_valid & !s4_late;
  assign check_first  = cell_ok & (|s4_check_valid);
  // Only a window of four frames lets one cell complete two checks
  assign check_second = SECOND_CHECK & cell_ok & (&s4_check_valid);
  assign first_errors = s4_check_valid[0] ? s4_check0_errors : s4_check1_errors;
  assign ne_error0    = cell_ok & s4_check_valid[0] & (|s4_check0_errors);
  assign ne_error1    = cell_ok & s4_check_valid[1] & (|s4_check1_errors);
  assign s4_onehot    = 64'd1 << s4_context;

  // BEI 1 to 8 are block errors, 0 and 9 to 15 count as none
  assign stat_bei = s4_stat_byte[7:4];
  assign fe_error = cell_ok & s4_stat_valid & (stat_bei != 4'd0) & (stat_bei <= 4'd8);

  // ==========================================================================
  // Defect persistence
  // ==========================================================================

  assign clear_all   = !rst_n | !mem_ready;
  assign prov_onehot = prov_clear ? (64'd1 << prov_context) : 64'd0;

  // A provisioning clear marks its context instead of rewriting the entry.
  // Reads see a marked entry as empty, and its next update rewrites it.
  assign live = ~cleared;

  // Markers survive initialisation and BIST, because CTX_CFG takes clears
  // then too.
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cleared <= '0;
    end else begin
      cleared <= (cleared & ~(a_update ? a_onehot : 64'd0)) | prov_onehot;
    end
  end

  always_comb begin
    read_state = '0;
    for (int c = 0; c < 64; c++) begin
      read_state = read_state | ((s4_onehot[c] & live[c]) ? state[c] : '0);
    end
  end

  // Only a cell with a STAT byte moves the counts, so events of other cells
  // report the stored defects.
  always_comb begin
    next_state = a_state;

    if (a_update) begin
      if (a_bdi_in != a_state.bdi) begin
        next_state.bdi_count = a_state.bdi_count + 3'd1;
        if (a_state.bdi_count == 3'd4) begin
          next_state.bdi       = a_bdi_in;
          next_state.bdi_count = '0;
        end
      end else begin
        next_state.bdi_count = '0;
      end

      if ((a_stat == STAT_AIS) != a_state.ais) begin
        next_state.ais_count = a_state.ais_count + 2'd1;
        if (a_state.ais_count == 2'd2) begin
          next_state.ais       = !a_state.ais;
          next_state.ais_count = '0;
        end
      end else begin
        next_state.ais_count = '0;
      end

      if ((a_stat == STAT_OCI) != a_state.oci) begin
        next_state.oci_count = a_state.oci_count + 2'd1;
        if (a_state.oci_count == 2'd2) begin
          next_state.oci       = !a_state.oci;
          next_state.oci_count = '0;
        end
      end else begin
        next_state.oci_count = '0;
      end

      if ((a_stat == STAT_LCK) != a_state.lck) begin
        next_state.lck_count = a_state.lck_count + 2'd1;
        if (a_state.lck_count == 2'd2) begin
          next_state.lck       = !a_state.lck;
          next_state.lck_count = '0;
        end
      end else begin
        next_state.lck_count = '0;
      end
    end
  end

  // The first STAT byte after a provisioning clear reports the defects as
  // changed, so the top learns the cleared state even when nothing changes.
  assign a_changed = a_update & (a_report
                                 | ({next_state.ais, next_state.oci, next_state.lck, next_state.bdi}
                                    != {a_state.ais, a_state.oci, a_state.lck, a_state.bdi}));

  // Stage A reads the state of the stage-4 context. The update still in
  // stage A is forwarded, because its write lands at the same edge.
  always_ff @(posedge clk_root) begin
    if (clear_all) begin
      a_update <= 1'b0;
      a_active <= 1'b0;
    end else begin
      a_update <= cell_ok & s4_stat_valid;
      a_active <= s4_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    a_context    <= s4_context;
    a_bdi_in     <= s4_stat_byte[3];
    a_stat       <= s4_stat_byte[2:0];
    a_ne_error   <= ne_error0 | ne_error1;
    a_fe_error   <= fe_error;
    a_incomplete <= cell_ok & (|s4_incomplete);
    a_late       <= s4_valid & s4_late;
    if (prov_clear && prov_context == s4_context) begin
      a_state  <= '0;
      a_report <= 1'b1;
    end else if (a_update && a_context == s4_context) begin
      a_state  <= next_state;
      a_report <= 1'b0;
    end else begin
      a_state  <= read_state;
      a_report <= |(s4_onehot & cleared);
    end
  end

  assign a_onehot    = 64'd1 << a_context;
  assign state_write = clear_all ? '0 : next_state;

  // One gate per context, so each entry loads the shared write value with no
  // hold multiplexer
  for (genvar c = 0; c < 64; c++) begin : g_state
    persistence_t entry;

    oht_clock_gate u_gate (
      .clk       (clk_root),
      .enable    (clear_all | (a_update & a_onehot[c])),
      .scan_en   (scan_en),
      .clk_gated (state_clock[c])
    );

    always_ff @(posedge state_clock[c]) begin
      entry <= state_write;
    end

    assign state[c]         = entry;
    assign entry_defects[c] = {entry.bdi, entry.lck, entry.oci, entry.ais};
  end

  assign status_onehot = 64'd1 << status_context;

  always_comb begin
    status_defects = '0;
    for (int c = 0; c < 64; c++) begin
      status_defects = status_defects
                     | ({4{status_onehot[c] & live[c]}} & entry_defects[c]);
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= a_active & (a_changed | a_ne_error | a_fe_error | a_incomplete | a_late);
    end
  end

  // An event leaving stage A at a provisioning clear of its context reports
  // the cleared defects, because its update is discarded.
  always_ff @(posedge clk_root) begin
    evt_context <= a_context;
    if (prov_clear && prov_context == a_context) begin
      evt_flags <= {4'd0, a_changed, a_ne_error, a_fe_error, a_incomplete, a_late, 1'b0};
    end else begin
      evt_flags <= {next_state.ais, next_state.oci, next_state.lck, next_state.bdi,
                    a_changed, a_ne_error, a_fe_error, a_incomplete, a_late, 1'b0};
    end
  end

  // ==========================================================================
  // BDI state
  // ==========================================================================

  // tim_defect is sampled without reset so that its value is already loaded
  // when reset ends, even if it never changes afterwards.
  always_ff @(posedge clk_root) begin
    tim_q <= tim_defect;
  end

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      bdi_now[c] = (live[c] & (|entry_defects[c][2:0])) | tim_q[c];
    end
  end

  assign pending = bdi_now ^ bdi_sent;

  oht_pm_round_robin u_bdi_arbiter (
    .clk          (clk_root),
    .rst_n        (rst_n),
    .request      (pending),
    .served       (send_bdi),
    .grant_live   (bdi_grant_live),
    .grant        (bdi_grant),
    .grant_onehot (bdi_grant_onehot)
  );

  // ==========================================================================
  // Second-check queue
  // ==========================================================================

  assign head_onehot = 64'd1 << head_context;
  assign head_take   = send_queue | !head_valid;
  assign queue_pop   = head_take & (queue_count != '0);
  assign queue_push  = check_second & !(head_take & (queue_count == '0));

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        head_valid <= 1'b1;
        queue_read <= queue_read + 6'd1;
      end else if (head_take) begin
        head_valid <= check_second;
      end
      if (queue_push) begin
        queue_write <= queue_write + 6'd1;
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
    end
  end

  always_ff @(posedge clk_root) begin
    if (queue_pop) begin
      {head_context, head_errors} <= queue_memory[queue_read];
    end else if (head_take) begin
      {head_context, head_errors} <= {s4_context, s4_check1_errors};
    end
  end

  if (SECOND_CHECK) begin : g_queue_store
    for (genvar c = 0; c < 64; c++) begin : g_queue
      oht_clock_gate u_gate (
        .clk       (clk_root),
        .enable    (queue_push & (queue_write == 6'(c))),
        .scan_en   (scan_en),
        .clk_gated (queue_clock[c])
      );

      logic [9:0] entry;

      always_ff @(posedge queue_clock[c]) begin
        entry <= {s4_context, s4_check1_errors};
      end

      assign queue_memory[c] = entry;
    end
  end else begin : g_no_queue_store
    assign queue_clock = '0;
    for (genvar c = 0; c < 64; c++) begin : g_queue
      assign queue_memory[c] = '0;
    end
  end

`ifndef SYNTHESIS
  // The check starts at the first reset, since a random start state can
  // hold any queue count while rst_n is already high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // In any interval a context completes at most one check more than it has
  // cells, so 64 queued checks and the head register always suffice.
  assert property (@(posedge clk_root) disable iff (!rst_n || !reset_seen)
    !(queue_push && queue_count == 7'd64));
`endif

  // ==========================================================================
  // BI word
  // ==========================================================================

  // A new check word goes first, then a queued second check, then a BDI change
  assign send_new   = check_first;
  assign send_queue = !check_first & head_valid;
  assign send_bdi   = !check_first & !head_valid & bdi_grant_live;
  assign word_valid = send_new | send_queue | send_bdi;

  assign word_onehot = ({64{send_new}} & s4_onehot)
                     | ({64{send_queue}} & head_onehot)
                     | ({64{send_bdi}} & bdi_grant_onehot);

  assign word_context = send_new   ? s4_context
                      : send_queue ? head_context
                      :              bdi_grant;
  assign word_bei     = send_new   ? first_errors
                      : send_queue ? head_errors
                      :              4'd0;
  assign word_bdi     = |(bdi_now & word_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bi_tvalid <= 1'b0;
    end else begin
      bi_tvalid <= word_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      bi_tdata <= '0;
    end else if (word_valid) begin
      bi_tdata <= {word_context, word_bei, word_bdi, send_new | send_queue};
    end
  end

  // Every word records the BDI that it carried
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      bdi_sent <= '0;
    end else begin
      bdi_sent <= (bdi_sent & ~word_onehot) | (bdi_now & word_onehot);
    end
  end

  // ==========================================================================
  // Counter increments, trace bytes and check count
  // ==========================================================================

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      cnt_inc_valid <= 1'b0;
      tti_valid     <= 1'b0;
      inc_checks    <= '0;
    end else begin
      cnt_inc_valid <= ne_error0 | ne_error1 | fe_error;
      tti_valid     <= cell_ok & s4_tti_valid & !s4_tti_index[5];
      inc_checks    <= {1'b0, check_first} + {1'b0, check_second};
    end
  end

  always_ff @(posedge clk_root) begin
    cnt_inc_context   <= s4_context;
    cnt_inc_ne_blocks <= 5'(ne_error0) + 5'(ne_error1);
    cnt_inc_ne_errors <= (ne_error0 ? 5'(s4_check0_errors) : 5'd0)
                       + (ne_error1 ? 5'(s4_check1_errors) : 5'd0);
    cnt_inc_fe_blocks <= 5'(fe_error);
    cnt_inc_bei       <= fe_error ? 5'(stat_bei) : 5'd0;
    tti_context       <= s4_context;
    tti_index         <= s4_tti_index[4:0];
    tti_byte          <= s4_tti_byte;
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = a_active
              | head_valid
              | (|pending)
              | cnt_inc_valid
              | tti_valid
              | evt_valid
              | (|inc_checks);

endmodule
