// ============================================================================
// oht_tb.sv  Self-checking testbench of oht_top
// ============================================================================

`timescale 1ns/1ps

module oht_tb;

  import oht_pkg::*;
  import oht_ref_pkg::*;
  import oht_tb_pkg::*;

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam int     CORE_RESET_CYCLES  = 35;
  localparam int     APB_RESET_CYCLES   = 4;
  localparam int     TRACE_INIT_CYCLES  = 2050;
  localparam int     TRACE_GUARD_CYCLES = 32;
  localparam int     TRACE_BYTE_CYCLES  = 12;
  localparam int     RESET_ACT_CYCLES   = 12;
  localparam int     RESET_EXIT_CYCLES  = 12;
  localparam int     SLICE_INIT_CYCLES  = 128;
  localparam int     SLICE_READY_CYCLES = 134;
  localparam int     BDI_BOUND_CYCLES   = 325;
  localparam int     TIM_SETTLE_CYCLES  = 10;
  localparam int     APB_TIMEOUT        = 8000;
  localparam longint WATCHDOG_CYCLES    = 2_000_000;

  localparam int ADDRESS_ID          = 'h0000;
  localparam int ADDRESS_BIST_CTRL   = 'h0004;
  localparam int ADDRESS_BIST_STATUS = 'h0008;
  localparam int ADDRESS_ECC_INJECT  = 'h000C;
  localparam int ADDRESS_ECC_STATUS  = 'h0010;
  localparam int ID_VALUE            = 32'h0D7A_0100;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real          period_ns   = 1.0;
  logic         clk         = 1'b1;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic [3:0]   fab_tvalid  = '0;
  logic [511:0] fab_tdata [SLICES];
  logic         ev_tvalid;
  logic         ev_tready   = 1'b1;
  logic [63:0]  ev_tdata;
  logic [3:0]   bi_tvalid;
  logic [11:0]  bi_tdata [SLICES];
  logic         psel        = 1'b0;
  logic         penable     = 1'b0;
  logic         pwrite      = 1'b0;
  logic [15:0]  paddr       = '0;
  logic [31:0]  pwdata      = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  initial begin
    for (int s = 0; s < SLICES; s++) fab_tdata[s] = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b0;
      #(period_ns / 2.0) clk = 1'b1;
    end
  end

  // APB clock, 10.03 ns with a phase that never meets a clk edge
  initial begin
    #3.3;
    forever #5.015 pclk = ~pclk;
  end

  oht_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fab0_tvalid (fab_tvalid[0]),
    .fab0_tdata  (fab_tdata[0]),
    .fab1_tvalid (fab_tvalid[1]),
    .fab1_tdata  (fab_tdata[1]),
    .fab2_tvalid (fab_tvalid[2]),
    .fab2_tdata  (fab_tdata[2]),
    .fab3_tvalid (fab_tvalid[3]),
    .fab3_tdata  (fab_tdata[3]),
    .ev_tvalid   (ev_tvalid),
    .ev_tready   (ev_tready),
    .ev_tdata    (ev_tdata),
    .bi0_tvalid  (bi_tvalid[0]),
    .bi0_tdata   (bi_tdata[0]),
    .bi1_tvalid  (bi_tvalid[1]),
    .bi1_tdata   (bi_tdata[1]),
    .bi2_tvalid  (bi_tvalid[2]),
    .bi2_tdata   (bi_tdata[2]),
    .bi3_tvalid  (bi_tvalid[3]),
    .bi3_tdata   (bi_tdata[3]),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  oht_ref_top      model;
  oht_event_board  board;
  oht_traffic      traffic [SLICES];
  bit [512:0]      script  [SLICES][$];

  string           test_name;
  longint          cycle;
  bit              checking;
  longint          quiet_until;
  bit              traffic_on;
  bit              blind;
  longint          blind_cells [SLICES];
  int              ready_percent;
  int              ready_stretch;
  bit              ev_stalled;
  bit [63:0]       ev_stalled_data;
  bit              ev_hold;
  int              order_source;
  int              order_seen [$];

  // Trace unit initialisation
  longint          trace_ready_cycle;
  longint          trace_free_from [SLICES];

  // Full-load window
  bit              window_open;
  bit [3:0]        window_mask;
  longint          window_first;
  longint          window_last;
  longint          window_cells;
  real             window_from_ns;
  real             window_to_ns;

  // APB
  longint          apb_start;
  longint          apb_end;
  bit              apb_aborted;
  realtime         apb_free_at;
  bit              apb_busy;
  bit              provisioning;

  // Merge order and trace bytes held back around a BIST start
  bit              merge_watch;
  int              merge_seen [$];
  bit              trace_hold;

  // Accumulator overflows whose timing the bench cannot know
  bit              overflow_watch;

  // Event words taken at the port, kept for a test to judge
  bit              event_watch;
  bit [63:0]       watched_words [$];

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $fatal(1, "%s", message);
  endfunction

  // ==========================================================================
  // Cycle loop: output checks, then the next cells
  // ==========================================================================

  // Around the end of trace unit initialisation and while the bytes held
  // then drain, whether a new trace byte finds room is not known exactly.
  // Trace bytes therefore keep out of that window, and the drops before it
  // are modelled.
  function automatic bit trace_uncertain(int s);
    return trace_hold || (model.trace_held && cycle >= trace_ready_cycle - TRACE_GUARD_CYCLES) || cycle < trace_free_from[s];
  endfunction

  function automatic bit carries_trace(bit [511:0] data);
    int first;
    int tti_position;
    first        = (cell_row(data) - 1) * ROW_BYTES + cell_column(data) - 1;
    tti_position = (PM_ROW - 1) * ROW_BYTES + PM_TTI_COL - 1;
    return cell_frame(data) % 64 < 32 && first <= tti_position && tti_position < first + LANES;
  endfunction

  function automatic void feed(int s, bit [511:0] data);
    cell_result_t result;
    int           g;
    if (blind) begin
      blind_cells[s]++;
      return;
    end
    result = model.present(s, data, cycle);
    g = s * CONTEXTS + (cell_context(data) % CONTEXTS);
    if (result.accepted) board.occurrence(g, cycle, result.event_flags);
    if (overflow_watch && s == 0 && result.accepted && (result.event_flags[FLAG_NEAR_END] || result.event_flags[FLAG_FAR_END]))
      board.possible(g, cycle, {result.event_flags[9:6], 6'(1 << FLAG_OVERFLOW)});
    take_trace_events();
  endfunction

  function automatic void take_trace_events();
    while (model.trace_events.size() > 0) begin
      board.trace_event(model.trace_events.pop_front(), model.trace_event_cycle.pop_front());
    end
  endfunction

  function automatic void check_outputs();
    string message;
    if (!checking || cycle < quiet_until) begin
      for (int s = 0; s < SLICES; s++) model.bi[s].skip(cycle);
      ev_stalled = 1'b0;
      return;
    end

    // Backward indication
    for (int s = 0; s < SLICES; s++) begin
      message = model.bi[s].check(cycle, bi_tvalid[s], bi_tdata[s]);
      if (message != "") fail($sformatf("BI port %0d: %s", s, message));
    end

    // Event port
    if (ev_stalled && (!ev_tvalid || ev_tdata != ev_stalled_data))
      fail($sformatf("event %016h withdrawn or changed while ev_tready was low", ev_stalled_data));
    if (ev_tvalid && ev_tready) begin
      message = board.accept(cycle, ev_tdata);
      if (message != "") fail(message);
      if (int'(ev_tdata[63:61]) == order_source) order_seen.push_back(int'(ev_tdata[55:48]) % CONTEXTS);
      if (merge_watch && ev_tdata[63:61] < 3'd4) merge_seen.push_back(int'(ev_tdata[63:61]));
      if (event_watch) watched_words.push_back(ev_tdata);
      if (ev_tdata[63:61] == 3'd4 && ev_tdata[60:56] == 5'(KIND_TIM)) begin
        int g;
        g = int'(ev_tdata[55:48]);
        model.bi[g / CONTEXTS].tim_seen(g % CONTEXTS, ev_tdata[0], cycle + TIM_SETTLE_CYCLES);
      end
    end
    ev_stalled      = ev_tvalid && !ev_tready;
    ev_stalled_data = ev_tdata;
  endfunction

  always @(posedge clk) begin
    bit [511:0] data;
    bit         valid [SLICES];
    bit         all_valid;

    check_outputs();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog: the run did not finish");

    // Trace unit ready: the bytes held in the slices go on
    if (model.trace_held && cycle >= trace_ready_cycle) begin
      for (int s = 0; s < SLICES; s++)
        trace_free_from[s] = cycle + TRACE_GUARD_CYCLES + TRACE_BYTE_CYCLES * model.trace_waiting(s);
      model.release_trace(cycle);
      take_trace_events();
    end

    // Cells of the new cycle
    all_valid = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      valid[s] = 1'b0;
      data     = '0;
      if (script[s].size() > 0) begin
        bit [512:0] entry;
        entry    = script[s].pop_front();
        valid[s] = entry[512];
        data     = entry[511:0];
        if (valid[s] && trace_uncertain(s) && carries_trace(data))
          fail($sformatf("scripted trace byte on port %0d while the trace unit leaves initialisation", s));
      end else if (traffic_on && traffic[s].active()) begin
        valid[s] = traffic[s].next(trace_uncertain(s), data);
      end
      fab_tvalid[s] <= valid[s];
      fab_tdata[s]  <= valid[s] ? data : fab_tdata[s];
      if (valid[s]) feed(s, data);
      if (window_mask[s]) all_valid &= valid[s];
    end

    // Full-load window
    if (window_open && all_valid) begin
      if (window_first < 0) begin
        window_first   = cycle;
        window_from_ns = $realtime;
      end else if (window_last != cycle - 1) begin
        fail("a port had no cell inside the full-load window");
      end
      window_last  = cycle;
      window_cells += SLICES;
      window_to_ns = $realtime + period_ns;
    end

    // Event port back-pressure: long stalls with short openings
    if (ev_hold) begin
      ev_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      ev_tready <= 1'b1;
    end else if (ready_stretch > 0) begin
      ready_stretch--;
    end else if (ev_tready) begin
      ev_tready     <= 1'b0;
      ready_stretch  = $urandom_range(3000, 500);
    end else begin
      ev_tready     <= 1'b1;
      ready_stretch  = $urandom_range(40, 1);
    end
  end

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic int slice_address(int s, int cfg);
    return 'h8000 + s * 'h1000 + cfg * 4;
  endfunction

  function automatic int counter_address(int s, int c, int k);
    return slice_address(s, c * 4 + k);
  endfunction

  function automatic int ctx_cfg_address(int s, int c);
    return slice_address(s, 'h100 + c);
  endfunction

  function automatic int status_address(int s, int i);
    return slice_address(s, 'h140 + i);
  endfunction

  function automatic int defect_address(int g);
    return 'h400 + g * 4;
  endfunction

  function automatic int expected_address(int g, int w);
    return 'h2000 + (g * 8 + w) * 4;
  endfunction

  function automatic int received_address(int g, int w);
    return 'h4000 + (g * 8 + w) * 4;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs change a quarter period after the clk edge or 1 ns after the pclk edge
  task automatic core_drive_delay();
    #(period_ns / 4.0);
  endtask

  task automatic apb_drive_delay();
    #1;
  endtask

  // Wait for a pclk edge at a fixed phase to clk. The next transfer then
  // crosses to clk in the same number of cycles each time, so that a sweep
  // of core events against it meets every cycle once.
  task automatic apb_align();
    real phase;
    do begin
      @(posedge pclk);
      phase = $realtime - period_ns * $floor($realtime / period_ns);
    end while (phase < 0.40 * period_ns || phase >= 0.44 * period_ns);
  endtask

  // One transfer; a low presetn abandons it
  task automatic apb(input bit write, input int address, input bit [31:0] data,
                     output bit [31:0] read_data, output bit error);
    int waited;
    if (apb_busy) fail("two APB transfers were started at once");
    apb_busy    = 1'b1;
    read_data   = '0;
    error       = 1'b0;
    apb_aborted = 1'b0;

    // A transfer that follows another at once starts in the same cycle
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      apb_drive_delay();
    end
    apb_start = cycle;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = 16'(address);
    pwdata  = data;
    @(posedge pclk);
    apb_drive_delay();
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready) break;
      waited++;
      if (waited > APB_TIMEOUT) fail($sformatf("APB access to %04h never completed", address));
    end
    read_data = prdata;
    error     = pslverr;
    apb_end   = cycle;
    apb_drive_delay();
    psel    = 1'b0;
    penable = 1'b0;
    apb_free_at = $realtime;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_write(int address, bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    apb(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write to %04h returned pslverr", address));
  endtask

  task automatic apb_read(int address, output bit [31:0] data);
    bit error;
    apb(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %04h returned pslverr", address));
  endtask

  task automatic apb_expect(int address, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic apb_expect_range(int address, bit [31:0] low, bit [31:0] high, string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data < low || data > high)
      fail($sformatf("%s at %04h reads %0d, expected %0d to %0d", what, address, data, low, high));
  endtask

  // ==========================================================================
  // Resets, initialisation and provisioning
  // ==========================================================================

  // Core reset: the model restarts and outputs are judged again once it acts
  task automatic core_reset_begin();
    @(posedge clk);
    core_drive_delay();
    rst_n = 1'b0;
    quiet_until = cycle + RESET_ACT_CYCLES;
    model.reset();
    board.reset();
    blind = 1'b1;
    trace_ready_cycle = WATCHDOG_CYCLES;
  endtask

  // The trace unit takes trace bytes 2 + 2,048 cycles after rst_n rises
  task automatic core_reset_end();
    core_drive_delay();
    rst_n = 1'b1;
    trace_ready_cycle = cycle + TRACE_INIT_CYCLES;
  endtask

  task automatic core_reset(int length);
    core_reset_begin();
    cycles(length);
    core_reset_end();
  endtask

  task automatic apb_reset(int length);
    @(posedge pclk);
    apb_drive_delay();
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    repeat (length) @(posedge pclk);
    apb_drive_delay();
    presetn = 1'b1;
  endtask

  // Counter accesses are held until the slice has initialised its memories.
  // Trace RAM accesses are held likewise, so the trace unit is not waited for.
  task automatic wait_ready();
    bit [31:0] data;
    for (int s = 0; s < SLICES; s++) apb_read(counter_address(s, 0, 0), data);
    model.set_ready(1'b1);
    blind = 1'b0;
  endtask

  // The trace unit initialises for about 2,048 cycles after a core reset.
  // Trace bytes wait for it, so traffic resumes only once it is done.
  task automatic wait_trace_ready();
    bit [31:0] data;
    apb_read(expected_address(0, 0), data);
    if (trace_ready_cycle > cycle) trace_ready_cycle = cycle;
  endtask

  task automatic provision(int s, int c, bit enable);
    model.configure_start(s, c, enable, cycle);
    apb_write(ctx_cfg_address(s, c), 32'(enable));
    model.configure(s, c, enable, apb_start, apb_end);
  endtask

  // Provisioning of contexts without traffic runs beside the traffic
  task automatic provision_rest();
    provisioning = 1'b1;
    fork
      begin
        for (int s = 0; s < SLICES; s++) begin
          for (int c = 0; c < CONTEXTS; c++) begin
            if (!model.slices[s].provisioned[c]) provision(s, c, 1'b1);
          end
        end
        provisioning = 1'b0;
      end
    join_none
  endtask

  task automatic wait_provisioned();
    wait (!provisioning);
  endtask

  // Both resets, released with rst_n first; the slices still initialise
  task automatic power_up();
    checking = 1'b0;
    rst_n    = 1'b0;
    presetn  = 1'b0;
    repeat (2 * APB_RESET_CYCLES) @(posedge pclk);
    cycles(CORE_RESET_CYCLES);
    model.reset();
    board.reset();
    blind = 1'b1;
    core_reset_end();
    @(posedge pclk);
    apb_drive_delay();
    presetn = 1'b1;
    quiet_until = cycle + 2;
    checking = 1'b1;
  endtask

  task automatic start(bit provision_all);
    power_up();
    wait_ready();
    if (provision_all) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CONTEXTS; c++) provision(s, c, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  function automatic void push(int s, bit [511:0] data);
    script[s].push_back({1'b1, data});
  endfunction

  function automatic void push_idle(int s, int count);
    for (int i = 0; i < count; i++) script[s].push_back('0);
  endfunction

  function automatic void push_stream(int s, oht_stream stream, int count);
    for (int i = 0; i < count; i++) push(s, stream.next_cell());
  endfunction

  // Cells from the cursor up to the end of the frame that holds it
  function automatic void push_to_frame_end(int s, oht_stream stream);
    int f;
    f = stream.frame;
    while (stream.frame == f) push(s, stream.next_cell());
  endfunction

  task automatic wait_scripts();
    for (int s = 0; s < SLICES; s++) begin
      while (script[s].size() > 0) @(posedge clk);
    end
  endtask

  task automatic stop_traffic();
    @(posedge clk);
    traffic_on = 1'b0;
    for (int s = 0; s < SLICES; s++) traffic[s].clear();
  endtask

  // Trace bytes and counter updates drain within 512 cycles, and a dTIM
  // change is waited for until its window has closed
  task automatic wait_queues();
    longint latest;
    cycles(700);
    latest = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (model.bi[s].settled_by() > latest) latest = model.bi[s].settled_by();
    end
    while (cycle <= latest + 20) @(posedge clk);
  endtask

  // Everything queued has left the design and been judged
  task automatic drain();
    int quiet;
    wait_provisioned();
    stop_traffic();
    wait_scripts();
    ready_percent = 100;
    ready_stretch = 0;
    wait_queues();
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = ev_tvalid ? 0 : quiet + 1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!model.bi[s].idle()) fail($sformatf("BI port %0d still owes check words after the drain", s));
      if (model.bi[s].unsent() != 0) fail($sformatf("BI port %0d never sent %0d BDI changes", s, model.bi[s].unsent()));
    end
    begin
      string message;
      message = board.drained();
      if (message != "") fail(message);
    end
  endtask

  // ==========================================================================
  // Register checks against the model
  // ==========================================================================

  task automatic check_status_values(int s, output bit [31:0] value [8]);
    longint expected_sum;
    longint read_sum;
    for (int i = 0; i < 8; i++) apb_read(status_address(s, i), value[i]);
    $display("slice %0d status read     %p", s, value);
    $display("slice %0d status expected %p, %0d cells unseen", s, model.slices[s].status, blind_cells[s]);
    for (int i = STATUS_LATE; i < 8; i++) begin
      if (value[i] != model.slices[s].status[i])
        fail($sformatf("slice %0d status counter %0d reads %0d, expected %0d", s, i, value[i], model.slices[s].status[i]));
    end
    expected_sum = longint'(model.slices[s].status[0]) + model.slices[s].status[1] + model.slices[s].status[2];
    read_sum     = longint'(value[0]) + value[1] + value[2];
    for (int i = 0; i < 3; i++) begin
      if (value[i] < model.slices[s].status[i] || value[i] > model.slices[s].status[i] + blind_cells[s])
        fail($sformatf("slice %0d status counter %0d reads %0d, expected %0d (and up to %0d cells unseen)",
                       s, i, value[i], model.slices[s].status[i], blind_cells[s]));
    end
    if (read_sum < expected_sum || read_sum > expected_sum + blind_cells[s])
      fail($sformatf("slice %0d counts %0d cells in all, expected %0d", s, read_sum, expected_sum));
  endtask

  task automatic check_status(int s);
    bit [31:0] value [8];
    check_status_values(s, value);
  endtask

  task automatic check_counters(int s, int c);
    for (int k = 0; k < 4; k++)
      apb_expect(counter_address(s, c, k), model.slices[s].counter[c][k], $sformatf("counter %0d of context %0d.%0d", k, s, c));
  endtask

  task automatic check_context(int s, int c);
    int g;
    g = s * CONTEXTS + c;
    apb_expect(ctx_cfg_address(s, c), model.slices[s].ctx_cfg_word(c), $sformatf("CTX_CFG of %0d.%0d", s, c));
    apb_expect(defect_address(g), model.trace.defect_word(g), $sformatf("DEFECT of context %0d", g));
  endtask

  task automatic check_received(int g);
    for (int w = 0; w < 8; w++)
      apb_expect(received_address(g, w), model.trace.received_word(g, w), $sformatf("TTI_RECEIVED of context %0d", g));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic void print_latency();
    int latency;
    int count;
    int words;
    int bdi_words;
    int delay;
    latency   = 0;
    count     = 0;
    words     = 0;
    bdi_words = 0;
    delay     = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (model.bi[s].latency_max > latency) latency = model.bi[s].latency_max;
      if (model.bi[s].bdi_delay_max > delay) delay = model.bi[s].bdi_delay_max;
      count     += model.bi[s].latency_count;
      words     += model.bi[s].words_checked;
      bdi_words += model.bi[s].bdi_words;
    end
    if (count == 0) fail("no BIP-8 check reached the BI ports");
    $display("%s: %0d check words, %0d BDI words, %0d slice events, %0d trace events, BDI change sent within %0d cycles",
             test_name, words, bdi_words, board.events, board.trace_events_seen, delay);
    $display("FIGURE bi_latency_cycles %0d", latency);
  endfunction

  function automatic void print_window();
    $display("FIGURE from_ns %0d", longint'(window_from_ns));
    $display("FIGURE to_ns %0d", longint'(window_to_ns));
  endfunction

  // ==========================================================================
  // Stream set-up
  // ==========================================================================

  function automatic oht_stream new_stream(int s, int c, int frame, int position);
    oht_stream stream;
    stream = new(s, c, frame, position);
    return stream;
  endfunction

  // Line-rate streams with occasional BIP-8 errors and BEI
  function automatic void add_line_traffic(int s, int count, int first_context);
    for (int i = 0; i < count; i++) begin
      oht_stream stream;
      int        c;
      int        frame;
      c      = (first_context + i * 5) % CONTEXTS;
      frame  = $urandom_range(65535);
      stream = new_stream(s, c, frame, $urandom_range(FRAME_BYTES - 1));
      for (int f = 0; f < 16; f++) begin
        if ($urandom_range(3) == 0) stream.error_mask[frame_add(frame, f)] = 8'($urandom_range(255));
        if ($urandom_range(3) == 0) stream.stat[frame_add(frame, f)] = {4'($urandom_range(15)), 4'b0001};
      end
      traffic[s].add(stream);
    end
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  bit [511:0] lanes [8][$];

  // Round-robin over the non-empty lanes onto port s
  function automatic void push_lanes(int s);
    bit more;
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (lanes[i].size() > 0) begin
          push(s, lanes[i].pop_front());
          more = 1'b1;
        end
      end
    end
  endfunction

  function automatic bit holds(bit [511:0] data, int frame, int position);
    int first;
    first = (cell_row(data) - 1) * ROW_BYTES + cell_column(data) - 1;
    return cell_frame(data) == frame && first <= position && position < first + LANES;
  endfunction

  function automatic int overhead_position(int column);
    return (PM_ROW - 1) * ROW_BYTES + column - 1;
  endfunction

  function automatic bit [511:0] overhead_cell(oht_stream stream, int frame);
    stream.to_overhead(frame);
    return stream.next_cell();
  endfunction

  // Line traffic on provisioned contexts first + 5i
  task automatic provision_line(int s, int count, int first_context);
    for (int i = 0; i < count; i++) provision(s, (first_context + i * 5) % CONTEXTS, 1'b1);
  endtask

  // Traffic stopped and judged, with its streams kept for later
  task automatic settle();
    traffic_on = 1'b0;
    wait_scripts();
    wait_queues();
    while (ev_tvalid) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (!model.bi[s].idle()) fail($sformatf("BI port %0d still owes check words", s));
    end
  endtask

  task automatic check_all_status();
    for (int s = 0; s < SLICES; s++) check_status(s);
  endtask

  // Status counters after cells that were counted but not modelled. Each
  // such cell can add at most the increments below, and the counts read
  // become the model's.
  task automatic rebase_status();
    int          most [8] = '{1, 1, 1, 1, WINDOW, 1, 2, 1};
    bit [31:0]   value;
    longint      read_sum;
    longint      expected_sum;
    for (int s = 0; s < SLICES; s++) begin
      read_sum     = 0;
      expected_sum = 0;
      for (int i = 0; i < 8; i++) begin
        apb_read(status_address(s, i), value);
        if (value < model.slices[s].status[i] || value > model.slices[s].status[i] + most[i] * blind_cells[s])
          fail($sformatf("slice %0d status counter %0d reads %0d, expected %0d and up to %0d more from %0d cells unseen",
                         s, i, value, model.slices[s].status[i], most[i] * blind_cells[s], blind_cells[s]));
        if (i < 3) begin
          read_sum     += value;
          expected_sum += model.slices[s].status[i];
        end
        model.slices[s].status[i] = value;
      end
      if (read_sum != expected_sum + blind_cells[s])
        fail($sformatf("slice %0d counts %0d cells in all, expected %0d", s, read_sum, expected_sum + blind_cells[s]));
      blind_cells[s] = 0;
    end
  endtask

  function automatic int ones(int count);
    bit [7:0] mask;
    mask = '0;
    for (int i = 0; i < count && i < 8; i++) mask[(i * 3) % 8] = 1'b1;
    return int'(mask);
  endfunction

  // ==========================================================================
  // full and quarter: line rate, the throughput and power workload
  // ==========================================================================

  localparam int FULL_CYCLES    = 15000;
  localparam int QUARTER_CYCLES = 12000;

  task automatic test_full(bit quarter);
    bit [31:0] value [8];
    longint    drops;
    real       gbps;

    start(1'b0);
    for (int s = 0; s < (quarter ? 1 : SLICES); s++) begin
      provision_line(s, 12, s * 3);
      add_line_traffic(s, 12, s * 3);
    end
    provision_rest();
    window_mask = quarter ? 4'b0001 : 4'b1111;
    window_open = 1'b1;
    @(posedge clk);
    traffic_on = 1'b1;
    cycles(quarter ? QUARTER_CYCLES : FULL_CYCLES);
    stop_traffic();
    window_open = 1'b0;
    drain();

    drops = 0;
    for (int s = 0; s < SLICES; s++) begin
      check_status_values(s, value);
      drops += longint'(value[STATUS_DROP_HEADER]) + value[STATUS_DROP_INIT] + value[STATUS_LATE];
      check_counters(s, s * 3);
      check_counters(s, (s * 3 + 25) % CONTEXTS);
    end
    if (window_first < 0) fail("the ports never carried a cell together");
    gbps = real'(window_cells - drops) * 448.0 / (window_to_ns - window_from_ns);
    if (!quarter) $display("FIGURE odu_gbps %0.1f", gbps);
    print_window();
  endtask

  // ==========================================================================
  // idle: all contexts provisioned, no cells, queues drained
  // ==========================================================================

  localparam int IDLE_CYCLES = 2000;

  task automatic test_idle();
    oht_stream stream;
    start(1'b0);
    provision(0, 0, 1'b1);
    provision_rest();
    stream = new_stream(0, 0, 100, 0);
    push_to_frame_end(0, stream);
    push_to_frame_end(0, stream);
    push_stream(0, stream, 140);
    drain();
    window_from_ns = $realtime;
    cycles(IDLE_CYCLES);
    window_to_ns = $realtime;
    check_all_status();
    print_window();
  endtask

  // ==========================================================================
  // window: reordering, losses, jumps, wrap, late cells and provisioning
  // ==========================================================================

  task automatic test_window();
    oht_stream  stream [24];
    oht_stream  pair   [3];
    bit [511:0] data;
    bit [511:0] held;
    int         used [4][$];

    start(1'b0);
    used[0] = '{1, 2, 6, 19, 22, 24, 25, 26};
    used[1] = '{7, 12, 14, 21};
    used[2] = '{3, 4, 5, 13, 20};
    used[3] = '{8, 9, 10, 11, 15, 17, 18};
    for (int s = 0; s < SLICES; s++) begin
      foreach (used[s][i]) provision(s, used[s][i], 1'b1);
    end
    wait_trace_ready();

    // Port 0: local reordering, a lost cell, a first frame of 40,000
    stream[1] = new_stream(0, 1, 500, 1000);
    repeat (5 * 274) lanes[0].push_back(stream[1].next_cell());
    for (int i = 0; i + 6 < lanes[0].size(); i += 3) begin
      int j;
      j = i + $urandom_range(6, 1);
      data        = lanes[0][i];
      lanes[0][i] = lanes[0][j];
      lanes[0][j] = data;
    end
    stream[2] = new_stream(0, 2, 7000, 0);
    repeat (5 * 274) lanes[1].push_back(stream[2].next_cell());
    lanes[1].delete(400);
    stream[6] = new_stream(0, 6, 40000, 0);
    repeat (5 * 274) lanes[2].push_back(stream[6].next_cell());

    // Port 0: a first cell with the BIP-8 byte, a held cell across a jump of 8 back
    stream[19] = new_stream(0, 19, 900, overhead_position(5));
    repeat (4 * 274) lanes[3].push_back(stream[19].next_cell());
    stream[22] = new_stream(0, 22, 5000, 0);
    repeat (2 * 274) lanes[4].push_back(stream[22].next_cell());
    held = stream[22].next_cell();
    stream[22].new_source();
    stream[22].jump(4994, 0);
    repeat (300) lanes[4].push_back(stream[22].next_cell());
    lanes[4].push_back(held);
    repeat (3 * 274) lanes[4].push_back(stream[22].next_cell());
    push_lanes(0);

    // Port 0: a BIP-8 byte held for an open frame while the cells of its
    // context pass the bypass registers. Contexts 24 to 26 start one frame
    // apart, so frame 1001 lies in each slot once, and they alternate on the
    // port. The last cell of frame 1001 is held until after the BIP-8 byte of
    // frame 1003, whose bit 4 is set so that a lost bit shows in the check.
    for (int i = 0; i < 3; i++) begin
      bit masked;
      masked  = 1'b0;
      held    = '0;
      pair[i] = new_stream(0, 24 + i, 1000 - i, 15168);
      while (!(pair[i].frame == 1003 && pair[i].position > overhead_position(PM_STAT_COL) + 40 * LANES)) begin
        if (!masked && pair[i].frame == 1002) begin
          pair[i].error_mask[1003] = {3'b000, !pair[i].bip[1001][4], 4'b0001};
          masked = 1'b1;
        end
        data = pair[i].next_cell();
        if (holds(data, 1001, FRAME_BYTES - 1)) held = data;
        else lanes[i].push_back(data);
      end
      if (held == '0) fail("no cell holds the last byte of frame 1001");
      lanes[i].push_back(held);
      repeat (2 * 274) lanes[i].push_back(pair[i].next_cell());
    end
    push_lanes(0);

    // Port 1: two checks from one cell, a late cell, a discarded BIP-8
    stream[7] = new_stream(1, 7, 1000, 15168);
    stream[7].error_mask[1003] = 8'h01;
    stream[7].error_mask[1004] = 8'h03;
    held = '0;
    while (!(stream[7].frame == 1004 && stream[7].position > overhead_position(PM_STAT_COL))) begin
      data = stream[7].next_cell();
      if (cell_frame(data) == 1001 && cell_row(data) == 4 && cell_column(data) == 3801) held = data;
      else lanes[0].push_back(data);
    end
    if (held == '0) fail("no cell starts at row 4 column 3801");
    lanes[0].push_back(held);
    repeat (2 * 274) lanes[0].push_back(stream[7].next_cell());

    stream[12] = new_stream(1, 12, 2000, 0);
    repeat (3 * 274) lanes[1].push_back(stream[12].next_cell());
    stream[18] = new_stream(1, 12, 1999, 5000);
    lanes[1].push_back(stream[18].next_cell());
    repeat (3 * 274) lanes[1].push_back(stream[12].next_cell());

    stream[21] = new_stream(1, 21, 4000, 0);
    repeat (3 * 274) lanes[3].push_back(stream[21].next_cell());
    stream[21].new_source();
    stream[21].jump(3997, 0);
    repeat (4 * 274) lanes[3].push_back(stream[21].next_cell());

    stream[14] = new_stream(1, 14, 3000, 0);
    held = '0;
    while (stream[14].frame != 3004) begin
      data = stream[14].next_cell();
      if (holds(data, 3002, overhead_position(PM_BIP_COL))) held = data;
      else lanes[2].push_back(data);
    end
    lanes[2].push_back(stream[14].next_cell());
    lanes[2].push_back(held);
    repeat (2 * 274) lanes[2].push_back(stream[14].next_cell());
    push_lanes(1);

    // Port 2: a jump of 1008 frames, the 2^16 wrap, a jump across it, a restart
    stream[3] = new_stream(2, 3, 100, 0);
    repeat (3 * 274) lanes[0].push_back(stream[3].next_cell());
    stream[3].jump(1111, 0);
    repeat (3 * 274) lanes[0].push_back(stream[3].next_cell());
    stream[4] = new_stream(2, 4, 65533, 0);
    repeat (5 * 274) lanes[1].push_back(stream[4].next_cell());
    stream[5] = new_stream(2, 5, 65528, 0);
    repeat (3 * 274) lanes[2].push_back(stream[5].next_cell());
    stream[5].jump(8, 0);
    repeat (3 * 274) lanes[2].push_back(stream[5].next_cell());
    stream[13] = new_stream(2, 13, 30000, 0);
    repeat (3 * 274) lanes[3].push_back(stream[13].next_cell());
    stream[13].jump(10000, 0);
    repeat (3 * 274) lanes[3].push_back(stream[13].next_cell());

    // Port 2: a new source two frames on, right at a frame boundary
    stream[20] = new_stream(2, 20, 1999, 16);
    while (!(stream[20].frame == 2001 && stream[20].position == 0)) lanes[4].push_back(stream[20].next_cell());
    stream[20].new_source();
    stream[20].jump(2002, 0);
    repeat (3 * 274) lanes[4].push_back(stream[20].next_cell());
    push_lanes(2);

    // Port 3: one context back to back, then pairs and fours
    stream[8] = new_stream(3, 8, 5000, 0);
    push_stream(3, stream[8], 3 * 274 + 140);
    stream[9]  = new_stream(3, 9, 6000, 0);
    stream[10] = new_stream(3, 10, 6100, 0);
    repeat (3 * 274) begin
      lanes[0].push_back(stream[9].next_cell());
      lanes[1].push_back(stream[10].next_cell());
    end
    push_lanes(3);
    stream[17] = new_stream(3, 17, 6200, 0);
    stream[18] = new_stream(3, 18, 6300, 0);
    repeat (3 * 274) begin
      lanes[0].push_back(stream[9].next_cell());
      lanes[1].push_back(stream[10].next_cell());
      lanes[2].push_back(stream[17].next_cell());
      lanes[3].push_back(stream[18].next_cell());
    end
    push_lanes(3);

    // Port 3: context 11 cleared and context 16 provisioned in mid-stream
    stream[11] = new_stream(3, 11, 7000, 0);
    stream[15] = new_stream(3, 15, 7100, 0);
    stream[16] = new_stream(3, 16, 7200, 0);
    repeat (300) begin
      lanes[0].push_back(stream[11].next_cell());
      lanes[1].push_back(stream[15].next_cell());
      lanes[2].push_back(stream[16].next_cell());
    end
    push_lanes(3);
    push_stream(3, stream[15], 800);
    while (script[3].size() > 780) @(posedge clk);
    provision(3, 11, 1'b1);
    provision(3, 16, 1'b1);
    if (script[3].size() < 20) fail("provisioning took longer than the gap in the stream");
    repeat (3 * 274) begin
      lanes[0].push_back(stream[11].next_cell());
      lanes[1].push_back(stream[15].next_cell());
      lanes[2].push_back(stream[16].next_cell());
    end
    push_lanes(3);

    drain();
    check_all_status();
    for (int s = 0; s < SLICES; s++) begin
      foreach (used[s][i]) check_counters(s, used[s][i]);
    end
    check_context(1, 7);
  endtask

  // ==========================================================================
  // pm: persistence, BEI, BIP-8 errors, the in-phase burst
  // ==========================================================================

  task automatic test_pm();
    oht_stream  stream [SLICES][CONTEXTS];
    bit [511:0] held;
    bit [31:0]  counter_before [SLICES][8];
    bit [31:0]  value;
    int         bdi_bits [24] = '{1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    int         run_bits [24] = '{1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    bit [2:0]   codes [4] = '{3'b001, 3'b111, 3'b110, 3'b101};

    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 6; c++) provision(s, c, 1'b1);
      for (int c = 60; c < CONTEXTS; c++) provision(s, c, 1'b1);
    end

    // Persistence and far-end errors, one overhead cell per frame
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CONTEXTS; c++) stream[s][c] = new_stream(s, c, 0, 0);
      for (int j = 0; j < 24; j++) begin
        int f;
        f = 352 + j;
        stream[s][0].stat[f] = {4'd0, 1'(bdi_bits[j]), 3'b001};
        for (int k = 1; k < 4; k++) stream[s][k].stat[f] = {5'd0, run_bits[j] ? codes[k] : 3'b001};
        stream[s][4].stat[f] = {4'(j % 16), 4'b0001};
        stream[s][5].stat[f] = {5'd0, j < 3 ? 3'b111 : j < 6 ? 3'b101 : 3'b001};
        for (int c = 0; c < 6; c++) begin
          push(s, overhead_cell(stream[s][c], f));
          push_idle(s, 1);
        end
      end
    end

    // Three multiframes of trace on contexts 60 to 63, while the rest is provisioned
    for (int m = 0; m < 3; m++) begin
      for (int i = 0; i < (m < 2 ? 32 : 29); i++) begin
        for (int c = 60; c < CONTEXTS; c++) begin
          for (int s = 0; s < SLICES; s++) begin
            push(s, overhead_cell(stream[s][c], 640 + 64 * m + i));
            push_idle(s, 8);
          end
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!model.slices[s].provisioned[c]) provision(s, c, 1'b1);
      end
    end
    wait_scripts();

    // Frame 797 of every context in phase, errors in 799. From context 8 on,
    // AIS, OCI and LCK are declared in turn, so that BDI rises on three
    // quarters of the contexts of every slice.
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        stream[s][c].jump(797, 0);
        stream[s][c].error_mask[799] = 8'(ones(c % 9));
        if (c >= 8) begin
          for (int f = 797; f < 800; f++) stream[s][c].stat[f] = {5'd0, codes[c % 4]};
        end
        if (c >= 16 && c < 32) stream[s][c].stat[799][7:4] = 4'(c % 16);
      end
      for (int i = 0; i < 274; i++) begin
        for (int c = 0; c < CONTEXTS; c++) push(s, stream[s][c].next_cell());
      end
      for (int c = 0; c < CONTEXTS; c++) push(s, overhead_cell(stream[s][c], 798));
    end
    wait_scripts();
    cycles(700);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 1; c <= 4; c++) begin
        counter_before[s][2 * (c - 1)]     = model.slices[s].counter[c][1];
        counter_before[s][2 * (c - 1) + 1] = model.slices[s].counter[c + 16][3];
      end
    end

    // The burst: a check in every cycle, dTIM changes of 60 to 63 behind it
    held = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        int c;
        c = (i + 60) % CONTEXTS;
        if (s == 0 && c == 55) held = overhead_cell(stream[s][c], 799);
        else push(s, overhead_cell(stream[s][c], 799));
      end
    end
    wait_scripts();

    // Counter reads while the increments drain
    for (int s = 0; s < 2; s++) begin
      for (int c = 1; c <= 4; c++) begin
        apb_read(counter_address(s, c, 1), value);
        if (value != counter_before[s][2 * (c - 1)] && value != model.slices[s].counter[c][1])
          fail($sformatf("NE errors of %0d.%0d read %0d during the drain, expected %0d or %0d",
                         s, c, value, counter_before[s][2 * (c - 1)], model.slices[s].counter[c][1]));
        apb_read(counter_address(s, c + 16, 3), value);
        if (value != counter_before[s][2 * (c - 1) + 1] && value != model.slices[s].counter[c + 16][3])
          fail($sformatf("BEI total of %0d.%0d read %0d during the drain", s, c + 16, value));
      end
    end
    drain();

    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 6; c++) check_context(s, c);
      for (int c = 9; c < 12; c++) check_context(s, c);
      check_context(s, 60);
    end
    for (int c = 1; c <= 4; c++) begin
      check_counters(0, c);
      check_counters(3, c);
    end
    check_counters(1, 17);
    check_counters(3, 19);
    check_received(60);
    check_all_status();

    // Defect bits of every context of slice 0
    for (int c = 0; c < CONTEXTS; c++)
      apb_expect(ctx_cfg_address(0, c), model.slices[0].ctx_cfg_word(c), $sformatf("CTX_CFG of 0.%0d", c));

    // First cell after a long idle
    cycles(1000);
    push(0, held);
    drain();
    check_counters(0, 55);
    check_status(0);

    accumulator_limit();
    accumulator_saturation();
  endtask

  // The near-end fields of a counter accumulator at their limit. Context 0 of
  // slice 0 is drained last before a burst of far-end errors on the other 63
  // contexts, so all of them wait ahead of it. Its frames F to F + 2 are held
  // but for the BIP-8 byte of F and the last bytes of F + 2, and every BIP-8
  // is wrong in all eight bits. Right after the burst, F, F + 1 and F + 2 are
  // checked within four cells, and F + 3 only a whole frame later, by which
  // time the drain must have taken the first three (specification, section 6).
  task automatic accumulator_limit();
    localparam int FIRST = 5088;
    oht_stream  stream;
    oht_stream  other;
    bit [511:0] data;
    bit [511:0] trigger;
    bit [511:0] span;
    bit [511:0] overhead [3];
    bit [511:0] held_cells [$];
    bit [511:0] rest [$];
    bit [511:0] after [$];
    int         bip_position;

    // Context 0 is the last one drained
    stream = new_stream(0, 0, 4000, 0);
    stream.stat[4000] = 8'h11;
    push(0, overhead_cell(stream, 4000));
    wait_scripts();
    cycles(40);

    // Sorted cells of frames F to F + 5
    bip_position = overhead_position(PM_BIP_COL);
    stream = new_stream(0, 0, FIRST, 0);
    for (int f = FIRST + 2; f < FIRST + 6; f++) stream.error_mask[f] = 8'hFF;
    trigger = '0;
    span    = '0;
    while (stream.frame < FIRST + 6) begin
      int g;
      int first;
      data  = stream.next_cell();
      g     = cell_frame(data) - FIRST;
      first = (cell_row(data) - 1) * ROW_BYTES + cell_column(data) - 1;
      if (g == 2 && holds(data, FIRST + 2, bip_position))   trigger = data;
      else if (g == 2 && first + LANES > FRAME_BYTES)        span = data;
      else if (g < 3)                                        held_cells.push_back(data);
      else if (g < 6 && holds(data, FIRST + g, bip_position)) overhead[g - 3] = data;
      else if (g == 3)                                       rest.push_back(data);
      else                                                   after.push_back(data);
    end
    if (trigger == '0 || span == '0 || overhead[2] == '0) fail("the accumulator cells were not found");
    foreach (held_cells[i]) push(0, held_cells[i]);

    // Far-end errors on contexts 1 to 63, no trace bytes
    for (int c = 1; c < CONTEXTS; c++) begin
      other = new_stream(0, c, 5024, 0);
      other.stat[5024 + c % 32] = 8'h81;
      push(0, overhead_cell(other, 5024 + c % 32));
    end

    // Three checks at once, then the rest of F + 3
    push(0, trigger);
    push(0, overhead[0]);
    push(0, span);
    push(0, overhead[1]);
    push(0, overhead[2]);
    foreach (rest[i]) push(0, rest[i]);
    foreach (after[i]) push(0, after[i]);

    // Counter reads go ahead of drains, so back-to-back reads delay the
    // drain of context 0 further
    while (script[0].size() > rest.size() + after.size() + 30) @(posedge clk);
    repeat (5) apb_expect(counter_address(0, 9, 0), model.slices[0].counter[9][0], "NE blocks of 0.9 during the drains");
    drain();
    check_counters(0, 0);
    check_counters(0, 63);
    check_status(0);
  endtask

  // The near-end fields of an accumulator past their limit. Context 0 of
  // slice 0 completes frames F to F + 2 within four cells and F + 3 with the
  // 276th cell, every BIP-8 wrong in all eight bits, so the fourth check
  // brings 32 errors and 4 blocks unless the drain has taken the first
  // three. The other 63 contexts wait ahead of it in the drain. Counter
  // reads go ahead of drains, and runs of far-end error cells on the other
  // contexts stop drains from starting, so the drain of context 0 can come
  // after the fourth check. Whichever way the drain falls, the counters,
  // OVERFLOW and the event flags must agree (specification, section 6).
  task automatic accumulator_saturation();
    localparam int FIRST      = 6176;
    localparam int PAD_FIRST  = 7200;
    localparam int RUNS       = 9;
    localparam int READS      = 12;
    localparam int READ_DELAY = 42;

    // Far-end runs: position after the trigger and length. A run starts in
    // the cycle in which a drain ends and stops one cycle before a counter
    // read reaches the slice, so that each read delays the drain by three
    // cycles. The positions follow the read timing of the bench as built.
    int         run_at  [RUNS] = '{37, 104, 175, 245, 315, 385, 455, 526, 596};
    int         run_len [RUNS] = '{40,  44,  43,  43,  43,  43,  44,  43,  43};

    oht_stream  stream;
    oht_stream  other [CONTEXTS];
    int         other_frame [CONTEXTS];
    bit [511:0] data;
    bit [511:0] trigger;
    bit [511:0] span;
    bit [511:0] overhead [3];
    bit [511:0] held_cells [$];
    bit [511:0] window [$];
    bit [31:0]  value;
    int         bip_position;
    int         position;
    int         next_other;
    int         saturated;
    int         losses;
    int         lost [CONTEXTS];
    longint     window_start;
    string      outcome;

    // Context 0 is the last one drained
    stream = new_stream(0, 0, FIRST - 64, 0);
    stream.stat[FIRST - 64] = 8'h11;
    push(0, overhead_cell(stream, FIRST - 64));
    wait_scripts();
    cycles(40);

    // Frames F to F + 2 but for the trigger and the cell that spans into F + 3
    bip_position = overhead_position(PM_BIP_COL);
    stream = new_stream(0, 0, FIRST, 0);
    for (int f = FIRST + 2; f < FIRST + 6; f++) stream.error_mask[f] = 8'hFF;
    trigger = '0;
    span    = '0;
    while (stream.frame < FIRST + 4) begin
      int g;
      int first;
      data  = stream.next_cell();
      g     = cell_frame(data) - FIRST;
      first = (cell_row(data) - 1) * ROW_BYTES + cell_column(data) - 1;
      if (g == 2 && holds(data, FIRST + 2, bip_position))        trigger = data;
      else if (g == 2 && first + LANES > FRAME_BYTES)             span = data;
      else if (g < 3)                                             held_cells.push_back(data);
      else if (g == 3 && holds(data, FIRST + 3, bip_position))    overhead[0] = data;
      else if (g == 3)                                            window.push_back(data);
    end
    if (trigger == '0 || span == '0 || overhead[0] == '0) fail("the saturation cells were not found");
    overhead[1] = overhead_cell(stream, FIRST + 4);
    overhead[2] = overhead_cell(stream, FIRST + 5);
    window.push_front(overhead[2]);
    window.push_front(overhead[1]);
    window.push_front(span);
    window.push_front(overhead[0]);
    foreach (held_cells[i]) push(0, held_cells[i]);
    wait_scripts();
    cycles(40);

    // Far-end error cells of the other contexts, no trace bytes
    for (int c = 1; c < CONTEXTS; c++) begin
      other[c] = new_stream(0, c, PAD_FIRST, 0);
      other_frame[c] = PAD_FIRST;
      for (int f = PAD_FIRST; f < PAD_FIRST + 32; f++) other[c].stat[f] = 8'h11;
    end

    // Reads and cells from a fixed phase of pclk, so that they meet the
    // same cycles in every run
    apb_align();
    window_start   = cycle;
    overflow_watch = 1'b1;
    for (int c = 1; c < CONTEXTS; c++) push(0, overhead_cell(other[c], other_frame[c]++));
    push(0, trigger);
    position   = 0;
    next_other = 1;
    while (window.size() > 0) begin
      for (int r = 0; r < RUNS; r++) begin
        if (run_at[r] == position + 1) begin
          for (int k = 0; k < run_len[r]; k++) begin
            push(0, overhead_cell(other[next_other], other_frame[next_other]++));
            next_other = next_other % (CONTEXTS - 1) + 1;
            position++;
          end
        end
      end
      push(0, window.pop_front());
      position++;
    end
    cycles(READ_DELAY);
    repeat (READS) apb_expect(counter_address(0, 9, 0), model.slices[0].counter[9][0], "NE blocks of 0.9 during the drains");
    wait_scripts();
    drain();
    overflow_watch = 1'b0;

    // Context 0: both near-end fields saturate together, or neither
    apb_read(counter_address(0, 0, 0), value);
    if (value == model.slices[0].counter[0][0]) begin
      saturated = 0;
    end else if (value == model.slices[0].counter[0][0] - 1) begin
      saturated = 1;
      model.slices[0].counter[0][0]--;
      model.slices[0].counter[0][1]--;
    end else begin
      fail($sformatf("NE blocks of 0.0 read %0d, expected %0d, or one less if saturated", value, model.slices[0].counter[0][0]));
    end
    check_counters(0, 0);

    // Other contexts: far-end blocks may saturate, the BEI total cannot
    losses = 0;
    for (int c = 1; c < CONTEXTS; c++) begin
      apb_expect(counter_address(0, c, 3), model.slices[0].counter[c][3], $sformatf("BEI total of 0.%0d", c));
      apb_read(counter_address(0, c, 2), value);
      if (value > model.slices[0].counter[c][2] || value + other_frame[c] - PAD_FIRST < model.slices[0].counter[c][2])
        fail($sformatf("FE blocks of 0.%0d read %0d, expected %0d less up to one for each run cell", c, value, model.slices[0].counter[c][2]));
      lost[c] = model.slices[0].counter[c][2] - value;
      losses += lost[c];
      model.slices[0].counter[c][2] = value;
    end
    lost[0] = saturated;

    // Each saturating increment counts once in OVERFLOW and flags its context
    model.slices[0].status[STATUS_OVERFLOW] += saturated + losses;
    check_status(0);
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((lost[c] > 0) != (board.last_flag[c][FLAG_OVERFLOW] > window_start))
        fail($sformatf("context 0.%0d lost %0d increments, but its events %s the overflow flag",
                       c, lost[c], lost[c] > 0 ? "never carried" : "carried"));
    end
    outcome = saturated ? "saturated" : "drained in time";
    $display("accumulator_saturation: context 0 %s, %0d far-end blocks lost on the other contexts", outcome, losses);
  endtask

  // ==========================================================================
  // trace: acceptance, expected trace, dTIM and BDI, SEC-DED
  // ==========================================================================

  task automatic run_multiframes(oht_stream stream [SLICES][4], int first, int count, int skip_context, int skip_index);
    for (int m = first; m < first + count; m++) begin
      for (int i = 0; i < 32; i++) begin
        for (int c = 0; c < 4; c++) begin
          for (int s = 0; s < SLICES; s++) begin
            if (m == skip_context / 100 && c == skip_context % 100 && i == skip_index) continue;
            push(s, overhead_cell(stream[s][c], 64 * m + i));
            push_idle(s, 8);
          end
        end
      end
    end
    wait_scripts();
    cycles(800);
  endtask

  task automatic write_expected_trace(int s, int c, oht_stream stream);
    int g;
    g = s * CONTEXTS + c;
    for (int w = 0; w < 8; w++) begin
      bit [31:0] word;
      word = {stream.trace[4 * w + 3], stream.trace[4 * w + 2], stream.trace[4 * w + 1], stream.trace[4 * w]};
      apb_write(expected_address(g, w), word);
      model.write_expected(g, w, word);
    end
  endtask

  task automatic test_trace();
    oht_stream stream [SLICES][4];
    oht_stream burst  [SLICES][2];
    oht_stream line;
    bit [31:0] data;
    bit        error;
    int        g;

    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 4; c++) begin
        provision(s, c, 1'b1);
        stream[s][c] = new_stream(s, c, 0, 0);
        stream[s][c].set_trace(8'(16 * s + 4 * c + 1));
      end
    end
    for (int s = 0; s < 2; s++) begin
      write_expected_trace(s, 0, stream[s][0]);
      write_expected_trace(s, 1, stream[s][1]);
    end

    // Acceptance: dTIM on contexts 2 and 3 whose expected trace is empty
    run_multiframes(stream, 0, 3, -1, -1);
    for (int s = 0; s < 2; s++) write_expected_trace(s, 2, stream[s][2]);
    run_multiframes(stream, 3, 1, -1, -1);

    // A new trace on context 1 and a skipped index on context 0
    for (int s = 0; s < SLICES; s++) stream[s][1].set_trace(8'hA0 + 8'(s));
    run_multiframes(stream, 4, 1, 400, 17);
    run_multiframes(stream, 5, 2, -1, -1);

    // One check for the latency figure
    provision(2, 30, 1'b1);
    line = new_stream(2, 30, 20, 0);
    push_stream(2, line, 2 * 274 + 140);
    drain();

    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 4; c++) check_context(s, c);
    end
    check_received(1);
    check_received(3 * CONTEXTS + 2);

    // Bursts of five trace bytes on every slice: two of context 30, one of
    // context 22, two of context 30. The last byte of context 30 finds its
    // slot taken and goes to the spare, while the byte of context 22 waits
    // in its slot as the others pass.
    for (int s = 0; s < SLICES; s++) begin
      provision(s, 22, 1'b1);
      provision(s, 30, 1'b1);
      burst[s][0] = new_stream(s, 22, 640, 0);
      burst[s][1] = new_stream(s, 30, 640, 0);
    end
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        push(s, overhead_cell(burst[s][1], 640 + 4 * b));
        push(s, overhead_cell(burst[s][1], 640 + 4 * b + 1));
        push(s, overhead_cell(burst[s][0], 640 + b));
        push(s, overhead_cell(burst[s][1], 640 + 4 * b + 2));
        push(s, overhead_cell(burst[s][1], 640 + 4 * b + 3));
        push_idle(s, 80);
      end
    end
    drain();
    for (int s = 0; s < SLICES; s++) begin
      check_received(s * CONTEXTS + 22);
      check_received(s * CONTEXTS + 30);
    end

    // SEC-DED on a context without traffic
    g = 200;
    apb_write(expected_address(g, 0), 32'h1357_9BDF);
    apb_expect(expected_address(g, 0), 32'h1357_9BDF, "expected trace");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0, "ECC_STATUS");
    apb_write(ADDRESS_ECC_INJECT, 32'h1);
    apb_expect(ADDRESS_ECC_INJECT, 32'h1, "ECC_INJECT");
    apb_write(expected_address(g, 1), 32'h2468_ACE0);
    apb_expect(ADDRESS_ECC_INJECT, 32'h0, "ECC_INJECT after the write");
    apb_expect(expected_address(g, 1), 32'h2468_ACE0, "corrected trace word");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0000_0001, "ECC_STATUS after one single error");
    apb_write(ADDRESS_ECC_INJECT, 32'h2);
    apb_write(expected_address(g, 2), 32'h0F0F_F0F0);
    apb_expect(expected_address(g, 2), 32'h0F0F_F0F0, "corrected trace word");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0000_0002, "ECC_STATUS after two single errors");
    apb_write(ADDRESS_ECC_INJECT, 32'h3);
    apb_write(expected_address(g, 3), 32'hDEAD_BEEF);
    apb(1'b0, expected_address(g, 3), '0, data, error);
    if (!error) fail("a double error read without pslverr");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0001_0002, "ECC_STATUS after a double error");
    apb_write(ADDRESS_ECC_STATUS, 32'h0);
    apb_expect(ADDRESS_ECC_STATUS, 32'h0, "ECC_STATUS after clearing");
    apb_write(expected_address(g, 3), 32'hDEAD_BEEF);
    apb_expect(expected_address(g, 3), 32'hDEAD_BEEF, "rewritten trace word");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0, "ECC_STATUS after the rewrite");

    trace_collisions();
  endtask

  // Requests that meet in the trace unit, on context 40 of slice 2. The cell
  // of each trace byte is sent k cycles after the pclk edge that starts an
  // access, for k across the cycle in which the access is granted there (a
  // DEFECT read) or takes effect (an ECC_STATUS write). One step of each
  // sweep therefore has both in the same cycle, and once a step shows the
  // order stated for that cycle (interface, section 8.1), every later step
  // must too.
  task automatic trace_collisions();
    oht_stream stream;
    bit [31:0] old_value;
    bit [31:0] data;
    bit        error;
    bit        access_first;
    bit        byte_first;
    int        g;
    int        index;

    g = 2 * CONTEXTS + 40;
    provision(2, 40, 1'b1);
    stream = new_stream(2, 40, 0, 0);
    stream.set_trace(8'h5C);
    index = 0;

    // A DEFECT read goes first and returns the word before the update
    access_first = 1'b0;
    byte_first   = 1'b0;
    for (int k = 14; k < 38; k++) begin
      old_value = model.trace.defect_word(g);
      apb_align();
      fork
        apb(1'b0, defect_address(g), '0, data, error);
        begin
          cycles(k);
          push(2, overhead_cell(stream, 64 + index));
        end
      join
      index++;
      if (error) fail("a DEFECT read beside a trace byte returned pslverr");
      if (data == old_value) begin
        access_first = 1'b1;
      end else if (data == model.trace.defect_word(g)) begin
        if (access_first) fail($sformatf("DEFECT read %0d cycles before a trace byte saw it after a later one did not", k));
        byte_first = 1'b1;
      end else begin
        fail($sformatf("DEFECT of context %0d reads %08h beside a trace byte, expected %08h or %08h",
                       g, data, old_value, model.trace.defect_word(g)));
      end
      cycles(20);
    end
    if (!access_first || !byte_first) fail("the DEFECT sweep never crossed the cycle in which the read meets the update");

    // Every expected word of the context holds a single error, so each trace
    // byte counts one corrected error. A clear in the cycle of the count wins.
    for (int w = 0; w < 8; w++) begin
      bit [31:0] word;
      word = {stream.trace[4 * w + 3], stream.trace[4 * w + 2], stream.trace[4 * w + 1], stream.trace[4 * w]};
      apb_write(ADDRESS_ECC_INJECT, 32'h1);
      apb_write(expected_address(g, w), word);
      model.write_expected(g, w, word);
    end
    access_first = 1'b0;
    byte_first   = 1'b0;
    for (int k = 5; k < 29; k++) begin
      apb_align();
      fork
        apb_write(ADDRESS_ECC_STATUS, 32'h0);
        begin
          cycles(k);
          push(2, overhead_cell(stream, 64 * (1 + index / 32) + index % 32));
        end
      join
      index++;
      cycles(20);
      apb_read(ADDRESS_ECC_STATUS, data);
      if (data == 32'd1) begin
        access_first = 1'b1;
      end else if (data == 32'd0) begin
        if (access_first) fail($sformatf("ECC_STATUS cleared %0d cycles before a trace byte lost its count after a later one kept it", k));
        byte_first = 1'b1;
      end else begin
        fail($sformatf("ECC_STATUS reads %08h after a clear beside one corrected error", data));
      end
    end
    if (!access_first || !byte_first) fail("the ECC_STATUS sweep never crossed the cycle in which the clear meets the count");
    apb_write(ADDRESS_ECC_STATUS, 32'h0);
    drain();
    check_context(2, 40);
    check_received(g);

    // A defect change and a trace byte of one context, which write bits 3:0
    // and 14:4 of its defect word. After a provisioning clear of context 41,
    // three cells with STAT 111 and no trace byte declare dAIS, and a cell
    // with only the trace byte of the same frame follows or precedes the
    // third by k cycles. The defect change takes the longer way, through
    // the event merge, so one step has both at the trace unit in one cycle.
    // Each step must leave both fields in the word.
    stream = new_stream(2, 41, 0, 0);
    for (int k = -4; k < 13; k++) begin
      int frame;
      if (k == 0) continue;
      frame = 2564 + k;
      provision(2, 41, 1'b1);
      for (int f = frame - 2; f <= frame; f++) stream.stat[f] = 8'h07;
      for (int i = 0; i < 40; i++) begin
        if (i == 0 || i == 4 || i == 20) begin
          stream.jump(i == 0 ? frame - 2 : i == 4 ? frame - 1 : frame, overhead_position(PM_STAT_COL));
          push(2, stream.next_cell());
        end else if (i == 20 + k) begin
          stream.jump(frame, overhead_position(PM_TTI_COL) - LANES + 1);
          push(2, stream.next_cell());
        end else begin
          push_idle(2, 1);
        end
      end
      wait_scripts();
      cycles(40);
      check_context(2, 41);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Write CTX_CFG 40 of slice s and reset the core k cycles into the transfer
  task automatic reset_during_write(int s, int k, bit apb_too);
    bit [31:0] data;
    bit        error;
    longint    asserted;
    longint    released;
    bit        expect_one;
    bit        either;
    bit        write_error;
    bit        write_aborted;
    longint    write_end;

    asserted = -1;
    released = -1;
    fork
      begin
        apb(1'b1, ctx_cfg_address(s, 40), 32'h1, data, write_error);
        write_end     = apb_end;
        write_aborted = apb_aborted;
      end
      begin
        wait (psel);
        cycles(k);
        asserted = cycle;

        // Both resets at their minimum lengths, presetn from the next pclk edge
        fork
          begin
            core_reset_begin();
            cycles(CORE_RESET_CYCLES);
            core_reset_end();
            released = cycle;
          end
          if (apb_too) apb_reset(APB_RESET_CYCLES);
        join
      end
    join

    // Access in the first cycle after the reset
    apb(1'b0, ctx_cfg_address(s, 40), '0, data, error);
    if (error) fail("the first access after a core reset returned pslverr");
    expect_one = !write_aborted && !write_error && write_end > released + 4;
    either     = write_end >= released - 40 && write_end <= released + 4;
    if (apb_too) expect_one = 1'b0;
    if (!either && data[0] != expect_one)
      fail($sformatf("CTX_CFG after a core reset %0d cycles into a write reads %0d, expected %0d", k, data[0], expect_one));
    if (data[0]) provision(s, 40, 1'b0);
  endtask

  task automatic test_reset_core();
    oht_stream stream;

    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      provision_line(s, 2, s * 7);
      add_line_traffic(s, 2, s * 7);
    end
    traffic_on = 1'b1;
    cycles(2000);

    // Reset in mid-traffic, then an access in its first cycle
    core_reset_begin();
    for (int s = 0; s < SLICES; s++) blind_cells[s] = 0;
    cycles(CORE_RESET_CYCLES);
    core_reset_end();
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a core reset");
    traffic_on = 1'b0;
    wait_ready();
    wait_trace_ready();
    for (int s = 0; s < SLICES; s++) provision_line(s, 2, s * 7);
    traffic_on = 1'b1;
    cycles(2500);
    settle();
    check_all_status();

    // Cells in reset are not taken; cells during initialisation are counted
    traffic_on = 1'b0;
    core_reset_begin();
    for (int s = 0; s < SLICES; s++) begin
      blind_cells[s] = 0;
      model.slices[s].in_reset = 1'b1;
    end
    blind = 1'b0;
    cycles(RESET_ACT_CYCLES);
    stream = new_stream(0, 0, 9, 0);
    for (int s = 0; s < SLICES; s++) push_stream(s, stream, 20);
    cycles(CORE_RESET_CYCLES - RESET_ACT_CYCLES);
    core_reset_end();
    cycles(RESET_EXIT_CYCLES);
    for (int s = 0; s < SLICES; s++) begin
      model.slices[s].in_reset = 1'b0;
      push_stream(s, stream, 60);
    end
    cycles(60 + 3 * SLICE_INIT_CYCLES);
    for (int s = 0; s < SLICES; s++) begin
      model.slices[s].mem_ready = 1'b1;
      push_stream(s, stream, 50);
    end
    wait_scripts();
    wait_ready();
    check_all_status();

    // Reset in every cycle of an APB write
    for (int k = 0; k < 72; k++) reset_during_write(k % SLICES, k, 1'b0);
    wait_ready();
    wait_trace_ready();

    // Traffic again after the last reset
    for (int s = 0; s < SLICES; s++) provision_line(s, 2, s * 7);
    traffic_on = 1'b1;
    cycles(2500);
    drain();
    check_all_status();
  endtask

  // presetn alone, k pclk cycles into a transfer; the next access starts with the release
  task automatic apb_reset_during(int k, bit write, int address, bit [31:0] first, bit [31:0] second);
    bit [31:0] data;
    bit        error;
    bit [31:0] old_value;
    old_value = model.trace.expected_word((address - 'h2000) / 32, ((address - 'h2000) / 4) % 8);
    fork
      apb(write, address, first, data, error);
      begin
        wait (psel);
        repeat (k) @(posedge pclk);
        apb_drive_delay();
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
      end
    join
    if (!write && !apb_aborted && !error && data != old_value)
      fail($sformatf("read %0d pclk cycles before an APB reset returned %08h, expected %08h", k, data, old_value));
    if (write && !apb_aborted && error)
      fail("a write completed with pslverr around an APB reset");

    // First transfer starts in the cycle presetn rises
    apb_drive_delay();
    presetn = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'(address);
    apb_first(data, error);
    if (error) fail("the first access after an APB reset returned pslverr");
    if (data != old_value && !(write && data == first))
      fail($sformatf("word %04h reads %08h after an APB reset %0d cycles into a transfer, expected %08h or %08h",
                     address, data, k, old_value, first));
    apb_write(address, second);
    cycles(300);
    apb_expect(address, second, "word written after an APB reset");
    model.trace.write_expected((address - 'h2000) / 32, ((address - 'h2000) / 4) % 8, second);
  endtask

  // Access phase of a transfer whose setup phase the caller has driven
  task automatic apb_first(output bit [31:0] data, output bit error);
    int waited;
    @(posedge pclk);
    apb_drive_delay();
    penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready) break;
      waited++;
      if (waited > APB_TIMEOUT) fail("the first access after an APB reset never completed");
    end
    data  = prdata;
    error = pslverr;
    apb_drive_delay();
    psel    = 1'b0;
    penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic test_reset_apb();
    bit [31:0] data;
    bit        error;

    start(1'b0);

    // presetn alone while a trace write waits for the trace unit to
    // initialise. The write still completes, and the next transfer waits
    // for it and then gets its own answer.
    fork
      apb(1'b1, expected_address(252, 0), 32'h0BAD_CAFE, data, error);
      begin
        wait (psel);
        repeat (10) @(posedge pclk);
        apb_drive_delay();
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
      end
    join
    if (!apb_aborted) fail("a trace write finished during trace unit initialisation");
    apb_drive_delay();
    presetn = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'(ADDRESS_ID);
    apb_first(data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read after an APB reset during a held write gave %08h error %0b", data, error));
    model.write_expected(252, 0, 32'h0BAD_CAFE);
    apb_expect(expected_address(252, 0), 32'h0BAD_CAFE, "trace word written across an APB reset");

    for (int s = 0; s < SLICES; s++) begin
      provision_line(s, 2, s * 7);
      add_line_traffic(s, 2, s * 7);
    end
    traffic_on = 1'b1;
    for (int k = 0; k < 10; k++) begin
      apb_reset_during(k, 1'b1, expected_address(250, k % 8), 32'hA500_0000 + k, 32'h5A00_0000 + k);
      apb_reset_during(k, 1'b0, expected_address(251, k % 8), 32'h0, 32'h3C00_0000 + k);
    end

    // A status read meets an increment of CELLS in its own cycle at line
    // rate, and returns a count between those before and after it
    for (int s = 0; s < SLICES; s++) begin
      int unsigned low;
      low = model.slices[s].status[STATUS_CELLS];
      apb_read(status_address(s, STATUS_CELLS), data);
      if (data < low || data > model.slices[s].status[STATUS_CELLS])
        fail($sformatf("CELLS of slice %0d reads %0d during traffic, expected %0d to %0d",
                       s, data, low, model.slices[s].status[STATUS_CELLS]));
    end
    cycles(1000);
    drain();
    check_all_status();
    for (int s = 0; s < SLICES; s++) check_counters(s, s * 7);
    for (int w = 0; w < 8; w++) apb_expect(expected_address(250, w), model.trace.expected_word(250, w), "expected trace");
  endtask

  task automatic test_reset_both();
    bit [31:0] data;
    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      provision_line(s, 2, s * 7);
      add_line_traffic(s, 2, s * 7);
    end
    traffic_on = 1'b1;
    cycles(2000);

    // Both resets in each cycle of a write, with traffic running
    for (int k = 0; k < 72; k += 3) begin
      reset_during_write(k % SLICES, k, 1'b1);
      traffic_on = 1'b0;
    end
    wait_ready();

    // Overlapping resets, one released before the other
    core_reset_begin();
    @(posedge pclk);
    apb_drive_delay();
    presetn = 1'b0;
    cycles(CORE_RESET_CYCLES);
    core_reset_end();
    repeat (2 * APB_RESET_CYCLES) @(posedge pclk);
    apb_drive_delay();
    presetn = 1'b1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 16'(ADDRESS_ID);
    begin
      bit error;
      apb_first(data, error);
      if (error || data != ID_VALUE) fail($sformatf("first read after both resets gave %08h error %0b", data, error));
    end
    wait_ready();
    wait_trace_ready();
    for (int s = 0; s < SLICES; s++) provision_line(s, 2, s * 7);
    traffic_on = 1'b1;
    cycles(2500);
    drain();
    check_all_status();
  endtask

  // ==========================================================================
  // mbist: all 15 macros with traffic present
  // ==========================================================================

  task automatic test_mbist();
    oht_stream stream;

    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      provision_line(s, 3, s * 11);
      add_line_traffic(s, 3, s * 11);
    end

    // The last counter word holds ones before BIST, so a march that skips
    // its first element reads them back
    apb_write(counter_address(0, 63, 2), 32'hFFFF_FFFF);
    apb_write(counter_address(0, 63, 3), 32'hFFFF_FFFF);
    model.slices[0].counter[63][2] = 32'hFFFF_FFFF;
    model.slices[0].counter[63][3] = 32'hFFFF_FFFF;
    check_counters(0, 63);

    // Trace bytes wait in the slices while the trace unit initialises after
    // reset. BIST clears each context slot and the spare, while the two
    // bytes in each output stage stay offered and are taken once the trace
    // unit has initialised after BIST.
    for (int s = 0; s < SLICES; s++) begin
      stream = new_stream(s, s * 11, 0, 0);
      for (int f = 0; f < 4; f++) push(s, overhead_cell(stream, f));
    end
    wait_scripts();
    cycles(20);

    // Traffic resumes as soon as the start is written, so every cell meets BIST
    run_bist(1'b0);
    wait_ready();
    wait_trace_ready();
    cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      check_received(s * CONTEXTS + s * 11);
      check_context(s, s * 11);
    end
    check_counters(0, 63);

    // Traffic after BIST
    traffic_on = 1'b1;
    cycles(3000);
    settle();
    check_all_status();
    for (int s = 0; s < SLICES; s++) check_counters(s, s * 11);

    // A second BIST starts every engine again from its first element. Cells
    // at line rate run through its start, so that cells of each slice are in
    // every stage in the cycle in which its BIST begins.
    traffic_on = 1'b1;
    cycles(500);
    run_bist(1'b1);
    wait_ready();
    wait_trace_ready();
    rebase_status();
    check_counters(0, 63);
    traffic_on = 1'b1;
    cycles(2000);
    drain();
    check_all_status();
    for (int s = 0; s < SLICES; s++) check_counters(s, s * 11);
  endtask

  task automatic run_bist(bit through_traffic);
    bit [31:0] value;
    int        polls;

    // Cells with a trace byte are held back from shortly before the start,
    // so that no trace byte is in flight when the trace unit stops taking
    // them. The cells presented during the write are counted but not
    // modelled, and the ports are not judged until the cells in flight at
    // the start have left.
    if (through_traffic) begin
      trace_hold = 1'b1;
      cycles(100);
      blind       = 1'b1;
      quiet_until = WATCHDOG_CYCLES;
    end
    start_bist();
    if (through_traffic) begin
      blind = 1'b0;
      cycles(64);
      board.reset();
      quiet_until = cycle;
      trace_hold  = 1'b0;
    end
    traffic_on = 1'b1;
    cycles(2000);
    traffic_on = 1'b0;
    apb_read(ADDRESS_BIST_STATUS, value);
    if (value[17] != 1'b1 || value[16] != 1'b0) fail($sformatf("BIST_STATUS reads %08h while BIST runs", value));
    apb_expect(ADDRESS_BIST_CTRL, 32'h1, "BIST_CTRL while BIST runs");

    // A start written while BIST runs is ignored
    apb_write(ADDRESS_BIST_CTRL, 32'h1);

    polls = 0;
    do begin
      cycles(2000);
      apb_read(ADDRESS_BIST_STATUS, value);
      polls++;
      if (polls > 60) fail("BIST never finished");
    end while (!value[16]);
    if (value != 32'h0001_0000) fail($sformatf("BIST_STATUS reads %08h at the end, expected 00010000", value));
    apb_expect(ADDRESS_BIST_CTRL, 32'h0, "BIST_CTRL after BIST");
    cycles(100);
    apb_expect(ADDRESS_BIST_STATUS, 32'h0001_0000, "BIST_STATUS after a start written while BIST ran");
  endtask

  // ==========================================================================
  // bist_defect: a defect change on its way to the trace unit at a BIST
  // ==========================================================================

  // Run by hand and not among the twelve runs, because it fails (design
  // review DR-35). The event that declares dAIS of context 5 on slice 0
  // waits at the merge behind a stalled port when BIST starts. Its defect
  // write is taken only after the trace unit has initialised again, so
  // DEFECT then holds dAIS while the slice restarts with no defect.
  task automatic test_bist_defect();
    oht_stream stream;
    oht_stream plug;

    start(1'b0);
    for (int c = 5; c < 8; c++) provision(0, c, 1'b1);
    wait_trace_ready();
    stream = new_stream(0, 5, 39, 0);
    push(0, overhead_cell(stream, 39));
    wait_scripts();
    cycles(40);

    // Far-end errors of contexts 6 and 7 fill the merge's output stage, and
    // the third cell of context 5 with STAT 111 declares dAIS
    ev_hold = 1'b1;
    for (int c = 6; c < 8; c++) begin
      plug = new_stream(0, c, 40, 0);
      plug.stat[40] = 8'h21;
      push(0, overhead_cell(plug, 40));
      push_idle(0, 15);
    end
    for (int f = 40; f < 43; f++) begin
      stream.stat[f] = 8'h07;
      push(0, overhead_cell(stream, f));
    end
    wait_scripts();
    cycles(30);
    start_bist();
    ev_hold = 1'b0;

    wait_bist();
    wait_ready();
    wait_trace_ready();
    drain();
    check_context(0, 5);

    // One check for the latency figure
    stream = new_stream(0, 6, 20, 0);
    push_stream(0, stream, 2 * 274 + 140);
    drain();
  endtask

  // BIST can reach the ports before the write completes
  task automatic start_bist();
    model.bist(cycle);
    board.bist(cycle);
    trace_ready_cycle = WATCHDOG_CYCLES;
    apb_write(ADDRESS_BIST_CTRL, 32'h1);
    board.bist_written();
  endtask

  task automatic wait_bist();
    bit [31:0] value;
    int        polls;
    polls = 0;
    do begin
      cycles(2000);
      apb_read(ADDRESS_BIST_STATUS, value);
      polls++;
      if (polls > 60) fail("BIST never finished");
    end while (!value[16]);
  endtask

  // ==========================================================================
  // clear_report: provisioning clears during initialisation and BIST
  // ==========================================================================

  // The first STAT byte after a provisioning clear gives an event with bit 5
  // and the cleared defects (interface, sections 4.3 and 5.1). The clears
  // are written while slice 0 initialises after reset, while BIST runs, and
  // just before BIST with no STAT byte until after it. Every context is
  // tried before the test fails, so that each case shows.
  int report_misses;

  task automatic expect_report(int s, int c, int frame);
    oht_stream stream;
    int        g;
    int        found;
    g = s * CONTEXTS + c;
    watched_words.delete();
    event_watch = 1'b1;
    stream = new_stream(s, c, frame, 0);
    push(s, overhead_cell(stream, frame));
    wait_scripts();
    cycles(100);
    event_watch = 1'b0;
    found = 0;
    foreach (watched_words[i]) begin
      if (watched_words[i][63:61] == 3'(s) && int'(watched_words[i][55:48]) == g) begin
        found++;
        if (!watched_words[i][FLAG_DEFECT] || watched_words[i][9:6] != '0) begin
          $display("clear_report: context %0d.%0d gives event %016h for its first STAT byte after a provisioning clear, expected bit 5 set and bits 9:6 at 0",
                   s, c, watched_words[i]);
          report_misses++;
        end
      end
    end
    if (found != 1) begin
      $display("clear_report: context %0d.%0d gives %0d events for its first STAT byte after a provisioning clear, expected one with bit 5 set",
               s, c, found);
      report_misses++;
    end
  endtask

  task automatic test_clear_report();
    localparam int INIT_CONTEXT = 9;
    longint release_cycle;
    longint bist_cycle;

    // Clear written as rst_n rises
    report_misses = 0;
    power_up();
    release_cycle = trace_ready_cycle - TRACE_INIT_CYCLES;
    provision(0, INIT_CONTEXT, 1'b1);
    if (apb_end > release_cycle + SLICE_READY_CYCLES)
      fail($sformatf("the CTX_CFG write ended %0d cycles after rst_n rose, after slice 0 initialised", apb_end - release_cycle));
    wait_ready();
    wait_trace_ready();
    expect_report(0, INIT_CONTEXT, 40);

    // Clears before and during BIST, cells after it
    for (int s = 0; s < SLICES; s++) provision(s, 30, 1'b1);
    start_bist();
    bist_cycle = apb_end;
    while (cycle < bist_cycle + 1000) @(posedge clk);
    for (int s = 0; s < SLICES; s++) provision(s, 20, 1'b1);
    provision(0, INIT_CONTEXT, 1'b1);
    if (apb_end > bist_cycle + 6000) fail("the CTX_CFG writes during BIST took over 6,000 cycles");
    wait_bist();
    wait_ready();
    wait_trace_ready();
    for (int s = 0; s < SLICES; s++) begin
      expect_report(s, 20, 100);
      expect_report(s, 30, 100);
    end
    expect_report(0, INIT_CONTEXT, 100);
    if (report_misses > 0) fail($sformatf("%0d of %0d provisioning clears were not reported", report_misses, 2 * SLICES + 2));
    drain();
    for (int s = 0; s < SLICES; s++) begin
      check_context(s, 20);
      check_context(s, 30);
    end
    check_context(0, INIT_CONTEXT);
    $display("clear_report: %0d contexts reported their cleared defects", 2 * SLICES + 2);

    // One check for the latency figure
    latency_stream(0, INIT_CONTEXT);
  endtask

  task automatic latency_stream(int s, int c);
    oht_stream stream;
    stream = new_stream(s, c, 20, 0);
    push_stream(s, stream, 2 * 274 + 140);
    drain();
  endtask

  // ==========================================================================
  // bist_held_events and bist_event_flag: slice events held across BIST
  // ==========================================================================

  // Three to six contexts a slice with one STAT value each, dAIS, dOCI or
  // dLCK, or no defect for a quarter of those after the first two. The
  // events of the first STAT bytes leave at once, and the event port then
  // stalls, so the events that wait are the defect changes of the third
  // frame. Frames 40 onwards carry no trace byte, so only slice events wait.
  int held_contexts [SLICES][$];

  task automatic hold_defect_events(int frames, bit defects_only);
    bit [2:0] codes [3] = '{3'b111, 3'b110, 3'b101};
    oht_stream stream [SLICES][$];

    wait_trace_ready();
    for (int s = 0; s < SLICES; s++) begin
      int first;
      held_contexts[s].delete();
      first = $urandom_range(CONTEXTS - 1);
      repeat ($urandom_range(6, 3)) begin
        oht_stream context_stream;
        bit [2:0]  code;
        int        c;
        c = (first + 9 * held_contexts[s].size()) % CONTEXTS;
        provision(s, c, 1'b1);
        held_contexts[s].push_back(c);
        code = (!defects_only && held_contexts[s].size() > 2 && $urandom_range(3) == 0) ? 3'b001 : codes[$urandom_range(2)];
        context_stream = new_stream(s, c, 40, 0);
        for (int f = 40; f < 40 + frames; f++) context_stream.stat[f] = {5'd0, code};
        stream[s].push_back(context_stream);
      end
    end

    // A cell every four cycles on each port
    for (int f = 40; f < 40 + frames; f++) begin
      for (int s = 0; s < SLICES; s++) begin
        foreach (stream[s][i]) begin
          push(s, overhead_cell(stream[s][i], f));
          push_idle(s, 3);
        end
      end
      if (f == 40) begin
        wait_scripts();
        cycles(100);
        ev_hold = 1'b1;
      end
    end
    wait_scripts();
    cycles(100);
  endtask

  // Every DEFECT word restarts empty after BIST, even with ev_tready low
  // through BIST and the initialisation after it (specification, section
  // 7.2; interface, section 6).
  task automatic test_bist_held_events();
    int        flagged;
    int        wrong;
    bit [31:0] value;

    start(1'b0);
    hold_defect_events(8, 1'b0);
    start_bist();
    board.discard_pending();
    wait_bist();
    wait_ready();
    wait_trace_ready();
    watched_words.delete();
    event_watch = 1'b1;
    ev_hold = 1'b0;
    drain();
    event_watch = 1'b0;
    flagged = 0;
    foreach (watched_words[i]) flagged += int'(watched_words[i][FLAG_DEFECT]);

    // Every word is read before the test fails
    wrong = 0;
    for (int g = 0; g < TRACE_CONTEXTS; g++) begin
      apb_read(defect_address(g), value);
      if (value[3:0] != '0 || value != model.trace.defect_word(g)) begin
        $display("bist_held_events: DEFECT[%0d] reads %08h after BIST, expected %08h", g, value, model.trace.defect_word(g));
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%0d DEFECT words keep a defect from before BIST", wrong));
    for (int s = 0; s < SLICES; s++) begin
      foreach (held_contexts[s][i]) check_context(s, held_contexts[s][i]);
    end
    $display("bist_held_events: %0d events left after BIST, %0d with bit 5, 256 DEFECT words empty",
             watched_words.size(), flagged);

    latency_stream(0, held_contexts[0][0]);
  endtask

  // Events that reach the merge's input registers while BIST runs leave
  // with bit 5 cleared, because their defect writes are dropped (interface,
  // sections 4.4 and 8.3). Only the two words in the merge's output and skid
  // registers when BIST starts, already offered on ev_tdata, keep it.
  task automatic test_bist_event_flag();
    localparam int OFFERED = 2;
    longint    bist_cycle;
    longint    ready_cycle;
    int        slice_events;
    int        flagged;
    bit [31:0] value;

    start(1'b0);
    hold_defect_events(4, 1'b1);
    bist_cycle = cycle;
    start_bist();
    board.discard_pending();
    ready_cycle = bist_cycle + $urandom_range(12000, 2000);
    while (cycle < ready_cycle) @(posedge clk);
    watched_words.delete();
    event_watch = 1'b1;
    ev_hold = 1'b0;
    cycles(300);
    event_watch = 1'b0;
    apb_read(ADDRESS_BIST_STATUS, value);
    if (!value[17]) fail("BIST ended before the events held through it had left");

    slice_events = 0;
    flagged      = 0;
    foreach (watched_words[i]) begin
      if (watched_words[i][63:61] < 3'd4) slice_events++;
      if (i >= OFFERED && watched_words[i][63:61] < 3'd4 && watched_words[i][FLAG_DEFECT]) begin
        $display("bist_event_flag: event %016h left as word %0d during BIST with bit 5 set, although its defect write is dropped",
                 watched_words[i], i + 1);
        flagged++;
      end
    end
    if (flagged > 0)
      fail($sformatf("%0d events left with bit 5 after ev_tready rose %0d cycles into BIST", flagged, ready_cycle - bist_cycle));
    if (slice_events <= OFFERED) fail($sformatf("only %0d slice events were held through BIST", slice_events));

    wait_bist();
    wait_ready();
    wait_trace_ready();
    drain();
    for (int s = 0; s < SLICES; s++) begin
      foreach (held_contexts[s][i]) check_context(s, held_contexts[s][i]);
    end
    $display("bist_event_flag: %0d slice events left during BIST, ev_tready rose %0d cycles into it",
             slice_events, ready_cycle - bist_cycle);

    latency_stream(0, held_contexts[0][0]);
  endtask

  // ==========================================================================
  // bist_trace_events: trace unit events held across BIST
  // ==========================================================================

  // Context c of slice 1 accepts a trace that differs in one byte from its
  // expected trace while ev_tready is low, so its acceptance and dTIM
  // events wait when BIST starts. BIST undoes both changes, so neither
  // event may leave after it (specification, section 7.2; interface,
  // section 8.3). ev_tready returns after BIST and its initialisation in
  // one round and while BIST runs in the other. The same trace sent again
  // must then give both events once more.
  localparam int TRACE_SLICE = 1;

  // One cell a frame, every 16 cycles, for whole multiframes
  task automatic send_multiframes(oht_stream stream, int first_frame, int count);
    for (int f = first_frame; f < first_frame + 64 * count; f++) begin
      push(TRACE_SLICE, overhead_cell(stream, f));
      push_idle(TRACE_SLICE, 15);
    end
    wait_scripts();
    cycles(200);
  endtask

  task automatic wait_trace_free();
    while (trace_uncertain(TRACE_SLICE)) @(posedge clk);
  endtask

  // Trace unit words of context g among the words taken at the port
  function automatic string trace_words(int g);
    string text;
    text = "";
    for (int i = 0; i < watched_words.size(); i++) begin
      if (watched_words[i][63:61] == 3'd4 && int'(watched_words[i][55:48]) == g)
        text = {text, $sformatf(" %016h", watched_words[i])};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic bist_trace_round(int c, bit during_bist);
    oht_stream stream;
    oht_stream expected;
    string     round;
    int        g;
    int        index;
    bit [31:0] value;
    bit [63:0] offered;
    longint    bist_cycle;
    longint    ready_cycle;
    int        misses;

    round = during_bist ? "ev_tready back during BIST" : "ev_tready back after BIST";
    g     = TRACE_SLICE * CONTEXTS + c;
    index = $urandom_range(31);
    provision(TRACE_SLICE, c, 1'b1);
    stream   = new_stream(TRACE_SLICE, c, 0, 0);
    expected = new_stream(TRACE_SLICE, c, 0, 0);
    expected.trace[index] ^= 8'h40;
    write_expected_trace(TRACE_SLICE, c, expected);
    wait_trace_free();
    ev_hold = 1'b1;
    cycles(4);

    // Acceptance after the third multiframe, with dTIM
    send_multiframes(stream, 0, 4);
    apb_read(defect_address(g), value);
    if (value != model.trace.defect_word(g) || value[7:4] != 4'b1111)
      fail($sformatf("DEFECT[%0d] reads %08h before BIST, expected %08h with dTIM, acceptance and a count of 3",
                     g, value, model.trace.defect_word(g)));
    if (board.trace_kind[g].size() != 2 || board.trace_kind[g][0] != KIND_ACCEPTED || board.trace_kind[g][1] != KIND_TIM
        || board.trace_value[g][1] != 1'b1)
      fail($sformatf("context %0d waits with %0d trace events, expected an acceptance and dTIM 1", g, board.trace_kind[g].size()));
    if (!ev_tvalid || ev_tdata[63:61] == 3'd4)
      fail("no slice event is offered on ev_tdata when BIST starts");
    offered = ev_tdata;

    // ev_tready stays low from before BIST until it returns, and the
    // merge's output and skid registers pass their words in order. A word
    // in either register when BIST starts is therefore among the first two
    // taken afterwards, the first being the one offered when BIST started.
    // Only those two may be trace unit words made before BIST, and since
    // no trace byte reaches the trace unit from then until the trace is
    // sent again, every later trace unit word would be one too.
    watched_words.delete();
    event_watch = 1'b1;
    bist_cycle  = cycle;
    start_bist();
    board.discard_pending();
    if (during_bist) begin
      ready_cycle = bist_cycle + $urandom_range(12000, 2000);
      while (cycle < ready_cycle) @(posedge clk);
      ev_hold = 1'b0;
      cycles(300);
      apb_read(ADDRESS_BIST_STATUS, value);
      if (!value[17]) fail("BIST ended before the events held through it had left");
    end
    wait_bist();
    wait_ready();
    wait_trace_ready();
    apb_expect(defect_address(g), 32'h0, "DEFECT after BIST and its initialisation");
    if (!during_bist) ready_cycle = cycle;
    ev_hold = 1'b0;
    drain();
    event_watch = 1'b0;
    apb_expect(defect_address(g), 32'h0, "DEFECT after the events held through BIST");
    if (watched_words.size() == 0 || watched_words[0] != offered)
      fail($sformatf("the first event after BIST is not %016h, which was offered when BIST started", offered));
    misses = 0;
    for (int i = 2; i < watched_words.size(); i++) begin
      if (watched_words[i][63:61] == 3'd4) begin
        $display("bist_trace_events: %s, trace unit event %016h made before BIST left as word %0d",
                 round, watched_words[i], i + 1);
        misses++;
      end
    end
    if (misses > 0) fail($sformatf("%0d trace unit events made before BIST left after it, %s", misses, round));
    $display("bist_trace_events: %s (context %0d, %0d cycles into BIST), %0d words left, first two %016h %016h, trace unit words%s",
             round, g, ready_cycle - bist_cycle, watched_words.size(), watched_words[0],
             watched_words.size() > 1 ? watched_words[1] : 64'h0, trace_words(g));

    // The same trace again: the expected trace restarted empty
    write_expected_trace(TRACE_SLICE, c, expected);
    wait_trace_free();
    watched_words.delete();
    event_watch = 1'b1;
    send_multiframes(stream, 256, 4);
    drain();
    if (trace_words(g) != $sformatf(" %016h %016h", 64'h8200_0000_0000_0000 | (64'(g) << 48),
                                    64'h8100_0000_0000_0001 | (64'(g) << 48)))
      fail($sformatf("the trace sent again after BIST gives trace unit words%s, expected an acceptance and dTIM 1", trace_words(g)));
    apb_read(defect_address(g), value);
    if (value != model.trace.defect_word(g) || value[7:4] != 4'b1111)
      fail($sformatf("DEFECT[%0d] reads %08h after the trace was sent again, expected %08h", g, value, model.trace.defect_word(g)));

    // dTIM falls once the expected trace matches
    write_expected_trace(TRACE_SLICE, c, stream);
    wait_trace_free();
    watched_words.delete();
    send_multiframes(stream, 512, 1);
    drain();
    event_watch = 1'b0;
    if (trace_words(g) != $sformatf(" %016h", 64'h8100_0000_0000_0000 | (64'(g) << 48)))
      fail($sformatf("a matching expected trace gives trace unit words%s, expected dTIM 0", trace_words(g)));
    check_context(TRACE_SLICE, c);
    $display("bist_trace_events: %s, context %0d accepted its trace again with dTIM 1, then dTIM 0", round, g);
  endtask

  task automatic test_bist_trace_events();
    int c;

    start(1'b0);
    wait_trace_ready();
    c = $urandom_range(CONTEXTS - 1);
    bist_trace_round(c, 1'b0);
    bist_trace_round((c + 32) % CONTEXTS, 1'b1);

    // One check for the latency figure
    provision(0, c, 1'b1);
    latency_stream(0, c);
  endtask

  // ==========================================================================
  // second_checks: cells that complete two checks, back to back
  // ==========================================================================

  // At WINDOW 4 a reordered cell that carries the last OPU bytes of frame F
  // and the last missing ones of F + 1 completes both frames once their
  // BIP-8 bytes are held (specification, section 3.3). Every context of every
  // slice holds that cell back while the rest of F and F + 1 and the BIP-8
  // cells of F + 2 and F + 3 pass, and the 64 held cells of a slice then
  // arrive in consecutive cycles. Each slice sends 64 check words in a row
  // while 63 second checks wait in its queue behind the head register, and
  // then the 64 second checks (sections 5.2 and 6). The BIP-8 errors differ
  // by context and frame, so a check word that leaves twice, too early, out
  // of order or not at all shows at the BI port. At WINDOW 3 the held cells
  // arrive late and complete nothing, and the run checks that outcome.
  localparam int SECOND_FIRST = 1001;

  task automatic test_second_checks();
    oht_stream  stream [CONTEXTS];
    bit [511:0] cells  [CONTEXTS][$];
    bit [511:0] held   [CONTEXTS];
    bit [511:0] data;
    int         words_before [SLICES];
    int         expected;

    start(1'b1);
    wait_trace_ready();

    // Frames 1000 to 1004 are 40 to 44 modulo 64 and carry no trace byte
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        cells[c].delete();
        held[c]   = '0;
        stream[c] = new_stream(s, c, SECOND_FIRST - 1, 15168);
        stream[c].error_mask[SECOND_FIRST + 2] = 8'(ones((c + s) % 9));
        stream[c].error_mask[SECOND_FIRST + 3] = 8'(ones((c + s + 4) % 9));
        while (stream[c].frame != SECOND_FIRST + 2) begin
          data = stream[c].next_cell();
          if (cell_frame(data) == SECOND_FIRST && cell_row(data) == 4 && cell_column(data) == 3801) held[c] = data;
          else cells[c].push_back(data);
        end
        if (held[c] == '0) fail($sformatf("no cell of context %0d.%0d starts at row 4 column 3801", s, c));
        cells[c].push_back(overhead_cell(stream[c], SECOND_FIRST + 2));
        cells[c].push_back(overhead_cell(stream[c], SECOND_FIRST + 3));
        if (cells[c].size() != cells[0].size()) fail("the contexts are not in phase");
      end
      foreach (cells[0][i]) begin
        for (int c = 0; c < CONTEXTS; c++) push(s, cells[c][i]);
      end
    end
    wait_scripts();
    cycles(700);

    for (int s = 0; s < SLICES; s++) begin
      words_before[s] = model.bi[s].words_checked;
      for (int c = 0; c < CONTEXTS; c++) push(s, held[c]);
    end
    drain();

    expected = WINDOW == 4 ? 2 * CONTEXTS : 0;
    for (int s = 0; s < SLICES; s++) begin
      if (model.bi[s].words_checked - words_before[s] != expected)
        fail($sformatf("BI port %0d carried %0d check words from the held cells, expected %0d",
                       s, model.bi[s].words_checked - words_before[s], expected));
    end
    check_all_status();
    for (int c = 0; c < CONTEXTS; c += 9) begin
      check_counters(0, c);
      check_counters(3, 63 - c);
    end

    // One check in order for the latency figure, which WINDOW 3 needs
    latency_stream(0, 0);
  endtask

  // ==========================================================================
  // backpressure: long ev_tready stalls, events coalesce
  // ==========================================================================

  task automatic test_backpressure();
    start(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      provision_line(s, 8, s);
      add_line_traffic(s, 8, s);
      traffic[s].loss_per_mille = 4;
      foreach (traffic[s].streams[i]) begin
        int f;
        f = traffic[s].streams[i].frame;
        for (int j = 0; j < 16; j += 4) begin
          if ($urandom_range(2) == 0) begin
            for (int n = 0; n < 3; n++) traffic[s].streams[i].stat[frame_add(f, j + n)] = 8'h07;
          end
        end
      end
    end
    ready_percent = 0;
    traffic_on = 1'b1;
    cycles(16000);
    drain();
    $display("backpressure: %0d events for the slices, %0d cells lost on purpose",
             board.events, traffic[0].lost + traffic[1].lost + traffic[2].lost + traffic[3].lost);
    check_all_status();
    for (int s = 0; s < SLICES; s++) check_counters(s, s);

    ready_percent = 100;
    for (int s = 0; s < SLICES; s++) event_order(s, '{59, 60, 61, 62, 63, 55}, '{8 * s + 27, 8 * s + 22, 8 * s + 21});
    event_order(0, '{50, 51, 52, 53, 54, 40}, '{45, 38, 36});
    merge_order();
    check_all_status();
  endtask

  // Events of the four slices in one cycle leave the merge round-robin from
  // the source after the last one served (interface, section 8.2). Slice 2
  // sends one event alone, then every slice receives a cell in the same
  // cycle. Each cell carries the first STAT byte after a provisioning clear,
  // so each event also writes its defect word and leaves only when that
  // write is taken.
  task automatic merge_order();
    oht_stream stream;
    int        expected [$];
    longint    limit;

    provision(2, 44, 1'b1);
    for (int s = 0; s < SLICES; s++) provision(s, 47, 1'b1);
    stream = new_stream(2, 44, 1000, 0);
    stream.stat[1000] = 8'h21;
    push(2, overhead_cell(stream, 1000));
    wait_scripts();
    cycles(40);

    merge_seen.delete();
    merge_watch = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      stream = new_stream(s, 47, 1000, 0);
      stream.stat[1000] = 8'h21;
      push(s, overhead_cell(stream, 1000));
    end
    expected = '{3, 0, 1, 2};
    limit = cycle + 200;
    while (merge_seen.size() < SLICES && cycle < limit) @(posedge clk);
    merge_watch = 1'b0;
    if (merge_seen != expected)
      fail($sformatf("events of the four slices from one cycle left in the order %p, expected %p", merge_seen, expected));
    drain();
    for (int s = 0; s < SLICES; s++) check_context(s, 47);
    check_context(2, 44);
  endtask

  // Events of slice s behind a stalled port. The first five plug contexts
  // fill the path to the port (the slice's output and skid registers and
  // three places in the top), the sixth then holds the grant, and three
  // more contexts arrive. Round-robin must serve those above the holder
  // upwards, then wrap to the lowest. With 55 holding and three lower
  // contexts, the lowest sits inside a group of eight contexts, where a
  // lost request would let its neighbour go first. With 40 holding, a
  // context below it must not pass one above it.
  task automatic event_order(int s, int plug [6], int lower [3]);
    int        expected [$];
    oht_stream stream;
    longint    limit;

    foreach (plug[i])  provision(s, plug[i], 1'b1);
    foreach (lower[i]) provision(s, lower[i], 1'b1);
    ev_hold = 1'b1;
    cycles(4);

    // One far-end error event per cell, with no trace byte
    foreach (plug[i]) begin
      stream = new_stream(s, plug[i], 1000, 0);
      stream.stat[1000] = 8'h21;
      push(s, overhead_cell(stream, 1000));
      push_idle(s, 15);
      expected.push_back(plug[i]);
    end
    foreach (lower[i]) begin
      stream = new_stream(s, lower[i], 1000, 0);
      stream.stat[1000] = 8'h21;
      push(s, overhead_cell(stream, 1000));
      push_idle(s, 3);
    end
    for (int c = plug[5] + 1; c < CONTEXTS; c++) begin
      foreach (lower[i]) if (lower[i] == c) expected.push_back(c);
    end
    for (int c = 0; c < plug[5]; c++) begin
      foreach (lower[i]) if (lower[i] == c) expected.push_back(c);
    end
    wait_scripts();
    cycles(30);

    order_seen.delete();
    order_source = s;
    ev_hold = 1'b0;
    limit = cycle + 200;
    while (order_seen.size() < expected.size() && cycle < limit) @(posedge clk);
    cycles(20);
    order_source = -1;
    if (order_seen != expected)
      fail($sformatf("events of slice %0d left in the order %p, expected %p", s, order_seen, expected));
    drain();
  endtask

  // ==========================================================================
  // config: register map, drops, counter access during traffic and initialisation
  // ==========================================================================

  task automatic test_config();
    int         unmapped [10] = '{'h0014, 'h0100, 'h03FC, 'h0800, 'h1000, 'h1FFC, 'h6000, 'h7FFC, 'hC000, 'hFFFC};
    int         unused_slice [4] = '{'h148, 'h1C5, 'h2C5, 'h3C5};
    oht_stream  stream [CONTEXTS];
    oht_stream  line;
    bit [31:0]  value;
    bit [31:0]  first_read;
    bit [511:0] data;

    start(1'b0);

    // Fixed and unmapped registers
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, "unmapped address");
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      apb_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    apb_expect(ADDRESS_BIST_CTRL, 32'h0, "BIST_CTRL");
    apb_expect(ADDRESS_BIST_STATUS, 32'h0, "BIST_STATUS");
    apb_expect(ADDRESS_ECC_STATUS, 32'h0, "ECC_STATUS");
    apb_write(ADDRESS_ECC_INJECT, 32'h2);
    apb_expect(ADDRESS_ECC_INJECT, 32'h2, "ECC_INJECT");
    apb_write(expected_address(10, 0), 32'h8000_0001);
    apb_expect(ADDRESS_ECC_INJECT, 32'h0, "ECC_INJECT after a trace write");
    apb_expect(expected_address(10, 0), 32'h8000_0001, "corrected trace word");
    apb_expect(ADDRESS_ECC_STATUS, 32'h1, "ECC_STATUS");
    apb_write(ADDRESS_ECC_STATUS, 32'h1234_5678);
    apb_expect(ADDRESS_ECC_STATUS, 32'h0, "ECC_STATUS after a write");

    // Read-write and read-only words
    for (int i = 0; i < 6; i++) begin
      int g;
      int w;
      g = (i * 53) % TRACE_CONTEXTS;
      w = (i * 3) % 8;
      apb_write(expected_address(g, w), 32'hC0DE_0000 + i);
      model.write_expected(g, w, 32'hC0DE_0000 + i);
      apb_write(received_address(g, w), 32'hFFFF_FFFF);
      apb_write(defect_address(g), 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 6; i++) begin
      int g;
      int w;
      g = (i * 53) % TRACE_CONTEXTS;
      w = (i * 3) % 8;
      apb_expect(expected_address(g, w), 32'hC0DE_0000 + i, "expected trace");
      apb_expect(received_address(g, w), 32'h0, "received trace after a write");
      apb_expect(defect_address(g), 32'h0, "DEFECT after a write");
    end
    for (int s = 0; s < SLICES; s++) begin
      apb_write(ctx_cfg_address(s, 5 + s), 32'hFFFF_FFFF);
      model.configure(s, 5 + s, 1'b1, apb_start, apb_end);
      apb_expect(ctx_cfg_address(s, 5 + s), 32'h1, "CTX_CFG after writing ones");
      apb_write(status_address(s, STATUS_CELLS), 32'h55);
      apb_write(counter_address(s, 7, s), 32'h1234_5600 + s);
      model.slices[s].counter[7][s] = 32'h1234_5600 + s;
      check_counters(s, 7);
      apb_expect(slice_address(s, 'h148), 32'h0, "unused slice address");
      apb_expect(slice_address(s, 'h3FF), 32'h0, "unused slice address");

      // Unused addresses whose low bits name a counter, CTX_CFG or status word
      foreach (unused_slice[i]) begin
        apb_write(slice_address(s, unused_slice[i]), 32'hFFFF_FFFF);
        apb_expect(slice_address(s, unused_slice[i]), 32'h0, "unused slice address after a write");
      end
      apb_expect(ctx_cfg_address(s, 5), model.slices[s].ctx_cfg_word(5), "CTX_CFG after writes to unused addresses");
      check_counters(s, 49);
    end
    check_all_status();

    // Dropped cells: unprovisioned contexts and bad headers
    line = new_stream(1, 9, 50, 0);
    push(1, line.next_cell());
    push(1, line.next(16'd64));
    push(1, line.next(16'd100));
    push(1, line.next(16'hFFFF));
    for (int i = 0; i < 4; i++) begin
      data = line.next(16'd6);
      case (i)
        0: data[47:32] = 16'd0;
        1: data[47:32] = 16'd5;
        2: data[63:48] = 16'd0;
        3: data[63:48] = 16'd3825;
      endcase
      push(1, data);
    end
    wait_scripts();
    check_all_status();

    // A clear while cells of the context are in every stage. The write lands
    // between the BIP-8 cell and the last cell of frame 300, where the
    // outcome does not depend on the cycle in which it takes effect.
    provision(0, 30, 1'b1);
    line = new_stream(0, 30, 300, 0);
    push_stream(0, line, 4 * 274);
    while (script[0].size() > 4 * 274 - 150) @(posedge clk);
    provision(0, 30, 1'b1);
    if (script[0].size() < 4 * 274 - 265) fail("the clear did not land inside frame 300");
    wait_scripts();

    // Unprovisioned while its cells pass every stage. The cells that reach
    // the ingress after the write are dropped and counted in DROP_HEADER,
    // and those accepted before it complete (interface, section 8.1). The
    // write lands in the first two rows of frame 304, where no cell checks a
    // frame or retires one unchecked, so only the counts depend on its cycle.
    push_stream(0, line, 120);
    while (script[0].size() > 100) @(posedge clk);
    blind = 1'b1;
    provision(0, 30, 1'b0);
    blind = 1'b0;
    if (script[0].size() < 10) fail("the write did not land among the cells of its context");
    wait_scripts();

    // Counter written while far-end increments of 64 contexts drain
    for (int c = 0; c < CONTEXTS; c++) begin
      provision(2, c, 1'b1);
      stream[c] = new_stream(2, c, 0, 0);
      stream[c].stat[40] = 8'h51;
    end
    for (int c = 0; c < CONTEXTS; c++) push(2, overhead_cell(stream[c], 40));
    while (script[2].size() > 16) @(posedge clk);
    apb_write(counter_address(2, 63, 3), 32'd1000);
    apb_read(counter_address(2, 63, 3), first_read);
    if (first_read != 1000 && first_read != 1005) fail($sformatf("BEI total written during increments reads %0d", first_read));
    cycles(1000);
    apb_read(counter_address(2, 63, 3), value);
    if (value != 1000 && value != 1005) fail($sformatf("BEI total written during increments settles at %0d", value));
    if (first_read == 1005 && value != 1005) fail("BEI total went back after the increment was added");
    $display("config: counter written during increments settled at %0d", value);
    model.slices[2].counter[63][3] = value;
    check_counters(2, 63);
    check_counters(2, 62);
    check_counters(0, 30);

    // Counter accesses while every slice drains far-end increments. Word 0
    // takes no increments, so each value written there reads back exactly,
    // also from an access that waited for a drain.
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 48; c < 56; c++) begin
        provision(s, c, 1'b1);
        stream[c] = new_stream(s, c, 96, 0);
        stream[c].stat[96] = 8'h21;
      end
      apb_write(counter_address(s, 48, 2), 32'd1000 + s);
      apb_write(counter_address(s, 48, 3), 32'd2000 + s);
      model.slices[s].counter[48][2] = 32'd1000 + s;
      model.slices[s].counter[48][3] = 32'd2000 + s;
      for (int r = 0; r < 120; r++) begin
        for (int c = 48; c < 56; c++) begin
          push(s, overhead_cell(stream[c], 96));
          push_idle(s, 5);
        end
      end
    end
    for (int n = 0; n < 64; n++) begin
      int s;
      int c;
      int k;
      s = n % SLICES;
      c = 48 + (n / SLICES) % 8;
      k = n / 32;
      apb_write(counter_address(s, c, k), 32'hC500_0000 + n);
      model.slices[s].counter[c][k] = 32'hC500_0000 + n;
      apb_expect(counter_address(s, c, k), 32'hC500_0000 + n, "counter written during drains");
      apb_expect(counter_address(s, c, k), 32'hC500_0000 + n, "counter read twice during drains");
    end
    wait_scripts();
    cycles(400);
    for (int s = 0; s < SLICES; s++) check_counters(s, 48);
    counter_collision();

    // A check for the latency figure
    line = new_stream(2, 0, 20, 0);
    push_stream(2, line, 2 * 274 + 140);
    drain();
    check_all_status();

    // Accesses during initialisation are held, not lost
    core_reset_begin();
    for (int s = 0; s < SLICES; s++) blind_cells[s] = 0;
    cycles(CORE_RESET_CYCLES);
    core_reset_end();
    apb_write(counter_address(1, 3, 2), 32'd77);
    wait_ready();
    model.slices[1].counter[3][2] = 77;

    // Trace bytes wait while the trace unit initialises: on every slice the
    // fifth and sixth of one context find the output stage, its slot and the
    // spare taken, and the first four must leave in order
    for (int s = 0; s < SLICES; s++) begin
      provision(s, 5, 1'b1);
      stream[s] = new_stream(s, 5, 0, 0);
      for (int f = 0; f < 6; f++) push(s, overhead_cell(stream[s], f));
    end
    wait_scripts();
    apb_write(expected_address(5, 1), 32'hCAFE_F00D);
    model.write_expected(5, 1, 32'hCAFE_F00D);
    check_counters(1, 3);
    apb_expect(expected_address(5, 1), 32'hCAFE_F00D, "expected trace written during initialisation");
    drain();
    for (int s = 0; s < SLICES; s++) begin
      check_received(s * CONTEXTS + 5);
      check_context(s, 5);
    end
    check_all_status();
  endtask

  // Slice accesses beside the cells of context 60 on slice 1. Each cell is
  // sent k cycles after the pclk edge that starts an access, for k across
  // the cycle in which the access starts in the slice, so one step of each
  // sweep has both in the same cycle (interface, section 8.1). A counter
  // access goes first where it meets the drain of the cell's far-end error:
  // a read returns the BEI total without the increment, and a write keeps
  // it, to be added after. A read of CELLS returns the count before the
  // cell of its own cycle. Once a step shows the access first, every later
  // step must too.
  task automatic counter_collision();
    string     what [3] = '{"counter read", "counter write", "CELLS read"};
    oht_stream stream;
    bit [31:0] old_value;
    bit [31:0] written;
    bit [31:0] data;
    bit        error;
    int        frame;

    provision(1, 60, 1'b1);
    stream = new_stream(1, 60, 4128, 0);
    frame  = 4128;
    for (int sweep = 0; sweep < 3; sweep++) begin
      bit access_first;
      bit cell_first;
      access_first = 1'b0;
      cell_first   = 1'b0;
      for (int k = 17; k < 41; k++) begin
        bit [31:0] cell_first_value;
        bit [31:0] access_first_value;

        // Frames with no trace byte, BEI 3 in each
        stream.stat[frame] = 8'h31;
        old_value = sweep == 2 ? model.slices[1].status[STATUS_CELLS] : model.slices[1].counter[60][3];
        written   = 32'h5000_0000 + 32'(k);
        apb_align();
        fork
          apb(1'(sweep == 1), sweep == 2 ? status_address(1, STATUS_CELLS) : counter_address(1, 60, 3),
              written, data, error);
          begin
            cycles(k);
            push(1, overhead_cell(stream, frame));
          end
        join
        if (error) fail($sformatf("a %s beside a cell returned pslverr", what[sweep]));
        frame = frame % 64 == 63 ? frame + 33 : frame + 1;
        cycles(20);

        // Outcome with the cell first, and with the access first
        cell_first_value   = sweep == 1 ? written : old_value + (sweep == 2 ? 1 : 3);
        access_first_value = sweep == 1 ? written + 3 : old_value;
        if (sweep == 1) apb_read(counter_address(1, 60, 3), data);
        if (data == access_first_value) begin
          access_first = 1'b1;
        end else if (data == cell_first_value) begin
          if (access_first) fail($sformatf("a %s %0d cycles before a cell took it in after a later one did not", what[sweep], k));
          cell_first = 1'b1;
        end else begin
          fail($sformatf("%s beside a cell gives %0d, expected %0d or %0d", what[sweep], data, cell_first_value, access_first_value));
        end
        if (sweep == 1) model.slices[1].counter[60][3] = data;
      end
      if (!access_first || !cell_first)
        fail($sformatf("the %s sweep never crossed the cycle in which the access meets the cell", what[sweep]));
    end
    check_counters(1, 60);
  endtask


  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    cycle         = 0;
    checking      = 1'b0;
    quiet_until   = 0;
    traffic_on    = 1'b0;
    blind         = 1'b1;
    ready_percent = 100;
    ready_stretch = 0;
    ev_stalled    = 1'b0;
    ev_hold       = 1'b0;
    order_source  = -1;
    merge_watch   = 1'b0;
    event_watch   = 1'b0;
    trace_hold    = 1'b0;
    overflow_watch = 1'b0;
    window_open   = 1'b0;
    window_mask   = 4'b1111;
    window_first  = -1;
    window_last   = -1;
    window_cells  = 0;
    apb_aborted   = 1'b0;
    apb_free_at   = -1.0;
    apb_busy      = 1'b0;
    provisioning  = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      blind_cells[s]     = 0;
      trace_free_from[s] = 0;
      traffic[s]         = new();
    end
    trace_ready_cycle = WATCHDOG_CYCLES;
    model = new();
    board = new();
    for (int s = 0; s < SLICES; s++) begin
      model.bi[s].bdi_bound        = BDI_BOUND_CYCLES;
      model.bi[s].strict_bei_field = 1'b1;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "full";

    case (test_name)
      "full":             test_full(1'b0);
      "quarter":          test_full(1'b1);
      "idle":             test_idle();
      "window":           test_window();
      "pm":               test_pm();
      "trace":            test_trace();
      "reset_core":       test_reset_core();
      "reset_apb":        test_reset_apb();
      "reset_both":       test_reset_both();
      "mbist":            test_mbist();
      "backpressure":     test_backpressure();
      "config":           test_config();
      "bist_defect":      test_bist_defect();
      "clear_report":     test_clear_report();
      "bist_held_events": test_bist_held_events();
      "bist_event_flag":  test_bist_event_flag();
      "bist_trace_events": test_bist_trace_events();
      "second_checks":    test_second_checks();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    print_latency();
    $display("BENCH PASS");
    $finish;
  end

endmodule
