// ============================================================================
// oht_trace_unit.sv  Trail trace store, acceptance, dTIM and defect words
// ============================================================================

module oht_trace_unit (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic [3:0]      tti_tvalid,
  output logic [3:0]      tti_tready,
  input  logic [4*19-1:0] tti_tdata,
  input  logic            dfct_valid,
  output logic            dfct_ready,
  input  logic [7:0]      dfct_context,
  input  logic [3:0]      dfct_value,
  output logic [255:0]    tim_defect,
  output logic            tev_valid,
  input  logic            tev_ready,
  output logic [7:0]      tev_context,
  output logic [1:0]      tev_kind,
  output logic            tev_value,
  input  logic            acc_req,
  input  logic            acc_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     acc_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     acc_wdata,
  output logic            acc_ack,
  output logic [31:0]     acc_rdata,
  output logic            acc_err,
  input  logic [1:0]      ecc_inject,
  output logic            ecc_inject_done,
  output logic [15:0]     ecc_corrected,
  output logic [15:0]     ecc_uncorrectable,
  input  logic            ecc_clear,
  input  logic            bist_run,
  output logic            bist_done,
  output logic [2:0]      bist_fail,
  output logic            busy
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [2:0] {
    INIT      = 3'd0,
    READY     = 3'd1,
    DRAIN     = 3'd2,
    BIST_RUN  = 3'd3,
    BIST_DONE = 3'd4
  } state_t;

  state_t        state;
  logic          clk_pipe;
  logic          clk_tim;
  logic          pipe_active;
  logic          test_sel;
  logic          initialising;

  // Intake registers
  logic [3:0]    hold_valid;
  logic [18:0]   hold_data [4];
  logic          defect_hold_valid;
  logic [7:0]    defect_hold_context;
  logic [3:0]    defect_hold_value;
  logic          access_pending;
  logic          access_read_received;
  logic          access_read_expected;
  logic          access_read_defect;
  logic          access_write_expected;
  logic [10:0]   access_word_address;
  logic [7:0]    access_context;
  logic [38:0]   access_code;
  logic [38:0]   access_code_next;

  // Arbitration
  logic          can_grant;
  logic          event_room;
  logic [3:0]    event_count;
  logic [4:0]    request;
  logic [4:0]    above_mask;
  logic [4:0]    masked_request;
  logic [4:0]    chosen_request;
  logic [4:0]    grant;
  logic          grant_access;
  logic          grant_any;
  logic          load_valid;
  logic          load_access;
  logic          load_defect;
  logic [3:0]    load_slice_select;
  logic [1:0]    load_slice;
  logic [18:0]   load_data;

  // Stage 1: RAM read, or expected trace write
  logic          s1_valid;
  logic          s1_trace;
  logic          s1_defect;
  logic          s1_access;
  logic          s1_read_received;
  logic          s1_read_expected;
  logic          s1_read_defect;
  logic          s1_write_expected;
  logic [10:0]   s1_word_address;
  logic [7:0]    s1_context;
  logic [4:0]    s1_index;
  logic [7:0]    s1_byte;
  logic [3:0]    s1_value;

  // Stage 2: RAM data out, syndromes
  logic          s2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]   received_check;
  logic [38:0]   expected_check;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 3: decode and update
  logic          s3_valid;
  logic          s3_trace;
  logic          s3_defect;
  logic          s3_access;
  logic          s3_read_received;
  logic          s3_read_expected;
  logic          s3_read_defect;
  logic          s3_write_expected;
  logic [10:0]   s3_word_address;
  logic [7:0]    s3_context;
  logic [4:0]    s3_index;
  logic [7:0]    s3_byte;
  logic [3:0]    s3_value;
  logic [31:0]   s3_received_raw;
  logic [6:0]    s3_received_syndrome;
  logic [31:0]   s3_expected_raw;
  logic [6:0]    s3_expected_syndrome;
  logic [14:0]   s3_defect_raw;
  logic          s3_bypass_received;
  logic          s3_bypass_defect;

  // Stage 4: RAM write and response
  logic          s4_valid;
  logic          s4_trace;
  logic          s4_write_defect;
  logic          s4_access;
  logic          s4_write_expected;
  logic [31:0]   s4_received_data;
  logic [14:0]   s4_defect_word;
  logic [1:0]    s4_corrected;
  logic [1:0]    s4_uncorrectable;
  logic          s4_push_accepted;
  logic          s4_push_tim;
  logic          s4_tim;
  logic [38:0]   s4_received_code;

  // Stage 3 datapath
  logic [31:0]   received_flip;
  logic [31:0]   expected_flip;
  logic [31:0]   received_decoded;
  logic          received_corrected;
  logic          received_uncorrectable;
  logic [31:0]   expected_decoded;
  logic          expected_corrected;
  logic          expected_uncorrectable;
  logic          received_checked;
  logic [31:0]   received_word;
  logic [31:0]   received_merged;
  logic [14:0]   defect_word;
  logic [7:0]    stored_byte;
  logic [7:0]    expected_byte;
  logic          tim_new;
  logic          accepted_new;
  logic [1:0]    count_new;
  logic          differs_stored_new;
  logic          differs_expected_new;
  logic [4:0]    next_index_new;
  logic          newly_accepted;
  logic          tim_changed;
  logic [14:0]   defect_word_new;
  logic [31:0]   read_data;
  logic          read_error;

  // RAM ports
  logic          received_en;
  logic          received_wr_en;
  logic [10:0]   received_addr;
  logic [38:0]   received_rd_data;
  logic          expected_en;
  logic [38:0]   expected_rd_data;
  logic          defect_en;
  logic          defect_wr_en;
  logic [7:0]    defect_addr;
  logic [31:0]   defect_rd_data;

  // Initialisation and BIST
  logic [10:0]   init_address;
  logic          init_last;
  logic          bist_start;
  logic [2:0]    bist_finished;
  logic [2:0]    bist_engine_done;
  logic          received_test_en;
  logic          received_test_wr_en;
  logic [10:0]   received_test_addr;
  logic [38:0]   received_test_wr_data;
  logic          expected_test_en;
  logic          expected_test_wr_en;
  logic [10:0]   expected_test_addr;
  logic [38:0]   expected_test_wr_data;
  logic          defect_test_en;
  logic          defect_test_wr_en;
  logic [7:0]    defect_test_addr;
  logic [31:0]   defect_test_wr_data;

  // ==========================================================================
  // Control state and clock gates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
    end else begin
      case (state)
        INIT: begin
          if (init_last) begin
            state <= READY;
          end
        end
        READY: begin
          if (bist_run) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipe_active) begin
            state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (&bist_finished) begin
            state <= BIST_DONE;
          end
        end
        BIST_DONE: begin
          if (!bist_run) begin
            state <= INIT;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  assign initialising = state == INIT;
  assign test_sel     = (state == INIT) | (state == BIST_RUN) | (state == BIST_DONE);
  assign pipe_active  = load_valid | s1_valid | s2_valid | s3_valid | s4_valid;
  assign busy         = (state != READY) | pipe_active | (|hold_valid) | defect_hold_valid
                      | access_pending | (event_count != 4'd0);

  // The pipeline, the queue and the BIST engines run on clk_pipe, which
  // stops when nothing is pending. Reset opens it so that every register
  // behind it is cleared.
  oht_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (busy | !rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_pipe)
  );

  oht_clock_gate u_tim_gate (
    .clk       (clk),
    .enable    (!rst_n | initialising | (s4_valid & s4_push_tim)),
    .scan_en   (scan_en),
    .clk_gated (clk_tim)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  // Trace bytes, one holding register per slice
  assign tti_tready = {4{state == READY}} & ~hold_valid;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        hold_valid[slice] <= 1'b0;
      end else if (tti_tvalid[slice] && tti_tready[slice]) begin
        hold_valid[slice] <= 1'b1;
      end else if (load_valid && load_slice_select[slice]) begin
        hold_valid[slice] <= 1'b0;
      end
      if (tti_tvalid[slice] && tti_tready[slice]) begin
        hold_data[slice] <= tti_tdata[19*slice +: 19];
      end
    end
  end

  // Defect updates from the event merge
  // An update still held when BIST starts is dropped, as the merge drops
  // those that wait there, so that every defect word restarts empty.
  assign dfct_ready = (state == READY) & !defect_hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_hold_valid   <= 1'b0;
      defect_hold_context <= 8'd0;
      defect_hold_value   <= 4'd0;
    end else if (dfct_valid && dfct_ready) begin
      defect_hold_valid   <= 1'b1;
      defect_hold_context <= dfct_context;
      defect_hold_value   <= dfct_value;
    end else if ((load_valid && load_defect) || (state == DRAIN)) begin
      defect_hold_valid <= 1'b0;
    end
  end

  // Register access, decoded and encoded on arrival
  oht_secded_enc u_access_encoder (
    .data (acc_wdata),
    .code (access_code_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending        <= 1'b0;
      access_read_received  <= 1'b0;
      access_read_expected  <= 1'b0;
      access_read_defect    <= 1'b0;
      access_write_expected <= 1'b0;
      access_word_address   <= 11'd0;
      access_context        <= 8'd0;
      access_code           <= 39'd0;
    end else if (acc_req) begin
      access_pending        <= 1'b1;
      access_read_received  <= !acc_we & (acc_addr[15:13] == 3'b010);
      access_read_expected  <= !acc_we & (acc_addr[15:13] == 3'b001);
      access_read_defect    <= !acc_we & (acc_addr[15:10] == 6'b000001);
      access_write_expected <= acc_we & (acc_addr[15:13] == 3'b001);
      access_word_address   <= acc_addr[12:2];
      access_context        <= acc_addr[9:2];
      access_code           <= access_code_next;
    end else if (load_valid && load_access) begin
      access_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The grant is registered and the operation loaded into stage 1 in the
  // next cycle. Operations are therefore at least two cycles apart, and a
  // grant is withheld where the new read would meet the write of the
  // operation now in stage 2.
  assign can_grant = (state == READY) & !load_valid & !(s2_valid & (s1_trace | s1_defect));

  // Up to two trace operations are in flight ahead of a new one, each able
  // to push two events, so a new one needs two events or fewer queued.
  assign event_room = event_count <= 4'd2;

  // Register accesses first, then round robin over slices and defect updates
  assign request        = {defect_hold_valid, hold_valid & {4{event_room}}};
  assign masked_request = request & above_mask;
  assign chosen_request = (masked_request != 5'd0) ? masked_request : request;
  assign grant_access   = can_grant & access_pending;
  assign grant_any      = can_grant & (access_pending | (request != 5'd0));

  // Lowest chosen request wins
  always_comb begin
    for (int source = 0; source < 5; source++) begin
      grant[source] = can_grant & !access_pending & chosen_request[source];
      for (int lower = 0; lower < source; lower++) begin
        if (chosen_request[lower]) begin
          grant[source] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      load_valid        <= 1'b0;
      load_access       <= 1'b0;
      load_defect       <= 1'b0;
      load_slice_select <= 4'd0;
      load_slice        <= 2'd0;
    end else begin
      load_valid        <= grant_any;
      load_access       <= grant_access;
      load_defect       <= grant[4];
      load_slice_select <= grant[3:0];
      load_slice        <= {grant[3] | grant[2], grant[3] | grant[1]};
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      above_mask <= 5'b11111;
    end else if (grant != 5'd0) begin
      for (int source = 0; source < 5; source++) begin
        above_mask[source] <= 1'b0;
        for (int lower = 0; lower < source; lower++) begin
          if (grant[lower]) begin
            above_mask[source] <= 1'b1;
          end
        end
      end
    end
  end

  assign load_data = hold_data[load_slice];

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= load_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s1_trace          <= 1'b0;
      s1_defect         <= 1'b0;
      s1_access         <= 1'b0;
      s1_read_received  <= 1'b0;
      s1_read_expected  <= 1'b0;
      s1_read_defect    <= 1'b0;
      s1_write_expected <= 1'b0;
      s1_word_address   <= 11'd0;
      s1_context        <= 8'd0;
      s1_index          <= 5'd0;
      s1_byte           <= 8'd0;
      s1_value          <= 4'd0;
    end else if (load_valid && load_access) begin
      s1_trace          <= 1'b0;
      s1_defect         <= 1'b0;
      s1_access         <= 1'b1;
      s1_read_received  <= access_read_received;
      s1_read_expected  <= access_read_expected;
      s1_read_defect    <= access_read_defect;
      s1_write_expected <= access_write_expected;
      s1_word_address   <= access_word_address;
      s1_context        <= access_context;
    end else if (load_valid && load_defect) begin
      s1_trace          <= 1'b0;
      s1_defect         <= 1'b1;
      s1_access         <= 1'b0;
      s1_read_received  <= 1'b0;
      s1_read_expected  <= 1'b0;
      s1_read_defect    <= 1'b1;
      s1_write_expected <= 1'b0;
      s1_context        <= defect_hold_context;
      s1_value          <= defect_hold_value;
    end else if (load_valid) begin
      s1_trace          <= 1'b1;
      s1_defect         <= 1'b0;
      s1_access         <= 1'b0;
      s1_read_received  <= 1'b1;
      s1_read_expected  <= 1'b1;
      s1_read_defect    <= 1'b1;
      s1_write_expected <= 1'b0;
      s1_word_address   <= {load_slice, load_data[18:13], load_data[12:10]};
      s1_context        <= {load_slice, load_data[18:13]};
      s1_index          <= load_data[12:8];
      s1_byte           <= load_data[7:0];
    end
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  // Operations are issued at most every other cycle, so the stage 1 fields
  // still hold the operation while it is in stage 2 and need no copy.
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Syndromes of the words read, from the check bits of their data
  oht_secded_enc u_received_check (
    .data (received_rd_data[31:0]),
    .code (received_check)
  );

  oht_secded_enc u_expected_check (
    .data (expected_rd_data[31:0]),
    .code (expected_check)
  );

  // ==========================================================================
  // Stage 3
  // ==========================================================================

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // The RAM outputs arrive about 220 ps after the read edge, so only the
  // syndromes are formed before this register and the correction follows it.
  // The operation in stage 4 writes at this edge, so its word is taken from
  // stage 4 wherever the addresses match.
  always_ff @(posedge clk_pipe) begin
    if (s2_valid) begin
      s3_trace             <= s1_trace;
      s3_defect            <= s1_defect;
      s3_access            <= s1_access;
      s3_read_received     <= s1_read_received;
      s3_read_expected     <= s1_read_expected;
      s3_read_defect       <= s1_read_defect;
      s3_write_expected    <= s1_write_expected;
      s3_word_address      <= s1_word_address;
      s3_context           <= s1_context;
      s3_index             <= s1_index;
      s3_byte              <= s1_byte;
      s3_value             <= s1_value;
      s3_received_raw      <= received_rd_data[31:0];
      s3_received_syndrome <= received_rd_data[38:32] ^ received_check[38:32];
      s3_expected_raw      <= expected_rd_data[31:0];
      s3_expected_syndrome <= expected_rd_data[38:32] ^ expected_check[38:32];
      s3_defect_raw        <= defect_rd_data[14:0];
      s3_bypass_received   <= s4_valid & s4_trace & (s3_word_address == s1_word_address);
      s3_bypass_defect     <= s4_valid & s4_write_defect & (s3_context == s1_context);
    end
  end

  // SEC-DED correction
  // The decoder is given the syndrome in place of the check bits and zero
  // data, so its data output is the mask of the bit to correct.
  oht_secded_dec u_received_decoder (
    .code          ({s3_received_syndrome, 32'd0}),
    .data          (received_flip),
    .corrected     (received_corrected),
    .uncorrectable (received_uncorrectable)
  );

  oht_secded_dec u_expected_decoder (
    .code          ({s3_expected_syndrome, 32'd0}),
    .data          (expected_flip),
    .corrected     (expected_corrected),
    .uncorrectable (expected_uncorrectable)
  );

  assign received_decoded = s3_received_raw ^ received_flip;
  assign expected_decoded = s3_expected_raw ^ expected_flip;

  assign received_checked = s3_read_received & !s3_bypass_received;
  assign received_word    = s3_bypass_received ? s4_received_data : received_decoded;
  assign defect_word      = s3_bypass_defect ? s4_defect_word : s3_defect_raw;

  // Byte comparison
  assign stored_byte   = received_word[8*s3_index[1:0] +: 8];
  assign expected_byte = expected_decoded[8*s3_index[1:0] +: 8];

  // Place the byte by a compare at each fixed position. Yosys writes a
  // variable part-select target out as a select with a negative base, and
  // the netlist simulation in Verilator reads that select from bit 0.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      received_merged[8*position +: 8] = (s3_index[1:0] == 2'(position)) ? s3_byte
                                                                          : received_word[8*position +: 8];
    end
  end

  // Trace state
  oht_trace_acceptance u_acceptance (
    .tim                   (defect_word[4]),
    .accepted              (defect_word[5]),
    .count                 (defect_word[7:6]),
    .differs_stored        (defect_word[8]),
    .differs_expected      (defect_word[9]),
    .next_index            (defect_word[14:10]),
    .index                 (s3_index),
    .byte_differs_stored   ((stored_byte != s3_byte) | (received_checked & received_uncorrectable)),
    .byte_differs_expected ((expected_byte != s3_byte) | expected_uncorrectable),
    .tim_new               (tim_new),
    .accepted_new          (accepted_new),
    .count_new             (count_new),
    .differs_stored_new    (differs_stored_new),
    .differs_expected_new  (differs_expected_new),
    .next_index_new        (next_index_new),
    .newly_accepted        (newly_accepted),
    .tim_changed           (tim_changed)
  );

  always_comb begin
    defect_word_new = defect_word;
    if (s3_trace) begin
      defect_word_new[14:4] = {next_index_new, differs_expected_new, differs_stored_new,
                               count_new, accepted_new, tim_new};
    end else if (s3_defect) begin
      defect_word_new[3:0] = s3_value;
    end
  end

  // Register read data
  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    if (s3_read_received) begin
      read_data  = received_word;
      read_error = received_checked & received_uncorrectable;
    end else if (s3_read_expected) begin
      read_data  = expected_decoded;
      read_error = expected_uncorrectable;
    end else if (s3_read_defect) begin
      read_data  = {17'd0, defect_word};
    end
  end

  // ==========================================================================
  // Stage 4
  // ==========================================================================

  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s4_valid          <= 1'b0;
      s4_trace          <= 1'b0;
      s4_write_defect   <= 1'b0;
      s4_access         <= 1'b0;
      s4_write_expected <= 1'b0;
      s4_push_accepted  <= 1'b0;
      s4_push_tim       <= 1'b0;
      s4_corrected      <= 2'd0;
      s4_uncorrectable  <= 2'd0;
      acc_rdata         <= 32'd0;
      acc_err           <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_trace          <= s3_trace;
        s4_write_defect   <= s3_trace | s3_defect;
        s4_access         <= s3_access;
        s4_write_expected <= s3_write_expected;
        s4_push_accepted  <= s3_trace & newly_accepted;
        s4_push_tim       <= s3_trace & tim_changed;
        s4_corrected      <= {1'b0, received_checked & received_corrected}
                           + {1'b0, s3_read_expected & expected_corrected};
        s4_uncorrectable  <= {1'b0, received_checked & received_uncorrectable}
                           + {1'b0, s3_read_expected & expected_uncorrectable};
      end
      if (s3_valid && s3_access) begin
        acc_rdata <= read_data;
        acc_err   <= read_error;
      end
    end
  end

  // Write data and bypass source, loaded only by a valid operation. The
  // stage 3 fields still hold the operation while it is in stage 4.
  always_ff @(posedge clk_pipe) begin
    if (!rst_n) begin
      s4_received_data <= 32'd0;
      s4_defect_word   <= 15'd0;
      s4_tim           <= 1'b0;
    end else if (s3_valid) begin
      s4_received_data <= received_merged;
      s4_defect_word   <= defect_word_new;
      s4_tim           <= tim_new;
    end
  end

  oht_secded_enc u_received_encoder (
    .data (s4_received_data),
    .code (s4_received_code)
  );

  assign acc_ack         = s4_valid & s4_access;
  assign ecc_inject_done = s4_valid & s4_write_expected;

  // ==========================================================================
  // Trace RAMs and defect RAM
  // ==========================================================================

  assign received_en    = (s1_valid & s1_read_received) | (s4_valid & s4_trace);
  assign received_wr_en = s4_valid & s4_trace;
  assign received_addr  = received_wr_en ? s3_word_address : s1_word_address;

  assign expected_en    = s1_valid & (s1_read_expected | s1_write_expected);

  assign defect_en      = (s1_valid & s1_read_defect) | (s4_valid & s4_write_defect);
  assign defect_wr_en   = s4_valid & s4_write_defect;
  assign defect_addr    = defect_wr_en ? s3_context : s1_context;

  oht_ram_2048x39 u_ram_received (
    .clk          (clk),
    .scan_en      (scan_en),
    .en           (received_en),
    .wr_en        (received_wr_en),
    .addr         (received_addr),
    .wr_data      (s4_received_code),
    .rd_data      (received_rd_data),
    .test_sel     (test_sel),
    .test_en      (received_test_en),
    .test_wr_en   (received_test_wr_en),
    .test_addr    (received_test_addr),
    .test_wr_data (received_test_wr_data)
  );

  // The expected trace is written straight from the access register, which
  // holds the word until the access is acknowledged.
  oht_ram_2048x39 u_ram_expected (
    .clk          (clk),
    .scan_en      (scan_en),
    .en           (expected_en),
    .wr_en        (s1_valid & s1_write_expected),
    .addr         (s1_word_address),
    .wr_data      (access_code ^ {37'd0, ecc_inject}),
    .rd_data      (expected_rd_data),
    .test_sel     (test_sel),
    .test_en      (expected_test_en),
    .test_wr_en   (expected_test_wr_en),
    .test_addr    (expected_test_addr),
    .test_wr_data (expected_test_wr_data)
  );

  oht_ram_256x32 u_ram_defect (
    .clk          (clk),
    .scan_en      (scan_en),
    .en           (defect_en),
    .wr_en        (defect_wr_en),
    .addr         (defect_addr),
    .wr_data      ({17'd0, s4_defect_word}),
    .rd_data      (defect_rd_data),
    .test_sel     (test_sel),
    .test_en      (defect_test_en),
    .test_wr_en   (defect_test_wr_en),
    .test_addr    (defect_test_addr),
    .test_wr_data (defect_test_wr_data)
  );

  // ==========================================================================
  // Event queue and dTIM
  // ==========================================================================

  // Events made before BIST report changes that BIST and the
  // initialisation after it undo, so the queue is emptied until READY.
  oht_trace_event_queue u_events (
    .clk           (clk_pipe),
    .rst_n         (rst_n),
    .flush         (state != READY),
    .push_accepted (s4_valid & s4_push_accepted),
    .push_tim      (s4_valid & s4_push_tim),
    .push_context  (s3_context),
    .push_value    (s4_tim),
    .tev_valid     (tev_valid),
    .tev_ready     (tev_ready),
    .tev_context   (tev_context),
    .tev_kind      (tev_kind),
    .tev_value     (tev_value),
    .count         (event_count)
  );

  always_ff @(posedge clk_tim) begin
    if (!rst_n || initialising) begin
      tim_defect <= 256'd0;
    end else if (s4_valid && s4_push_tim) begin
      tim_defect[s3_context] <= s4_tim;
    end
  end

  // ECC counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || ecc_clear) begin
      ecc_corrected     <= 16'd0;
      ecc_uncorrectable <= 16'd0;
    end else if (s4_valid) begin
      if ({1'b0, ecc_corrected} + {15'd0, s4_corrected} > 17'h0FFFF) begin
        ecc_corrected <= 16'hFFFF;
      end else begin
        ecc_corrected <= ecc_corrected + {14'd0, s4_corrected};
      end
      if ({1'b0, ecc_uncorrectable} + {15'd0, s4_uncorrectable} > 17'h0FFFF) begin
        ecc_uncorrectable <= 16'hFFFF;
      end else begin
        ecc_uncorrectable <= ecc_uncorrectable + {14'd0, s4_uncorrectable};
      end
    end
  end

  // ==========================================================================
  // Initialisation and BIST
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || !initialising) begin
      init_address <= 11'd0;
    end else begin
      init_address <= init_address + 11'd1;
    end
  end

  assign init_last  = init_address == 11'h7FF;
  assign bist_start = (state == DRAIN) & !pipe_active;
  assign bist_done  = state == BIST_DONE;

  always_ff @(posedge clk_pipe) begin
    if (!rst_n || bist_start) begin
      bist_finished <= 3'd0;
    end else begin
      bist_finished <= bist_finished | bist_engine_done;
    end
  end

  // Received trace RAM
  logic          bist_received_en;
  logic          bist_received_wr_en;
  logic [10:0]   bist_received_addr;
  logic [38:0]   bist_received_wr_data;

  oht_mbist_engine #(
    .AW (11),
    .DW (39)
  ) u_bist_received (
    .clk         (clk_pipe),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (),
    .done        (bist_engine_done[0]),
    .fail        (bist_fail[0]),
    .mem_en      (bist_received_en),
    .mem_wr_en   (bist_received_wr_en),
    .mem_addr    (bist_received_addr),
    .mem_wr_data (bist_received_wr_data),
    .mem_rd_data (received_rd_data)
  );

  assign received_test_en      = initialising | bist_received_en;
  assign received_test_wr_en   = initialising | bist_received_wr_en;
  assign received_test_addr    = initialising ? init_address : bist_received_addr;
  assign received_test_wr_data = initialising ? 39'd0 : bist_received_wr_data;

  // Expected trace RAM
  logic          bist_expected_en;
  logic          bist_expected_wr_en;
  logic [10:0]   bist_expected_addr;
  logic [38:0]   bist_expected_wr_data;

  oht_mbist_engine #(
    .AW (11),
    .DW (39)
  ) u_bist_expected (
    .clk         (clk_pipe),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (),
    .done        (bist_engine_done[1]),
    .fail        (bist_fail[1]),
    .mem_en      (bist_expected_en),
    .mem_wr_en   (bist_expected_wr_en),
    .mem_addr    (bist_expected_addr),
    .mem_wr_data (bist_expected_wr_data),
    .mem_rd_data (expected_rd_data)
  );

  assign expected_test_en      = initialising | bist_expected_en;
  assign expected_test_wr_en   = initialising | bist_expected_wr_en;
  assign expected_test_addr    = initialising ? init_address : bist_expected_addr;
  assign expected_test_wr_data = initialising ? 39'd0 : bist_expected_wr_data;

  // Defect RAM, written during the first 256 cycles of initialisation
  logic          bist_defect_en;
  logic          bist_defect_wr_en;
  logic [7:0]    bist_defect_addr;
  logic [31:0]   bist_defect_wr_data;

  oht_mbist_engine #(
    .AW (8),
    .DW (32)
  ) u_bist_defect (
    .clk         (clk_pipe),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (),
    .done        (bist_engine_done[2]),
    .fail        (bist_fail[2]),
    .mem_en      (bist_defect_en),
    .mem_wr_en   (bist_defect_wr_en),
    .mem_addr    (bist_defect_addr),
    .mem_wr_data (bist_defect_wr_data),
    .mem_rd_data (defect_rd_data)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign defect_test_en      = (initialising & (init_address[10:8] == 3'd0)) | bist_defect_en;
  assign defect_test_wr_en   = (initialising & (init_address[10:8] == 3'd0)) | bist_defect_wr_en;
  assign defect_test_addr    = initialising ? init_address[7:0] : bist_defect_addr;
  assign defect_test_wr_data = initialising ? 32'd0 : bist_defect_wr_data;

endmodule
