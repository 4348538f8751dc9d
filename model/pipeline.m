const
  -- FIXES (set one to false to see the fault it prevents)
  FIX_R3: true;          -- count a write as its slot leaves S4, complete after S6 and the sweep
  FIX_R4: true;          -- write-combining forwards from S5 and S6
  FIX_R5: true;          -- one-cycle hold for back-to-back packet ends
  FIX_R6: true;          -- fill bypass into S1 to S3, valid bits read with the row
  FIX_S1_REREAD: true;   -- S1 re-reads its set in every cycle that it is held
  FIX_S0_WAIT: true;     -- S0 waits on the fill edge, when the SRAM port is writing
  FIX_FILL_EDGE: true;   -- no sweep slot takes S4 on the fill edge, so S1 to S3 move with the fill
  FIX_S5_REREAD: true;   -- bitmap and write-combining reads of S5 repeated while frozen
  FIX_OWNER: true;       -- write-combining hit compares the owner as well as the address
  FIX_EVICT_OWNER: true; -- an evicted line leaves under its own owner
  FIX_EMPTY_SWEEP: true; -- a sweep slot that finds no line of its message forwards nothing
  FIX_FREEZE_PUSH: true; -- the freeze decided a cycle ahead counts the line pushed in that cycle
  CHECK_REPEATED_MISS: true;

  -- SIZES
  ENTRIES: 2;
  PAGES: 3;
  FRAMES: 3;
  LANES: 2;
  WAYS: 2;
  SETS: 2;
  QUEUE_DEPTH: 2;
  FLIGHT: 2;
  LIMIT: 4;              -- outstanding writes per slice, at least the write-combining lines plus 3
  SKID: 2;
  HOLD_MARGIN: 2;        -- beats that can still arrive after beat_hold rises
  SCENARIOS: 8;
  ITEMS: 5;

type
  Entry: 0..ENTRIES-1;
  Page: 0..PAGES-1;
  Frame: 0..FRAMES-1;
  Lane: 0..LANES-1;
  Way: 0..WAYS-1;
  SetIndex: 0..SETS-1;
  Packet: 0..1;
  PacketCount: 0..2;
  Outstanding: 0..LIMIT;
  LaneTotal: 0..LANES;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  FlightIndex: 0..FLIGHT-1;
  FlightChoice: 0..FLIGHT;            -- FLIGHT stands for no response
  SkidIndex: 0..SKID-1;
  SkidCount: 0..SKID;
  Scenario: 0..SCENARIOS-1;
  ItemIndex: 0..ITEMS-1;
  ItemChoice: 0..ITEMS;               -- ITEMS stands for no beat

  Byte: enum { Empty, Data0, Data1, Garbage };
  LineData: array [Lane] of Byte;
  Lanes: array [Lane] of boolean;
  Bits: array [Packet] of boolean;

  WayEntry: record
    tag: Page;
    frame: Frame;
  end;
  Row: array [Way] of WayEntry;
  RowValid: array [Way] of boolean;

  Translation: record
    valid: boolean;
    frame: Frame;
  end;

  WriteKind: enum { NoWrite, FullLine, Partial };
  FillState: enum { FillNone, FillWaiting, FillAnswered };
  Completion: enum { Open, Sweeping, Draining };

  Slot: record
    valid: boolean;
    sweep: boolean;                   -- completion sweep slot, S4 to S6
    entry: Entry;
    page: Page;
    lanes: Lanes;
    packet_end: boolean;
    packet: Packet;
    last: boolean;
    flush: boolean;                   -- beat in S0 still owes its flush slot
    flush_page: Page;
    flush_lanes: Lanes;
    rowvalid: RowValid;               -- S1 to S4
    row: Row;                         -- S2 to S4
    miss: boolean;                    -- S4
    frame: Frame;                     -- S4 on a hit, S5 and S6
    kind: WriteKind;                  -- S5
    hit: boolean;                     -- S5
    old_valid: boolean;               -- S5, buffer flops seen in S4
    old_tag: Frame;
    old_owner: Entry;
    captured: boolean;                -- S5, forward taken from the slot that left S6
    captured_valid: boolean;
    captured_line: LineData;
    source: boolean;                  -- S6, this slot leaves a line in the buffer index
    after_valid: boolean;
    after_line: LineData;
    writeback: boolean;               -- S6
    push: boolean;                    -- S6
    push_frame: Frame;
    push_owner: Entry;
    push_line: LineData;
    completes: boolean;               -- S6
  end;

  Write: record
    frame: Frame;
    owner: Entry;
    line: LineData;
  end;

  ItemKind: enum { ItemSlot, ItemConfig, ItemEnd };
  Item: record
    kind: ItemKind;
    entry: Entry;
    page: Page;
    lanes: Lanes;
    packet_end: boolean;
    packet: Packet;
    last: boolean;
    flush: boolean;                   -- unaligned end of packet, second slot on the next line
    flush_page: Page;
    flush_lanes: Lanes;
    frame: Frame;                     -- configuration: new frame of the page
  end;

var
  -- STIMULUS AND REFERENCE
  scenario: Scenario;
  sent: array [ItemIndex] of boolean;
  sendable: array [ItemIndex] of boolean;   -- derived from the state, kept to make the guards cheap
  script_done: boolean;                     -- derived
  table: array [Page] of Translation;
  reference: array [Frame] of LineData;
  expect_error: array [Entry] of boolean;
  ended: array [Entry] of Bits;

  -- LINK FROM THE TOP AND INPUT SKID
  link_steer: Slot;                   -- top steering register
  link_spine: Slot;                   -- spine register
  skid: array [SkidIndex] of Slot;
  skid_count: SkidCount;
  hold: boolean;                      -- beat_hold flop

  -- PIPELINE
  s0: Slot; s1: Slot; s2: Slot; s3: Slot; s4: Slot; s5: Slot; s6: Slot;

  -- TRANSLATION CACHE
  cache_sram: array [SetIndex] of Row;
  cache_valid: array [SetIndex] of RowValid;
  cache_out_defined: boolean;
  cache_out: Row;
  fill_state: FillState;
  miss_page: Page;
  answer_ok: boolean;
  answer_frame: Frame;

  -- COMPLETION BITMAPS
  bitmap_sram: array [Entry] of Bits;
  bitmap_rowvalid: array [Entry] of boolean;
  bitmap_out_defined: boolean;
  bitmap_out: Bits;
  packet_count: array [Entry] of PacketCount;
  message_error: array [Entry] of boolean;
  mark_valid: boolean;            -- error mark of an S4 slot, applied one cycle later
  mark_entry: Entry;
  completion: array [Entry] of Completion;

  -- WRITE-COMBINING BUFFER (one index)
  wcb_valid: boolean;
  wcb_tag: Frame;
  wcb_owner: Entry;
  wcb_data: LineData;
  wcb_out_defined: boolean;
  wcb_out: LineData;

  -- WRITE-OUT AND AXI
  queue: array [QueueIndex] of Write;
  queue_count: QueueCount;
  freeze: boolean;                    -- freeze flop, decided in the cycle before
  flight: array [FlightIndex] of Write;
  flight_count: 0..FLIGHT;
  counter: array [Entry] of Outstanding;
  total: Outstanding;
  memory: array [Frame] of LineData;

  -- DONE EVENT
  event_valid: boolean;
  event_entry: Entry;


-- HELPERS

function DataOf(e: Entry): Byte;
begin
  if e = 0 then return Data0; else return Data1; end;
end;

function SetOf(p: Page): SetIndex;
begin
  return p % SETS;
end;

procedure EmptySlot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

function NewSlot(e: Entry; p: Page; l0: boolean; l1: boolean; pend: boolean; pk: Packet; last: boolean): Item;
var it: Item;
begin
  undefine it;
  it.kind := ItemSlot;
  it.entry := e;
  it.page := p;
  it.lanes[0] := l0;
  it.lanes[1] := l1;
  it.packet_end := pend;
  it.packet := pk;
  it.last := last;
  it.flush := false;
  return it;
end;

function FlushBeat(e: Entry; p: Page; l0: boolean; l1: boolean; fp: Page; f0: boolean; f1: boolean;
                   pk: Packet; last: boolean): Item;
var it: Item;
begin
  it := NewSlot(e, p, l0, l1, true, pk, last);
  it.flush := true;
  it.flush_page := fp;
  it.flush_lanes[0] := f0;
  it.flush_lanes[1] := f1;
  return it;
end;

function NewConfig(p: Page; f: Frame): Item;
var it: Item;
begin
  undefine it;
  it.kind := ItemConfig;
  it.page := p;
  it.frame := f;
  return it;
end;

function EndItem(): Item;
var it: Item;
begin
  undefine it;
  it.kind := ItemEnd;
  return it;
end;

-- SCENARIOS
-- Pages 0 and 2 share cache set 0, page 1 is set 1. Every line maps to the one buffer index.

function ScriptItem(sc: Scenario; i: ItemIndex): Item;
begin
  switch sc
  case 0:
    -- packet ends back to back on one line, then a one-slot full-line message
    switch i
    case 0: return NewSlot(0, 0, true, false, true, 0, false);
    case 1: return NewSlot(0, 0, false, true, true, 1, true);
    case 2: return NewSlot(1, 1, true, true, true, 0, true);
    else return EndItem();
    end;
  case 1:
    -- two messages on one line, then an eviction by another address
    switch i
    case 0: return NewSlot(0, 0, true, false, true, 0, false);
    case 1: return NewSlot(1, 0, false, true, true, 0, true);
    case 2: return NewSlot(0, 1, true, false, true, 1, true);
    else return EndItem();
    end;
  case 2:
    -- cold page: a miss with a same-page slot behind and another set in S1
    switch i
    case 0: return NewSlot(0, 0, true, false, false, 0, false);
    case 1: return NewSlot(1, 0, false, true, true, 0, true);
    case 2: return NewSlot(0, 1, true, false, true, 0, true);
    else return EndItem();
    end;
  case 3:
    -- invalidation, then a refill of the set with a stale row behind it
    switch i
    case 0: return NewSlot(0, 0, true, false, true, 0, true);
    case 1: return NewConfig(0, 1);
    case 2: return NewSlot(1, 2, true, false, false, 0, false);
    case 3: return NewSlot(1, 0, false, true, true, 0, true);
    else return EndItem();
    end;
  case 4:
    -- enough writes to reach the outstanding limit and fill the queue
    switch i
    case 0: return NewSlot(0, 2, true, false, false, 0, false);
    case 1: return NewSlot(1, 2, false, true, true, 0, true);
    case 2: return NewSlot(0, 1, true, true, false, 0, false);
    case 3: return NewSlot(0, 0, true, true, true, 0, true);
    else return EndItem();
    end;
  case 7:
    -- a message completes and asks for its sweep while another slot waits for its fill
    switch i
    case 0: return NewSlot(0, 0, true, false, true, 0, true);
    case 1: return NewSlot(1, 1, false, true, true, 0, false);
    case 2: return NewSlot(1, 0, false, true, true, 1, true);
    else return EndItem();
    end;
  case 6:
    -- unaligned packet ends: each beat leaves a flush slot on the next line, filling the skid
    switch i
    case 0: return FlushBeat(0, 0, false, true, 1, true, false, 0, false);
    case 1: return FlushBeat(0, 1, false, true, 2, true, false, 1, true);
    case 2: return NewSlot(1, 0, true, false, false, 0, false);
    case 3: return NewSlot(1, 2, false, true, true, 0, false);
    case 4: return NewSlot(1, 1, false, false, true, 1, true);
    else return EndItem();
    end;
  else
    -- a page that fails translation, missed twice
    switch i
    case 0: return NewSlot(0, 1, true, false, false, 0, false);
    case 1: return NewSlot(0, 1, false, true, true, 0, true);
    case 2: return NewSlot(1, 0, true, false, true, 0, true);
    else return EndItem();
    end;
  end;
end;

function KindOf(i: ItemIndex): ItemKind;
var it: Item;
begin
  it := ScriptItem(scenario, i);
  return it.kind;
end;

function ScriptDone(): boolean;
begin
  return forall i: ItemIndex do sent[i] | KindOf(i) = ItemEnd end;
end;
function WarmPage(sc: Scenario; p: Page): boolean;
begin
  return sc = 0 | sc = 1 | sc = 4 | sc = 6 | (sc = 7 & p = 0);
end;
-- CONTROL TERMS (from flops at the start of the cycle)

function Frozen(): boolean;
begin
  return freeze;
end;

function LimitHold(): boolean;
begin
  return !FIX_R3 & total = LIMIT;
end;

function MissHold(): boolean;
begin
  return s4.valid & !s4.sweep & s4.miss & fill_state = FillWaiting;
end;

function BitmapHold(): boolean;
begin
  return FIX_R5 & s4.valid & !s4.sweep & s4.packet_end & s5.valid & !s5.sweep & s5.packet_end;
end;

function S4Leaves(): boolean;
begin
  return s4.valid & !Frozen() & !MissHold() & !BitmapHold() & !LimitHold();
end;

function SweepRequest(): boolean;
begin
  return wcb_valid & completion[wcb_owner] = Sweeping & !(s4.valid & s4.sweep);
end;

-- The fill is written on the edge where the held slot leaves S4, so S1 to S4 all move on it.
function FillThisEdge(): boolean;
begin
  return S4Leaves() & !s4.sweep & s4.miss & answer_ok;
end;

function SweepTakes(): boolean;
begin
  return SweepRequest() & (!s4.valid | S4Leaves()) & !Frozen() & !LimitHold()
         & !(FIX_FILL_EDGE & FillThisEdge());
end;

function FrontAdvances(): boolean;
begin
  return (!s4.valid | S4Leaves()) & !SweepTakes() & !Frozen() & !LimitHold();
end;

-- S0 waits on the fill edge because the single SRAM port is writing.
function S0Moves(): boolean;
begin
  return FrontAdvances() & !(FIX_S0_WAIT & FillThisEdge());
end;

function Idle(): boolean;
begin
  return !link_steer.valid & !link_spine.valid & skid_count = 0
         & !s0.valid & !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !s6.valid
         & fill_state = FillNone;
end;

-- Beats may go in any order, except that a packet's end beat follows its other beats and nothing
-- passes a configuration packet.
function CanSend(i: ItemIndex): boolean;
var it: Item; other: Item;
begin
  it := ScriptItem(scenario, i);
  if sent[i] | it.kind = ItemEnd then return false; end;
  for j: ItemIndex do
    other := ScriptItem(scenario, j);
    if !sent[j] & j < i & (it.kind = ItemConfig | other.kind = ItemConfig) then return false; end;
    if !sent[j] & j != i & it.kind = ItemSlot & it.packet_end & other.kind = ItemSlot
       & other.entry = it.entry & other.packet = it.packet then
      return false;
    end;
  end;
  if it.kind = ItemSlot then
    return !hold;
  else
    return Idle();
  end;
end;

function BufferReader(s: Slot): boolean;
begin
  return s.valid & (s.sweep | s.kind = Partial);
end;

function AllLanes(l: LineData): boolean;
begin
  return forall i: Lane do l[i] != Empty end;
end;

function LaneCount(l: Lanes): LaneTotal;
var n: LaneTotal;
begin
  n := 0;
  for i: Lane do if l[i] then n := n + 1; end; end;
  return n;
end;

-- CHECKS

procedure CheckOwnership(w: Write);
begin
  for i: Lane do
    assert w.line[i] != Garbage "a write carries bytes that were never placed";
    assert w.line[i] = Empty | w.line[i] = DataOf(w.owner) "a write carries bytes of another message";
  end;
end;

procedure Count(e: Entry);
begin
  assert total < LIMIT "outstanding-write count wraps";
  counter[e] := counter[e] + 1;
  total := total + 1;
end;

procedure CheckDone(e: Entry);
begin
  for f: Frame do
    for i: Lane do
      if reference[f][i] = DataOf(e) then
        assert memory[f][i] = DataOf(e) "done before every byte of the message was written and answered";
      end;
    end;
  end;
  for q: QueueIndex do
    if q < queue_count then
      assert queue[q].owner != e "done with a write of the message still queued";
    end;
  end;
  for k: FlightIndex do
    if k < flight_count then
      assert flight[k].owner != e "done with a write of the message unanswered";
    end;
  end;
  assert message_error[e] = expect_error[e] "error flag differs from the translations";
end;

procedure Refresh();
begin
  for i: ItemIndex do sendable[i] := CanSend(i); end;
  script_done := ScriptDone();
end;

-- ONE CLOCK EDGE

procedure Cycle(inject: ItemChoice; grant: boolean; respond: FlightChoice; answer: boolean;
                ack: boolean; victim: Way);
var
  frozen: boolean;
  s4_leaves: boolean;
  sweep_takes: boolean;
  front: boolean;
  n0: Slot; n1: Slot; n2: Slot; n3: Slot; n4: Slot; n5: Slot; n6: Slot;
  it: Item;
  fill_write: boolean;
  s0_moves: boolean;
  seen: Row;
  seen_valid: RowValid;
  fill_set: SetIndex;
  fill_row: Row;
  pick: Way;
  found: boolean;
  hit_way: boolean;
  new_miss: boolean;
  way_valid: boolean;
  flop_write: boolean;
  flop_valid: boolean;
  flop_tag: Frame;
  flop_owner: Entry;
  flop_clear: boolean;
  rf_write: boolean;
  base_valid: boolean;
  base_line: LineData;
  merged: LineData;
  row_bits: Bits;
  full: boolean;
  w: Write;
  steered: Slot;
  new_skid: array [SkidIndex] of Slot;
  kept: SkidCount;
  bitmap_before: array [Entry] of Bits;
  rowvalid_before: array [Entry] of boolean;
  next_mark_valid: boolean;
  next_mark_entry: Entry;
  queue_before: QueueCount;
begin
  queue_before := queue_count;
  if mark_valid then
    message_error[mark_entry] := true;
  end;
  next_mark_valid := false;
  undefine next_mark_entry;
  bitmap_before := bitmap_sram;
  rowvalid_before := bitmap_rowvalid;
  frozen := Frozen();
  s4_leaves := S4Leaves();
  sweep_takes := SweepTakes();
  front := FrontAdvances();
  fill_write := FillThisEdge();
  s0_moves := S0Moves();
  if fill_write then
    fill_set := SetOf(miss_page);
    found := false;
    pick := victim;
    for v: Way do
      if !cache_valid[fill_set][v] & !found then
        found := true;
        pick := v;
      end;
    end;
    fill_row := s4.row;
    fill_row[pick].tag := miss_page;
    fill_row[pick].frame := answer_frame;
  end;
  flop_write := false;
  flop_clear := false;
  rf_write := !frozen & s6.valid & s6.writeback;
  EmptySlot(n0); EmptySlot(n1); EmptySlot(n2); EmptySlot(n3); EmptySlot(n4); EmptySlot(n5); EmptySlot(n6);

  -- S6 OUT
  if s6.valid & !frozen then
    if s6.push then
      assert queue_count < QUEUE_DEPTH "write-out queue overflow";
      if !FIX_R3 then Count(s6.push_owner); end;
    end;
    if s6.writeback then
      wcb_data := s6.after_line;
    end;
    if s6.completes then
      completion[s6.entry] := Sweeping;
    end;
  end;

  -- S5 TO S6
  if !frozen then
    if s5.valid then
      n6 := s5;
      n6.push := false;
      n6.writeback := false;
      n6.source := false;
      n6.completes := false;

      -- write-combining merge
      if BufferReader(s5) then
        if FIX_R4 & s6.valid & s6.source then
          base_valid := s6.after_valid;
          base_line := s6.after_line;
        elsif FIX_R4 & s5.captured then
          base_valid := s5.captured_valid;
          base_line := s5.captured_line;
        else
          assert wcb_out_defined "write-combining merge used an undefined read";
          base_valid := s5.old_valid;
          base_line := wcb_out;
        end;
        -- A sweep slot that found the line already taken by another message is an empty slot.
        -- If it forwarded "line gone", the next slot would skip the eviction of that line.
        n6.source := !s5.sweep | s5.old_valid | !FIX_EMPTY_SWEEP;
        if s5.sweep then
          if s5.old_valid & base_valid then
            n6.push := true;
            n6.push_frame := s5.old_tag;
            n6.push_owner := s5.old_owner;
            n6.push_line := base_line;
          end;
          n6.after_valid := false;
          undefine n6.after_line;
        elsif s5.hit then
          if FIX_R4 then
            assert base_valid "slot merged into a line that has left the buffer";
          end;
          for i: Lane do
            if s5.lanes[i] then merged[i] := DataOf(s5.entry); else merged[i] := base_line[i]; end;
          end;
          if AllLanes(merged) then
            n6.push := true;
            n6.push_frame := s5.frame;
            n6.push_owner := s5.old_owner;
            n6.push_line := merged;
            n6.after_valid := false;
            undefine n6.after_line;
            flop_clear := true;
          else
            n6.after_valid := true;
            n6.after_line := merged;
            n6.writeback := true;
          end;
        else
          if s5.old_valid & base_valid then
            n6.push := true;
            n6.push_frame := s5.old_tag;
            if FIX_EVICT_OWNER then n6.push_owner := s5.old_owner; else n6.push_owner := s5.entry; end;
            n6.push_line := base_line;
          end;
          for i: Lane do
            if s5.lanes[i] then merged[i] := DataOf(s5.entry); else merged[i] := Empty; end;
          end;
          n6.after_valid := true;
          n6.after_line := merged;
          n6.writeback := true;
        end;
      elsif !s5.sweep & s5.kind = FullLine then
        n6.push := true;
        n6.push_frame := s5.frame;
        n6.push_owner := s5.entry;
        for i: Lane do n6.push_line[i] := DataOf(s5.entry); end;
      end;

      -- bitmap set, full test and write-back
      if !s5.sweep & s5.packet_end then
        assert bitmap_out_defined "bitmap update used an undefined read";
        row_bits := bitmap_out;
        row_bits[s5.packet] := true;
        if s5.last then packet_count[s5.entry] := s5.packet + 1; end;
        ended[s5.entry][s5.packet] := true;
        for p: Packet do
          if ended[s5.entry][p] then
            assert row_bits[p] "bitmap lost the bit of an ended packet";
          end;
        end;
        bitmap_sram[s5.entry] := row_bits;
        bitmap_rowvalid[s5.entry] := true;
        full := packet_count[s5.entry] != 0;
        for p: Packet do
          if p < packet_count[s5.entry] & !row_bits[p] then full := false; end;
        end;
        if full then
          if FIX_R3 then n6.completes := true; else completion[s5.entry] := Sweeping; end;
        end;
      end;

      undefine n6.captured;
      undefine n6.captured_valid;
      undefine n6.captured_line;
      undefine n6.hit;
      undefine n6.old_valid;
      undefine n6.old_tag;
      undefine n6.old_owner;
      if !n6.push then
        undefine n6.push_frame;
        undefine n6.push_owner;
        undefine n6.push_line;
      end;
      if !n6.source then
        undefine n6.after_valid;
        undefine n6.after_line;
      end;
    end;
  else
    n6 := s6;
    n5 := s5;
  end;

  -- S4 TO S5
  if s4_leaves then
    n5 := s4;
    undefine n5.row;
    undefine n5.rowvalid;
    undefine n5.miss;
    n5.captured := false;
    undefine n5.captured_valid;
    undefine n5.captured_line;
    if s4.sweep then
      n5.old_valid := wcb_valid & wcb_owner = s4.entry;
      if n5.old_valid then
        n5.old_tag := wcb_tag;
        n5.old_owner := wcb_owner;
        flop_write := true;
        flop_valid := false;
        flop_tag := wcb_tag;
        flop_owner := wcb_owner;
      end;
    else
      if s4.miss then
        if answer_ok then
          n5.frame := answer_frame;
        else
          next_mark_valid := true;
          next_mark_entry := s4.entry;
          for i: Lane do n5.lanes[i] := false; end;
          undefine n5.frame;
        end;
      end;
      if LaneCount(n5.lanes) = 0 then
        n5.kind := NoWrite;
      elsif LaneCount(n5.lanes) = LANES then
        n5.kind := FullLine;
        if FIX_R3 then Count(s4.entry); end;
      else
        n5.kind := Partial;
        n5.old_valid := wcb_valid;
        if wcb_valid then
          n5.old_tag := wcb_tag;
          n5.old_owner := wcb_owner;
        end;
        n5.hit := wcb_valid & wcb_tag = n5.frame & (!FIX_OWNER | wcb_owner = s4.entry);
        if !n5.hit then
          flop_write := true;
          flop_valid := true;
          flop_tag := n5.frame;
          flop_owner := s4.entry;
          if FIX_R3 then Count(s4.entry); end;
        end;
      end;
      if n5.kind != Partial then
        undefine n5.hit;
        undefine n5.old_valid;
        undefine n5.old_tag;
        undefine n5.old_owner;
      end;
      if n5.kind = NoWrite then undefine n5.frame; end;
    end;

    -- buffer read with the forward from the slot leaving S6
    if BufferReader(n5) then
      if rf_write then
        for i: Lane do wcb_out[i] := Garbage; end;
      else
        wcb_out := wcb_data;
      end;
      wcb_out_defined := true;
      if FIX_R4 & s6.valid & s6.source then
        n5.captured := true;
        n5.captured_valid := s6.after_valid;
        n5.captured_line := s6.after_line;
      end;
    end;
    if !n5.captured then
      undefine n5.captured_valid;
      undefine n5.captured_line;
    end;

    -- bitmap read
    if !s4.sweep & s4.packet_end then
      if rowvalid_before[s4.entry] then
        bitmap_out := bitmap_before[s4.entry];
      else
        for p: Packet do bitmap_out[p] := false; end;
      end;
      bitmap_out_defined := true;
    end;
  end;

  -- OUTPUTS NOT READ ON THIS EDGE
  if !(s4_leaves & BufferReader(n5)) then
    if FIX_S5_REREAD & frozen & BufferReader(s5) then
      wcb_out := wcb_data;
      wcb_out_defined := true;
    else
      wcb_out_defined := false;
      undefine wcb_out;
    end;
  end;
  if !(s4_leaves & !s4.sweep & s4.packet_end) then
    if FIX_S5_REREAD & frozen & s5.valid & !s5.sweep & s5.packet_end then
      if bitmap_rowvalid[s5.entry] then
        bitmap_out := bitmap_sram[s5.entry];
      else
        for p: Packet do bitmap_out[p] := false; end;
      end;
      bitmap_out_defined := true;
    else
      bitmap_out_defined := false;
      undefine bitmap_out;
    end;
  end;

  -- S4 HOLD, SWEEP SLOT OR S3 TO S4
  new_miss := false;
  if sweep_takes then
    n4.valid := true;
    n4.sweep := true;
    n4.entry := wcb_owner;
  elsif front then
    if s3.valid then
      n4 := s3;
      seen := s3.row;
      seen_valid := s3.rowvalid;
      if fill_write & FIX_R6 & SetOf(s3.page) = fill_set then
        seen[pick] := fill_row[pick];
        seen_valid[pick] := true;
      end;
      hit_way := false;
      for v: Way do
        if FIX_R6 then way_valid := seen_valid[v]; else way_valid := cache_valid[SetOf(s3.page)][v]; end;
        if way_valid & !hit_way then
          if !isundefined(seen[v].tag) then
            if seen[v].tag = s3.page then
              hit_way := true;
              n4.frame := seen[v].frame;
            end;
          end;
        end;
      end;
      n4.miss := !hit_way;
      if hit_way then
        undefine n4.row;
        undefine n4.rowvalid;
        assert table[s3.page].valid & table[s3.page].frame = n4.frame "stale translation hit";
      else
        if CHECK_REPEATED_MISS then
          for v: Way do
            if cache_valid[SetOf(s3.page)][v] then
              assert cache_sram[SetOf(s3.page)][v].tag != s3.page "repeated miss on a page already filled";
            end;
          end;
        end;
        new_miss := true;
        undefine n4.frame;
      end;
    end;
  elsif !s4_leaves then
    n4 := s4;
  end;

  -- S0 TO S3, FILL WRITE AND BYPASS
  if front then
    n3 := s2;
    if s1.valid then
      assert cache_out_defined "S1 slot captured an undefined cache row";
      n2 := s1;
      n2.row := cache_out;
    end;
    if s0_moves then
      if s0.valid then
        n1 := s0;
        n1.rowvalid := cache_valid[SetOf(s0.page)];
        n1.flush := false;
        undefine n1.flush_page;
        undefine n1.flush_lanes;
        if s0.flush then
          n1.packet_end := false;
          n0 := s0;
          n0.page := s0.flush_page;
          n0.lanes := s0.flush_lanes;
          n0.flush := false;
          undefine n0.flush_page;
          undefine n0.flush_lanes;
        end;
      end;
    else
      n0 := s0;
    end;
  else
    n3 := s3;
    n2 := s2;
    n1 := s1;
    n0 := s0;
  end;
  if fill_write then
    cache_sram[fill_set] := fill_row;
    cache_valid[fill_set][pick] := true;
    if FIX_R6 then
      if n3.valid & SetOf(n3.page) = fill_set then
        n3.row[pick] := fill_row[pick];
        n3.rowvalid[pick] := true;
      end;
      if n2.valid & SetOf(n2.page) = fill_set then
        n2.row[pick] := fill_row[pick];
        n2.rowvalid[pick] := true;
      end;
    end;
  end;

  -- CACHE READ PORT
  if fill_write then
    cache_out_defined := false;
    undefine cache_out;
  elsif s0_moves & s0.valid then
    cache_out := cache_sram[SetOf(s0.page)];
    cache_out_defined := true;
  elsif FIX_S1_REREAD & !front & s1.valid then
    cache_out := cache_sram[SetOf(s1.page)];
    cache_out_defined := true;
    n1.rowvalid := cache_valid[SetOf(s1.page)];
  else
    cache_out_defined := false;
    undefine cache_out;
  end;

  -- MISS SEQUENCE
  if s4_leaves & !s4.sweep & s4.miss then
    fill_state := FillNone;
    undefine miss_page;
    undefine answer_ok;
    undefine answer_frame;
  end;
  if new_miss then
    assert fill_state = FillNone "second miss while one is outstanding";
    fill_state := FillWaiting;
    miss_page := s3.page;
  end;
  if answer then
    fill_state := FillAnswered;
    answer_ok := table[miss_page].valid;
    if answer_ok then answer_frame := table[miss_page].frame; else undefine answer_frame; end;
  end;

  -- INGRESS: STEERING REGISTER, SPINE REGISTER, SKID AND S0
  EmptySlot(steered);
  if inject != ITEMS then
    it := ScriptItem(scenario, inject);
    if it.kind = ItemSlot then
      steered.valid := true;
      steered.sweep := false;
      steered.entry := it.entry;
      steered.page := it.page;
      steered.lanes := it.lanes;
      steered.packet_end := it.packet_end;
      steered.packet := it.packet;
      steered.last := it.last;
      steered.flush := it.flush;
      if it.flush then
        steered.flush_page := it.flush_page;
        steered.flush_lanes := it.flush_lanes;
      end;
      for i: Lane do
        if it.lanes[i] & table[it.page].valid then
          reference[table[it.page].frame][i] := DataOf(it.entry);
        end;
        if it.flush then
          if it.flush_lanes[i] & table[it.flush_page].valid then
            reference[table[it.flush_page].frame][i] := DataOf(it.entry);
          end;
        end;
      end;
      if !table[it.page].valid | (it.flush & !table[it.flush_page].valid) then
        expect_error[it.entry] := true;
      end;
    else
      table[it.page].valid := true;
      table[it.page].frame := it.frame;
      for s: SetIndex do
        for v: Way do cache_valid[s][v] := false; end;
      end;
    end;
    sent[inject] := true;
  end;

  kept := 0;
  for j: SkidIndex do EmptySlot(new_skid[j]); end;
  for j: SkidIndex do
    if j < skid_count then
      if !n0.valid then
        n0 := skid[j];
      else
        new_skid[kept] := skid[j];
        kept := kept + 1;
      end;
    end;
  end;
  if link_spine.valid then
    if !n0.valid then
      n0 := link_spine;
    else
      assert kept < SKID "skid overflow: a beat arrived with no room";
      new_skid[kept] := link_spine;
      kept := kept + 1;
    end;
  end;
  skid := new_skid;
  skid_count := kept;
  link_spine := link_steer;
  link_steer := steered;
  hold := kept + HOLD_MARGIN > SKID;

  -- BUFFER FLOPS AND REGISTER FILE
  if flop_write then
    wcb_valid := flop_valid;
    wcb_tag := flop_tag;
    wcb_owner := flop_owner;
  elsif flop_clear & wcb_valid & wcb_tag = s5.frame & wcb_owner = s5.old_owner then
    wcb_valid := false;
  end;
  if !wcb_valid then
    undefine wcb_tag;
    undefine wcb_owner;
  end;

  -- WRITE-OUT QUEUE, AXI AND RESPONSES
  if grant then
    flight[flight_count] := queue[0];
    flight_count := flight_count + 1;
    for q: QueueIndex do
      if q + 1 < queue_count then queue[q] := queue[q + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if s6.valid & !frozen & s6.push then
    w.frame := s6.push_frame;
    w.owner := s6.push_owner;
    w.line := s6.push_line;
    CheckOwnership(w);
    queue[queue_count] := w;
    queue_count := queue_count + 1;
  end;
  if respond != FLIGHT then
    w := flight[respond];
    for i: Lane do
      if w.line[i] != Empty then memory[w.frame][i] := w.line[i]; end;
    end;
    assert counter[w.owner] > 0 "write response with nothing outstanding";
    counter[w.owner] := counter[w.owner] - 1;
    total := total - 1;
    for k: FlightIndex do
      if k >= respond & k + 1 < flight_count then flight[k] := flight[k + 1]; end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;

  -- COMPLETION AND DONE EVENT
  for e: Entry do
    if completion[e] = Sweeping & !(wcb_valid & wcb_owner = e)
       & !(n4.valid & n4.sweep & n4.entry = e) & !(n5.valid & n5.sweep & n5.entry = e)
       & !(n6.valid & n6.sweep & n6.entry = e) then
      completion[e] := Draining;
    end;
  end;
  if ack then
    completion[event_entry] := Open;
    bitmap_rowvalid[event_entry] := false;
    undefine bitmap_sram[event_entry];
    packet_count[event_entry] := 0;
    message_error[event_entry] := false;
    expect_error[event_entry] := false;
    for p: Packet do ended[event_entry][p] := false; end;
    event_valid := false;
    undefine event_entry;
  elsif !event_valid then
    for e: Entry do
      if !event_valid & completion[e] = Draining & counter[e] = 0 then
        CheckDone(e);
        event_valid := true;
        event_entry := e;
      end;
    end;
  end;

  -- FREEZE OF THE NEXT CYCLE
  -- The grant of this cycle is not counted, so the queue is taken to keep the line it pops.
  if !FIX_FREEZE_PUSH then
    freeze := queue_before = QUEUE_DEPTH;
  elsif grant then
    freeze := queue_count + 1 >= QUEUE_DEPTH;
  else
    freeze := queue_count = QUEUE_DEPTH;
  end;
  -- The total is taken as it was before this cycle's response.
  if respond != FLIGHT then
    freeze := freeze | (FIX_R3 & total + 1 >= LIMIT);
  else
    freeze := freeze | (FIX_R3 & total = LIMIT);
  end;

  s0 := n0; s1 := n1; s2 := n2; s3 := n3; s4 := n4; s5 := n5; s6 := n6;
  mark_valid := next_mark_valid;
  if next_mark_valid then
    mark_entry := next_mark_entry;
  else
    undefine mark_entry;
  end;
  Refresh();
end;


-- START

ruleset sc: Scenario do
  startstate "scenario"
  begin
    scenario := sc;
    for i: ItemIndex do sent[i] := false; end;
    for p: Page do
      table[p].valid := true;
      table[p].frame := p;
    end;
    if sc = 5 then
      table[1].valid := false;
      undefine table[1].frame;
    end;
    for f: Frame do
      for i: Lane do
        reference[f][i] := Empty;
        memory[f][i] := Empty;
      end;
    end;
    for e: Entry do
      expect_error[e] := false;
      for p: Packet do ended[e][p] := false; end;
      undefine bitmap_sram[e];
      bitmap_rowvalid[e] := false;
      packet_count[e] := 0;
      message_error[e] := false;
      completion[e] := Open;
      counter[e] := 0;
    end;
    mark_valid := false;
    undefine mark_entry;
    EmptySlot(link_steer);
    EmptySlot(link_spine);
    for j: SkidIndex do EmptySlot(skid[j]); end;
    skid_count := 0;
    hold := false;
    EmptySlot(s0); EmptySlot(s1); EmptySlot(s2); EmptySlot(s3); EmptySlot(s4); EmptySlot(s5); EmptySlot(s6);
    undefine cache_sram;
    for s: SetIndex do
      for v: Way do cache_valid[s][v] := false; end;
    end;
    for p: Page do
      if WarmPage(sc, p) then
        cache_sram[SetOf(p)][p / SETS].tag := p;
        cache_sram[SetOf(p)][p / SETS].frame := p;
        cache_valid[SetOf(p)][p / SETS] := true;
      end;
    end;
    cache_out_defined := false;
    undefine cache_out;
    fill_state := FillNone;
    undefine miss_page;
    undefine answer_ok;
    undefine answer_frame;
    bitmap_out_defined := false;
    undefine bitmap_out;
    wcb_valid := false;
    undefine wcb_tag;
    undefine wcb_owner;
    -- register file is not cleared at reset
    for i: Lane do wcb_data[i] := Garbage; end;
    wcb_out_defined := false;
    undefine wcb_out;
    undefine queue;
    queue_count := 0;
    freeze := false;
    undefine flight;
    flight_count := 0;
    total := 0;
    event_valid := false;
    undefine event_entry;
    Refresh();
  end;
end;


-- CLOCK

ruleset inject: ItemChoice; grant: boolean; respond: FlightChoice; answer: boolean; ack: boolean; victim: Way do
  rule "clock"
    (!ack | event_valid)
    & (!answer | fill_state = FillWaiting)
    & (respond = FLIGHT | respond < flight_count)
    & (!grant | (queue_count > 0 & flight_count < FLIGHT))
    & (inject = ITEMS | sendable[inject])
    & (victim = 0 | (FillThisEdge() & forall v: Way do cache_valid[SetOf(miss_page)][v] end))
  ==>
    Cycle(inject, grant, respond, answer, ack, victim);
  end;
end;


-- PROPERTIES

invariant "memory holds only placed bytes"
  forall f: Frame do forall i: Lane do
    memory[f][i] = Empty | memory[f][i] = reference[f][i]
  end end;

liveness "every scenario finishes"
  script_done & Idle() & queue_count = 0 & flight_count = 0
  & !event_valid & (forall e: Entry do completion[e] = Open end)
  & (forall f: Frame do forall i: Lane do memory[f][i] = reference[f][i] end end);

-- CORNERS THAT MUST BE REACHED
cover "outstanding limit reached" total = LIMIT;
cover "write-out queue full" queue_count = QUEUE_DEPTH;
cover "packet ends back to back" BitmapHold();
cover "frozen with a packet end in S5" Frozen() & s5.valid & !s5.sweep & s5.packet_end;
cover "sweep slot in S4" s4.valid & s4.sweep;
cover "merge forwarded from S6" s5.valid & BufferReader(s5) & s6.valid & s6.source;
cover "merge forwarded from the slot that left S6" s5.valid & BufferReader(s5) & s5.captured;
cover "line of another owner at the same address"
  s5.valid & !s5.sweep & s5.kind = Partial & s5.old_valid & s5.old_tag = s5.frame & s5.old_owner != s5.entry;
cover "eviction by another address"
  s5.valid & !s5.sweep & s5.kind = Partial & s5.old_valid & s5.old_tag != s5.frame;
cover "fill with a slot of the same set in S1, S2 or S3"
  FillThisEdge() & ((s3.valid & SetOf(s3.page) = SetOf(miss_page)) | (s2.valid & SetOf(s2.page) = SetOf(miss_page))
                    | (s1.valid & SetOf(s1.page) = SetOf(miss_page)));
cover "fill with a slot of another set in S1" FillThisEdge() & s1.valid & SetOf(s1.page) != SetOf(miss_page);
cover "fill with a slot waiting in S0" FillThisEdge() & s0.valid;
cover "sweep request on the fill edge" FillThisEdge() & SweepRequest() & s1.valid;
cover "answer waiting behind a freeze" fill_state = FillAnswered & Frozen();
cover "error answer" fill_state = FillAnswered & !answer_ok;
cover "skid full" skid_count = SKID;
cover "beat_hold with two beats on their way" hold & link_steer.valid & link_spine.valid;
cover "flush slot in S0 with a beat waiting" s0.valid & !s0.flush & skid_count > 0 & scenario = 6;
cover "stale row in the cache after an invalidation"
  exists v: Way do !cache_valid[0][v] & !isundefined(cache_sram[0][v].tag) end & sent[1] & scenario = 3;
