-- ============================================================================
-- oht_frame_protocol.m  Cell and frame protocol of the context window
-- ============================================================================

-- A frame is scaled down to 7 byte positions and a cell to 3 positions, so
-- cells fall on every phase of the frame and some touch two frames. Position 0
-- stands for the overhead at the start of row 1, position 3 for the BIP-8 byte
-- of row 3 column 11, and the other five positions are OPU bytes. Parity is a
-- set of OPU positions, so a byte counted twice or into the wrong frame shows.
-- Frame numbers wrap at 32 instead of 2^16.

const
  CONTEXTS:     2;
  WINDOW:       4;
  MODULUS:      32;
  HALF:         16;
  POSITIONS:    7;
  CELL_LEN:     3;
  CARRIER_POS:  3;
  OPU_UNITS:    5;
  FRAMES:       7;
  STREAM_END:   49;
  SHORT_END:    28;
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

  slot_r: record
    count:    count_t;
    parity:   array [unit_t] of boolean;
    rx_valid: boolean;
    rx_tag:   tag_t;
    owner:    tag_t;
  end;

  engine_r: record
    base_valid: boolean;
    base:       frame_t;
    head:       slot_t;
    slots:      array [slot_t] of slot_r;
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

var
  sender:      array [context_t] of sender_r;
  held_valid:  array [context_t] of boolean;
  held:        array [context_t] of cell_r;
  engine:      array [context_t] of engine_r;
  history:     array [context_t] of array [absolute_t] of frame_record_r;
  losses_left: 0..1;
  jumps_left:  0..1;

-- ============================================================================
-- Cell geometry
-- ============================================================================

function unit_of(position: position_t): tag_t;
var offset: 0..POSITIONS-1;
begin
  offset := position % POSITIONS;
  if offset = 0 | offset = CARRIER_POS then
    return FOREIGN;
  elsif offset < CARRIER_POS then
    return offset - 1;
  else
    return offset - 2;
  endif;
end;

function frame_of(position: position_t): absolute_t;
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

function cell_has_piece(start: position_t; epoch_first: absolute_t; frame: absolute_t): boolean;
begin
  if units_in(start, frame) > 0 then
    return true;
  endif;
  return carries_bip(start) & bip_tag(start, epoch_first) = frame;
end;

function held_has_piece(c: context_t; frame: absolute_t): boolean;
begin
  return held_valid[c] & cell_has_piece(held[c].start, held[c].epoch_first, frame);
end;

function wire_frame(abs: absolute_t; offset: frame_t): frame_t;
begin
  return (abs + offset) % MODULUS;
end;

function distance(frame: frame_t; base: frame_t): frame_t;
begin
  return (frame + MODULUS - base) % MODULUS;
end;

-- The slot is counted from the head, the slot of the base frame. At a window
-- of 4 the head is always base mod 4, which gives the slot frame mod 4.
function slot_of(c: context_t; frame: frame_t): slot_t;
begin
  return (engine[c].head + distance(frame, engine[c].base)) % WINDOW;
end;

-- ============================================================================
-- Frame history kept beside the engine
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
-- Window engine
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

procedure retire_slot(c: context_t; s: slot_t);
var owner: tag_t;
begin
  if engine[c].slots[s].count != CHECKED & engine[c].slots[s].count > 0 then
    owner := engine[c].slots[s].owner;
    assert !isundefined(owner) "slot with bytes but no frame";
    assert history[c][owner].damaged | held_has_piece(c, owner)
      "a frame that could still complete was retired incomplete";
    assert history[c][owner].incomplete = 0 & history[c][owner].checked = 0
      "a frame retired twice or retired after its check";
    history[c][owner].incomplete := 1;
    cover true "incomplete frame retired";
    history[c][owner].damaged := true;
  endif;
  clear_slot(engine[c].slots[s]);
end;

-- Move the base forward to new_base, retiring the frames that leave.
procedure advance(c: context_t; new_base: frame_t);
var steps: frame_t;
begin
  steps := distance(new_base, engine[c].base);
  if steps >= WINDOW then
    for s: slot_t do
      retire_slot(c, s);
    endfor;
  else
    for k: slot_t do
      if k < steps then
        retire_slot(c, slot_of(c, (engine[c].base + k) % MODULUS));
      endif;
    endfor;
  endif;
  engine[c].head := (engine[c].head + steps) % WINDOW;
  engine[c].base := new_base;
end;

procedure try_check(c: context_t; s: slot_t; var checks: 0..3);
var owner: tag_t;
begin
  if engine[c].slots[s].count = OPU_UNITS & engine[c].slots[s].rx_valid then
    owner := engine[c].slots[s].owner;
    for u: unit_t do
      assert engine[c].slots[s].parity[u] "check on a parity that misses a byte";
    endfor;
    assert engine[c].slots[s].rx_tag = owner "check against another frame's BIP-8";
    assert history[c][owner].checked = 0 & history[c][owner].incomplete = 0
      "frame checked twice";
    history[c][owner].checked := 1;
    engine[c].slots[s].count := CHECKED;
    checks := checks + 1;
    cover c = 1 "check on context 1";
  endif;
end;

procedure add_bytes(c: context_t; cell: cell_r; abs: absolute_t; frame: frame_t);
var s: slot_t;
begin
  s := slot_of(c, frame);
  assert engine[c].slots[s].count != CHECKED "bytes for a frame already checked";
  if isundefined(engine[c].slots[s].owner) then
    engine[c].slots[s].owner := abs;
  endif;
  assert engine[c].slots[s].owner = abs "bytes of two frames in one slot";
  for q := cell.start to cell.start + CELL_LEN - 1 do
    if frame_of(q) = abs & unit_of(q) != FOREIGN then
      assert engine[c].slots[s].count < OPU_UNITS "frame longer than 15,240 bytes";
      engine[c].slots[s].count := engine[c].slots[s].count + 1;
      engine[c].slots[s].parity[unit_of(q)] := !engine[c].slots[s].parity[unit_of(q)];
    endif;
  endfor;
end;

procedure receive(c: context_t; cell: cell_r; from_held: boolean);
var abs: absolute_t;
    f: frame_t;
    top: frame_t;
    next: boolean;
    d: frame_t;
    target: frame_t;
    s: slot_t;
    checks: 0..3;
begin
  abs := frame_of(cell.start);
  f := wire_frame(abs, cell.offset);
  next := frame_of(cell.start + CELL_LEN - 1) != abs;
  if next then
    top := (f + 1) % MODULUS;
  else
    top := f;
  endif;
  checks := 0;

  -- place the cell
  if !engine[c].base_valid then
    engine[c].base_valid := true;
    engine[c].base := (top + MODULUS - (WINDOW - 1)) % MODULUS;
    engine[c].head := engine[c].base % WINDOW;
  else
    d := distance(f, engine[c].base);
    if d >= MODULUS - WINDOW then
      assert from_held "an in-order cell dropped as late";
      cover true "late cell dropped";
      damage_pieces(c, cell);
      return;
    elsif d >= HALF then
      cover true "window restarted";
      if cell.epoch_first != sender[c].epoch_first then
        for k: slot_t do
          mark_damaged(c, engine[c].slots[k].owner);
        endfor;
      endif;
      for k: slot_t do
        retire_slot(c, k);
      endfor;
      engine[c].base := (top + MODULUS - (WINDOW - 1)) % MODULUS;
      engine[c].head := engine[c].base % WINDOW;
    elsif distance(top, engine[c].base) >= WINDOW then
      advance(c, (top + MODULUS - (WINDOW - 1)) % MODULUS);
    endif;
  endif;

  -- OPU bytes of frame f and f+1
  if units_in(cell.start, abs) > 0 then
    add_bytes(c, cell, abs, f);
  endif;
  if next & abs + 1 < FRAMES then
    if units_in(cell.start, abs + 1) > 0 then
      add_bytes(c, cell, abs + 1, top);
    endif;
  endif;

  -- received BIP-8 of frame f - 2
  if carries_bip(cell.start) then
    target := (f + MODULUS - 2) % MODULUS;
    if distance(target, engine[c].base) < WINDOW then
      s := slot_of(c, target);
      assert engine[c].slots[s].count != CHECKED "BIP-8 for a frame already checked";
      assert !engine[c].slots[s].rx_valid "second BIP-8 for one frame";
      engine[c].slots[s].rx_valid := true;
      engine[c].slots[s].rx_tag := bip_tag(cell.start, cell.epoch_first);
      try_check(c, s, checks);
    else
      cover true "received BIP-8 discarded";
      mark_damaged(c, bip_tag(cell.start, cell.epoch_first));
    endif;
  endif;

  -- closes, older frame first
  try_check(c, slot_of(c, f), checks);
  if next then
    try_check(c, slot_of(c, top), checks);
  endif;
  assert checks <= 2 "more than two checks from one cell";
  cover checks = 2 "two checks from one cell";
end;

-- ============================================================================
-- Sender and fabric
-- ============================================================================

-- Context 1 carries a short clean stream beside the disturbed context 0.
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
-- Older cells restart the window, and their frames are retired a second time.
function in_tolerance(c: context_t): boolean;
var top: frame_t;
    oldest: frame_t;
begin
  if !held_valid[c] then
    return true;
  endif;
  top := wire_frame(frame_of(sender[c].position + CELL_LEN - 1), sender[c].offset);
  oldest := wire_frame(frame_of(held[c].start), held[c].offset);
  return distance(top, oldest) <= 2 * WINDOW - 1;
end;

procedure step(c: context_t);
begin
  sender[c].position := sender[c].position + CELL_LEN;
  sender[c].sent_any := true;
end;

ruleset c: context_t do

  rule "deliver next cell"
    !sender_done(c) & in_tolerance(c)
  ==>
  begin
    receive(c, next_cell(c), false);
    step(c);
  end;

  rule "hold next cell back"
    c = 0 & !sender_done(c) & !held_valid[c]
  ==>
  begin
    held_valid[c] := true;
    held[c] := next_cell(c);
    step(c);
  end;

  rule "release held cell"
    held_valid[c]
  ==>
  var cell: cell_r;
  begin
    cell := held[c];
    held_valid[c] := false;
    undefine held[c];
    receive(c, cell, true);
  end;

  rule "lose next cell"
    c = 0 & !sender_done(c) & in_tolerance(c) & losses_left > 0
  ==>
  begin
    losses_left := 0;
    damage_pieces(c, next_cell(c));
    step(c);
  end;

  -- The source restarts at the next frame boundary with its frame number moved by
  -- jump. The two frames before the cut wait for a BIP-8 that never comes. Jumps
  -- of 3 and 4 advance the window, and a jump of 12 frames back restarts it.
  ruleset jump: jump_t do
    rule "frame number jump"
      c = 0 & !sender_done(c) & sender[c].sent_any & jumps_left > 0
      & (jump = 3 | jump = 4 | jump = 20)
    ==>
    var last: absolute_t;
    begin
      jumps_left := 0;
      last := frame_of(sender[c].position - 1);
      mark_damaged(c, last);
      if last >= sender[c].epoch_first + 1 then
        mark_damaged(c, last - 1);
      endif;
      if last >= sender[c].epoch_first + 2
         & sender[c].position <= last * POSITIONS + CARRIER_POS then
        mark_damaged(c, last - 2);
      endif;
      if last + 1 < FRAMES then
        mark_damaged(c, last + 1);
      endif;
      if last + 2 < FRAMES then
        sender[c].epoch_first := last + 2;
        sender[c].offset := (sender[c].offset + jump + MODULUS - 2) % MODULUS;
        sender[c].position := (last + 2) * POSITIONS;
      else
        sender[c].position := STREAM_END;
      endif;
    end;
  end;

end;

function quiescent(): boolean;
begin
  for c: context_t do
    if !sender_done(c) | held_valid[c] then
      return false;
    endif;
  endfor;
  return true;
end;

rule "all cells delivered"
  quiescent()
==>
begin
end;

-- ============================================================================
-- Start states
-- ============================================================================

-- Context 0 starts at any phase of its first frame, context 1 in mid-frame.
-- The first frame number is either just below the wrap or more than half the
-- modulus away from 0.
ruleset phase0: 0..POSITIONS-1; high0: boolean; high1: boolean do
  startstate "start"
  begin
    losses_left := 1;
    jumps_left := 1;
    for c: context_t do
      held_valid[c] := false;
      undefine held[c];
      engine[c].base_valid := false;
      undefine engine[c].base;
      undefine engine[c].head;
      for s: slot_t do
        clear_slot(engine[c].slots[s]);
      endfor;
      for k: absolute_t do
        history[c][k].checked := 0;
        history[c][k].incomplete := 0;
        history[c][k].damaged := false;
      endfor;
      sender[c].epoch_first := 0;
      sender[c].sent_any := false;
    endfor;
    sender[0].position := phase0;
    sender[1].position := 2;
    sender[0].offset := (high0 ? HALF + 2 : MODULUS - 2);
    sender[1].offset := (high1 ? HALF + 2 : MODULUS - 2);
    if phase0 >= 2 then
      history[0][0].damaged := true;
    endif;
    history[1][0].damaged := true;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every frame that received all its bytes and its BIP-8, with nothing lost,
-- late or cut, has been checked once.
invariant "complete frames are checked"
  quiescent() ->
  forall c: context_t do
    forall k: absolute_t do
      (k + 2 < FRAMES
       & (k + 2) * POSITIONS + CARRIER_POS < sender[c].position
       & !history[c][k].damaged)
      -> history[c][k].checked = 1
    end
  end;

invariant "each frame counted once"
  forall c: context_t do
    forall k: absolute_t do
      history[c][k].checked + history[c][k].incomplete <= 1
    end
  end;
