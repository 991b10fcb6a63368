// ============================================================================
// oht_tb_pkg.sv  Cell streams, traffic sources and event scoreboard
// ============================================================================

package oht_tb_pkg;

  import oht_pkg::*;
  import oht_ref_pkg::*;

  // ==========================================================================
  // ODU byte stream of one context
  // ==========================================================================

  class oht_stream;

    int        slice;
    int        ctx;
    int        frame;
    int        position;
    bit [7:0]  opu_xor;
    bit        frame_whole;
    bit [7:0]  bip          [int];
    bit [7:0]  error_mask   [int];
    bit [7:0]  stat         [int];
    bit [7:0]  stat_default;
    bit [7:0]  trace        [64];

    function new(int slice_index, int ctx_index, int first_frame, int first_position);
      slice        = slice_index;
      ctx          = ctx_index;
      stat_default = 8'h01;
      for (int i = 0; i < 64; i++) trace[i] = 8'(ctx_index * 7 + i + 1);
      jump(first_frame, first_position);
    endfunction

    // Move the cursor; the frame is whole only when it starts at byte 0
    function void jump(int new_frame, int new_position);
      frame       = new_frame & 16'hFFFF;
      position    = new_position;
      opu_xor     = '0;
      frame_whole = new_position == 0;
    endfunction

    // A new source after a jump: the BIP-8 history of the old one is gone
    function void new_source();
      bip.delete();
    endfunction

    function void set_trace(bit [7:0] first_byte);
      for (int i = 0; i < 64; i++) trace[i] = first_byte + 8'(i * 3);
    endfunction

    function bit [7:0] stat_byte(int f);
      return stat.exists(f) ? stat[f] : stat_default;
    endfunction

    // BIP-8 carried in frame f, that of frame f - 2
    function bit [7:0] carried_bip(int f);
      int       source;
      bit [7:0] value;
      source = frame_add(f, -2);
      value  = bip.exists(source) ? bip[source] : 8'($urandom);
      if (error_mask.exists(f)) value ^= error_mask[f];
      return value;
    endfunction

    // Next cell at the cursor
    function bit [511:0] next(bit [15:0] header_ctx);
      bit [511:0] data;
      int         p;
      int         f;
      bit [31:0]  random_word;
      data = cell_header(header_ctx, frame, position / ROW_BYTES + 1, position % ROW_BYTES + 1);
      p = position;
      f = frame;
      for (int k = 0; k < LANES; k++) begin
        int       column;
        int       row;
        bit [7:0] value;
        if (k % 4 == 0) random_word = $urandom;
        value  = random_word[8 * (k % 4) +: 8];
        row    = p / ROW_BYTES + 1;
        column = p % ROW_BYTES + 1;
        if (row == PM_ROW && column == PM_TTI_COL)  value = trace[f % 64];
        if (row == PM_ROW && column == PM_BIP_COL)  value = carried_bip(f);
        if (row == PM_ROW && column == PM_STAT_COL) value = stat_byte(f);
        if (column >= OPU_FIRST_COL) opu_xor ^= value;
        data[64 + 8 * k +: 8] = value;
        p++;
        if (p == FRAME_BYTES) begin
          if (frame_whole) bip[f] = opu_xor;
          if (bip.exists(frame_add(f, -8))) bip.delete(frame_add(f, -8));
          p           = 0;
          f           = frame_add(f, 1);
          opu_xor     = '0;
          frame_whole = 1'b1;
        end
      end
      position = p;
      frame    = f;
      return data;
    endfunction

    function bit [511:0] next_cell();
      return next(16'(ctx));
    endfunction

    // The next cell holds a trace byte that the slice sends on
    function bit trace_next();
      int tti_position;
      tti_position = (PM_ROW - 1) * ROW_BYTES + PM_TTI_COL - 1;
      return frame % 64 < 32 && position <= tti_position && tti_position < position + LANES;
    endfunction

    // Start of the cell that holds row 3 column 10 to 12 of frame f
    function void to_overhead(int f);
      jump(f, (PM_ROW - 1) * ROW_BYTES + PM_TTI_COL - 1);
    endfunction

  endclass

  // ==========================================================================
  // Traffic of one fabric port
  // ==========================================================================

  class oht_traffic;

    oht_stream  streams [$];
    int         loss_per_mille;
    int         lost;

    function new();
      loss_per_mille = 0;
      lost           = 0;
    endfunction

    function void add(oht_stream stream);
      streams.push_back(stream);
    endfunction

    function void clear();
      streams.delete();
    endfunction

    function bit active();
      return streams.size() > 0;
    endfunction

    // A stream at random, sometimes losing one of its cells. With
    // hold_trace set, a cell with a trace byte waits and another stream is
    // taken, or none.
    function bit next(bit hold_trace, output bit [511:0] data);
      int i;
      int first;
      data  = '0;
      first = $urandom_range(streams.size() - 1);
      i     = first;
      while (hold_trace && streams[i].trace_next()) begin
        i = (i + 1) % streams.size();
        if (i == first) return 1'b0;
      end
      if (loss_per_mille > 0 && $urandom_range(999) < loss_per_mille) begin
        void'(streams[i].next_cell());
        lost++;
        if (hold_trace && streams[i].trace_next()) return 1'b0;
      end
      data = streams[i].next_cell();
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Event port scoreboard
  // ==========================================================================

  class oht_event_board;

    // Bounds of the event path, in cycles and events. Depth covers the
    // events that can leave the port between a slice event's load into its
    // output stage, where its flags clear, and its own departure. The
    // backpressure run needs 14 at seeds 1 to 10, and 20 leaves room for
    // more than one further round of the five sources.
    int          latency_min;
    int          latency_in;
    int          depth;
    bit          flags_required;

    // Occurrences predicted by the model, per global context
    longint      occurrence_cycle   [TRACE_CONTEXTS][$];
    bit [5:0]    occurrence_flags   [TRACE_CONTEXTS][$];
    bit [3:0]    occurrence_defects [TRACE_CONTEXTS][$];
    longint      last_occurrence    [TRACE_CONTEXTS][6];
    bit [3:0]    last_defects       [TRACE_CONTEXTS];
    bit          any_occurrence     [TRACE_CONTEXTS];

    // Events seen at the port
    longint      accepted_cycle [$];
    int          last_position  [TRACE_CONTEXTS];
    longint      last_flag      [TRACE_CONTEXTS][6];
    bit [3:0]    event_defects  [TRACE_CONTEXTS];
    int          events;
    int          trace_events_seen;

    // Last BIST start, whose earlier defect flags may be dropped
    longint      bist_cycle;

    // Trace unit events predicted, per global context
    int          trace_kind  [TRACE_CONTEXTS][$];
    bit          trace_value [TRACE_CONTEXTS][$];
    longint      trace_cycle [TRACE_CONTEXTS][$];

    // Trace unit events made before the last BIST, which are not owed
    int          stale_kind  [TRACE_CONTEXTS][$];
    bit          stale_value [TRACE_CONTEXTS][$];
    bit          bist_writing;
    longint      words_after_bist;

    function new();
      latency_min    = 6;
      latency_in     = 12;
      depth          = 20;
      flags_required = 1'b1;
      events         = 0;
      trace_events_seen = 0;
      bist_cycle     = -1;
      reset();
    endfunction

    function void reset();
      accepted_cycle.delete();
      bist_writing     = 1'b0;
      words_after_bist = 0;
      for (int g = 0; g < TRACE_CONTEXTS; g++) begin
        occurrence_cycle[g].delete();
        occurrence_flags[g].delete();
        occurrence_defects[g].delete();
        trace_kind[g].delete();
        trace_value[g].delete();
        trace_cycle[g].delete();
        stale_kind[g].delete();
        stale_value[g].delete();
        for (int b = 0; b < 6; b++) begin
          last_occurrence[g][b] = -1;
          last_flag[g][b]       = -1;
        end
        last_defects[g]   = '0;
        event_defects[g]  = '0;
        any_occurrence[g] = 1'b0;
        last_position[g]  = -1;
      end
    endfunction

    function void occurrence(int g, longint now, bit [9:0] flags);
      if (flags[5:0] == '0) return;
      occurrence_cycle[g].push_back(now);
      occurrence_flags[g].push_back(flags[5:0]);
      occurrence_defects[g].push_back(flags[9:6]);
      for (int b = 0; b < 6; b++) begin
        if (flags[b]) last_occurrence[g][b] = now;
      end
      last_defects[g]   = flags[9:6];
      any_occurrence[g] = 1'b1;
    endfunction

    // An occurrence whose timing the bench cannot know: it allows the flags
    // but does not require them
    function void possible(int g, longint now, bit [9:0] flags);
      occurrence_cycle[g].push_back(now);
      occurrence_flags[g].push_back(flags[5:0]);
      occurrence_defects[g].push_back(flags[9:6]);
    endfunction

    function void trace_event(trace_event_t record, longint now);
      trace_kind[record.ctx].push_back(record.kind);
      trace_value[record.ctx].push_back(record.value);
      trace_cycle[record.ctx].push_back(now);
    endfunction

    // BIST drops the defect flag of the events made before it, so that
    // flag is no longer owed. The occurrences stay as causes of the events
    // already on their way. A trace unit event made before BIST reports a
    // change that BIST undoes, so it is not owed either, and only a word
    // already in the merge's output or skid register may still leave. BIST
    // runs by the end of the BIST_CTRL write, since pready follows the
    // core's answer, so such a word leaves before then or as one of the
    // first two words after it.
    function void bist(longint now);
      bist_cycle = now;
      for (int g = 0; g < TRACE_CONTEXTS; g++) begin
        last_occurrence[g][FLAG_DEFECT] = -1;
        stale_kind[g]  = trace_kind[g];
        stale_value[g] = trace_value[g];
        trace_kind[g].delete();
        trace_value[g].delete();
        trace_cycle[g].delete();
      end
      bist_writing     = 1'b1;
      words_after_bist = 0;
    endfunction

    function void bist_written();
      bist_writing = 1'b0;
    endfunction

    // Events still pending in the slices when BIST starts are lost with
    // their memories, so none of their flags or defects are owed
    function void discard_pending();
      for (int g = 0; g < TRACE_CONTEXTS; g++) begin
        for (int b = 0; b < 6; b++) last_occurrence[g][b] = -1;
        any_occurrence[g] = 1'b0;
      end
    endfunction

    // An event of g made before BIST could have carried the defect flag
    function bit defect_dropped(int g, longint low);
      foreach (occurrence_cycle[g][i]) begin
        if (occurrence_cycle[g][i] > low && occurrence_cycle[g][i] <= bist_cycle && occurrence_flags[g][i][FLAG_DEFECT])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Earliest cycle whose occurrences may be in an event of g accepted now
    function longint window_start(int g);
      int position;
      position = last_position[g] - depth;
      if (last_position[g] < 0 || position < 0) return -1000000;
      return accepted_cycle[position] - latency_in;
    endfunction

    function bit trace_head(int kinds [$], bit values [$], int kind, bit value);
      return kinds.size() > 0 && kinds[0] == kind && (kind != KIND_TIM || values[0] == value);
    endfunction

    // One accepted event word; an empty string means it is allowed
    function string accept(longint now, bit [63:0] word);
      int       source;
      int       kind;
      int       g;
      longint   low;
      longint   high;
      bit       found;
      bit [5:0] flags;
      bit [3:0] defects;

      source = int'(word[63:61]);
      kind   = int'(word[60:56]);
      g      = int'(word[55:48]);
      if (!bist_writing) words_after_bist++;
      if (word[47:10] != '0)
        return $sformatf("event %016h has bits 47:10 set", word);

      // Trace unit events
      if (source == 4) begin
        if (kind != KIND_TIM && kind != KIND_ACCEPTED)
          return $sformatf("trace unit event %016h of kind %0d", word, kind);
        if (kind == KIND_TIM && word[9:1] != '0)
          return $sformatf("dTIM event %016h has bits 9:1 set", word);
        if (!trace_head(trace_kind[g], trace_value[g], kind, word[0])
            && trace_head(stale_kind[g], stale_value[g], kind, word[0])) begin
          if (!bist_writing && words_after_bist > 2)
            return $sformatf("trace event %016h of context %0d was made before BIST and left as word %0d after the BIST_CTRL write",
                             word, g, words_after_bist);
          void'(stale_kind[g].pop_front());
          void'(stale_value[g].pop_front());
          accepted_cycle.push_back(now);
          trace_events_seen++;
          return "";
        end
        if (trace_kind[g].size() == 0)
          return $sformatf("trace event %016h of context %0d was not predicted", word, g);
        if (trace_kind[g][0] != kind || (kind == KIND_TIM && trace_value[g][0] != word[0]))
          return $sformatf("trace event %016h of context %0d, expected kind %0d value %0b",
                           word, g, trace_kind[g][0], trace_value[g][0]);
        if (trace_cycle[g][0] > now - latency_min)
          return $sformatf("trace event %016h of context %0d arrived before its cause", word, g);
        void'(trace_kind[g].pop_front());
        void'(trace_value[g].pop_front());
        void'(trace_cycle[g].pop_front());
        accepted_cycle.push_back(now);
        trace_events_seen++;
        return "";
      end

      // Slice events
      if (source > 4 || kind != KIND_SLICE || g / CONTEXTS != source)
        return $sformatf("event %016h has source %0d kind %0d context %0d", word, source, kind, g);
      flags   = word[5:0];
      defects = word[9:6];
      low     = window_start(g);
      high    = now - latency_min;
      if (flags_required && flags == '0 && !defect_dropped(g, low))
        return $sformatf("event %016h of context %0d carries no flag", word, g);
      for (int b = 0; b < 6; b++) begin
        if (flags[b]) begin
          found = 1'b0;
          foreach (occurrence_cycle[g][i]) begin
            if (occurrence_cycle[g][i] > low && occurrence_cycle[g][i] <= high && occurrence_flags[g][i][b]) found = 1'b1;
          end
          if (!found)
            return $sformatf("event %016h of context %0d has flag %0d with no cause between cycles %0d and %0d",
                             word, g, b, low, high);
        end
      end
      found = 1'b0;
      foreach (occurrence_cycle[g][i]) begin
        if (occurrence_cycle[g][i] > low && occurrence_cycle[g][i] <= high && occurrence_defects[g][i] == defects) found = 1'b1;
      end
      if (!found)
        return $sformatf("event %016h of context %0d carries defects %04b that the context never had then", word, g, defects);

      accepted_cycle.push_back(now);
      last_position[g] = accepted_cycle.size() - 1;
      for (int b = 0; b < 6; b++) begin
        if (flags[b]) last_flag[g][b] = now;
      end
      event_defects[g] = defects;
      events++;

      // Occurrences older than any later window are no longer needed
      low = window_start(g);
      while (occurrence_cycle[g].size() > 0 && occurrence_cycle[g][0] <= low) begin
        void'(occurrence_cycle[g].pop_front());
        void'(occurrence_flags[g].pop_front());
        void'(occurrence_defects[g].pop_front());
      end
      return "";
    endfunction

    // After the port has drained: every occurrence was reported
    function string drained();
      for (int g = 0; g < TRACE_CONTEXTS; g++) begin
        for (int b = 0; b < 6; b++) begin
          if (last_occurrence[g][b] >= 0 && last_flag[g][b] < last_occurrence[g][b] + latency_min)
            return $sformatf("flag %0d of context %0d from cycle %0d never reached the event port", b, g, last_occurrence[g][b]);
        end
        if (any_occurrence[g] && event_defects[g] != last_defects[g])
          return $sformatf("last event of context %0d carries defects %04b, expected %04b", g, event_defects[g], last_defects[g]);
        if (trace_kind[g].size() > 0)
          return $sformatf("trace event of kind %0d for context %0d from cycle %0d never arrived", trace_kind[g][0], g, trace_cycle[g][0]);
      end
      return "";
    endfunction

  endclass

endpackage
