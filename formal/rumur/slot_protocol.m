-- SIZES
-- One time step stands for about 110 us. A position stays open for CLOSE steps
-- after it ends, and its slot is free a step before the position SLOTS later
-- starts. This is the scaled form of 220 us against 2048 positions of 200 ns.
const
  LANES : 2;
  FAULTY : 0;          -- the lane whose link can fail, and the only one with events
  SLOTS : 2;           -- stands for 2048
  SEQUENCES : 8;       -- stands for 2^16
  DWELL : 3;
  LATE : 1;            -- lateness limit, 200 us
  BOUND : 1;           -- closure bound L
  CLOSE : LATE + BOUND;
  HOLD : CLOSE + DWELL;
  MARGIN : 1;          -- relock window margin, 640 ticks
  TIMES : SEQUENCES * DWELL;
  OLDEST : LATE + 2;   -- oldest event seen at the pins
  EVENTS : 1;          -- passing events per position and lane
  DEPTH : 1;           -- rx to bank FIFO, open block included
  RECORDS : 2;         -- merge input FIFOs

type
  Lane : 0..LANES-1;
  Slot : 0..SLOTS-1;
  Sequence : 0..SEQUENCES-1;
  Time : 0..TIMES-1;
  Age : -(TIMES/2)..TIMES/2-1;
  EventAge : 0..OLDEST;
  Count : 0..EVENTS;
  LinkState : enum { Up, Failing, Down, Dead };
  Verdict : enum { Closed, Overrun, Bin };

  Event : record
    sequence : Sequence;
    late : boolean;        -- marked too late by rx
    committed : boolean;   -- its block has passed the CRC check
    old : boolean;         -- arrived before the last time step
  end;

  EventFifo : record
    count : 0..DEPTH;
    entries : array [0..DEPTH-1] of Event;
  end;

  Link : record
    state : LinkState;
    block_old : boolean;   -- open block started before the last time step
    fail_old : boolean;    -- failing since before the last time step
    late_sent : boolean;   -- a too-late event came in this time step
    faulted : boolean;     -- a block or the link failed in this time step
  end;

  Window : record
    valid : boolean;
    first : Time;
    last : Time;
  end;

  Bank : record
    pointer : Sequence;    -- oldest unretired sequence number
    slots : array [Slot] of Count;
    retire_valid : boolean;
    retire_sequence : Sequence;
  end;

  Tally : record
    sequence : Sequence;
    count : Count;
  end;

  TallyFifo : record
    count : 0..RECORDS;
    entries : array [0..RECORDS-1] of Tally;
  end;

  Position : record
    sequence : Sequence;
    incomplete : array [Lane] of boolean;
  end;

  PositionFifo : record
    count : 0..RECORDS;
    entries : array [0..RECORDS-1] of Position;
  end;

-- STATE
var
  now : Time;
  elapsed : EventAge;          -- time steps since start, saturating
  retire_next : Sequence;      -- scan unit
  taint : array [Lane] of Window;

  link : array [Lane] of Link;
  fifo : array [Lane] of EventFifo;
  bank : array [Lane] of Bank;

  records : array [Lane] of TallyFifo;
  positions : PositionFifo;
  merge_next : Sequence;

  -- ghosts
  sent : array [Lane] of array [Sequence] of Count;     -- passing events not dropped
  lost : array [Lane] of array [Sequence] of boolean;   -- a passing event was dropped
  owner : array [Lane] of array [Slot] of Sequence;

-- TIME
function age(time : Time) : Age;
var
  difference : Time;
begin
  difference := (now + TIMES - time) % TIMES;
  if difference >= TIMES / 2 then
    return difference - TIMES;
  end;
  return difference;
end;

function earlier(time : Time; steps : 0..TIMES-1) : Time;
begin
  return (time + TIMES - steps) % TIMES;
end;

function position_end(sequence : Sequence) : Time;
begin
  return ((sequence + 1) * DWELL) % TIMES;
end;

function position_at(event_age : EventAge) : Sequence;
begin
  return earlier(now, event_age) / DWELL;
end;

function current_position() : Sequence;
begin
  return now / DWELL;
end;

function sequence_distance(sequence : Sequence; base : Sequence) : Sequence;
begin
  return (sequence + SEQUENCES - base) % SEQUENCES;
end;

-- SCAN UNIT
function due() : boolean;
begin
  return age(position_end(retire_next)) >= CLOSE;
end;

-- Span [end - DWELL, end) meets [first, last].
function meets(window : Window; end_time : Time) : boolean;
begin
  return window.valid
       & age(window.first) > age(end_time)
       & age(window.last) <= age(end_time) + DWELL;
end;

procedure report(k : Lane; first : Time; last : Time);
begin
  if !taint[k].valid then
    taint[k].valid := true;
    taint[k].first := first;
    taint[k].last := last;
  else
    -- list full, merge into the newest entry
    if age(first) > age(taint[k].first) then
      taint[k].first := first;
    end;
    if age(last) < age(taint[k].last) then
      taint[k].last := last;
    end;

    -- A merged window would otherwise grow for as long as blocks keep
    -- failing, until its start wraps. Nothing retired from now on ends
    -- before now - HOLD, so an older start flags nothing more.
    if age(taint[k].first) > HOLD then
      taint[k].first := earlier(now, HOLD);
    end;
  end;
end;

-- BANK
function verdict(k : Lane; sequence : Sequence) : Verdict;
var
  distance : Sequence;
begin
  distance := sequence_distance(sequence, bank[k].pointer);
  if distance >= SEQUENCES / 2 then
    return Closed;
  elsif distance >= SLOTS then
    return Overrun;
  end;
  return Bin;
end;

procedure bin(k : Lane; sequence : Sequence);
var
  slot : Slot;
begin
  slot := sequence % SLOTS;
  assert owner[k][slot] = sequence "event binned into a slot its sequence number does not own";
  assert sequence_distance(current_position(), sequence) < SEQUENCES / 2
    "event binned for a position not yet opened";
  assert bank[k].slots[slot] < EVENTS "slot holds more events than were sent";
  bank[k].slots[slot] := bank[k].slots[slot] + 1;
end;

-- FIFOS
procedure pop_event(k : Lane);
var
  index : 0..DEPTH;
begin
  index := 1;
  while index < DEPTH do
    fifo[k].entries[index - 1] := fifo[k].entries[index];
    index := index + 1;
  end;
  undefine fifo[k].entries[DEPTH - 1];
  fifo[k].count := fifo[k].count - 1;
end;

-- The open block sits behind the committed words.
function open_block(k : Lane) : boolean;
begin
  return fifo[k].count > 0 & !fifo[k].entries[fifo[k].count - 1].committed;
end;

procedure drop_block(k : Lane);
var
  event : Event;
begin
  while open_block(k) do
    event := fifo[k].entries[fifo[k].count - 1];
    if !event.late then
      sent[k][event.sequence] := sent[k][event.sequence] - 1;
      lost[k][event.sequence] := true;
    end;
    undefine fifo[k].entries[fifo[k].count - 1];
    fifo[k].count := fifo[k].count - 1;
  end;
end;

function old_event(k : Lane) : boolean;
begin
  return exists index : 0..DEPTH-1 do
    index < fifo[k].count & fifo[k].entries[index].old
  end;
end;

function merge_ready() : boolean;
begin
  return positions.count > 0 & forall k : Lane do records[k].count > 0 end;
end;

-- START
startstate "reset"
var
  sequence : Sequence;
  slot : Slot;
begin
  now := 0;
  elapsed := 0;
  retire_next := 0;
  merge_next := 0;
  undefine positions;
  positions.count := 0;
  for k : Lane do
    undefine taint[k];
    taint[k].valid := false;
    link[k].state := Up;
    link[k].block_old := false;
    undefine link[k].fail_old;
    link[k].late_sent := false;
    link[k].faulted := false;
    undefine fifo[k];
    fifo[k].count := 0;
    bank[k].pointer := 0;
    for slot : Slot do
      bank[k].slots[slot] := 0;
      owner[k][slot] := slot;
    end;
    bank[k].retire_valid := false;
    undefine bank[k].retire_sequence;
    undefine records[k];
    records[k].count := 0;
    for sequence : Sequence do
      sent[k][sequence] := 0;
      lost[k][sequence] := false;
    end;
  end;
end;

-- TIME BASE
-- Time moves on only when every bound that the closure rule relies on has
-- been met: retires that are due have been sent and taken, passing events
-- reach the bank within BOUND of reaching the pins, blocks close and faults
-- are detected within BOUND, and the merge keeps up. Lane actions that could
-- repeat without time passing are allowed once per time step, so a state in
-- which time can no longer move ends in a deadlock and is reported.
rule "time step"
  !due()
  & !merge_ready()
  & forall k : Lane do
      !bank[k].retire_valid
      & !old_event(k)
      & !((link[k].state = Up | link[k].state = Failing) & link[k].block_old)
      & !(link[k].state = Failing & link[k].fail_old)
    end
==>
var
  index : 0..DEPTH-1;
begin
  now := (now + 1) % TIMES;
  if elapsed < OLDEST then
    elapsed := elapsed + 1;
  end;
  for k : Lane do
    for index := 0 to DEPTH - 1 do
      if index < fifo[k].count then
        fifo[k].entries[index].old := true;
      end;
    end;
    if k = FAULTY & (link[k].state = Up | link[k].state = Failing) then
      link[k].block_old := true;
    end;
    if link[k].state = Failing then
      link[k].fail_old := true;
    end;
    link[k].late_sent := false;
    link[k].faulted := false;
    if taint[k].valid & age(taint[k].last) > HOLD then
      undefine taint[k];
      taint[k].valid := false;
    end;
  end;
end;

-- SCAN UNIT
rule "retire"
  due()
==>
var
  position : Position;
begin
  position.sequence := retire_next;
  for k : Lane do
    assert !bank[k].retire_valid "retire sent while the bank holds one";
    bank[k].retire_valid := true;
    bank[k].retire_sequence := retire_next;
    position.incomplete[k] := link[k].state = Down | link[k].state = Dead
                              | meets(taint[k], position_end(retire_next));
  end;
  assert positions.count < RECORDS "position sent to a full merge FIFO";
  positions.entries[positions.count] := position;
  positions.count := positions.count + 1;
  retire_next := (retire_next + 1) % SEQUENCES;
end;

ruleset k : Lane do

  -- DETECTOR LINK
  -- Only the faulty lane carries events. The other lane still takes every
  -- retire and sends an empty record, which is all that the merge needs of
  -- it, and events on both lanes took the model past its time limit.
  ruleset event_age : EventAge do
    rule "event reaches the pins"
      k = FAULTY
      & link[k].state = Up
      & fifo[k].count < DEPTH
      & event_age <= elapsed
      & (event_age > LATE & !link[k].late_sent
         | event_age <= LATE & sent[k][position_at(event_age)] < EVENTS)
    ==>
    var
      event : Event;
    begin
      event.sequence := position_at(event_age);
      event.late := event_age > LATE;
      event.committed := k != FAULTY;
      event.old := false;
      if event.late then
        link[k].late_sent := true;
      else
        sent[k][event.sequence] := sent[k][event.sequence] + 1;
      end;
      fifo[k].entries[fifo[k].count] := event;
      fifo[k].count := fifo[k].count + 1;
    end;

    rule "event lost on a failed link"
      link[k].state != Up
      & event_age <= LATE
      & event_age <= elapsed
      & !lost[k][position_at(event_age)]
    ==>
    begin
      lost[k][position_at(event_age)] := true;
    end;
  end;

  rule "block passes"
    k = FAULTY & link[k].state = Up & (link[k].block_old | open_block(k))
  ==>
  var
    index : 0..DEPTH-1;
  begin
    for index := 0 to DEPTH - 1 do
      if index < fifo[k].count then
        fifo[k].entries[index].committed := true;
      end;
    end;
    link[k].block_old := false;
  end;

  rule "block fails"
    k = FAULTY & link[k].state = Up & !link[k].faulted & (link[k].block_old | open_block(k))
  ==>
  var
    first_word : Time;
  begin
    if link[k].block_old then
      first_word := earlier(now, 1);
    else
      first_word := now;
    end;
    drop_block(k);
    report(k, earlier(first_word, LATE), now);
    link[k].block_old := false;
    link[k].faulted := true;
  end;

  rule "link fails"
    k = FAULTY & link[k].state = Up & !link[k].faulted
  ==>
  begin
    link[k].state := Failing;
    link[k].fail_old := false;
    link[k].faulted := true;
  end;

  rule "link declared down"
    link[k].state = Failing
  ==>
  begin
    drop_block(k);
    report(k, earlier(now, CLOSE), now);
    link[k].state := Down;
    undefine link[k].block_old;
    undefine link[k].fail_old;
  end;

  rule "link locks again"
    link[k].state = Down
  ==>
  begin
    report(k, earlier(now, CLOSE + MARGIN), now);
    link[k].state := Up;
    link[k].block_old := false;
  end;

  rule "link stays down for good"
    link[k].state = Down
  ==>
  begin
    link[k].state := Dead;
  end;

  -- LANE AND BANK
  -- A retire has priority, so events wait while one is pending.
  rule "bank takes a retire"
    bank[k].retire_valid
  ==>
  var
    sequence : Sequence;
    slot : Slot;
    tally : Tally;
  begin
    sequence := bank[k].retire_sequence;
    slot := sequence % SLOTS;
    assert sequence = bank[k].pointer "retire out of order";
    assert bank[k].slots[slot] = sent[k][sequence] "retired record differs from the events sent";
    tally.sequence := sequence;
    tally.count := bank[k].slots[slot];
    assert records[k].count < RECORDS "record sent to a full merge FIFO";
    records[k].entries[records[k].count] := tally;
    records[k].count := records[k].count + 1;
    bank[k].slots[slot] := 0;
    bank[k].pointer := (sequence + 1) % SEQUENCES;
    owner[k][slot] := (sequence + SLOTS) % SEQUENCES;
    bank[k].retire_valid := false;
    undefine bank[k].retire_sequence;
  end;

  rule "bank takes an event"
    !bank[k].retire_valid & fifo[k].count > 0 & fifo[k].entries[0].committed
  ==>
  var
    event : Event;
  begin
    event := fifo[k].entries[0];
    pop_event(k);
    if !event.late then
      assert verdict(k, event.sequence) = Bin "passing event found its slot closed or taken";
      bin(k, event.sequence);
    end;
  end;

  -- Events that reach the bank after closure, or for sequence + SLOTS while
  -- the old owner is open, are counted and dropped.
  ruleset sequence : Sequence do
    rule "bank takes a stray event"
      k = FAULTY
      & !bank[k].retire_valid
      & (sequence_distance(sequence, bank[k].pointer) = SEQUENCES - 1
         | sequence_distance(sequence, bank[k].pointer) = SLOTS)
    ==>
    begin
      if verdict(k, sequence) = Bin then
        bin(k, sequence);
      end;
    end;
  end;

end;

-- MERGE
rule "merge"
  merge_ready()
==>
var
  position : Position;
  incomplete : boolean;
  index : 0..RECORDS-1;
begin
  position := positions.entries[0];
  assert position.sequence = merge_next "merge out of order";
  incomplete := false;
  for k : Lane do
    assert records[k].entries[0].sequence = position.sequence "record for another sequence number";
    assert !lost[k][position.sequence] | position.incomplete[k] "lane lost an event and was not flagged";
    incomplete := incomplete | position.incomplete[k];
  end;
  assert !(exists k : Lane do lost[k][position.sequence] end) | incomplete
    "result with lost events not flagged";

  for k : Lane do
    sent[k][position.sequence] := 0;
    lost[k][position.sequence] := false;
    for index := 0 to RECORDS - 2 do
      records[k].entries[index] := records[k].entries[index + 1];
    end;
    undefine records[k].entries[RECORDS - 1];
    records[k].count := records[k].count - 1;
  end;
  for index := 0 to RECORDS - 2 do
    positions.entries[index] := positions.entries[index + 1];
  end;
  undefine positions.entries[RECORDS - 1];
  positions.count := positions.count - 1;
  merge_next := (merge_next + 1) % SEQUENCES;
end;

-- PROPERTIES
invariant "record FIFOs in step"
  forall k : Lane do
    forall index : 0..RECORDS-1 do
      index >= records[k].count
      | records[k].entries[index].sequence = (merge_next + index) % SEQUENCES
    end
  end;


-- COVERAGE
cover "lost event flagged"
  positions.count > 0
  & lost[FAULTY][positions.entries[0].sequence]
  & positions.entries[0].incomplete[FAULTY];

cover "position retired while the link is down for good"
  positions.count > 0 & link[FAULTY].state = Dead & positions.entries[0].incomplete[FAULTY];

cover "too-late event for a retired position at the bank"
  exists k : Lane do
    fifo[k].count > 0 & fifo[k].entries[0].late & verdict(k, fifo[k].entries[0].sequence) = Closed
  end;

cover "merged window" taint[FAULTY].valid & age(taint[FAULTY].first) - age(taint[FAULTY].last) > CLOSE + MARGIN;

cover "both slots of a bank hold events"
  exists k : Lane do bank[k].slots[0] > 0 & bank[k].slots[1] > 0 end;

cover "record waits for the other bank" records[0].count != records[1].count;
