-- SIZES
-- The writer position counts from zero after each SDRAM reset and stops at
-- WRITES, so it never wraps here. Resets and writes are limited so that a
-- state in which the request path hangs has no way out and is reported as a
-- deadlock.
const
  RING : 2;            -- stands for 2^21 results
  POSITIONS : 2;       -- stands for 2^20 positions
  WRITES : 4;          -- results written after each SDRAM reset
  SDRAM_RESETS : 2;
  ETH_RESETS : 2;
  JUDGE_WAIT : 3;      -- sdram_clk cycles counted between the fall and the toggle read

type
  Frame : scalarset(2);      -- stands for 2^16, one table entry for all
  RequestId : scalarset(2);  -- ghost, tells a request from the one before
  Position : 0..POSITIONS-1;
  Bound : 0..POSITIONS;
  Writer : 0..WRITES;
  Answer : enum { None, Accepted, Refused, Busy };
  ReaderPhase : enum { Settling, Listening, Deciding, Answering, Pending, Judging };
  EthPhase : enum { Free, Waiting, Owed, Releasing, Restarting };
  JudgeWait : 0..JUDGE_WAIT;

  Tag : record
    frame : Frame;
    position : Position;
  end;

  Segment : record
    valid : boolean;
    frame : Frame;
    first : Position;
    start : Writer;      -- writer position of its first result
    length : 1..POSITIONS;
  end;

  Request : record
    frame : Frame;
    first : Position;
    count : Bound;
  end;

  Resend : record
    frame : Frame;
    next : Writer;       -- writer position of the next read
    remaining : Bound;
    drain : Bound;       -- position of the next item
    stop : Bound;        -- ghost, first + count
    cut : boolean;
    opened : boolean;    -- ghost, an item has been handed on
    dropped : boolean;   -- ghost, its request was dropped by an Ethernet reset
  end;

  Item : record
    valid : boolean;
    last : boolean;      -- end marker
    opening : boolean;   -- ghost, first item of its resend
    cut : boolean;
    frame : Frame;
    position : Bound;
    data : Tag;
    stop : Bound;        -- ghost, end of the requested range
  end;

-- STATE
var
  -- environment
  sdram_resets : 0..SDRAM_RESETS;
  eth_resets : 0..ETH_RESETS;

  -- writer, sdram_clk
  ready : boolean;
  w : Writer;                -- writes issued
  memory : array [0..RING-1] of Tag;
  segment : Segment;
  frame_table : Segment;

  -- reader, sdram_clk
  level_seen : boolean;
  toggle_seen : boolean;
  toggle_fresh : boolean;    -- the toggle flipped since the last sdram_clk edge
  phase : ReaderPhase;
  held : Request;
  held_id : RequestId;
  commit_before : boolean;   -- toggle seen at the decision
  judge_wait : JudgeWait;
  answer : Answer;
  answer_id : RequestId;
  running : boolean;
  reading : boolean;
  resend : Resend;
  buffered : boolean;
  buffer : Tag;

  -- item crossing
  crossing : Item;

  -- request side, eth_clk
  eth : EthPhase;
  request : Request;
  request_id : RequestId;
  level : boolean;
  toggle : boolean;          -- commit toggle, kept over an Ethernet reset
  answer_seen : Answer;
  answer_seen_id : RequestId;
  reset_notice : boolean;    -- the request side has yet to see the SDRAM reset

  -- ghosts of each request identity since it was last issued
  reply_left : array [RequestId] of boolean;
  dropped : array [RequestId] of boolean;

  -- host view of the resend on the wire
  view_valid : boolean;
  view_ended : boolean;
  view_next : Bound;
  stopped : boolean;         -- ghost, an SDRAM reset met a running resend

-- DECISION
function newest(f : Frame) : Segment;
begin
  if segment.valid & segment.frame = f then
    return segment;
  end;
  return frame_table;
end;

function found(f : Frame) : boolean;
begin
  return (segment.valid & segment.frame = f) | (frame_table.valid & frame_table.frame = f);
end;

function decide(r : Request) : Answer;
var
  s : Segment;
begin
  if !found(r.frame) | r.count = 0 | r.first + r.count > POSITIONS then
    return Refused;
  end;
  s := newest(r.frame);
  if r.first < s.first | r.first + r.count > s.first + s.length then
    return Refused;
  end;
  assert s.start + r.first - s.first <= w "a decision against a segment beyond the writer";
  if w - (s.start + r.first - s.first) > RING then
    return Refused;
  end;
  return Accepted;
end;

-- The store index of writer position r holds r until the write of r + RING
-- is issued. Reads and writes leave the controller in order.
function overtaken() : boolean;
begin
  return w - resend.next > RING;
end;

-- SYNCHRONIZERS
-- Each synchronizer is one stage here. The level takes a change at the next
-- sdram_clk edge. The toggle may miss a flip made since the last edge, as a
-- metastable flop can, and takes it one edge later, so the toggle can arrive
-- one cycle after a level fall launched at the same eth_clk edge. The
-- latency of both is left to the waits that are conditions of rules.
function level_settled() : boolean;
begin
  return level_seen = level;
end;

function toggle_settled() : boolean;
begin
  return toggle_seen = toggle & !toggle_fresh;
end;

procedure flip_toggle();
begin
  toggle := !toggle;
  toggle_fresh := true;
end;

-- CLEARING
procedure drop_crossing();
begin
  undefine crossing;
  crossing.valid := false;
end;

procedure forget_view();
begin
  view_valid := false;
  view_ended := false;
  undefine view_next;
end;

procedure forget_segments();
begin
  undefine segment;
  segment.valid := false;
  undefine frame_table;
  frame_table.valid := false;
end;

procedure clear_store();
begin
  ready := false;
  w := 0;
  undefine memory;

  level_seen := false;
  toggle_seen := false;
  toggle_fresh := false;
  phase := Settling;
  undefine held;
  undefine held_id;
  undefine commit_before;
  undefine judge_wait;
  answer := None;
  undefine answer_id;
  running := false;
  reading := false;
  undefine resend;
  buffered := false;
  undefine buffer;
end;

ruleset i : RequestId do
  startstate "power-up"
    sdram_resets := SDRAM_RESETS;
    eth_resets := ETH_RESETS;
    clear_store();
    forget_segments();
    drop_crossing();

    eth := Free;
    undefine request;
    request_id := i;
    level := false;
    toggle := false;
    answer_seen := None;
    undefine answer_seen_id;
    reset_notice := false;
    undefine reply_left;
    undefine dropped;

    forget_view();
    stopped := false;
  end;
end;

-- RESETS
-- An SDRAM reset is taken whole, and the power-up sequence that follows it
-- is a rule of its own.
rule "SDRAM reset"
  sdram_resets > 0
==>
begin
  sdram_resets := sdram_resets - 1;
  stopped := running;
  reset_notice := true;
  clear_store();
  forget_segments();
  drop_crossing();
  forget_view();
end;

rule "power-up sequence ends"
  !ready
==>
begin
  ready := true;
  stopped := false;
end;

-- The request fields keep their values, as the registers do, and so does
-- the commit toggle, which has no reset.
rule "Ethernet reset"
  eth_resets > 0
==>
begin
  eth_resets := eth_resets - 1;
  if eth = Waiting | eth = Owed then
    dropped[request_id] := true;
  end;
  eth := Restarting;
  level := false;
  answer_seen := None;
  undefine answer_seen_id;
  drop_crossing();
  forget_view();
end;

-- WRITER
-- No write is issued while a request is decided.
ruleset f : Frame; p : Position do
  rule "write issued"
    ready & w < WRITES & phase != Deciding
  ==>
  begin
    memory[w % RING].frame := f;
    memory[w % RING].position := p;

    if segment.valid & segment.frame = f & segment.first + segment.length = p then
      segment.length := segment.length + 1;
    else
      if segment.valid then
        frame_table := segment;
      end;
      segment.valid := true;
      segment.frame := f;
      segment.first := p;
      segment.start := w;
      segment.length := 1;
    end;

    w := w + 1;
  end;
end;

-- REQUEST SIDE
ruleset i : RequestId; f : Frame; p : Position; n : 1..POSITIONS do
  rule "host asks for a resend"
    eth = Free & i != request_id
  ==>
  begin
    if !((phase = Pending | phase = Judging) & held_id = request_id) then
      undefine reply_left[request_id];
      undefine dropped[request_id];
    end;
    request.frame := f;
    request.first := p;
    request.count := n;
    request_id := i;
    reply_left[i] := false;
    dropped[i] := false;
    level := true;
    eth := Waiting;
  end;
end;

rule "answer crosses"
  answer_seen != answer
  | (answer != None & answer_seen != None & answer_seen_id != answer_id)
==>
begin
  answer_seen := answer;
  if answer = None then
    undefine answer_seen_id;
  else
    answer_seen_id := answer_id;
  end;
end;

-- An accepted request keeps its level and fields until its reply leaves.
rule "request side takes the answer"
  eth = Waiting & answer_seen != None
==>
begin
  assert answer_seen_id = request_id "an answer taken for another request";
  if answer_seen = Accepted then
    eth := Owed;
  else
    undefine request;
    undefine reply_left[request_id];
    undefine dropped[request_id];
    level := false;
    eth := Releasing;
  end;
end;

-- The toggle flips and the level falls at the edge that registers the
-- reply's last FCS byte. A level already dropped by an SDRAM reset leaves
-- the toggle alone.
rule "accepted reply leaves"
  eth = Owed
==>
begin
  if level then
    flip_toggle();
  end;
  level := false;
  reply_left[request_id] := true;
  undefine request;
  eth := Releasing;
end;

-- The store's alive level falls during its reset. An accepted request whose
-- reply waits drops its level then, so the store does not decide it again.
-- The reset lasts about 18 sdram_clk cycles, longer than an answer that
-- it cleared takes to fall at the request side, so a request that takes
-- such an answer as accepted still sees alive low.
rule "request side sees the SDRAM reset"
  reset_notice & !(eth = Waiting & answer_seen != None)
==>
begin
  reset_notice := false;
  if eth = Owed then
    level := false;
  end;
end;

rule "request side free again"
  eth = Releasing & answer_seen = None
==>
begin
  eth := Free;
end;

-- After its own reset the request side waits 16 eth_clk cycles and then for
-- the answer lines to read zero. The wait is taken to outlast a decision
-- already started, the fall of the level at the reader and the fall of its
-- answer.
rule "request side restarts"
  eth = Restarting & phase = Listening & !level_seen & answer_seen = None
==>
begin
  undefine request;
  eth := Free;
end;

-- SDRAM_CLK EDGE
-- The reader's commit phase and both synchronizers move at sdram_clk edges
-- only, so that the toggle read can be placed in cycles after the fall.
-- Every other rule of the reader is untimed and sees the synchronizer
-- outputs as they stand.
procedure judge();
begin
  if toggle_seen != commit_before then
    assert !dropped[held_id] "a request dropped by an Ethernet reset runs";
    assert reply_left[held_id] "a resend runs before its reply has left";
    running := true;
    reading := true;
    resend.dropped := dropped[held_id];
  else
    assert !reply_left[held_id] "a resend dropped after its reply has left";
    assert dropped[held_id] "an accepted request dropped without an Ethernet reset";
    undefine resend;
  end;
  if held_id != request_id then
    undefine reply_left[held_id];
    undefine dropped[held_id];
  end;
  undefine held_id;
  undefine commit_before;
  undefine judge_wait;
  phase := Listening;
end;

function moving() : boolean;
begin
  return !level_settled() | !toggle_settled()
    | phase = Judging | (phase = Pending & !level_seen);
end;

ruleset toggle_late : boolean do
  rule "sdram_clk edge"
    moving() & (toggle_fresh | !toggle_late)
  ==>
  begin
    if phase = Pending & !level_seen then
      answer := None;
      undefine answer_id;
      phase := Judging;
      judge_wait := JUDGE_WAIT;
    elsif phase = Judging then
      if judge_wait = 0 then
        judge();
      else
        judge_wait := judge_wait - 1;
      end;
    end;

    level_seen := level;
    if !toggle_late then
      toggle_seen := toggle;
    end;
    toggle_fresh := false;
  end;
end;

-- READER
-- After an SDRAM reset the reader waits 15 sdram_clk cycles before it looks
-- at the level. The wait is taken to outlast the fall of an answer cleared
-- by the reset at the request side, the fall of the alive level there, the
-- level that falls after either, and both synchronizers.
rule "reader wait ends"
  phase = Settling & answer_seen = None & !reset_notice
  & level_settled() & toggle_settled()
==>
begin
  phase := Listening;
end;

rule "reader takes a request"
  phase = Listening & level_seen
==>
begin
  if running then
    assert !resend.dropped "a request answered busy behind a dropped request";
    answer := Busy;
    answer_id := request_id;
    phase := Answering;
  elsif !ready then
    answer := Refused;
    answer_id := request_id;
    phase := Answering;
  else
    held := request;
    held_id := request_id;
    phase := Deciding;
  end;
end;

-- An accepted request waits for the fall of its level before it runs.
rule "reader decides"
  phase = Deciding
==>
var
  s : Segment;
begin
  answer := decide(held);
  answer_id := held_id;

  if answer = Accepted then
    assert !running "a request accepted while a resend runs";
    s := newest(held.frame);
    commit_before := toggle_seen;
    phase := Pending;
    resend.frame := held.frame;
    resend.next := s.start + held.first - s.first;
    resend.remaining := held.count;
    resend.drain := held.first;
    resend.stop := held.first + held.count;
    resend.cut := false;
    resend.opened := false;
  else
    undefine held_id;
    phase := Answering;
  end;
  undefine held;
end;

rule "reader withdraws its answer"
  phase = Answering & !level_seen
==>
begin
  answer := None;
  undefine answer_id;
  phase := Listening;
end;

rule "reader issues a read"
  running & reading & !buffered
==>
begin
  if overtaken() then
    resend.cut := true;
    reading := false;
    undefine resend.next;
    undefine resend.remaining;
  else
    assert resend.next < w "a read beyond the writer";
    buffer := memory[resend.next % RING];
    buffered := true;
    resend.next := resend.next + 1;
    resend.remaining := resend.remaining - 1;
    if resend.remaining = 0 then
      reading := false;
      undefine resend.next;
      undefine resend.remaining;
    end;
  end;
end;

rule "reader hands on a result"
  buffered & !crossing.valid
==>
begin
  crossing.valid := true;
  crossing.last := false;
  crossing.opening := !resend.opened;
  crossing.cut := false;
  crossing.frame := resend.frame;
  crossing.position := resend.drain;
  crossing.data := buffer;
  crossing.stop := resend.stop;
  resend.opened := true;
  resend.drain := resend.drain + 1;
  buffered := false;
  undefine buffer;
end;

rule "reader hands on the end marker"
  running & !reading & !buffered & !crossing.valid
==>
begin
  crossing.valid := true;
  crossing.last := true;
  crossing.opening := !resend.opened;
  crossing.cut := resend.cut;
  crossing.frame := resend.frame;
  crossing.position := resend.drain;
  undefine crossing.data;
  crossing.stop := resend.stop;
  running := false;
  undefine resend;
end;

-- HOST
-- A reset forgets the view, because the host sees a gap there. Otherwise a
-- resend's items follow each other without a gap and end with the marker,
-- and the next resend starts after it.
rule "item leaves in a packet"
  crossing.valid
==>
begin
  if crossing.opening then
    assert !view_valid | view_ended "a resend lost its end marker";
  elsif view_valid then
    assert !view_ended "an item after the end marker";
    assert crossing.position = view_next "resent results out of order";
  end;

  if crossing.last then
    assert crossing.cut | crossing.position = crossing.stop
      "a resend ended short without its cut flag";
    assert !crossing.cut | crossing.position < crossing.stop
      "a complete resend flagged as cut";
    view_ended := true;
    undefine view_next;
  else
    assert crossing.position < crossing.stop "a resent result outside the requested range";
    assert crossing.data.frame = crossing.frame & crossing.data.position = crossing.position
      "a resent result is not the one written at its position";
    view_ended := false;
    view_next := crossing.position + 1;
  end;
  view_valid := true;

  drop_crossing();
end;

-- COVERAGE
cover "resend cut by the writer" crossing.valid & crossing.last & crossing.cut;

cover "request answered busy" answer = Busy;

cover "request refused during the power-up sequence" answer = Refused & !ready;

cover "resend of the table entry accepted"
  running & !(segment.valid & segment.frame = resend.frame);

cover "request accepted while the last end marker waits"
  running & !resend.opened & crossing.valid & crossing.last;

cover "request decided after an Ethernet reset" phase = Answering & eth = Restarting;

cover "accepted request decided after an Ethernet reset" phase = Pending & eth = Restarting;

cover "dropped request judged" phase = Judging & dropped[held_id];

cover "level fall seen before the toggle flip"
  phase = Pending & !level_seen & toggle_seen = commit_before & reply_left[held_id];

cover "reply leaves after an SDRAM reset dropped its level" eth = Owed & !level & !running;

cover "next request raised while a request is judged" phase = Judging & eth = Waiting;

cover "resend runs on after an Ethernet reset" running & resend.opened & eth_resets = 0 & !view_valid;

cover "resend stopped by an SDRAM reset" stopped;
