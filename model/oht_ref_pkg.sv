// ============================================================================
// oht_ref_pkg.sv  Reference model of the overhead terminator
// ============================================================================

package oht_ref_pkg;

  import oht_pkg::*;

  // ==========================================================================
  // Constants and records
  // ==========================================================================

  localparam int BI_LATENCY     = 6;
  localparam int FRAME_MODULO   = 65536;
  localparam int HALF_MODULO    = 32768;
  localparam int TRACE_CONTEXTS = CONTEXTS * SLICES;
  localparam int TRACE_STAGE    = 2;

  // Flags of the slice event word
  localparam int FLAG_DEFECT     = 5;
  localparam int FLAG_NEAR_END   = 4;
  localparam int FLAG_FAR_END    = 3;
  localparam int FLAG_INCOMPLETE = 2;
  localparam int FLAG_LATE       = 1;
  localparam int FLAG_OVERFLOW   = 0;

  // Trace event kinds
  localparam int KIND_SLICE    = 0;
  localparam int KIND_TIM      = 1;
  localparam int KIND_ACCEPTED = 2;

  typedef struct {
    bit       accepted;
    bit       drop_header;
    bit       drop_init;
    bit       late;
    bit       rx_discard;
    int       incomplete;
    int       checks;
    int       check_frame  [2];
    int       check_errors [2];
    bit       tti_valid;
    int       tti_index;
    bit [7:0] tti_byte;
    bit       stat_valid;
    bit [7:0] stat_byte;
    bit [9:0] event_flags;
    bit       bdi_changed;
  } cell_result_t;

  typedef struct {
    int  ctx;
    int  kind;
    bit  value;
  } trace_event_t;

  // Status counter indices, in cfg address order from 0x140
  localparam int STATUS_CELLS       = 0;
  localparam int STATUS_DROP_HEADER = 1;
  localparam int STATUS_DROP_INIT   = 2;
  localparam int STATUS_LATE        = 3;
  localparam int STATUS_INCOMPLETE  = 4;
  localparam int STATUS_RX_DISCARD  = 5;
  localparam int STATUS_OVERFLOW    = 6;
  localparam int STATUS_CHECKS      = 7;

  // ==========================================================================
  // Cell fields
  // ==========================================================================

  function automatic int cell_context(bit [511:0] data);
    return int'(data[15:0]);
  endfunction

  function automatic int cell_frame(bit [511:0] data);
    return int'(data[31:16]);
  endfunction

  function automatic int cell_row(bit [511:0] data);
    return int'(data[47:32]);
  endfunction

  function automatic int cell_column(bit [511:0] data);
    return int'(data[63:48]);
  endfunction

  function automatic bit [7:0] cell_byte(bit [511:0] data, int k);
    return data[64 + 8 * k +: 8];
  endfunction

  function automatic bit [511:0] cell_header(int ctx, int frame, int row, int column);
    bit [511:0] data;
    data = '0;
    data[15:0]  = 16'(ctx);
    data[31:16] = 16'(frame);
    data[47:32] = 16'(row);
    data[63:48] = 16'(column);
    return data;
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) total += int'(value[i]);
    return total;
  endfunction

  function automatic int frame_add(int frame, int delta);
    return (frame + delta) & (FRAME_MODULO - 1);
  endfunction

  // ==========================================================================
  // Level with uncertain switching times
  // ==========================================================================

  // A one-bit state of the design whose changes are known only to lie within
  // a window of cycles. Changes are applied in order, so the value at a cycle
  // is that after some prefix of the recorded changes.
  class oht_ref_level;

    bit     settled;
    longint settled_cycle;
    bit     value_queue [$];
    longint low_queue   [$];
    longint high_queue  [$];

    function new();
      clear(1'b0);
    endfunction

    function void clear(bit value);
      settled       = value;
      settled_cycle = -1;
      value_queue.delete();
      low_queue.delete();
      high_queue.delete();
    endfunction

    function void change(bit value, longint low, longint high);
      value_queue.push_back(value);
      low_queue.push_back(low);
      high_queue.push_back(high);
    endfunction

    // Fold the changes that are certainly applied by cycle now
    function void advance(longint now);
      while (value_queue.size() > 0 && high_queue[0] < now) begin
        settled       = value_queue.pop_front();
        settled_cycle = high_queue[0];
        void'(low_queue.pop_front());
        void'(high_queue.pop_front());
      end
    endfunction

    // Bit 0: the value 0 is possible, bit 1: the value 1 is possible
    function bit [1:0] allowed(longint now);
      bit [1:0] result;
      bit       value;
      value  = settled;
      result = '0;
      for (int i = 0; i < value_queue.size(); i++) begin
        if (high_queue[i] < now) value = value_queue[i];
      end
      result[value] = 1'b1;
      for (int i = 0; i < value_queue.size(); i++) begin
        if (high_queue[i] >= now && low_queue[i] <= now) result[value_queue[i]] = 1'b1;
      end
      return result;
    endfunction

    // The change to value is known to have happened by cycle high
    function void tighten(bit value, longint high);
      for (int i = 0; i < value_queue.size(); i++) begin
        if (value_queue[i] == value && high_queue[i] > high) begin
          high_queue[i] = high < low_queue[i] ? low_queue[i] : high;
          return;
        end
      end
    endfunction

    function bit final_value();
      return value_queue.size() > 0 ? value_queue[$] : settled;
    endfunction

    // A recorded change to value whose window ends after cycle high
    function bit open_change(bit value, longint high);
      foreach (value_queue[i]) begin
        if (value_queue[i] == value && high_queue[i] > high) return 1'b1;
      end
      return 1'b0;
    endfunction

    function longint last_high();
      return high_queue.size() > 0 ? high_queue[$] : settled_cycle;
    endfunction

  endclass

  // ==========================================================================
  // Slice: header checks, window, BIP-8, PM persistence, counters
  // ==========================================================================

  class oht_ref_slice;

    int          index;
    bit          provisioned [CONTEXTS];
    bit          mem_ready;
    bit          in_reset;

    // Window state, slot i holds frame base + i
    bit          base_valid    [CONTEXTS];
    int          base          [CONTEXTS];
    bit [7:0]    slot_parity   [CONTEXTS][WINDOW];
    int          slot_count    [CONTEXTS][WINDOW];
    bit          slot_rx_valid [CONTEXTS][WINDOW];
    bit [7:0]    slot_rx_bip   [CONTEXTS][WINDOW];
    bit          slot_checked  [CONTEXTS][WINDOW];

    // PM persistence
    int          run_bdi [CONTEXTS];
    int          run_ais [CONTEXTS];
    int          run_oci [CONTEXTS];
    int          run_lck [CONTEXTS];
    bit          d_bdi   [CONTEXTS];
    bit          d_ais   [CONTEXTS];
    bit          d_oci   [CONTEXTS];
    bit          d_lck   [CONTEXTS];
    bit          report  [CONTEXTS];

    // Counters, {ne blocks, ne errors, fe blocks, bei total}
    int unsigned counter [CONTEXTS][4];
    int unsigned status  [8];

    function new(int slice_index);
      index     = slice_index;
      in_reset  = 1'b0;
      mem_ready = 1'b0;
      reset();
    endfunction

    // Core reset: provisioning, status counters and the reports of
    // provisioning clears are lost too. Initialisation and BIST keep a
    // report, because CTX_CFG takes clears while they run.
    function void reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        provisioned[c] = 1'b0;
        report[c]      = 1'b0;
      end
      for (int i = 0; i < 8; i++) status[i] = 0;
      initialise();
    endfunction

    // Memory initialisation after reset or BIST
    function void initialise();
      for (int c = 0; c < CONTEXTS; c++) begin
        clear_window(c);
        clear_persistence(c);
        for (int k = 0; k < 4; k++) counter[c][k] = 0;
      end
    endfunction

    function void clear_window(int c);
      base_valid[c] = 1'b0;
      base[c] = 0;
      for (int i = 0; i < WINDOW; i++) clear_slot(c, i);
    endfunction

    function void clear_slot(int c, int i);
      slot_parity[c][i]   = '0;
      slot_count[c][i]    = 0;
      slot_rx_valid[c][i] = 1'b0;
      slot_rx_bip[c][i]   = '0;
      slot_checked[c][i]  = 1'b0;
    endfunction

    function void clear_persistence(int c);
      run_bdi[c] = 0;
      run_ais[c] = 0;
      run_oci[c] = 0;
      run_lck[c] = 0;
      d_bdi[c] = 1'b0;
      d_ais[c] = 1'b0;
      d_oci[c] = 1'b0;
      d_lck[c] = 1'b0;
    endfunction

    // CTX_CFG write
    function void configure(int c, bit enable);
      provisioned[c] = enable;
      if (enable) begin
        clear_window(c);
        clear_persistence(c);
        report[c] = 1'b1;
      end
    endfunction

    function bit [3:0] defects(int c);
      return {d_bdi[c], d_lck[c], d_oci[c], d_ais[c]};
    endfunction

    function bit defect_bdi(int c);
      return d_ais[c] | d_oci[c] | d_lck[c];
    endfunction

    function bit [31:0] ctx_cfg_word(int c);
      return {27'd0, defects(c), provisioned[c]};
    endfunction

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // Retire slot i: a frame with bytes that was never checked is incomplete.
    // A slot that holds only a received BIP-8 is not counted.
    function int retire_slot(int c, int i);
      bit incomplete;
      incomplete = slot_count[c][i] > 0 && !slot_checked[c][i];
      clear_slot(c, i);
      return incomplete ? 1 : 0;
    endfunction

    // Move the window so that frame base + steps is the oldest
    function int advance(int c, int steps);
      int retired;
      retired = 0;
      for (int i = 0; i < WINDOW; i++) begin
        if (i < steps) retired += retire_slot(c, i);
      end
      for (int i = 0; i < WINDOW; i++) begin
        if (i + steps < WINDOW) begin
          slot_parity[c][i]   = slot_parity[c][i + steps];
          slot_count[c][i]    = slot_count[c][i + steps];
          slot_rx_valid[c][i] = slot_rx_valid[c][i + steps];
          slot_rx_bip[c][i]   = slot_rx_bip[c][i + steps];
          slot_checked[c][i]  = slot_checked[c][i + steps];
        end else begin
          clear_slot(c, i);
        end
      end
      base[c] = frame_add(base[c], steps);
      return retired;
    endfunction

    function void add_bytes(int c, int i, bit [7:0] parity, int count);
      if (!slot_checked[c][i]) begin
        slot_parity[c][i] ^= parity;
        slot_count[c][i]  += count;
      end
    endfunction

    // ------------------------------------------------------------------------
    // One cell at the slice port
    // ------------------------------------------------------------------------

    function cell_result_t present(bit [511:0] data);
      cell_result_t result;
      int           c;
      int           frame;
      int           row;
      int           column;
      int           position;
      bit [7:0]     parity [2];
      int           count  [2];
      bit           next_frame;
      bit           bip_valid;
      bit [7:0]     bip_byte;
      int           newest;
      int           distance;
      int           target;
      bit [3:0]     defects_before;

      result = '{default: '0};
      c      = cell_context(data);
      frame  = cell_frame(data);
      row    = cell_row(data);
      column = cell_column(data);

      // Ingress
      if (in_reset) return result;
      if (!mem_ready) begin
        result.drop_init = 1'b1;
        status[STATUS_DROP_INIT]++;
        return result;
      end
      if (c >= CONTEXTS || row < 1 || row > ROWS || column < 1 || column > ROW_BYTES || !provisioned[c]) begin
        result.drop_header = 1'b1;
        status[STATUS_DROP_HEADER]++;
        return result;
      end
      result.accepted = 1'b1;
      status[STATUS_CELLS]++;

      // Byte placement
      parity[0] = '0;
      parity[1] = '0;
      count[0]  = 0;
      count[1]  = 0;
      next_frame = 1'b0;
      bip_valid  = 1'b0;
      bip_byte   = '0;
      position   = (row - 1) * ROW_BYTES + column - 1;
      for (int k = 0; k < LANES; k++) begin
        int       p;
        int       part;
        int       byte_row;
        int       byte_column;
        bit [7:0] value;
        p    = position + k;
        part = 0;
        if (p >= FRAME_BYTES) begin
          p    = p - FRAME_BYTES;
          part = 1;
          next_frame = 1'b1;
        end
        byte_row    = p / ROW_BYTES + 1;
        byte_column = p % ROW_BYTES + 1;
        value = cell_byte(data, k);
        if (byte_column >= OPU_FIRST_COL) begin
          parity[part] ^= value;
          count[part]   += 1;
        end else if (byte_row == PM_ROW && part == 0) begin
          if (byte_column == PM_TTI_COL) begin
            result.tti_valid = 1'b1;
            result.tti_byte  = value;
          end
          if (byte_column == PM_BIP_COL) begin
            bip_valid = 1'b1;
            bip_byte  = value;
          end
          if (byte_column == PM_STAT_COL) begin
            result.stat_valid = 1'b1;
            result.stat_byte  = value;
          end
        end
      end
      result.tti_index = frame % 64;

      // Window: lateness and restart from the cell's frame, advance from
      // the newest frame that the cell touches
      newest = next_frame ? frame_add(frame, 1) : frame;
      if (!base_valid[c]) begin
        base_valid[c] = 1'b1;
        for (int i = 0; i < WINDOW; i++) clear_slot(c, i);
        base[c] = frame_add(newest, -(WINDOW - 1));
      end else begin
        distance = frame_add(frame, -base[c]);
        if (distance >= FRAME_MODULO - WINDOW) begin
          result.late = 1'b1;
        end else if (distance >= HALF_MODULO) begin
          result.incomplete += advance(c, WINDOW);
          base[c] = frame_add(newest, -(WINDOW - 1));
        end else if (frame_add(newest, -base[c]) >= WINDOW) begin
          result.incomplete += advance(c, frame_add(newest, -base[c]) - (WINDOW - 1));
        end
      end
      if (result.late) begin
        status[STATUS_LATE]++;
        result.event_flags[FLAG_LATE] = 1'b1;
        result.event_flags[9:6] = {d_ais[c], d_oci[c], d_lck[c], d_bdi[c]};
        result.tti_valid  = 1'b0;
        result.stat_valid = 1'b0;
        return result;
      end

      // Parity, counts and received BIP-8
      distance = frame_add(frame, -base[c]);
      add_bytes(c, distance, parity[0], count[0]);
      if (next_frame) add_bytes(c, distance + 1, parity[1], count[1]);
      if (bip_valid) begin
        target = frame_add(frame, -2);
        distance = frame_add(target, -base[c]);
        if (distance < WINDOW) begin
          if (!slot_checked[c][distance]) begin
            slot_rx_valid[c][distance] = 1'b1;
            slot_rx_bip[c][distance]   = bip_byte;
          end
        end else begin
          result.rx_discard = 1'b1;
          status[STATUS_RX_DISCARD]++;
        end
      end

      // Checks, oldest frame first
      for (int i = 0; i < WINDOW; i++) begin
        if (!slot_checked[c][i] && slot_rx_valid[c][i] && slot_count[c][i] == OPU_BYTES) begin
          if (result.checks < 2) begin
            result.check_frame[result.checks]  = frame_add(base[c], i);
            result.check_errors[result.checks] = popcount8(slot_parity[c][i] ^ slot_rx_bip[c][i]);
          end
          result.checks++;
          slot_checked[c][i] = 1'b1;
        end
      end

      // Status counters
      status[STATUS_INCOMPLETE] += result.incomplete;
      status[STATUS_CHECKS]     += result.checks;

      // Near-end errors
      for (int i = 0; i < result.checks && i < 2; i++) begin
        if (result.check_errors[i] > 0) begin
          counter[c][0]++;
          result.event_flags[FLAG_NEAR_END] = 1'b1;
        end
        counter[c][1] += result.check_errors[i];
      end

      // Far-end errors and persistence
      defects_before = defects(c);
      if (result.stat_valid) begin
        int bei;
        bei = int'(result.stat_byte[7:4]);
        if (bei >= 1 && bei <= 8) begin
          counter[c][2]++;
          counter[c][3] += bei;
          result.event_flags[FLAG_FAR_END] = 1'b1;
        end
        persist(d_bdi[c], run_bdi[c], result.stat_byte[3], 5);
        persist(d_ais[c], run_ais[c], result.stat_byte[2:0] == 3'b111, 3);
        persist(d_oci[c], run_oci[c], result.stat_byte[2:0] == 3'b110, 3);
        persist(d_lck[c], run_lck[c], result.stat_byte[2:0] == 3'b101, 3);
      end
      // The first STAT byte after a provisioning clear reports the defects,
      // so that the top's copy learns the cleared state
      if (defects(c) != defects_before || (result.stat_valid && report[c])) result.event_flags[FLAG_DEFECT] = 1'b1;
      if (result.stat_valid) report[c] = 1'b0;
      result.bdi_changed = defect_bdi_changed(defects_before, defects(c));
      if (result.incomplete > 0) result.event_flags[FLAG_INCOMPLETE] = 1'b1;
      result.event_flags[9:6] = {d_ais[c], d_oci[c], d_lck[c], d_bdi[c]};
      if (result.tti_index >= 32) result.tti_valid = 1'b0;
      return result;
    endfunction

    // A defect is declared after limit frames in a row with the condition,
    // and cleared after limit frames in a row without it
    function automatic void persist(ref bit state, ref int run, input bit condition, input int limit);
      if (condition != state) begin
        run++;
        if (run >= limit) begin
          state = condition;
          run   = 0;
        end
      end else begin
        run = 0;
      end
    endfunction

    function bit defect_bdi_changed(bit [3:0] old_defects, bit [3:0] new_defects);
      return (|old_defects[2:0]) != (|new_defects[2:0]);
    endfunction

  endclass

  // ==========================================================================
  // Trace unit: acceptance, dTIM and the defect word
  // ==========================================================================

  class oht_ref_trace;

    bit [7:0]  received         [TRACE_CONTEXTS][32];
    bit [7:0]  expected         [TRACE_CONTEXTS][32];
    bit        accepted         [TRACE_CONTEXTS];
    int        count            [TRACE_CONTEXTS];
    bit        differs_stored   [TRACE_CONTEXTS];
    bit        differs_expected [TRACE_CONTEXTS];
    bit        skipped          [TRACE_CONTEXTS];
    int        next_index       [TRACE_CONTEXTS];
    bit        tim              [TRACE_CONTEXTS];
    bit [3:0]  slice_defects    [TRACE_CONTEXTS];

    int unsigned ecc_corrected;
    int unsigned ecc_uncorrectable;

    function new();
      initialise();
    endfunction

    function void initialise();
      for (int g = 0; g < TRACE_CONTEXTS; g++) begin
        for (int i = 0; i < 32; i++) begin
          received[g][i] = '0;
          expected[g][i] = '0;
        end
        accepted[g]         = 1'b0;
        count[g]            = 0;
        differs_stored[g]   = 1'b0;
        differs_expected[g] = 1'b0;
        skipped[g]          = 1'b0;
        next_index[g]       = 0;
        tim[g]              = 1'b0;
        slice_defects[g]    = '0;
      end
      ecc_corrected     = 0;
      ecc_uncorrectable = 0;
    endfunction

    function bit [31:0] defect_word(int g);
      bit [31:0] word;
      word        = '0;
      word[3:0]   = slice_defects[g];
      word[4]     = tim[g];
      word[5]     = accepted[g];
      word[7:6]   = 2'(count[g]);
      word[8]     = differs_stored[g];
      word[9]     = differs_expected[g];
      word[14:10] = 5'(next_index[g]);
      return word;
    endfunction

    function bit [31:0] received_word(int g, int w);
      return {received[g][4 * w + 3], received[g][4 * w + 2], received[g][4 * w + 1], received[g][4 * w]};
    endfunction

    function bit [31:0] expected_word(int g, int w);
      return {expected[g][4 * w + 3], expected[g][4 * w + 2], expected[g][4 * w + 1], expected[g][4 * w]};
    endfunction

    function void write_expected(int g, int w, bit [31:0] word);
      for (int j = 0; j < 4; j++) expected[g][4 * w + j] = word[8 * j +: 8];
    endfunction

    // One trace byte from a slice, in arrival order for its context
    function void trace_byte(int g, int index, bit [7:0] value, ref trace_event_t events [$]);
      trace_event_t event_record;
      bit           tim_before;
      int           count_before;
      // An index 0 out of turn ends a multiframe that lost its tail, and a
      // skipped index ends the run at once and waits for the next index 0
      if (index == 0) begin
        if (next_index[g] != 0) count[g] = 0;
        differs_stored[g]   = 1'b0;
        differs_expected[g] = 1'b0;
        skipped[g]          = 1'b0;
      end else if (index != next_index[g]) begin
        differs_stored[g] = 1'b1;
        skipped[g]        = 1'b1;
        count[g]          = 0;
      end
      if (value != received[g][index]) differs_stored[g] = 1'b1;
      if (value != expected[g][index]) differs_expected[g] = 1'b1;
      received[g][index] = value;
      next_index[g] = skipped[g] ? 0 : (index + 1) % 32;
      if (index == 31) begin
        tim_before   = tim[g];
        count_before = count[g];
        // A multiframe with a skipped index breaks the run of identical ones
        if (skipped[g]) begin
          count[g] = 0;
        end else if (!differs_stored[g]) begin
          if (count[g] < 3) count[g]++;
        end else begin
          count[g] = 1;
        end
        if (count[g] == 3) begin
          accepted[g] = 1'b1;
          tim[g] = differs_expected[g];
        end
        if (count[g] == 3 && count_before < 3) begin
          event_record = '{ctx: g, kind: KIND_ACCEPTED, value: 1'b1};
          events.push_back(event_record);
        end
        if (tim[g] != tim_before) begin
          event_record = '{ctx: g, kind: KIND_TIM, value: tim[g]};
          events.push_back(event_record);
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Backward indication port of one slice
  // ==========================================================================

  class oht_ref_bi_port;

    int            index;

    // Check words in the order they reach the port
    longint        arrival_cycle   [$];
    longint        arrival_cell    [$];
    int            arrival_context [$];
    int            arrival_errors  [$];
    bit            arrival_first   [$];
    longint        held_cell       [$];
    int            held_context    [$];
    int            held_errors     [$];

    // BDI sources and the value last sent for each context
    oht_ref_level  defect_level [CONTEXTS];
    oht_ref_level  tim_level    [CONTEXTS];
    bit            sent         [CONTEXTS];
    longint        pending_from [CONTEXTS];
    bit            watched      [CONTEXTS];
    int            watch_list   [$];

    // Settings and results
    int            bdi_bound;
    int            bdi_grace;
    bit            strict_bei_field;
    int            latency_max;
    int            latency_count;
    int            words_checked;
    int            bdi_words;
    int            bdi_delay_max;

    function new(int slice_index);
      index = slice_index;
      for (int c = 0; c < CONTEXTS; c++) begin
        defect_level[c] = new();
        tim_level[c]    = new();
      end
      bdi_bound        = 1000;
      bdi_grace        = 4;
      strict_bei_field = 1'b0;
      latency_max      = 0;
      latency_count    = 0;
      words_checked    = 0;
      bdi_words        = 0;
      bdi_delay_max    = 0;
      reset();
    endfunction

    function void reset();
      arrival_cycle.delete();
      arrival_cell.delete();
      arrival_context.delete();
      arrival_errors.delete();
      arrival_first.delete();
      held_cell.delete();
      held_context.delete();
      held_errors.delete();
      watch_list.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        defect_level[c].clear(1'b0);
        tim_level[c].clear(1'b0);
        sent[c]         = 1'b0;
        pending_from[c] = -1;
        watched[c]      = 1'b0;
      end
    endfunction

    function void watch(int c);
      if (!watched[c]) begin
        watched[c] = 1'b1;
        watch_list.push_back(c);
      end
    endfunction

    function void defect_change(int c, bit value, longint low, longint high);
      defect_level[c].change(value, low, high);
      watch(c);
    endfunction

    // A change announced with an open end is closed, or else recorded
    function void defect_settled(int c, bit value, longint low, longint high);
      if (defect_level[c].open_change(value, high)) defect_level[c].tighten(value, high);
      else defect_change(c, value, low, high);
    endfunction

    function void tim_change(int c, bit value, longint low, longint high);
      tim_level[c].change(value, low, high);
      watch(c);
    endfunction

    function void tim_seen(int c, bit value, longint high);
      tim_level[c].tighten(value, high);
    endfunction

    // Check words of a cell presented at cycle now
    function void schedule(longint now, int c, cell_result_t result);
      for (int i = 0; i < result.checks && i < 2; i++) begin
        arrival_cycle.push_back(now + BI_LATENCY);
        arrival_cell.push_back(now);
        arrival_context.push_back(c);
        arrival_errors.push_back(result.check_errors[i]);
        arrival_first.push_back(i == 0);
      end
    endfunction

    function bit [1:0] bdi_allowed(int c, longint now);
      bit [1:0] defect_values;
      bit [1:0] tim_values;
      bit [1:0] result;
      defect_values = defect_level[c].allowed(now);
      tim_values    = tim_level[c].allowed(now);
      result = '0;
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          if (defect_values[a] && tim_values[b]) result[a | b] = 1'b1;
        end
      end
      return result;
    endfunction

    function bit bdi_final(int c);
      return defect_level[c].final_value() | tim_level[c].final_value();
    endfunction

    function longint settle_cycle(int c);
      longint a;
      longint b;
      a = defect_level[c].last_high();
      b = tim_level[c].last_high();
      return a > b ? a : b;
    endfunction

    // The design may hold a changed BDI for context c
    function bit maybe_pending(int c, longint now);
      bit [1:0] values;
      values = bdi_allowed(c, now);
      return values[!sent[c]];
    endfunction

    // The design must hold a changed BDI for context c
    function bit surely_pending(int c, longint now);
      bit [1:0] values;
      values = bdi_allowed(c, now);
      return values == (sent[c] ? 2'b01 : 2'b10) && now > settle_cycle(c) + bdi_grace;
    endfunction

    // Compare one cycle of the port; an empty string means a match
    function string check(longint now, bit valid, bit [11:0] data);
      bit        expect_check;
      longint    cell_cycle;
      int        c;
      int        errors;
      bit        first;
      bit [1:0]  values;
      int        count;

      // Next check word
      expect_check = 1'b0;
      first        = 1'b0;
      if (arrival_cycle.size() > 0 && arrival_cycle[0] < now)
        return $sformatf("check word of context %0d from cycle %0d was not scheduled in order", arrival_context[0], arrival_cell[0]);
      if (arrival_cycle.size() > 0 && arrival_cycle[0] == now) begin
        expect_check = 1'b1;
        first        = held_context.size() == 0 && arrival_first[0];
        cell_cycle   = arrival_cell.pop_front();
        c            = arrival_context.pop_front();
        errors       = arrival_errors.pop_front();
        void'(arrival_cycle.pop_front());
        void'(arrival_first.pop_front());
        while (arrival_cycle.size() > 0 && arrival_cycle[0] == now) begin
          held_cell.push_back(arrival_cell.pop_front());
          held_context.push_back(arrival_context.pop_front());
          held_errors.push_back(arrival_errors.pop_front());
          void'(arrival_cycle.pop_front());
          void'(arrival_first.pop_front());
        end
      end else if (held_context.size() > 0) begin
        expect_check = 1'b1;
        cell_cycle   = held_cell.pop_front();
        c            = held_context.pop_front();
        errors       = held_errors.pop_front();
      end

      if (expect_check) begin
        words_checked++;
        if (!valid || !data[0])
          return $sformatf("expected a check word for context %0d BEI %0d from the cell of cycle %0d, saw valid %0b data %03h",
                           c, errors, cell_cycle, valid, data);
        if (int'(data[11:6]) != c || int'(data[5:2]) != errors)
          return $sformatf("check word mismatch: expected context %0d BEI %0d, saw context %0d BEI %0d",
                           c, errors, data[11:6], data[5:2]);
        values = bdi_allowed(c, now);
        if (!values[data[1]])
          return $sformatf("check word of context %0d carries BDI %0b, expected %0b", c, data[1], !data[1]);
        note_sent(c, data[1], now);
        if (first) begin
          latency_count++;
          if (int'(now - cell_cycle) > latency_max) latency_max = int'(now - cell_cycle);
        end
      end else if (valid) begin
        c = int'(data[11:6]);
        if (data[0])
          return $sformatf("check word for context %0d BEI %0d where none is due", c, data[5:2]);
        values = bdi_allowed(c, now);
        if (!values[data[1]])
          return $sformatf("BDI word of context %0d carries BDI %0b, expected %0b", c, data[1], !data[1]);
        if (!maybe_pending(c, now) && now > settle_cycle(c) + 20)
          return $sformatf("BDI word of context %0d (BDI %0b) without a change", c, data[1]);
        if (strict_bei_field && data[5:2] != 4'd0)
          return $sformatf("BDI word of context %0d has BEI field %0d", c, data[5:2]);
        bdi_words++;
        note_sent(c, data[1], now);
      end

      // Pending BDI changes: sent in the first free cycle and within the bound
      count = watch_list.size();
      for (int i = 0; i < count; i++) begin
        int k;
        k = watch_list.pop_front();
        defect_level[k].advance(now - 8);
        tim_level[k].advance(now - 8);
        if (maybe_pending(k, now)) begin
          if (pending_from[k] < 0) pending_from[k] = now;
        end else begin
          pending_from[k] = -1;
        end
        if (surely_pending(k, now)) begin
          if (!expect_check && !valid)
            return $sformatf("port idle while the BDI change of context %0d is pending", k);
          if (now - settle_cycle(k) > bdi_bound)
            return $sformatf("BDI change of context %0d not sent within %0d cycles", k, bdi_bound);
        end
        if (pending_from[k] >= 0 || settle_cycle(k) >= now - 8) begin
          watch_list.push_back(k);
        end else begin
          watched[k] = 1'b0;
        end
      end
      return "";
    endfunction

    function void note_sent(int c, bit value, longint now);
      if (value != sent[c] && pending_from[c] >= 0 && int'(now - pending_from[c]) > bdi_delay_max)
        bdi_delay_max = int'(now - pending_from[c]);
      sent[c]         = value;
      pending_from[c] = -1;
      watch(c);
    endfunction

    // Check words due while the port is not judged are dropped
    function void skip(longint now);
      while (arrival_cycle.size() > 0 && arrival_cycle[0] <= now) begin
        void'(arrival_cycle.pop_front());
        void'(arrival_cell.pop_front());
        void'(arrival_context.pop_front());
        void'(arrival_errors.pop_front());
        void'(arrival_first.pop_front());
      end
      held_cell.delete();
      held_context.delete();
      held_errors.delete();
    endfunction

    // Last cycle by which every recorded BDI change has surely happened
    function longint settled_by();
      longint latest;
      latest = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (settle_cycle(c) > latest) latest = settle_cycle(c);
      end
      return latest;
    endfunction

    function bit idle();
      return arrival_cycle.size() == 0 && held_context.size() == 0;
    endfunction

    // Contexts whose last BDI change has not been sent
    function int unsent();
      int total;
      total = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (bdi_final(c) != sent[c]) total++;
      end
      return total;
    endfunction

  endclass

  // ==========================================================================
  // Whole design
  // ==========================================================================

  class oht_ref_top;

    oht_ref_slice    slices  [SLICES];
    oht_ref_bi_port  bi      [SLICES];
    oht_ref_trace    trace;
    trace_event_t    trace_events [$];
    longint          trace_event_cycle [$];

    // Trace bytes waiting while the trace unit initialises: two in the
    // slice's output stage, one per context and one shared spare
    bit              trace_held;
    int              trace_staged  [SLICES];
    bit              trace_slot    [SLICES][CONTEXTS];
    bit              trace_spare   [SLICES];
    int              held_slice  [$];
    int              held_context [$];
    int              held_index  [$];
    bit [7:0]        held_byte   [$];

    // Windows of the design's internal timing, in cycles after the cell
    int              defect_low;
    int              defect_high;
    int              tim_low;
    int              tim_high;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        slices[s] = new(s);
        bi[s]     = new(s);
      end
      trace       = new();
      trace_held  = 1'b0;
      defect_low  = BI_LATENCY - 2;
      defect_high = BI_LATENCY + 2;
      tim_low     = BI_LATENCY;
      tim_high    = 1500;
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].reset();
        slices[s].mem_ready = 1'b0;
        bi[s].reset();
      end
      trace.initialise();
      trace_events.delete();
      trace_event_cycle.delete();
      hold_trace();
    endfunction

    // BIST wipes every memory but keeps provisioning and status counters.
    // Trace unit events not yet taken from the model are dropped, because
    // BIST undoes the acceptance and dTIM changes that they report.
    function void bist(longint now);
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          int g;
          g = s * CONTEXTS + c;
          if (slices[s].defect_bdi(c)) bi[s].defect_change(c, 1'b0, now, now + 100000);
          if (trace.tim[g]) bi[s].tim_change(c, 1'b0, now, now + 100000);
        end
        slices[s].initialise();
        slices[s].mem_ready = 1'b0;
      end
      trace.initialise();
      trace_events.delete();
      trace_event_cycle.delete();
      keep_staged_trace();
    endfunction

    function void set_ready(bit ready);
      for (int s = 0; s < SLICES; s++) slices[s].mem_ready = ready;
    endfunction

    // A provisioning clear of a context with BDI set can reach the BI port
    // before its APB write completes, so the change is open from the start
    function void configure_start(int s, int c, bit enable, longint now);
      if (enable && slices[s].defect_bdi(c)) bi[s].defect_change(c, 1'b0, now, now + 1000000);
    endfunction

    // CTX_CFG write performed somewhere in [low, high]
    function void configure(int s, int c, bit enable, longint low, longint high);
      bit old_bdi;
      old_bdi = slices[s].defect_bdi(c);
      slices[s].configure(c, enable);
      if (old_bdi != slices[s].defect_bdi(c)) bi[s].defect_settled(c, slices[s].defect_bdi(c), low, high + BI_LATENCY);
    endfunction

    function void write_expected(int g, int w, bit [31:0] word);
      trace.write_expected(g, w, word);
    endfunction

    // The trace unit takes no byte from reset or BIST until it has
    // initialised. A core reset loses the bytes waiting in the slices.
    function void hold_trace();
      trace_held = 1'b1;
      held_slice.delete();
      held_context.delete();
      held_index.delete();
      held_byte.delete();
      for (int s = 0; s < SLICES; s++) begin
        trace_staged[s]  = 0;
        trace_spare[s]   = 1'b0;
        for (int c = 0; c < CONTEXTS; c++) trace_slot[s][c] = 1'b0;
      end
    endfunction

    // BIST clears the slots and the spare of each slice, while the bytes in
    // its output stage stay offered. They are the first ones that waited.
    function void keep_staged_trace();
      int       kept_slice   [$];
      int       kept_context [$];
      int       kept_index   [$];
      bit [7:0] kept_byte    [$];
      int       kept         [SLICES];
      for (int s = 0; s < SLICES; s++) kept[s] = 0;
      foreach (held_slice[i]) begin
        if (kept[held_slice[i]] < trace_staged[held_slice[i]]) begin
          kept[held_slice[i]]++;
          kept_slice.push_back(held_slice[i]);
          kept_context.push_back(held_context[i]);
          kept_index.push_back(held_index[i]);
          kept_byte.push_back(held_byte[i]);
        end
      end
      hold_trace();
      held_slice   = kept_slice;
      held_context = kept_context;
      held_index   = kept_index;
      held_byte    = kept_byte;
      for (int s = 0; s < SLICES; s++) trace_staged[s] = kept[s];
    endfunction

    function int trace_waiting(int s);
      int total;
      total = 0;
      foreach (held_slice[i]) begin
        if (held_slice[i] == s) total++;
      end
      return total;
    endfunction

    // The trace unit takes the waiting bytes once it is ready
    function void release_trace(longint now);
      trace_held = 1'b0;
      while (held_slice.size() > 0) begin
        trace_byte(held_slice.pop_front(), held_context.pop_front(), held_index.pop_front(), held_byte.pop_front(), now);
      end
    endfunction

    function void trace_byte(int s, int c, int index, bit [7:0] value, longint now);
      trace_event_t events [$];
      int           g;
      bit           tim_before;
      g = s * CONTEXTS + c;
      tim_before = trace.tim[g];
      trace.trace_byte(g, index, value, events);
      foreach (events[i]) begin
        trace_events.push_back(events[i]);
        trace_event_cycle.push_back(now);
      end
      if (trace.tim[g] != tim_before) bi[s].tim_change(c, trace.tim[g], now + tim_low, now + tim_high);
    endfunction

    // One cell on fabric port s at cycle now
    function cell_result_t present(int s, bit [511:0] data, longint now);
      cell_result_t result;
      int           c;
      int           g;
      result = slices[s].present(data);
      if (!result.accepted || result.late) return result;
      c = cell_context(data);
      g = s * CONTEXTS + c;
      bi[s].schedule(now, c, result);
      if (result.bdi_changed)
        bi[s].defect_change(c, slices[s].defect_bdi(c), now + defect_low, now + defect_high);
      if (result.event_flags[FLAG_DEFECT])
        trace.slice_defects[g] = slices[s].defects(c);
      if (result.tti_valid && !trace_held) begin
        trace_byte(s, c, result.tti_index, result.tti_byte, now);
      end else if (result.tti_valid) begin
        if (trace_staged[s] < TRACE_STAGE || !trace_slot[s][c] || !trace_spare[s]) begin
          if (trace_staged[s] < TRACE_STAGE) trace_staged[s]++;
          else if (!trace_slot[s][c])        trace_slot[s][c] = 1'b1;
          else                               trace_spare[s]   = 1'b1;
          held_slice.push_back(s);
          held_context.push_back(c);
          held_index.push_back(result.tti_index);
          held_byte.push_back(result.tti_byte);
        end else begin
          slices[s].status[STATUS_OVERFLOW]++;
          result.event_flags[FLAG_OVERFLOW] = 1'b1;
        end
      end
      return result;
    endfunction

  endclass

endpackage
