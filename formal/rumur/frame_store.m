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

type
  Frame : scalarset(2);      -- stands for 2^16, one table entry for all
  RequestId : scalarset(2);  -- ghost, tells a request from the one before
  Position : 0..POSITIONS-1;
  Bound : 0..POSITIONS;
  Writer : 0..WRITES;
  Answer : enum { None, Accepted, Refused, Busy };
  ReaderPhase : enum { Settling, Listening, Deciding, Answering };
  EthPhase : enum { Free, Waiting, Releasing, Restarting };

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
  phase : ReaderPhase;
  held : Request;
  held_id : RequestId;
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
  answer_seen : Answer;
  answer_seen_id : RequestId;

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
  phase := Settling;
  undefine held;
  undefine held_id;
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
    answer_seen := None;
    undefine answer_seen_id;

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

-- The request fields keep their values, as the registers do.
rule "Ethernet reset"
  eth_resets > 0
==>
begin
  eth_resets := eth_resets - 1;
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
    request.frame := f;
    request.first := p;
    request.count := n;
    request_id := i;
    level := true;
    eth := Waiting;
  end;
end;

rule "request level crosses"
  level_seen != level
==>
begin
  level_seen := level;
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

rule "request side takes the answer"
  eth = Waiting & answer_seen != None
==>
begin
  assert answer_seen_id = request_id "an answer taken for another request";
  undefine request;
  level := false;
  eth := Releasing;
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

-- READER
-- After an SDRAM reset the reader waits 15 sdram_clk cycles before it looks
-- at the level. The wait is taken to outlast the fall of an answer cleared
-- by the reset at the request side and the level that falls when the request
-- side takes that answer.
rule "reader wait ends"
  phase = Settling & answer_seen = None & level_seen = level
==>
begin
  phase := Listening;
end;

rule "reader takes a request"
  phase = Listening & level_seen
==>
begin
  if running then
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

rule "reader decides"
  phase = Deciding
==>
var
  s : Segment;
begin
  answer := decide(held);
  answer_id := held_id;
  phase := Answering;

  if answer = Accepted then
    assert !running "a request accepted while a resend runs";
    s := newest(held.frame);
    running := true;
    reading := true;
    resend.frame := held.frame;
    resend.next := s.start + held.first - s.first;
    resend.remaining := held.count;
    resend.drain := held.first;
    resend.stop := held.first + held.count;
    resend.cut := false;
    resend.opened := false;
  end;
  undefine held;
  undefine held_id;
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

cover "resend runs on after an Ethernet reset" running & resend.opened & eth_resets = 0 & !view_valid;

cover "resend stopped by an SDRAM reset" stopped;
