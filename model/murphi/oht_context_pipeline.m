-- ============================================================================
-- oht_context_pipeline.m  Context engine update pipeline, cycle by cycle
-- ============================================================================

-- One rule is one clock edge. A cell presented in a cycle loads the stage-1
-- register at the next edge, its context word is read at edge 2, the read data
-- is registered at edge 3, the update is computed in the following cycle and
-- loads stage 4 at edge 4, and the word is written at edge 5.
--
-- A frame is 5 byte positions and a cell 2 positions. Positions 0, 1, 3 and 4
-- are OPU bytes and position 2 is the BIP-8 byte, so a cell at position 4 ends
-- one frame and starts the next. The reference word of each context is updated
-- atomically when a cell is computed, and the word that the pipeline selects
-- from its bypass, its base registers and the regfile must equal it.

const
  CONTEXTS:     2;
  WINDOW:       4;
  MODULUS:      32;
  HALF:         16;
  POSITIONS:    5;
  CELL_LEN:     2;
  CARRIER_POS:  2;
  OPU_UNITS:    4;
  FRAMES:       5;
  STREAM_END:   25;
  SHORT_END:    7;
  CHECKED:      7;
  FOREIGN:      -1;

type
  context_t:  0..CONTEXTS-1;
  frame_t:    0..MODULUS-1;
  slot_t:     0..WINDOW-1;
  unit_t:     0..OPU_UNITS-1;
  absolute_t: 0..FRAMES-1;
  tag_t:      FOREIGN..FRAMES-1;
  position_t: 0..STREAM_END;
  count_t:    0..CHECKED;
  jump_t:     0..MODULUS-1;
  check_t:    0..2;

  slot_r: record
    count:    count_t;
    parity:   array [unit_t] of boolean;
    rx_valid: boolean;
    rx_tag:   tag_t;
    owner:    tag_t;
  end;

  slots_r: array [slot_t] of slot_r;

  word_r: record
    base_valid: boolean;
    base:       frame_t;
    slots:      slots_r;
  end;

  cell_r: record
    start:       position_t;
    offset:      frame_t;
    epoch_first: absolute_t;
  end;

  sender_r: record
    position:    position_t;
    offset:      frame_t;
    epoch_first: absolute_t;
    sent_any:    boolean;
  end;

  frame_record_r: record
    checked:    0..1;
    incomplete: 0..1;
    damaged:    boolean;
  end;

  -- stages 1 to 3
  stage_r: record
    valid:      boolean;
    context:    context_t;
    cell:       cell_r;
    from_held:  boolean;
    read_slots: slots_r;
  end;

  -- stage 4, and the two older results kept for the bypass
  result_r: record
    valid:       boolean;
    context:     context_t;
    word:        word_r;
    bypass_ok:   boolean;
    write_ok:    boolean;
    checks:      check_t;
    check_owner: array [0..1] of tag_t;
  end;

  input_t: enum { IDLE, DELIVER_0, RELEASE_0, DELIVER_1 };

var
  -- design state
  regfile:    array [context_t] of slots_r;
  base_valid: array [context_t] of boolean;
  base:       array [context_t] of frame_t;
  stage1:     stage_r;
  stage2:     stage_r;
  stage3:     stage_r;
  stage4:     result_r;
  age2:       result_r;
  age3:       result_r;

  -- fabric and reference
  sender:      array [context_t] of sender_r;
  held_valid:  boolean;
  held:        cell_r;
  reference:   array [context_t] of word_r;
  history:     array [context_t] of array [absolute_t] of frame_record_r;
  holds_left:  0..1;
  losses_left: 0..1;
  jumps_left:  0..1;
  clears_left: 0..1;

-- ============================================================================
-- Cell geometry
-- ============================================================================

function unit_of(position: position_t): tag_t;
var offset: 0..POSITIONS-1;
begin
  offset := position % POSITIONS;
  if offset = CARRIER_POS then
    return FOREIGN;
  elsif offset < CARRIER_POS then
    return offset;
  else
    return offset - 1;
  endif;
end;

function frame_of(position: position_t): 0..FRAMES;
begin
  return position / POSITIONS;
end;

function carries_bip(start: position_t): boolean;
begin
  for q := start to start + CELL_LEN - 1 do
    if q % POSITIONS = CARRIER_POS then
      return true;
    endif;
  endfor;
  return false;
end;

function bip_tag(start: position_t; epoch_first: absolute_t): tag_t;
begin
  if frame_of(start) >= epoch_first + 2 then
    return frame_of(start) - 2;
  else
    return FOREIGN;
  endif;
end;

function units_in(start: position_t; frame: absolute_t): 0..CELL_LEN;
var n: 0..CELL_LEN;
begin
  n := 0;
  for q := start to start + CELL_LEN - 1 do
    if frame_of(q) = frame & unit_of(q) != FOREIGN then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function cell_has_piece(cell: cell_r; frame: absolute_t): boolean;
begin
  if units_in(cell.start, frame) > 0 then
    return true;
  endif;
  return carries_bip(cell.start) & bip_tag(cell.start, cell.epoch_first) = frame;
end;

-- The held cell, in the fabric or already in stages 1 to 3 behind newer cells
function held_has_piece(c: context_t; frame: absolute_t): boolean;
begin
  if c != 0 then
    return false;
  endif;
  if held_valid & cell_has_piece(held, frame) then
    return true;
  endif;
  return (stage1.valid & stage1.from_held & cell_has_piece(stage1.cell, frame))
         | (stage2.valid & stage2.from_held & cell_has_piece(stage2.cell, frame))
         | (stage3.valid & stage3.from_held & cell_has_piece(stage3.cell, frame));
end;

function wire_frame(abs: absolute_t; offset: frame_t): frame_t;
begin
  return (abs + offset) % MODULUS;
end;

function slot_of(frame: frame_t): slot_t;
begin
  return frame % WINDOW;
end;

function distance(frame: frame_t; from: frame_t): frame_t;
begin
  return (frame + MODULUS - from) % MODULUS;
end;

-- ============================================================================
-- Frame history kept beside the design
-- ============================================================================

procedure mark_damaged(c: context_t; frame: tag_t);
begin
  if !isundefined(frame) & frame != FOREIGN then
    history[c][frame].damaged := true;
  endif;
end;

procedure damage_pieces(c: context_t; cell: cell_r);
begin
  mark_damaged(c, frame_of(cell.start));
  mark_damaged(c, frame_of(cell.start + CELL_LEN - 1));
  if carries_bip(cell.start) then
    mark_damaged(c, bip_tag(cell.start, cell.epoch_first));
  endif;
end;

-- ============================================================================
-- Window update, the same rules as the frame protocol model
-- ============================================================================

procedure clear_slot(var slot: slot_r);
begin
  slot.count := 0;
  slot.rx_valid := false;
  for u: unit_t do
    slot.parity[u] := false;
  endfor;
  undefine slot.rx_tag;
  undefine slot.owner;
end;

procedure clear_word(var word: word_r);
begin
  word.base_valid := false;
  undefine word.base;
  for s: slot_t do
    clear_slot(word.slots[s]);
  endfor;
end;

procedure retire_slot(c: context_t; var word: word_r; s: slot_t);
var owner: tag_t;
begin
  if word.slots[s].count != CHECKED & word.slots[s].count > 0 then
    owner := word.slots[s].owner;
    assert history[c][owner].damaged | held_has_piece(c, owner)
      "a frame that could still complete was retired incomplete";
    assert history[c][owner].incomplete = 0 & history[c][owner].checked = 0
      "a frame retired twice or retired after its check";
    history[c][owner].incomplete := 1;
    history[c][owner].damaged := true;
  endif;
  clear_slot(word.slots[s]);
end;

procedure advance(c: context_t; var word: word_r; new_base: frame_t);
var steps: frame_t;
begin
  steps := distance(new_base, word.base);
  if steps >= WINDOW then
    for s: slot_t do
      retire_slot(c, word, s);
    endfor;
  else
    for k: slot_t do
      if k < steps then
        retire_slot(c, word, slot_of((word.base + k) % MODULUS));
      endif;
    endfor;
  endif;
  word.base := new_base;
end;

procedure try_check(var word: word_r; s: slot_t; var result: result_r);
begin
  if word.slots[s].count = OPU_UNITS & word.slots[s].rx_valid then
    for u: unit_t do
      assert word.slots[s].parity[u] "check on a parity that misses a byte";
    endfor;
    assert word.slots[s].rx_tag = word.slots[s].owner "check against another frame's BIP-8";
    assert result.checks < 2 "more than two checks from one cell";
    result.check_owner[result.checks] := word.slots[s].owner;
    result.checks := result.checks + 1;
    word.slots[s].count := CHECKED;
  endif;
end;

procedure add_bytes(var word: word_r; cell: cell_r; abs: absolute_t; frame: frame_t);
var s: slot_t;
begin
  s := slot_of(frame);
  assert word.slots[s].count != CHECKED "bytes for a frame already checked";
  if isundefined(word.slots[s].owner) then
    word.slots[s].owner := abs;
  endif;
  assert word.slots[s].owner = abs "bytes of two frames in one slot";
  for q := cell.start to cell.start + CELL_LEN - 1 do
    if frame_of(q) = abs & unit_of(q) != FOREIGN then
      assert word.slots[s].count < OPU_UNITS "frame longer than 15,240 bytes";
      word.slots[s].count := word.slots[s].count + 1;
      word.slots[s].parity[unit_of(q)] := !word.slots[s].parity[unit_of(q)];
    endif;
  endfor;
end;

procedure update(c: context_t; var word: word_r; cell: cell_r; from_held: boolean;
                 var result: result_r);
var abs: absolute_t;
    f: frame_t;
    top: frame_t;
    next: boolean;
    d: frame_t;
    target: frame_t;
    s: slot_t;
begin
  abs := frame_of(cell.start);
  f := wire_frame(abs, cell.offset);
  next := frame_of(cell.start + CELL_LEN - 1) != abs;
  if next then
    top := (f + 1) % MODULUS;
  else
    top := f;
  endif;
  result.checks := 0;

  -- place the cell
  if !word.base_valid then
    clear_word(word);
    word.base_valid := true;
    word.base := (top + MODULUS - (WINDOW - 1)) % MODULUS;
  else
    d := distance(f, word.base);
    if d >= MODULUS - WINDOW then
      assert from_held "an in-order cell dropped as late";
      damage_pieces(c, cell);
      return;
    elsif d >= HALF then
      for k: slot_t do
        retire_slot(c, word, k);
      endfor;
      word.base := (top + MODULUS - (WINDOW - 1)) % MODULUS;
    elsif distance(top, word.base) >= WINDOW then
      advance(c, word, (top + MODULUS - (WINDOW - 1)) % MODULUS);
    endif;
  endif;

  -- OPU bytes of frame f and f+1
  if units_in(cell.start, abs) > 0 then
    add_bytes(word, cell, abs, f);
  endif;
  if next then
    if units_in(cell.start, abs + 1) > 0 then
      add_bytes(word, cell, abs + 1, top);
    endif;
  endif;

  -- received BIP-8 of frame f - 2
  if carries_bip(cell.start) then
    target := (f + MODULUS - 2) % MODULUS;
    if distance(target, word.base) < WINDOW then
      s := slot_of(target);
      assert word.slots[s].count != CHECKED "BIP-8 for a frame already checked";
      assert !word.slots[s].rx_valid "second BIP-8 for one frame";
      word.slots[s].rx_valid := true;
      word.slots[s].rx_tag := bip_tag(cell.start, cell.epoch_first);
      try_check(word, s, result);
    else
      mark_damaged(c, bip_tag(cell.start, cell.epoch_first));
    endif;
  endif;

  -- closes, older frame first
  try_check(word, slot_of(f), result);
  if next then
    try_check(word, slot_of(top), result);
  endif;
  cover result.checks = 2 "two checks from one cell";
end;

-- ============================================================================
-- Word comparison
-- ============================================================================

function same_slot(a: slot_r; b: slot_r): boolean;
begin
  if a.count != b.count | a.rx_valid != b.rx_valid then
    return false;
  endif;
  for u: unit_t do
    if a.parity[u] != b.parity[u] then
      return false;
    endif;
  endfor;
  if a.rx_valid & a.rx_tag != b.rx_tag then
    return false;
  endif;
  if isundefined(a.owner) != isundefined(b.owner) then
    return false;
  endif;
  return isundefined(a.owner) | a.owner = b.owner;
end;

-- A word without base_valid stands for an empty window, whatever its slots hold.
function same_word(a: word_r; b: word_r): boolean;
begin
  if a.base_valid != b.base_valid then
    return false;
  endif;
  if !a.base_valid then
    return true;
  endif;
  if a.base != b.base then
    return false;
  endif;
  for s: slot_t do
    if !same_slot(a.slots[s], b.slots[s]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Fabric
-- ============================================================================

function sender_done(c: context_t): boolean;
begin
  if c = 0 then
    return sender[c].position + CELL_LEN > STREAM_END;
  else
    return sender[c].position + CELL_LEN > SHORT_END;
  endif;
end;

function next_cell(c: context_t): cell_r;
var cell: cell_r;
begin
  cell.start := sender[c].position;
  cell.offset := sender[c].offset;
  cell.epoch_first := sender[c].epoch_first;
  return cell;
end;

-- A held cell may be overtaken by cells up to 2 x WINDOW - 1 frames newer.
function in_tolerance(): boolean;
var top: frame_t;
    oldest: frame_t;
begin
  if !held_valid then
    return true;
  endif;
  top := wire_frame(frame_of(sender[0].position + CELL_LEN - 1), sender[0].offset);
  oldest := wire_frame(frame_of(held.start), held.offset);
  return distance(top, oldest) <= 2 * WINDOW - 1;
end;

function input_allowed(input: input_t): boolean;
begin
  switch input
  case IDLE:      return true;
  case DELIVER_0: return !sender_done(0) & in_tolerance();
  case RELEASE_0: return held_valid;
  case DELIVER_1: return !sender_done(1);
  endswitch;
end;

procedure step(c: context_t);
begin
  sender[c].position := sender[c].position + CELL_LEN;
  sender[c].sent_any := true;
end;

procedure idle_stage(var stage: stage_r);
begin
  stage.valid := false;
  undefine stage.context;
  undefine stage.cell;
  undefine stage.from_held;
  undefine stage.read_slots;
end;

procedure idle_result(var result: result_r);
begin
  result.valid := false;
  undefine result.context;
  undefine result.word;
  undefine result.bypass_ok;
  undefine result.write_ok;
  undefine result.checks;
  undefine result.check_owner;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The youngest result of the context wins. Without one, base_valid and the
-- base come from their registers in the update cycle and the slots from the
-- regfile read.
function selected_word(c: context_t; read_slots: slots_r): word_r;
var word: word_r;
begin
  if stage4.valid & stage4.bypass_ok & stage4.context = c then
    return stage4.word;
  endif;
  if age2.valid & age2.bypass_ok & age2.context = c then
    return age2.word;
  endif;
  if age3.valid & age3.bypass_ok & age3.context = c then
    cover true "update from the oldest bypass entry";
    return age3.word;
  endif;
  word.base_valid := base_valid[c];
  if base_valid[c] then
    word.base := base[c];
    word.slots := read_slots;
  else
    clear_word(word);
  endif;
  return word;
end;

procedure clock_edge(input: input_t; provision: boolean; clear_context: context_t);
var wire: stage_r;
    computed: result_r;
    word: word_r;
    read: slots_r;
begin
  -- stage 5 reports the checks
  if stage4.valid then
    for k := 0 to 1 do
      if k < stage4.checks then
        assert history[stage4.context][stage4.check_owner[k]].checked = 0 "frame checked twice";
        history[stage4.context][stage4.check_owner[k]].checked := 1;
      endif;
    endfor;
  endif;

  -- update of the stage-3 cell
  idle_result(computed);
  if stage3.valid then
    word := selected_word(stage3.context, stage3.read_slots);
    assert same_word(word, reference[stage3.context]) "update from a stale or foreign word";
    computed.valid := true;
    computed.context := stage3.context;
    computed.bypass_ok := true;
    computed.write_ok := true;
    undefine computed.check_owner;
    update(stage3.context, word, stage3.cell, stage3.from_held, computed);
    computed.word := word;
    reference[stage3.context] := word;
  endif;

  -- fabric cell for stage 1
  idle_stage(wire);
  switch input
  case DELIVER_0, DELIVER_1:
    wire.valid := true;
    wire.context := (input = DELIVER_0 ? 0 : 1);
    wire.cell := next_cell(wire.context);
    wire.from_held := false;
    step(wire.context);
  case RELEASE_0:
    wire.valid := true;
    wire.context := 0;
    wire.cell := held;
    wire.from_held := true;
    held_valid := false;
    undefine held;
  else
  endswitch;

  -- read at this edge returns the word before this edge's write
  if stage1.valid then
    read := regfile[stage1.context];
    cover stage4.valid & stage4.context = stage1.context "read and write of one word at one edge";
  endif;

  -- write from stage 4
  if stage4.valid then
    regfile[stage4.context] := stage4.word.slots;
    if stage4.word.base_valid then
      base[stage4.context] := stage4.word.base;
    endif;
    if stage4.write_ok then
      base_valid[stage4.context] := stage4.word.base_valid;
    endif;
  endif;

  -- shift
  age3 := age2;
  age2 := stage4;
  stage4 := computed;
  stage3 := stage2;
  stage2 := stage1;
  if stage1.valid then
    stage2.read_slots := read;
  endif;
  stage1 := wire;

  -- Provisioning clear. The result computed in this cycle came from the old
  -- window, so it may neither be bypassed nor set base_valid again.
  if provision then
    clears_left := 0;
    base_valid[clear_context] := false;
    if age2.valid & age2.context = clear_context then
      age2.bypass_ok := false;
    endif;
    if age3.valid & age3.context = clear_context then
      age3.bypass_ok := false;
    endif;
    if stage4.valid & stage4.context = clear_context then
      stage4.bypass_ok := false;
      stage4.write_ok := false;
    endif;
    clear_word(reference[clear_context]);
    for k: absolute_t do
      if k <= frame_of(sender[clear_context].position) then
        history[clear_context][k].checked := 0;
        history[clear_context][k].incomplete := 0;
        history[clear_context][k].damaged := true;
      endif;
    endfor;
    if clear_context = 0 & held_valid then
      damage_pieces(0, held);
    endif;
  endif;

  if age3.valid & !age3.bypass_ok then
    cover true "bypass entry cleared";
  endif;
end;

ruleset input: input_t; provision: boolean; clear_context: context_t do
  rule "clock edge"
    input_allowed(input) & (provision ? clears_left > 0 : clear_context = 0)
  ==>
  begin
    clock_edge(input, provision, clear_context);
  end;
end;

-- The fabric holds a cell of context 0 back or loses it. Neither takes a cycle.
rule "hold next cell back"
  !sender_done(0) & holds_left > 0
==>
begin
  holds_left := 0;
  held_valid := true;
  held := next_cell(0);
  step(0);
end;

rule "lose next cell"
  !sender_done(0) & in_tolerance() & losses_left > 0
==>
begin
  losses_left := 0;
  damage_pieces(0, next_cell(0));
  step(0);
end;

-- The source restarts at the next frame boundary with its frame number moved by
-- jump. Jumps of 3 and 4 advance the window, and a jump of 12 frames back
-- restarts it.
ruleset jump: jump_t do
  rule "frame number jump"
    !sender_done(0) & sender[0].sent_any & jumps_left > 0
    & (jump = 3 | jump = 4 | jump = 20)
  ==>
  var last: absolute_t;
  begin
    jumps_left := 0;
    last := frame_of(sender[0].position - 1);
    mark_damaged(0, last);
    if last >= sender[0].epoch_first + 1 then
      mark_damaged(0, last - 1);
    endif;
    if last >= sender[0].epoch_first + 2
       & sender[0].position <= last * POSITIONS + CARRIER_POS then
      mark_damaged(0, last - 2);
    endif;
    if last + 1 < FRAMES then
      mark_damaged(0, last + 1);
    endif;
    if last + 2 < FRAMES then
      sender[0].epoch_first := last + 2;
      sender[0].offset := (sender[0].offset + jump + MODULUS - 2) % MODULUS;
      sender[0].position := (last + 2) * POSITIONS;
    else
      sender[0].position := STREAM_END;
    endif;
  end;
end;

-- ============================================================================
-- Start states
-- ============================================================================

-- Each run holds one cell back and adds one of a lost cell, a frame number
-- jump or a provisioning clear. Context 0 starts at a frame boundary, or one
-- byte into the frame in the run with a lost cell. Context 1 starts in mid-frame. Both first frame numbers lie
-- more than half the modulus from 0, and context 0 wraps after three frames.
ruleset phase0: 0..1; disturbance: 0..2 do
  startstate "start"
  begin
    assume phase0 = 0 | disturbance = 0;
    holds_left := 1;
    losses_left := (disturbance = 0 ? 1 : 0);
    jumps_left := (disturbance = 1 ? 1 : 0);
    clears_left := (disturbance = 2 ? 1 : 0);
    held_valid := false;
    undefine held;
    idle_stage(stage1);
    idle_stage(stage2);
    idle_stage(stage3);
    idle_result(stage4);
    idle_result(age2);
    idle_result(age3);
    for c: context_t do
      base_valid[c] := false;
      undefine base[c];
      for s: slot_t do
        clear_slot(regfile[c][s]);
      endfor;
      clear_word(reference[c]);
      for k: absolute_t do
        history[c][k].checked := 0;
        history[c][k].incomplete := 0;
        history[c][k].damaged := false;
      endfor;
      sender[c].epoch_first := 0;
      sender[c].sent_any := false;
    endfor;
    sender[0].position := phase0;
    sender[0].offset := MODULUS - 3;
    sender[1].position := 3;
    sender[1].offset := HALF + 3;
    history[1][0].damaged := true;
    if phase0 >= 1 then
      history[0][0].damaged := true;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function drained(): boolean;
begin
  return sender_done(0) & sender_done(1) & !held_valid
         & !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid;
end;

invariant "complete frames are checked"
  drained() ->
  forall c: context_t do
    forall k: absolute_t do
      (k + 2 < FRAMES
       & (k + 2) * POSITIONS + CARRIER_POS < sender[c].position
       & !history[c][k].damaged)
      -> history[c][k].checked = 1
    end
  end;
