-- Resequencer slot protocol, two carriers and a four-slot window

const
  CARRIERS: 2;
  SLOTS: 4;
  SEQS: 12;
  HALF: 6;
  LINES: 2;
  CREDITS: 2;

  -- Rules that the checks depend on. Each broken run clears one of them
  -- and must fail.
  TIMEOUT_SUPPRESSION: true;
  OVERRUN_SUPPRESSION: true;
  RESYNC_QUIET: true;
  WINDOW_RECOVERY: true;
  OVERRUN_LIMIT: true;
  PASSED_FLAG: true;
  DESCRIPTOR_ARBITER: true;
  RESTART_PASSES_OPEN: true;
  BUSY_SLOT: true;

type
  carrier_t: scalarset(CARRIERS);
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  line_t: 0..LINES-1;
  lines_t: 0..LINES;
  flight_t: 0..CREDITS-1;
  count_t: 0..CREDITS;

  phase_t: enum { idle, waiting, writing };
  hold_t: enum { empty, pending, setting };

  packer_t: record
    phase: phase_t;
    seq: seq_t;
    lines: lines_t;
    passed: boolean;
    hold: hold_t;
    hold_seq: seq_t;
    hold_passed: boolean;
  end;

  slot_state_t: enum { free, owned, held, in_flight };

var
  expected: seq_t;
  present: array [slot_t] of boolean;
  flight: array [flight_t] of seq_t;
  flight_count: count_t;
  desc_busy: boolean;
  desc_slot: slot_t;
  desc_collision: boolean;
  packer: array [carrier_t] of packer_t;

  -- ghost state for the checks
  slot_state: array [slot_t] of slot_state_t;
  owner: array [slot_t] of carrier_t;
  bank: array [slot_t] of array [line_t] of seq_t;
  descriptor: array [slot_t] of seq_t;

-- Serial arithmetic

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function behind(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= HALF;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function oldest(): seq_t;
begin
  if flight_count > 0 then
    return flight[0];
  end;
  return expected;
end;

function occupancy(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if present[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Slot holders

function holds(c: carrier_t; s: slot_t): boolean;
begin
  return (packer[c].phase = writing & slot_of(packer[c].seq) = s)
       | (packer[c].hold != empty & slot_of(packer[c].hold_seq) = s);
end;

-- Holders that give up their slot without a presence bit
function holds_passed(c: carrier_t; s: slot_t): boolean;
begin
  return (packer[c].phase = writing & packer[c].passed & slot_of(packer[c].seq) = s)
       | (packer[c].hold = pending & packer[c].hold_passed & slot_of(packer[c].hold_seq) = s);
end;

function busy(s: slot_t): boolean;
begin
  return !present[s]
       & (exists d: carrier_t do holds(d, s) endexists)
       & forall d: carrier_t do holds(d, s) -> holds_passed(d, s) endforall;
end;

-- The fragment at expected is complete in a descriptor register or its
-- presence bit is on the way.
function complete_at_pointer(): boolean;
begin
  return exists c: carrier_t do
           packer[c].hold != empty & packer[c].hold_seq = expected
         endexists;
end;

function any_open(): boolean;
begin
  return exists c: carrier_t do
           packer[c].phase = writing | packer[c].hold != empty
         endexists;
end;

function ahead_of_window(c: carrier_t): boolean;
begin
  return packer[c].phase = waiting
       & !behind(packer[c].seq, expected)
       & distance(packer[c].seq, oldest()) >= SLOTS;
end;

function any_ahead(): boolean;
begin
  return exists c: carrier_t do ahead_of_window(c) endexists;
end;

-- Free a slot and forget its contents

procedure free_slot(s: slot_t);
begin
  slot_state[s] := free;
  undefine owner[s];
  undefine bank[s];
  undefine descriptor[s];
end;

-- Every advance marks the open and complete fragments that it passes. The
-- grant uses the mark only with PASSED_FLAG, but the checks always see it.
procedure advance(target: seq_t);
begin
  assert distance(target, expected) > 0 & distance(target, expected) < HALF
    "expected moves backward";
  for c: carrier_t do
    if ahead_of_window(c) then
      assert !behind(packer[c].seq, target) "fragment ahead of the window passed";
    end;
    if packer[c].phase = writing & distance(packer[c].seq, expected) < distance(target, expected) then
      packer[c].passed := true;
    end;
    if packer[c].hold != empty & distance(packer[c].hold_seq, expected) < distance(target, expected) then
      packer[c].hold_passed := true;
    end;
  end;
  expected := target;
end;

startstate "reset"
begin
  expected := 0;
  for s: slot_t do
    present[s] := false;
    slot_state[s] := free;
    undefine owner[s];
    undefine bank[s];
    undefine descriptor[s];
  end;
  undefine flight;
  flight_count := 0;
  desc_busy := false;
  undefine desc_slot;
  desc_collision := false;
  for c: carrier_t do
    packer[c].phase := idle;
    undefine packer[c].seq;
    packer[c].lines := 0;
    packer[c].passed := false;
    packer[c].hold := empty;
    undefine packer[c].hold_seq;
    packer[c].hold_passed := false;
  end;
end;

-- Carriers

-- A fragment behind expected is dropped late at once and changes nothing,
-- so only sequence numbers that are not behind are offered.
ruleset c: carrier_t; s: seq_t do
  rule "fragment arrives"
    packer[c].phase = idle & !behind(s, expected)
  ==>
  begin
    packer[c].phase := waiting;
    packer[c].seq := s;
  end;
end;

ruleset c: carrier_t do

  -- A first line whose slot only a passed holder keeps gets no answer and
  -- waits, because that holder frees the slot without setting its bit.
  rule "first line"
    packer[c].phase = waiting & !ahead_of_window(c)
    & !(BUSY_SLOT & !behind(packer[c].seq, expected) & busy(slot_of(packer[c].seq)))
  ==>
  var s: slot_t;
  begin
    s := slot_of(packer[c].seq);
    if behind(packer[c].seq, expected) then
      packer[c].phase := idle;
      undefine packer[c].seq;
    elsif present[s] | exists d: carrier_t do holds(d, s) endexists then
      assert !busy(s) "fragment dropped as a duplicate of a passed fragment";
      packer[c].phase := idle;
      undefine packer[c].seq;
    else
      assert slot_state[s] = free "slot taken before its egress read";
      slot_state[s] := owned;
      owner[s] := c;
      bank[s][0] := packer[c].seq;
      packer[c].phase := writing;
      packer[c].lines := 1;
    end;
  end;

  -- A passed open fragment writes no further line.
  rule "next line"
    packer[c].phase = writing & packer[c].lines < LINES & !packer[c].passed
  ==>
  var s: slot_t;
  begin
    s := slot_of(packer[c].seq);
    assert slot_state[s] = owned & owner[s] = c "line written to a slot the carrier does not own";
    bank[s][packer[c].lines] := packer[c].seq;
    packer[c].lines := packer[c].lines + 1;
  end;

  rule "last line into descriptor register"
    packer[c].phase = writing & packer[c].lines = LINES & packer[c].hold = empty
  ==>
  begin
    packer[c].hold := pending;
    packer[c].hold_seq := packer[c].seq;
    packer[c].hold_passed := packer[c].passed;
    packer[c].phase := idle;
    undefine packer[c].seq;
    packer[c].lines := 0;
    packer[c].passed := false;
  end;

  -- The release read owns the descriptor macro in its cycle. Without the
  -- arbiter the write goes ahead and the read returns a corrupted word.
  rule "descriptor write granted"
    packer[c].hold = pending
    & (!DESCRIPTOR_ARBITER | !desc_busy | desc_slot % 2 != slot_of(packer[c].hold_seq) % 2)
  ==>
  var s: slot_t;
  begin
    s := slot_of(packer[c].hold_seq);
    if desc_busy & desc_slot % 2 = s % 2 then
      desc_collision := true;
    end;
    descriptor[s] := packer[c].hold_seq;
    if (PASSED_FLAG & packer[c].hold_passed) | behind(packer[c].hold_seq, expected) then
      free_slot(s);
      packer[c].hold := empty;
      undefine packer[c].hold_seq;
      packer[c].hold_passed := false;
    else
      packer[c].hold := setting;
    end;
  end;

  rule "presence bit set"
    packer[c].hold = setting
  ==>
  var s: slot_t;
  begin
    s := slot_of(packer[c].hold_seq);
    assert !present[s] "presence bit set twice";
    assert !packer[c].hold_passed "presence bit set for a passed fragment";
    assert slot_state[s] = owned & owner[s] = c "presence bit set by a carrier that does not own the slot";
    present[s] := true;
    slot_state[s] := held;
    undefine owner[s];
    packer[c].hold := empty;
    undefine packer[c].hold_seq;
  end;

  -- The packer of a passed open fragment discards the rest of it and frees
  -- the slot. The fragment may still complete first and reach the
  -- descriptor register with its mark.
  rule "passed fragment discarded"
    packer[c].phase = writing & packer[c].passed
  ==>
  begin
    free_slot(slot_of(packer[c].seq));
    packer[c].phase := idle;
    undefine packer[c].seq;
    packer[c].lines := 0;
    packer[c].passed := false;
  end;

  -- A flush of a waiting first line is left out, because it would rescue
  -- every stuck state and hide a deadlock.
  rule "flush aborts open fragment"
    packer[c].phase = writing
  ==>
  begin
    free_slot(slot_of(packer[c].seq));
    packer[c].phase := idle;
    undefine packer[c].seq;
    packer[c].lines := 0;
    packer[c].passed := false;
  end;

end;

-- Resequencer

rule "release"
  present[slot_of(expected)] & !desc_busy & flight_count < CREDITS
==>
var s: slot_t;
begin
  s := slot_of(expected);
  assert slot_state[s] = held "release of a slot that holds no complete fragment";
  flight[flight_count] := expected;
  flight_count := flight_count + 1;
  present[s] := false;
  slot_state[s] := in_flight;
  desc_busy := true;
  desc_slot := s;
  advance(next(expected));
end;

rule "descriptor out"
  desc_busy
==>
begin
  assert !desc_collision "descriptor read collided with a write";
  assert descriptor[desc_slot] = flight[flight_count - 1]
    "descriptor belongs to another fragment";
  desc_busy := false;
  undefine desc_slot;
end;

rule "timeout skip"
  !present[slot_of(expected)] & occupancy() > 0
  & (!TIMEOUT_SUPPRESSION | !complete_at_pointer())
==>
begin
  advance(next(expected));
end;

rule "window overrun skip"
  WINDOW_RECOVERY & any_ahead() & !present[slot_of(expected)]
  & (!OVERRUN_LIMIT | distance(expected, oldest()) < SLOTS)
  & (!OVERRUN_SUPPRESSION | !complete_at_pointer())
==>
begin
  advance(next(expected));
end;

rule "resynchronize"
  WINDOW_RECOVERY & any_ahead() & occupancy() = 0 & flight_count = 0 & !desc_busy
  & (!RESYNC_QUIET | !any_open())
==>
var target: seq_t;
var best: 0..HALF;
begin
  best := HALF;
  for c: carrier_t do
    if ahead_of_window(c) & distance(packer[c].seq, expected) < best then
      best := distance(packer[c].seq, expected);
      target := packer[c].seq;
    end;
  end;
  advance(target);
end;

-- After a long fade every arrival looks late. With nothing held, in flight,
-- in a descriptor register or on its way to the bitmap, a late fragment may
-- restart the pointer at its own number, and every open fragment is passed.
-- No other carrier waits here, since a fragment that waits across the restart
-- only meets the rules that any new arrival meets.
ruleset c: carrier_t; s: seq_t do
  rule "late restart"
    packer[c].phase = idle & behind(s, expected) & occupancy() = 0 & flight_count = 0 & !desc_busy
    & forall d: carrier_t do packer[d].hold = empty & (d = c | packer[d].phase != waiting) endforall
  ==>
  begin
    for d: carrier_t do
      if RESTART_PASSES_OPEN & packer[d].phase = writing then
        packer[d].passed := true;
      end;
    end;
    expected := s;
    packer[c].phase := waiting;
    packer[c].seq := s;
  end;
end;

-- Egress

rule "egress reads oldest slot"
  flight_count > 0 & !desc_busy
==>
var s: slot_t;
begin
  s := slot_of(flight[0]);
  assert slot_state[s] = in_flight "egress read of a slot that was not released";
  for l: line_t do
    assert bank[s][l] = flight[0] "egress read returns another fragment";
  end;
  free_slot(s);
  if flight_count = 2 then
    flight[0] := flight[1];
  end;
  undefine flight[flight_count - 1];
  flight_count := flight_count - 1;
end;

-- Ownership

invariant "one writer per slot"
  forall s: slot_t do
    forall c: carrier_t do
      forall d: carrier_t do
        (holds(c, s) & holds(d, s)) -> c = d
      endforall
    endforall
  endforall;

invariant "presence bit only on a held slot"
  forall s: slot_t do
    present[s] -> slot_state[s] = held
  endforall;

invariant "held fragment not behind expected"
  forall s: slot_t do
    slot_state[s] = held -> !behind(bank[s][0], expected)
  endforall;

invariant "expected within one window of oldest"
  distance(expected, oldest()) <= SLOTS;

-- Progress

liveness "buffer drains"
  occupancy() = 0 & flight_count = 0 & !desc_busy
  & forall c: carrier_t do packer[c].phase = idle & packer[c].hold = empty endforall;
