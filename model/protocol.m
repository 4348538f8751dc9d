const
  -- FIXES (set one to false to see the fault it prevents)
  FIX_DRAIN_IDLE: true;      -- a configuration packet waits for every slice to be idle
  FIX_DRAIN_LINK: true;      -- ... and for the beat between the top and the slice
  FIX_LOOKUP_KEY: true;      -- lookups merge only on the same handle (key included) and page
  FIX_COMPLETION: true;      -- done only after the sweep and the last write response

  -- SIZES
  SLICES: 2;
  PAGES: 2;
  FRAMES: 3;
  LANES: 2;
  WAYS: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 1;
  FLIGHT: 2;
  LOOKUPS: 2;
  INSTANCES: 3;
  OUTSTANDING: 4;

type
  SliceId: 0..SLICES-1;
  Page: 0..PAGES-1;
  Frame: 0..FRAMES-1;
  Lane: 0..LANES-1;
  Way: 0..WAYS-1;
  PacketId: 0..1;
  PacketCount: 0..2;
  SlotIndex: 0..1;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  FlightIndex: 0..FLIGHT-1;
  FlightCount: 0..FLIGHT;
  LookupIndex: 0..LOOKUPS-1;
  Outstanding: 0..OUTSTANDING;
  Epoch: 0..1;

  -- message 0 uses slice 0; message 1 uses slice 1 and is used twice
  Instance: 0..INSTANCES-1;
  Handle: enum { GoodHandle, BadKeyHandle };
  Byte: enum { Empty, Byte0, Byte1, Byte2 };
  LineData: array [Lane] of Byte;
  Lanes: array [Lane] of boolean;

  PlanSlot: record
    handle: Handle;
    page: Page;
    lanes: Lanes;
  end;

  ItemKind: enum { DataBeat, ConfigBeat };
  Beat: record
    kind: ItemKind;
    instance: Instance;
    packet: PacketId;
    epoch: Epoch;                     -- configuration packets sent before this beat
  end;

  Front: record
    valid: boolean;
    beat: Beat;
    slot: SlotIndex;
  end;

  CacheWay: record
    valid: boolean;
    handle: Handle;
    page: Page;
    frame: Frame;
  end;

  Answer: record
    valid: boolean;
    ok: boolean;
    frame: Frame;
  end;

  Write: record
    slice: SliceId;
    instance: Instance;
    frame: Frame;
    line: LineData;
  end;

  Completion: enum { Open, Sweeping, Draining, Reported };

  Slice: record
    link: Beat;                       -- spine register between the top and the slice
    link_valid: boolean;
    front: Front;
    miss: boolean;                    -- lookup outstanding for the front slot
    request: boolean;                 -- miss waiting in the top's arbiter
    fill: Answer;                     -- answer on its way into the slice
    answer: Answer;                   -- answer register used by the held slot
    cache: array [Way] of CacheWay;
    victim: Way;
    wcb_valid: boolean;
    wcb_frame: Frame;
    wcb_owner: Instance;
    wcb_line: LineData;
    queue: array [0..QUEUE_DEPTH-1] of Write;
    queue_count: 0..QUEUE_DEPTH;
    -- message entry
    owner: Instance;
    active: boolean;
    ended: array [PacketId] of boolean;
    count: PacketCount;
    failed: boolean;
    counter: Outstanding;
    completion: Completion;
    done_valid: boolean;
  end;

  Lookup: record
    valid: boolean;
    handle: Handle;
    page: Page;
    mask: array [SliceId] of boolean;
  end;

  Semaphore: record
    valid: boolean;
    instance: Instance;
    failed: boolean;
    count: PacketCount;
  end;

var
  -- SENDER AND REFERENCE
  sent: array [Instance] of array [PacketId] of boolean;
  config_sent: boolean;
  credits: FifoCount;
  observed: array [Instance] of boolean;
  epoch: Epoch;
  reference: array [Frame] of LineData;
  expect_error: array [Instance] of boolean;

  -- TOP
  fifo: array [FifoIndex] of Beat;
  fifo_count: FifoCount;
  config_done: boolean;
  page_list: array [Page] of Frame;
  lookups: array [LookupIndex] of Lookup;
  semaphore: Semaphore;

  -- SLICES
  slices: array [SliceId] of Slice;

  -- AXI AND MEMORY
  flight: array [FlightIndex] of Write;
  flight_count: FlightCount;
  memory: array [Frame] of LineData;


-- PLAN

function SliceOf(i: Instance): SliceId;
begin
  if i = 0 then return 0; else return 1; end;
end;

function ValueOf(i: Instance): Byte;
begin
  switch i
  case 0: return Byte0;
  case 1: return Byte1;
  else return Byte2;
  end;
end;

function Packets(i: Instance): PacketCount;
begin
  if i = 2 then return 1; else return 2; end;
end;

function SlotCount(i: Instance; p: PacketId): 1..2;
begin
  if i = 0 & p = 1 then return 2; else return 1; end;
end;

function MakeSlot(h: Handle; pg: Page; l0: boolean; l1: boolean): PlanSlot;
var s: PlanSlot;
begin
  s.handle := h;
  s.page := pg;
  s.lanes[0] := l0;
  s.lanes[1] := l1;
  return s;
end;

-- Message 0: packet 0 is lane 0 of page 0, packet 1 an unaligned beat over lane 1 of page 0 and
-- lane 0 of page 1 (its flush slot crosses the page). Message 1: packet 0 is lane 1 of page 1, the
-- same physical line as the flush slot, and packet 1 names the region with a wrong key. The second
-- use of message 1 writes lane 1 of page 1 again.
function SlotOf(i: Instance; p: PacketId; k: SlotIndex): PlanSlot;
begin
  switch i
  case 0:
    if p = 0 then return MakeSlot(GoodHandle, 0, true, false); end;
    if k = 0 then return MakeSlot(GoodHandle, 0, false, true); end;
    return MakeSlot(GoodHandle, 1, true, false);
  case 1:
    if p = 0 then return MakeSlot(GoodHandle, 1, false, true); end;
    return MakeSlot(BadKeyHandle, 1, false, false);
  else
    return MakeSlot(GoodHandle, 1, false, true);
  end;
end;

function IsLast(i: Instance; p: PacketId): boolean;
begin
  return p + 1 = Packets(i);
end;

function FrameAt(e: Epoch; pg: Page): Frame;
begin
  if e = 1 & pg = 1 then return 2; else return pg; end;
end;

-- HELPERS

function SliceIdle(s: SliceId): boolean;
begin
  return !slices[s].front.valid & !slices[s].miss & (!FIX_DRAIN_LINK | !slices[s].link_valid);
end;

function AllLanes(l: LineData): boolean;
begin
  return forall k: Lane do l[k] != Empty end;
end;

function Pending(i: Instance): boolean;
begin
  return (exists k: FlightIndex do k < flight_count & flight[k].instance = i end)
       | (exists s: SliceId do
            (exists q: 0..QUEUE_DEPTH-1 do q < slices[s].queue_count & slices[s].queue[q].instance = i end)
            | (slices[s].wcb_valid & slices[s].wcb_owner = i)
          end);
end;

procedure Push(s: SliceId; i: Instance; f: Frame; l: LineData);
var w: Write;
begin
  assert slices[s].queue_count < QUEUE_DEPTH "write-out queue overflow";
  for k: Lane do
    assert l[k] = Empty | l[k] = ValueOf(i) "a write carries bytes of another message";
  end;
  w.slice := s;
  w.instance := i;
  w.frame := f;
  w.line := l;
  slices[s].queue[slices[s].queue_count] := w;
  slices[s].queue_count := slices[s].queue_count + 1;
end;

procedure Count(s: SliceId);
begin
  assert slices[s].counter < OUTSTANDING "outstanding counter wraps";
  slices[s].counter := slices[s].counter + 1;
end;

function PushesNeeded(s: SliceId; i: Instance; f: Frame; l: Lanes): 0..1;
var merged: LineData;
begin
  if forall k: Lane do !l[k] end then return 0; end;
  if forall k: Lane do l[k] end then return 1; end;
  if slices[s].wcb_valid & slices[s].wcb_frame = f & slices[s].wcb_owner = i then
    merged := slices[s].wcb_line;
    for k: Lane do if l[k] then merged[k] := ValueOf(i); end; end;
    if AllLanes(merged) then return 1; else return 0; end;
  end;
  if slices[s].wcb_valid then return 1; end;
  return 0;
end;

function FrontSlot(s: SliceId): PlanSlot;
begin
  return SlotOf(slices[s].front.beat.instance, slices[s].front.beat.packet, slices[s].front.slot);
end;

function CacheHit(s: SliceId): boolean;
var ps: PlanSlot;
begin
  ps := FrontSlot(s);
  return exists w: Way do
           slices[s].cache[w].valid & slices[s].cache[w].handle = ps.handle & slices[s].cache[w].page = ps.page
         end;
end;

procedure ResetEntry(s: SliceId);
begin
  slices[s].active := false;
  undefine slices[s].owner;
  for p: PacketId do slices[s].ended[p] := false; end;
  slices[s].count := 0;
  slices[s].failed := false;
  slices[s].completion := Open;
  slices[s].done_valid := false;
end;


-- START

startstate
begin
  for i: Instance do
    for p: PacketId do sent[i][p] := false; end;
    observed[i] := false;
    expect_error[i] := false;
  end;
  config_sent := false;
  credits := FIFO_DEPTH;
  epoch := 0;
  for f: Frame do
    for k: Lane do
      reference[f][k] := Empty;
      memory[f][k] := Empty;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  config_done := false;
  for pg: Page do page_list[pg] := pg; end;
  for l: LookupIndex do
    undefine lookups[l];
    lookups[l].valid := false;
  end;
  undefine semaphore;
  semaphore.valid := false;
  for s: SliceId do
    undefine slices[s];
    slices[s].link_valid := false;
    slices[s].front.valid := false;
    slices[s].miss := false;
    slices[s].request := false;
    slices[s].fill.valid := false;
    slices[s].answer.valid := false;
    for w: Way do slices[s].cache[w].valid := false; end;
    slices[s].victim := 0;
    slices[s].wcb_valid := false;
    slices[s].queue_count := 0;
    slices[s].counter := 0;
    ResetEntry(s);
  end;
  undefine flight;
  flight_count := 0;
end;


-- SENDER

ruleset i: Instance; p: PacketId do
  rule "send a data beat"
    credits > 0 & p < Packets(i) & !sent[i][p]
    & (i != 2 | observed[1])
  ==>
  var b: Beat; ps: PlanSlot; f: Frame;
  begin
    assert fifo_count < FIFO_DEPTH "beat sent without a credit";
    b.kind := DataBeat;
    b.instance := i;
    b.packet := p;
    b.epoch := epoch;
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
    credits := credits - 1;
    sent[i][p] := true;
    for k: SlotIndex do
      if k < SlotCount(i, p) then
        ps := SlotOf(i, p, k);
        if ps.handle = GoodHandle then
          f := FrameAt(epoch, ps.page);
          for l: Lane do
            if ps.lanes[l] then reference[f][l] := ValueOf(i); end;
          end;
        else
          expect_error[i] := true;
        end;
      end;
    end;
  end;
end;

rule "send the configuration packet"
  credits > 0 & !config_sent
==>
var b: Beat;
begin
  assert fifo_count < FIFO_DEPTH "beat sent without a credit";
  undefine b;
  b.kind := ConfigBeat;
  b.epoch := epoch;
  fifo[fifo_count] := b;
  fifo_count := fifo_count + 1;
  credits := credits - 1;
  config_sent := true;
  epoch := 1;
end;


-- TOP: STEERING AND CONFIGURATION

procedure PopFifo();
begin
  for k: FifoIndex do
    if k + 1 < fifo_count then fifo[k] := fifo[k + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  credits := credits + 1;
end;

rule "steer a beat"
  fifo_count > 0 & fifo[0].kind = DataBeat & !slices[SliceOf(fifo[0].instance)].link_valid
==>
var s: SliceId;
begin
  s := SliceOf(fifo[0].instance);
  slices[s].link := fifo[0];
  slices[s].link_valid := true;
  PopFifo();
end;

rule "perform the configuration packet"
  fifo_count > 0 & fifo[0].kind = ConfigBeat
  & (!FIX_DRAIN_IDLE | forall s: SliceId do SliceIdle(s) end)
==>
begin
  assert forall l: LookupIndex do !lookups[l].valid end "configuration access with a lookup in flight";
  page_list[1] := 2;
  for s: SliceId do
    assert !slices[s].miss & !slices[s].fill.valid "invalidation with a fill in flight";
    for w: Way do
      undefine slices[s].cache[w];
      slices[s].cache[w].valid := false;
    end;
  end;
  config_done := true;
  PopFifo();
end;


-- TOP: MISS ARBITER AND REGION TABLE

function SameLookup(l: LookupIndex; h: Handle; pg: Page): boolean;
begin
  return lookups[l].valid & lookups[l].page = pg & (!FIX_LOOKUP_KEY | lookups[l].handle = h);
end;

ruleset s: SliceId do
  rule "arbiter takes a miss"
    slices[s].request
  ==>
  var h: Handle; pg: Page; merged: boolean; placed: boolean; ps: PlanSlot;
  begin
    ps := SlotOf(slices[s].front.beat.instance, slices[s].front.beat.packet, slices[s].front.slot);
    h := ps.handle;
    pg := ps.page;
    merged := false;
    for l: LookupIndex do
      if !merged & SameLookup(l, h, pg) then
        lookups[l].mask[s] := true;
        merged := true;
      end;
    end;
    if !merged then
      placed := false;
      for l: LookupIndex do
        if !placed & !lookups[l].valid then
          lookups[l].valid := true;
          lookups[l].handle := h;
          lookups[l].page := pg;
          for t: SliceId do lookups[l].mask[t] := t = s; end;
          placed := true;
        end;
      end;
      assert placed "lookup table overflow";
    end;
    slices[s].request := false;
  end;
end;

ruleset l: LookupIndex do
  rule "region table answers"
    lookups[l].valid
  ==>
  var a: Answer;
  begin
    a.valid := true;
    a.ok := lookups[l].handle = GoodHandle;
    if a.ok then a.frame := page_list[lookups[l].page]; else undefine a.frame; end;
    for s: SliceId do
      if lookups[l].mask[s] then
        assert slices[s].miss & !slices[s].request "answer for a slice with no lookup outstanding";
        assert !slices[s].fill.valid "second answer for one lookup";
        slices[s].fill := a;
      end;
    end;
    undefine lookups[l];
    lookups[l].valid := false;
  end;
end;


-- SLICE

ruleset s: SliceId do
  rule "slice takes the beat"
    slices[s].link_valid & !slices[s].front.valid
  ==>
  var i: Instance;
  begin
    i := slices[s].link.instance;
    if slices[s].active then
      assert slices[s].owner = i "beat of a new message before the old one was reported";
    else
      slices[s].active := true;
      slices[s].owner := i;
    end;
    slices[s].front.valid := true;
    slices[s].front.beat := slices[s].link;
    slices[s].front.slot := 0;
    undefine slices[s].link;
    slices[s].link_valid := false;
  end;

  rule "slot misses"
    slices[s].front.valid & !slices[s].miss & !slices[s].answer.valid
    & !CacheHit(s)
  ==>
  begin
    slices[s].miss := true;
    slices[s].request := true;
  end;

  rule "fill arrives"
    slices[s].fill.valid
  ==>
  var ps: PlanSlot; w: Way;
  begin
    assert slices[s].miss & slices[s].front.valid "fill with no miss outstanding";
    ps := SlotOf(slices[s].front.beat.instance, slices[s].front.beat.packet, slices[s].front.slot);
    if slices[s].fill.ok then
      w := slices[s].victim;
      for v: Way do
        if !slices[s].cache[v].valid then w := v; end;
      end;
      slices[s].cache[w].valid := true;
      slices[s].cache[w].handle := ps.handle;
      slices[s].cache[w].page := ps.page;
      slices[s].cache[w].frame := slices[s].fill.frame;
      slices[s].victim := (w + 1) % WAYS;
    end;
    slices[s].answer := slices[s].fill;
    undefine slices[s].fill;
    slices[s].fill.valid := false;
    slices[s].miss := false;
  end;

  rule "slot is placed"
    slices[s].front.valid & !slices[s].miss
    & (slices[s].answer.valid
       | CacheHit(s))
  ==>
  var b: Beat; ps: PlanSlot; ok: boolean; f: Frame; i: Instance; merged: LineData; full: boolean;
      last_slot: boolean; lanes: Lanes;
  begin
    b := slices[s].front.beat;
    i := b.instance;
    ps := SlotOf(i, b.packet, slices[s].front.slot);

    -- translation
    if slices[s].answer.valid then
      ok := slices[s].answer.ok;
      if ok then f := slices[s].answer.frame; end;
    else
      ok := true;
      for w: Way do
        if slices[s].cache[w].valid & slices[s].cache[w].handle = ps.handle & slices[s].cache[w].page = ps.page then
          f := slices[s].cache[w].frame;
        end;
      end;
    end;
    assert ok = (ps.handle = GoodHandle) "translation result differs from the tables";
    if ok then
      assert f = FrameAt(b.epoch, ps.page) "beat translated with the tables of the other side of a configuration packet";
      lanes := ps.lanes;
    else
      slices[s].failed := true;
      for k: Lane do lanes[k] := false; end;
    end;

    -- placement waits for room in the write-out queue
    if ok & slices[s].queue_count + PushesNeeded(s, i, f, lanes) <= QUEUE_DEPTH then
      if forall k: Lane do lanes[k] end then
        for k: Lane do merged[k] := ValueOf(i); end;
        Push(s, i, f, merged);
        Count(s);
      elsif exists k: Lane do lanes[k] end then
        if slices[s].wcb_valid & slices[s].wcb_frame = f & slices[s].wcb_owner = i then
          merged := slices[s].wcb_line;
          for k: Lane do if lanes[k] then merged[k] := ValueOf(i); end; end;
          if AllLanes(merged) then
            Push(s, i, f, merged);
            slices[s].wcb_valid := false;
            undefine slices[s].wcb_frame;
            undefine slices[s].wcb_owner;
            undefine slices[s].wcb_line;
          else
            slices[s].wcb_line := merged;
          end;
        else
          if slices[s].wcb_valid then
            Push(s, slices[s].wcb_owner, slices[s].wcb_frame, slices[s].wcb_line);
          end;
          for k: Lane do
            if lanes[k] then merged[k] := ValueOf(i); else merged[k] := Empty; end;
          end;
          slices[s].wcb_valid := true;
          slices[s].wcb_frame := f;
          slices[s].wcb_owner := i;
          slices[s].wcb_line := merged;
          Count(s);
        end;
      end;
    end;
    if !ok | slices[s].queue_count + PushesNeeded(s, i, f, lanes) <= QUEUE_DEPTH then
      -- bitmap at the packet's last slot
      last_slot := slices[s].front.slot + 1 = SlotCount(i, b.packet);
      if last_slot then
        assert !slices[s].ended[b.packet] "packet ended twice";
        slices[s].ended[b.packet] := true;
        if IsLast(i, b.packet) then slices[s].count := b.packet + 1; end;
        full := slices[s].count != 0;
        for p: PacketId do
          if p < slices[s].count & !slices[s].ended[p] then full := false; end;
        end;
        if full then
          assert slices[s].completion = Open "message completed twice";
          if FIX_COMPLETION then slices[s].completion := Sweeping; else slices[s].completion := Draining; end;
        end;
        undefine slices[s].front;
        slices[s].front.valid := false;
      else
        slices[s].front.slot := slices[s].front.slot + 1;
      end;
      undefine slices[s].answer;
      slices[s].answer.valid := false;
    end;
  end;

  rule "sweep"
    slices[s].completion = Sweeping
    & (!(slices[s].wcb_valid & slices[s].wcb_owner = slices[s].owner) | slices[s].queue_count < QUEUE_DEPTH)
  ==>
  begin
    if slices[s].wcb_valid & slices[s].wcb_owner = slices[s].owner then
      Push(s, slices[s].wcb_owner, slices[s].wcb_frame, slices[s].wcb_line);
      slices[s].wcb_valid := false;
      undefine slices[s].wcb_frame;
      undefine slices[s].wcb_owner;
      undefine slices[s].wcb_line;
    end;
    slices[s].completion := Draining;
  end;

  rule "done event"
    slices[s].completion = Draining & !slices[s].done_valid
    & (!FIX_COMPLETION | slices[s].counter = 0)
  ==>
  begin
    slices[s].done_valid := true;
    slices[s].completion := Reported;
  end;

  rule "write-out grant"
    slices[s].queue_count > 0 & flight_count < FLIGHT
  ==>
  begin
    flight[flight_count] := slices[s].queue[0];
    flight_count := flight_count + 1;
    for q: 0..QUEUE_DEPTH-1 do
      if q + 1 < slices[s].queue_count then slices[s].queue[q] := slices[s].queue[q + 1]; end;
    end;
    slices[s].queue_count := slices[s].queue_count - 1;
    undefine slices[s].queue[slices[s].queue_count];
  end;

  rule "completion writer takes the done event"
    slices[s].done_valid & !semaphore.valid
  ==>
  begin
    semaphore.valid := true;
    semaphore.instance := slices[s].owner;
    semaphore.failed := slices[s].failed;
    semaphore.count := slices[s].count;
    ResetEntry(s);
  end;
end;


-- AXI RESPONSES IN ANY ORDER

ruleset k: FlightIndex; bad: boolean do
  rule "write response"
    k < flight_count
  ==>
  var w: Write;
  begin
    w := flight[k];
    for l: Lane do
      if w.line[l] != Empty then memory[w.frame][l] := w.line[l]; end;
    end;
    assert slices[w.slice].counter > 0 "write response with nothing outstanding";
    assert slices[w.slice].active & slices[w.slice].owner = w.instance "write response for another message";
    slices[w.slice].counter := slices[w.slice].counter - 1;
    if bad then
      slices[w.slice].failed := true;
      expect_error[w.instance] := true;
    end;
    for j: FlightIndex do
      if j >= k & j + 1 < flight_count then flight[j] := flight[j + 1]; end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;
end;


-- SEMAPHORE BUS

rule "semaphore taken"
  semaphore.valid
==>
var i: Instance;
begin
  i := semaphore.instance;
  assert !observed[i] "second semaphore for one message";
  assert forall p: PacketId do p >= Packets(i) | sent[i][p] end "semaphore before every packet was sent";
  assert !Pending(i) "semaphore before every write of the message was answered";
  for f: Frame do
    for l: Lane do
      if reference[f][l] = ValueOf(i) then
        assert memory[f][l] = ValueOf(i) "semaphore before the data of the message is in memory";
      end;
    end;
  end;
  assert semaphore.count = Packets(i) "semaphore with the wrong packet count";
  assert semaphore.failed = expect_error[i] "semaphore status differs from the errors seen";
  observed[i] := true;
  undefine semaphore;
  semaphore.valid := false;
end;


-- PROPERTIES

invariant "memory holds only placed bytes"
  forall f: Frame do forall l: Lane do
    memory[f][l] = Empty | memory[f][l] = reference[f][l]
    | (memory[f][l] = Byte1 & reference[f][l] = Byte2)
  end end;

invariant "a write holds only its own message's bytes"
  forall k: FlightIndex do k >= flight_count
    | forall l: Lane do flight[k].line[l] = Empty | flight[k].line[l] = ValueOf(flight[k].instance) end
  end;

liveness "every message is reported and memory is final"
  (forall i: Instance do observed[i] end) & config_done & fifo_count = 0 & flight_count = 0
  & (forall s: SliceId do !slices[s].link_valid & !slices[s].front.valid & slices[s].queue_count = 0
                          & !slices[s].wcb_valid & !slices[s].active end)
  & (forall f: Frame do forall l: Lane do memory[f][l] = reference[f][l] end end);

cover "two slices share one lookup" exists l: LookupIndex do lookups[l].valid & lookups[l].mask[0] & lookups[l].mask[1] end;
cover "lookups for two keys in flight" lookups[0].valid & lookups[1].valid;
cover "configuration waits for a held slot"
  fifo_count > 0 & fifo[0].kind = ConfigBeat & exists s: SliceId do slices[s].miss end;
cover "configuration waits for the beat on the link"
  fifo_count > 0 & fifo[0].kind = ConfigBeat & exists s: SliceId do slices[s].link_valid end;
cover "two messages write one physical line"
  exists k: FlightIndex do k < flight_count & flight[k].instance != 0 & flight[k].frame = 1 end
  & exists s: SliceId do exists q: 0..QUEUE_DEPTH-1 do
      q < slices[s].queue_count & slices[s].queue[q].instance = 0 & slices[s].queue[q].frame = 1 end end;
cover "responses out of order" flight_count = FLIGHT;
cover "semaphore held while placement goes on" semaphore.valid & exists s: SliceId do slices[s].front.valid end;
cover "message number used again" observed[1] & sent[2][0];
