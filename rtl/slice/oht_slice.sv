// ============================================================================
// oht_slice.sv  Slice partition of the overhead terminator
// ============================================================================

module oht_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_tvalid,
  input  logic [511:0] fab_tdata,
  output logic         bi_tvalid,
  output logic [11:0]  bi_tdata,
  output logic         ev_tvalid,
  input  logic         ev_tready,
  output logic [15:0]  ev_tdata,
  output logic         tti_tvalid,
  input  logic         tti_tready,
  output logic [18:0]  tti_tdata,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [63:0]  tim_defect,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  input  logic         scan_en,
  // Chains are stitched by the flow, so scan_in has no load in the RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Clocks and reset
  logic         slice_rst_n;
  logic         clk_ingress;
  logic         clk_root;

  // Busy terms of the root gate
  logic         ingress_busy;
  logic         classifier_busy;
  logic         context_busy;
  logic         pm_busy;
  logic         pm_processor_busy;
  logic         counters_busy;
  logic         trace_busy;
  logic         events_busy;

  // Provisioning and memory state
  logic [63:0]  provisioned;
  logic         prov_clear;
  logic [5:0]   prov_context;
  logic         mem_ready;

  // Memory test ports
  logic         test_sel;
  logic         test_rf_rd_en;
  logic         test_rf_wr_en;
  logic [5:0]   test_rf_addr;
  logic [63:0]  test_rf0_wr_data;
  logic [63:0]  test_rf1_wr_data;
  logic         test_cnt_en;
  logic         test_cnt_wr_en;
  logic [6:0]   test_cnt_addr;
  logic [63:0]  test_cnt_wr_data;

  // Stage 1
  logic         s1_valid;
  logic [5:0]   s1_context;
  logic [15:0]  s1_frame;
  logic [2:0]   s1_row;
  logic [11:0]  s1_column;
  logic [447:0] s1_payload;

  // Stage 3
  logic         s3_valid;
  logic [5:0]   s3_context;
  logic [15:0]  s3_frame;
  logic [7:0]   s3_parity0;
  logic [5:0]   s3_count0;
  logic [7:0]   s3_parity1;
  logic [5:0]   s3_count1;
  logic         s3_next_frame;
  logic         s3_tti_valid;
  logic [7:0]   s3_tti_byte;
  logic         s3_bip_valid;
  logic [7:0]   s3_bip_byte;
  logic         s3_stat_valid;
  logic [7:0]   s3_stat_byte;

  // Regfiles
  logic         rf_rd_en;
  logic [5:0]   rf_rd_addr;
  logic [63:0]  rf0_rd_data;
  logic [63:0]  rf1_rd_data;
  logic         rf_wr_en;
  logic [5:0]   rf_wr_addr;
  logic [63:0]  rf0_wr_data;
  logic [63:0]  rf1_wr_data;

  // Stage 4
  logic         s4_valid;
  logic [5:0]   s4_context;
  logic [15:0]  s4_frame;
  logic [1:0]   s4_check_valid;
  logic [3:0]   s4_check0_errors;
  logic [3:0]   s4_check1_errors;
  logic         s4_tti_valid;
  logic [7:0]   s4_tti_byte;
  logic [5:0]   s4_tti_index;
  logic         s4_stat_valid;
  logic [7:0]   s4_stat_byte;
  logic         s4_late;
  logic         s4_rx_discard;
  logic [2:0]   s4_incomplete;

  // Counter increments and counter RAM
  logic         cnt_inc_valid;
  logic [5:0]   cnt_inc_context;
  logic [4:0]   cnt_inc_ne_blocks;
  logic [4:0]   cnt_inc_ne_errors;
  logic [4:0]   cnt_inc_fe_blocks;
  logic [4:0]   cnt_inc_bei;
  logic         cnt_req;
  logic         cnt_we;
  logic [7:0]   cnt_addr;
  logic [31:0]  cnt_wdata;
  logic         cnt_ack;
  logic [31:0]  cnt_rdata;
  logic         ram_en;
  logic         ram_wr_en;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_wr_data;
  logic [63:0]  ram_rd_data;
  logic         cnt_overflow;
  logic [5:0]   cnt_overflow_context;

  // Trace bytes and events
  logic         tti_valid;
  logic [5:0]   tti_context;
  logic [4:0]   tti_index;
  logic [7:0]   tti_byte;
  logic         tti_overflow;
  logic [5:0]   tti_overflow_context;
  logic         evt_valid;
  logic [5:0]   evt_context;
  logic [9:0]   evt_flags;

  // Status
  logic [5:0]   status_context;
  logic [3:0]   status_defects;
  logic         inc_cells;
  logic         inc_drop_header;
  logic         inc_drop_init;
  logic [1:0]   inc_checks;

  assign scan_out = 8'h00;

  // ==========================================================================
  // Control, reset and clock gates
  // ==========================================================================

  assign pm_busy = pm_processor_busy | counters_busy | trace_busy | events_busy;

  oht_slice_ctrl u_ctrl (
    .clk              (clk),
    .rst_n_in         (rst_n),
    .scan_en          (scan_en),
    .rst_n            (slice_rst_n),
    .fab_tvalid       (fab_tvalid),
    .clk_ingress      (clk_ingress),
    .clk_root         (clk_root),
    .ingress_busy     (ingress_busy),
    .classifier_busy  (classifier_busy),
    .context_busy     (context_busy),
    .pm_busy          (pm_busy),
    .provisioned      (provisioned),
    .prov_clear       (prov_clear),
    .prov_context     (prov_context),
    .mem_ready        (mem_ready),
    .test_sel         (test_sel),
    .test_rf_rd_en    (test_rf_rd_en),
    .test_rf_wr_en    (test_rf_wr_en),
    .test_rf_addr     (test_rf_addr),
    .test_rf0_wr_data (test_rf0_wr_data),
    .test_rf1_wr_data (test_rf1_wr_data),
    .rf0_rd_data      (rf0_rd_data),
    .rf1_rd_data      (rf1_rd_data),
    .test_cnt_en      (test_cnt_en),
    .test_cnt_wr_en   (test_cnt_wr_en),
    .test_cnt_addr    (test_cnt_addr),
    .test_cnt_wr_data (test_cnt_wr_data),
    .cnt_rd_data      (ram_rd_data),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cnt_req          (cnt_req),
    .cnt_we           (cnt_we),
    .cnt_addr         (cnt_addr),
    .cnt_wdata        (cnt_wdata),
    .cnt_ack          (cnt_ack),
    .cnt_rdata        (cnt_rdata),
    .status_context   (status_context),
    .status_defects   (status_defects),
    .inc_cells        (inc_cells),
    .inc_drop_header  (inc_drop_header),
    .inc_drop_init    (inc_drop_init),
    .inc_late         (s4_valid & s4_late),
    .inc_rx_discard   (s4_valid & s4_rx_discard),
    .inc_incomplete   (s4_valid ? s4_incomplete : 3'd0),
    .inc_checks       (inc_checks),
    .inc_overflow     (cnt_overflow | tti_overflow),
    .tim_defect       (tim_defect),
    // verilator lint_off PINCONNECTEMPTY
    .tim_changed      ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // ==========================================================================
  // Stages 1 to 3: ingress and byte classifier
  // ==========================================================================

  oht_ingress u_ingress (
    .clk             (clk),
    .clk_ingress     (clk_ingress),
    .rst_n           (slice_rst_n),
    .fab_tvalid      (fab_tvalid),
    .fab_tdata       (fab_tdata),
    .provisioned     (provisioned),
    .mem_ready       (mem_ready),
    .s1_valid        (s1_valid),
    .s1_context      (s1_context),
    .s1_frame        (s1_frame),
    .s1_row          (s1_row),
    .s1_column       (s1_column),
    .s1_payload      (s1_payload),
    .busy            (ingress_busy),
    .inc_cells       (inc_cells),
    .inc_drop_header (inc_drop_header),
    .inc_drop_init   (inc_drop_init)
  );

  oht_classifier u_classifier (
    .clk_root      (clk_root),
    .scan_en       (scan_en),
    .rst_n         (slice_rst_n),
    .s1_valid      (s1_valid),
    .s1_context    (s1_context),
    .s1_frame      (s1_frame),
    .s1_row        (s1_row),
    .s1_column     (s1_column),
    .s1_payload    (s1_payload),
    .s3_valid      (s3_valid),
    .s3_context    (s3_context),
    .s3_frame      (s3_frame),
    .s3_parity0    (s3_parity0),
    .s3_count0     (s3_count0),
    .s3_parity1    (s3_parity1),
    .s3_count1     (s3_count1),
    .s3_next_frame (s3_next_frame),
    .s3_tti_valid  (s3_tti_valid),
    .s3_tti_byte   (s3_tti_byte),
    .s3_bip_valid  (s3_bip_valid),
    .s3_bip_byte   (s3_bip_byte),
    .s3_stat_valid (s3_stat_valid),
    .s3_stat_byte  (s3_stat_byte),
    .busy          (classifier_busy)
  );

  // ==========================================================================
  // Stage 4: context engine and its regfiles
  // ==========================================================================

  oht_context_engine u_context (
    .clk_root         (clk_root),
    .scan_en          (scan_en),
    .rst_n            (slice_rst_n),
    .mem_ready        (mem_ready),
    .s1_valid         (s1_valid),
    .s1_context       (s1_context),
    .s3_valid         (s3_valid),
    .s3_context       (s3_context),
    .s3_frame         (s3_frame),
    .s3_parity0       (s3_parity0),
    .s3_count0        (s3_count0),
    .s3_parity1       (s3_parity1),
    .s3_count1        (s3_count1),
    .s3_next_frame    (s3_next_frame),
    .s3_tti_valid     (s3_tti_valid),
    .s3_tti_byte      (s3_tti_byte),
    .s3_bip_valid     (s3_bip_valid),
    .s3_bip_byte      (s3_bip_byte),
    .s3_stat_valid    (s3_stat_valid),
    .s3_stat_byte     (s3_stat_byte),
    .prov_clear       (prov_clear),
    .prov_context     (prov_context),
    .rf_rd_en         (rf_rd_en),
    .rf_rd_addr       (rf_rd_addr),
    .rf0_rd_data      (rf0_rd_data),
    .rf1_rd_data      (rf1_rd_data),
    .rf_wr_en         (rf_wr_en),
    .rf_wr_addr       (rf_wr_addr),
    .rf0_wr_data      (rf0_wr_data),
    .rf1_wr_data      (rf1_wr_data),
    .s4_valid         (s4_valid),
    .s4_context       (s4_context),
    .s4_frame         (s4_frame),
    .s4_check_valid   (s4_check_valid),
    .s4_check0_errors (s4_check0_errors),
    .s4_check1_errors (s4_check1_errors),
    .s4_tti_valid     (s4_tti_valid),
    .s4_tti_byte      (s4_tti_byte),
    .s4_tti_index     (s4_tti_index),
    .s4_stat_valid    (s4_stat_valid),
    .s4_stat_byte     (s4_stat_byte),
    .s4_late          (s4_late),
    .s4_rx_discard    (s4_rx_discard),
    .s4_incomplete    (s4_incomplete),
    .busy             (context_busy)
  );

  oht_regfile_64x64 u_regfile0 (
    .clk          (clk_root),
    .scan_en      (scan_en),
    .rd_en        (rf_rd_en),
    .rd_addr      (rf_rd_addr),
    .rd_data      (rf0_rd_data),
    .wr_en        (rf_wr_en),
    .wr_addr      (rf_wr_addr),
    .wr_data      (rf0_wr_data),
    .test_sel     (test_sel),
    .test_rd_en   (test_rf_rd_en),
    .test_wr_en   (test_rf_wr_en),
    .test_addr    (test_rf_addr),
    .test_wr_data (test_rf0_wr_data)
  );

  oht_regfile_64x64 u_regfile1 (
    .clk          (clk_root),
    .scan_en      (scan_en),
    .rd_en        (rf_rd_en),
    .rd_addr      (rf_rd_addr),
    .rd_data      (rf1_rd_data),
    .wr_en        (rf_wr_en),
    .wr_addr      (rf_wr_addr),
    .wr_data      (rf1_wr_data),
    .test_sel     (test_sel),
    .test_rd_en   (test_rf_rd_en),
    .test_wr_en   (test_rf_wr_en),
    .test_addr    (test_rf_addr),
    .test_wr_data (test_rf1_wr_data)
  );

  // ==========================================================================
  // Stage 5: PM processor, counters, trace and event buffers
  // ==========================================================================

  oht_pm_processor u_pm (
    .clk               (clk),
    .clk_root          (clk_root),
    .scan_en           (scan_en),
    .rst_n             (slice_rst_n),
    .mem_ready         (mem_ready),
    .s4_valid          (s4_valid),
    .s4_context        (s4_context),
    .s4_frame          (s4_frame),
    .s4_check_valid    (s4_check_valid),
    .s4_check0_errors  (s4_check0_errors),
    .s4_check1_errors  (s4_check1_errors),
    .s4_tti_valid      (s4_tti_valid),
    .s4_tti_byte       (s4_tti_byte),
    .s4_tti_index      (s4_tti_index),
    .s4_stat_valid     (s4_stat_valid),
    .s4_stat_byte      (s4_stat_byte),
    .s4_late           (s4_late),
    .s4_incomplete     (s4_incomplete),
    .tim_defect        (tim_defect),
    .prov_clear        (prov_clear),
    .prov_context      (prov_context),
    .bi_tvalid         (bi_tvalid),
    .bi_tdata          (bi_tdata),
    .cnt_inc_valid     (cnt_inc_valid),
    .cnt_inc_context   (cnt_inc_context),
    .cnt_inc_ne_blocks (cnt_inc_ne_blocks),
    .cnt_inc_ne_errors (cnt_inc_ne_errors),
    .cnt_inc_fe_blocks (cnt_inc_fe_blocks),
    .cnt_inc_bei       (cnt_inc_bei),
    .tti_valid         (tti_valid),
    .tti_context       (tti_context),
    .tti_index         (tti_index),
    .tti_byte          (tti_byte),
    .evt_valid         (evt_valid),
    .evt_context       (evt_context),
    .evt_flags         (evt_flags),
    .status_context    (status_context),
    .status_defects    (status_defects),
    .inc_checks        (inc_checks),
    .busy              (pm_processor_busy)
  );

  oht_counter_store u_counters (
    .clk_root          (clk_root),
    .scan_en           (scan_en),
    .rst_n             (slice_rst_n),
    .mem_ready         (mem_ready),
    .cnt_inc_valid     (cnt_inc_valid),
    .cnt_inc_context   (cnt_inc_context),
    .cnt_inc_ne_blocks (cnt_inc_ne_blocks),
    .cnt_inc_ne_errors (cnt_inc_ne_errors),
    .cnt_inc_fe_blocks (cnt_inc_fe_blocks),
    .cnt_inc_bei       (cnt_inc_bei),
    .cnt_req           (cnt_req),
    .cnt_we            (cnt_we),
    .cnt_addr          (cnt_addr),
    .cnt_wdata         (cnt_wdata),
    .cnt_ack           (cnt_ack),
    .cnt_rdata         (cnt_rdata),
    .ram_en            (ram_en),
    .ram_wr_en         (ram_wr_en),
    .ram_addr          (ram_addr),
    .ram_wr_data       (ram_wr_data),
    .ram_rd_data       (ram_rd_data),
    .overflow          (cnt_overflow),
    .overflow_context  (cnt_overflow_context),
    .busy              (counters_busy)
  );

  oht_ram_128x64 u_ram_counters (
    .clk          (clk_root),
    .scan_en      (scan_en),
    .en           (ram_en),
    .wr_en        (ram_wr_en),
    .addr         (ram_addr),
    .wr_data      (ram_wr_data),
    .rd_data      (ram_rd_data),
    .test_sel     (test_sel),
    .test_en      (test_cnt_en),
    .test_wr_en   (test_cnt_wr_en),
    .test_addr    (test_cnt_addr),
    .test_wr_data (test_cnt_wr_data)
  );

  oht_trace_buffer u_trace (
    .clk_root         (clk_root),
    .scan_en          (scan_en),
    .rst_n            (slice_rst_n),
    .mem_ready        (mem_ready),
    .tti_valid        (tti_valid),
    .tti_context      (tti_context),
    .tti_index        (tti_index),
    .tti_byte         (tti_byte),
    .tti_tvalid       (tti_tvalid),
    .tti_tready       (tti_tready),
    .tti_tdata        (tti_tdata),
    .overflow         (tti_overflow),
    .overflow_context (tti_overflow_context),
    .busy             (trace_busy)
  );

  oht_event_buffer u_events (
    .clk_root             (clk_root),
    .scan_en              (scan_en),
    .rst_n                (slice_rst_n),
    .mem_ready            (mem_ready),
    .evt_valid            (evt_valid),
    .evt_context          (evt_context),
    .evt_flags            (evt_flags),
    .cnt_overflow         (cnt_overflow),
    .cnt_overflow_context (cnt_overflow_context),
    .tti_overflow         (tti_overflow),
    .tti_overflow_context (tti_overflow_context),
    .ev_tvalid            (ev_tvalid),
    .ev_tready            (ev_tready),
    .ev_tdata             (ev_tdata),
    .busy                 (events_busy)
  );

endmodule
