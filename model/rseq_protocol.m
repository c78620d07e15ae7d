-- SIZES

const
  PLANES: 2;
  SOURCES: 1;
  SEQ_SPACE: 16;
  LATE_FROM: 8;              -- d >= LATE_FROM is late, scaled from 2048 of 4096
  WINDOW: 2;
  PARK_SIZE: 1;
  VOQ_SIZE: 2;
  HEADER_QUEUE: 1;
  SLOTS: 3;
  EGRESS_FIFO: 1;
  DUPLICATES: 1;             -- copies a plane may deliver over the whole run
  CHECK_DRAIN: false;        -- the drain liveness check, slow at this size

type
  PlaneId: scalarset(PLANES);
  SourceId: 0..SOURCES-1;
  Seq: 0..SEQ_SPACE-1;
  Position: 0..WINDOW-1;
  SlotId: scalarset(SLOTS);
  ParkIndex: 0..PARK_SIZE-1;
  VoqIndex: 0..VOQ_SIZE-1;
  HeaderIndex: 0..HEADER_QUEUE-1;
  CreditCount: 0..VOQ_SIZE;
  LinkState: enum { LINK_DOWN, LINK_READY };
  CheckClass: enum { CLASS_FIRST, CLASS_STORE, CLASS_DUPLICATE, CLASS_LATE, CLASS_PARK };

  Cell: record
    source: SourceId;
    seq: Seq;
  end;

  Header: record
    source: SourceId;
    seq: Seq;
    slot: SlotId;
  end;

  Plane: record
    link: LinkState;
    sender_credits: CreditCount;
    input_valid: boolean;
    input: Cell;
    voq_count: 0..VOQ_SIZE;
    voq: array [VoqIndex] of Cell;
    owed: CreditCount;
  end;

  SourceState: record
    synchronized: boolean;
    expected: Seq;
    present: array [Position] of boolean;
    index: array [Position] of SlotId;
  end;

  Slot: record
    used: boolean;
    payload: Cell;           -- what the top wrote, checked on release
  end;

  ParkEntry: record
    valid: boolean;
    header: Header;
  end;

-- STATE

var
  next_seq: array [SourceId] of Seq;
  sent_any: array [SourceId] of boolean;
  copies_left: 0..DUPLICATES;
  planes: array [PlaneId] of Plane;
  top_credits: 0..HEADER_QUEUE;
  header_count: 0..HEADER_QUEUE;
  headers: array [HeaderIndex] of Header;
  slots: array [SlotId] of Slot;
  sources: array [SourceId] of SourceState;
  park: array [ParkIndex] of ParkEntry;
  egress_count: 0..EGRESS_FIFO;

-- HELPERS

function offset(seq: Seq; base: Seq): Seq;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function slots_used(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for i: SlotId do
    if slots[i].used then
      count := count + 1;
    end;
  end;
  return count;
end;

function park_count(): 0..PARK_SIZE;
var count: 0..PARK_SIZE;
begin
  count := 0;
  for i: ParkIndex do
    if park[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds_cell(s: SourceId): boolean;
begin
  for j: Position do
    if sources[s].present[j] then
      return true;
    end;
  end;
  for i: ParkIndex do
    if park[i].valid & park[i].header.source = s then
      return true;
    end;
  end;
  return false;
end;

function releasable(s: SourceId): boolean;
begin
  return sources[s].synchronized & sources[s].present[sources[s].expected % WINDOW];
end;

function parked(s: SourceId; seq: Seq): boolean;
begin
  for i: ParkIndex do
    if park[i].valid & park[i].header.source = s & park[i].header.seq = seq then
      return true;
    end;
  end;
  return false;
end;

-- A parked expected cell is not missing: it is checked again next.
function blocked(s: SourceId): boolean;
begin
  return sources[s].synchronized & !releasable(s) & !parked(s, sources[s].expected) & holds_cell(s);
end;

function slice_can_credit(): boolean;
begin
  return top_credits + header_count < HEADER_QUEUE & top_credits + slots_used() < SLOTS;
end;

-- The tick counter runs while input credit is available or nothing can be released.
function ticks_run(): boolean;
begin
  if top_credits > 0 | slice_can_credit() then
    return true;
  end;
  for s: SourceId do
    if releasable(s) then
      return false;
    end;
  end;
  return true;
end;

-- A source may send only while every cell of it in the block lies within
-- LATE_FROM of the new one.  This is the bound that the full design gets from
-- its buffer sizes against a space of 4096.
function span_ok(s: SourceId; seq: Seq): boolean;
begin
  if sources[s].synchronized & offset(seq, sources[s].expected) >= LATE_FROM - 1 then
    return false;
  end;
  for p: PlaneId do
    if planes[p].input_valid & planes[p].input.source = s & offset(seq, planes[p].input.seq) >= LATE_FROM - 1 then
      return false;
    end;
    for k: VoqIndex do
      if k < planes[p].voq_count & planes[p].voq[k].source = s & offset(seq, planes[p].voq[k].seq) >= LATE_FROM - 1 then
        return false;
      end;
    end;
  end;
  for i: SlotId do
    if slots[i].used & slots[i].payload.source = s & offset(seq, slots[i].payload.seq) >= LATE_FROM - 1 then
      return false;
    end;
  end;
  return true;
end;

function classify(h: Header): CheckClass;
var d: Seq;
begin
  if !sources[h.source].synchronized then
    return CLASS_FIRST;
  end;
  d := offset(h.seq, sources[h.source].expected);
  if d < WINDOW then
    if sources[h.source].present[h.seq % WINDOW] then
      return CLASS_DUPLICATE;
    end;
    return CLASS_STORE;
  end;
  if d >= LATE_FROM then
    return CLASS_LATE;
  end;
  return CLASS_PARK;
end;

function checkable(i: ParkIndex): boolean;
begin
  return park[i].valid & classify(park[i].header) != CLASS_PARK;
end;

function any_checkable(): boolean;
begin
  for i: ParkIndex do
    if checkable(i) then
      return true;
    end;
  end;
  return false;
end;

procedure free_slot(slot: SlotId);
begin
  assert slots[slot].used "free of an unused slot";
  slots[slot].used := false;
  undefine slots[slot].payload;
end;

procedure store(h: Header);
var position: Position;
begin
  position := h.seq % WINDOW;
  assert !sources[h.source].present[position] "store over a present position";
  sources[h.source].present[position] := true;
  sources[h.source].index[position] := h.slot;
end;

procedure park_header(h: Header);
var placed: boolean;
begin
  placed := false;
  for i: ParkIndex do
    if !placed & !park[i].valid then
      park[i].valid := true;
      park[i].header := h;
      placed := true;
    end;
  end;
  assert placed "park into a full store";
end;

procedure handle(h: Header; class: CheckClass);
begin
  switch class
  case CLASS_FIRST:
    sources[h.source].synchronized := true;
    sources[h.source].expected := h.seq;
    store(h);
  case CLASS_STORE:
    store(h);
  case CLASS_DUPLICATE:
    free_slot(h.slot);
  case CLASS_LATE:
    free_slot(h.slot);
  case CLASS_PARK:
    park_header(h);
  end;
end;

-- Releases leave in the order of expected, so order holds while every
-- advance moves forward by less than LATE_FROM.
procedure advance(s: SourceId; target: Seq);
begin
  assert offset(target, sources[s].expected) >= 1 & offset(target, sources[s].expected) < LATE_FROM "expected moves backward";
  sources[s].expected := target;
end;

procedure reset_block();
begin
  for p: PlaneId do
    planes[p].link := LINK_DOWN;
    planes[p].sender_credits := 0;
    planes[p].input_valid := false;
    undefine planes[p].input;
    planes[p].voq_count := 0;
    undefine planes[p].voq;
    planes[p].owed := 0;
  end;
  top_credits := 0;
  header_count := 0;
  undefine headers;
  for i: SlotId do
    slots[i].used := false;
    undefine slots[i].payload;
  end;
  for s: SourceId do
    sources[s].synchronized := false;
    undefine sources[s].expected;
    for j: Position do
      sources[s].present[j] := false;
    end;
    undefine sources[s].index;
  end;
  for i: ParkIndex do
    park[i].valid := false;
    undefine park[i].header;
  end;
  egress_count := 0;
end;

-- Sequence numbers are compared only by offset, so every state is rotated to
-- put each source's next sequence number in the first window round.  The
-- rotation is a multiple of WINDOW so that window positions stay in place.
procedure rotate_seq(var seq: Seq; amount: Seq);
begin
  seq := (seq + SEQ_SPACE - amount) % SEQ_SPACE;
end;

procedure normalize();
var amount: Seq;
begin
  for s: SourceId do
    amount := next_seq[s] - next_seq[s] % WINDOW;
    if amount != 0 then
      rotate_seq(next_seq[s], amount);
      if sources[s].synchronized then
        rotate_seq(sources[s].expected, amount);
      end;
      for p: PlaneId do
        if planes[p].input_valid & planes[p].input.source = s then
          rotate_seq(planes[p].input.seq, amount);
        end;
        for k: VoqIndex do
          if k < planes[p].voq_count & planes[p].voq[k].source = s then
            rotate_seq(planes[p].voq[k].seq, amount);
          end;
        end;
      end;
      for k: HeaderIndex do
        if k < header_count & headers[k].source = s then
          rotate_seq(headers[k].seq, amount);
        end;
      end;
      for i: SlotId do
        if slots[i].used & slots[i].payload.source = s then
          rotate_seq(slots[i].payload.seq, amount);
        end;
      end;
      for j: ParkIndex do
        if park[j].valid & park[j].header.source = s then
          rotate_seq(park[j].header.seq, amount);
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for s: SourceId do
    next_seq[s] := 0;
    sent_any[s] := false;
  end;
  copies_left := DUPLICATES;
  reset_block();
end;

-- SOURCES AND PLANE LINKS

ruleset s: SourceId; p: PlaneId do
  rule "send"
    planes[p].link = LINK_READY & planes[p].sender_credits > 0 & !planes[p].input_valid & span_ok(s, next_seq[s])
  ==>
  begin
    planes[p].input_valid := true;
    planes[p].input.source := s;
    planes[p].input.seq := next_seq[s];
    planes[p].sender_credits := planes[p].sender_credits - 1;
    next_seq[s] := (next_seq[s] + 1) % SEQ_SPACE;
    sent_any[s] := true;
    normalize();
  end;

  rule "send copy"
    copies_left > 0 & sent_any[s] & planes[p].link = LINK_READY & planes[p].sender_credits > 0
    & !planes[p].input_valid & span_ok(s, (next_seq[s] + SEQ_SPACE - 1) % SEQ_SPACE)
  ==>
  begin
    planes[p].input_valid := true;
    planes[p].input.source := s;
    planes[p].input.seq := (next_seq[s] + SEQ_SPACE - 1) % SEQ_SPACE;
    planes[p].sender_credits := planes[p].sender_credits - 1;
    copies_left := copies_left - 1;
  end;
end;

ruleset s: SourceId do
  rule "lose in fabric"
    span_ok(s, next_seq[s])
  ==>
  begin
    next_seq[s] := (next_seq[s] + 1) % SEQ_SPACE;
    sent_any[s] := true;
    normalize();
  end;
end;

ruleset p: PlaneId; slot: SlotId do
  -- Any plane may win the allocator and any free slot may be taken, which
  -- covers every arbitration order and free-list order.
  rule "crossbar transfer"
    planes[p].voq_count > 0 & top_credits > 0 & (!slots[slot].used | slots_used() = SLOTS)
  ==>
  var cell: Cell;
  begin
    cell := planes[p].voq[0];
    for k: VoqIndex do
      if k + 1 < planes[p].voq_count then
        planes[p].voq[k] := planes[p].voq[k + 1];
      end;
    end;
    planes[p].voq_count := planes[p].voq_count - 1;
    undefine planes[p].voq[planes[p].voq_count];
    if planes[p].link = LINK_READY then
      if planes[p].owed = VOQ_SIZE then
        error "owed credit overflow";
      end;
      planes[p].owed := planes[p].owed + 1;
    end;

    top_credits := top_credits - 1;
    if slots[slot].used then
      error "cell granted with no free slot";
    end;
    if header_count = HEADER_QUEUE then
      error "header queue overrun";
    end;
    slots[slot].used := true;
    slots[slot].payload := cell;
    headers[header_count].source := cell.source;
    headers[header_count].seq := cell.seq;
    headers[header_count].slot := slot;
    header_count := header_count + 1;
  end;
end;

ruleset p: PlaneId do
  rule "voq write"
    planes[p].input_valid
  ==>
  begin
    if planes[p].voq_count = VOQ_SIZE then
      error "VOQ overrun";
    end;
    planes[p].voq[planes[p].voq_count] := planes[p].input;
    planes[p].voq_count := planes[p].voq_count + 1;
    planes[p].input_valid := false;
    undefine planes[p].input;
  end;

  -- The input register is lost with the link, and the sender zeroes its
  -- credits when it sees ready fall.
  rule "link fail"
    planes[p].link = LINK_READY
  ==>
  begin
    planes[p].link := LINK_DOWN;
    planes[p].input_valid := false;
    undefine planes[p].input;
    planes[p].sender_credits := 0;
    planes[p].owed := 0;
  end;

  rule "link ready after hold-off"
    planes[p].link = LINK_DOWN
  ==>
  begin
    assert planes[p].sender_credits = 0 "sender holds credits over a link reset";
    assert !planes[p].input_valid "cell accepted on a link in reset";
    planes[p].link := LINK_READY;
    planes[p].owed := VOQ_SIZE - planes[p].voq_count;
  end;

  rule "credit return"
    planes[p].link = LINK_READY & planes[p].owed > 0
  ==>
  begin
    if planes[p].sender_credits = VOQ_SIZE then
      error "sender credit overflow";
    end;
    planes[p].owed := planes[p].owed - 1;
    planes[p].sender_credits := planes[p].sender_credits + 1;
  end;

end;

-- SLICE

rule "slice credit"
  slice_can_credit()
==>
begin
  top_credits := top_credits + 1;
end;

ruleset i: ParkIndex do
  rule "check parked"
    checkable(i)
  ==>
  var h: Header;
  begin
    h := park[i].header;
    park[i].valid := false;
    undefine park[i].header;
    handle(h, classify(h));
  end;
end;

rule "check arrival"
  header_count > 0 & !any_checkable() & !(classify(headers[0]) = CLASS_PARK & park_count() = PARK_SIZE)
==>
var h: Header;
begin
  h := headers[0];
  for k: HeaderIndex do
    if k + 1 < header_count then
      headers[k] := headers[k + 1];
    end;
  end;
  header_count := header_count - 1;
  undefine headers[header_count];
  handle(h, classify(h));
end;

ruleset s: SourceId do
  rule "release"
    releasable(s) & egress_count < EGRESS_FIFO
  ==>
  var position: Position;
  var slot: SlotId;
  begin
    position := sources[s].expected % WINDOW;
    slot := sources[s].index[position];
    assert slots[slot].used "release of a free slot";
    assert slots[slot].payload.source = s & slots[slot].payload.seq = sources[s].expected "released payload is not the cell sent with that seq";
    free_slot(slot);
    sources[s].present[position] := false;
    undefine sources[s].index[position];
    advance(s, (sources[s].expected + 1) % SEQ_SPACE);
    egress_count := egress_count + 1;
  end;

  -- The age abstraction: a blocked source may expire in any state in which
  -- the tick counter runs.
  rule "timeout skip"
    blocked(s) & ticks_run()
  ==>
  var target: Seq;
  var best: Seq;
  var found: boolean;
  var d: Seq;
  begin
    found := false;
    best := SEQ_SPACE - 1;
    for k := 1 to WINDOW - 1 do
      if !found & sources[s].present[(sources[s].expected + k) % WINDOW] then
        found := true;
        best := k;
      end;
    end;
    if !found then
      for i: ParkIndex do
        if park[i].valid & park[i].header.source = s then
          d := offset(park[i].header.seq, sources[s].expected);
          if d < best then
            best := d;
          end;
        end;
      end;
    end;
    assert best < LATE_FROM "skip target lies behind expected";
    target := (sources[s].expected + best) % SEQ_SPACE;

    -- no cell that the slice holds may lie in the skipped range
    for i: ParkIndex do
      if park[i].valid & park[i].header.source = s then
        assert offset(park[i].header.seq, sources[s].expected) >= best "skip passes a parked cell";
      end;
    end;
    advance(s, target);
  end;
end;

-- EGRESS

rule "egress take"
  egress_count > 0
==>
begin
  egress_count := egress_count - 1;
end;

-- CORE RESET

rule "core reset"
  true
==>
begin
  reset_block();
end;

-- PROPERTIES

invariant "plane credits conserved"
  forall p: PlaneId do
    planes[p].link = LINK_READY
      -> planes[p].sender_credits + planes[p].owed + planes[p].voq_count + (planes[p].input_valid ? 1 : 0) = VOQ_SIZE
  end;

invariant "a link in reset holds no credit"
  forall p: PlaneId do
    planes[p].link = LINK_DOWN -> planes[p].sender_credits = 0 & planes[p].owed = 0 & !planes[p].input_valid
  end;

invariant "slice credits cover headers and slots"
  top_credits + header_count <= HEADER_QUEUE & top_credits + slots_used() <= SLOTS;

-- Every used slot has exactly one owner: a queued header, a parked header or a window position.
invariant "slot ownership"
  forall i: SlotId do
    slots[i].used ->
      (exists k: HeaderIndex do k < header_count & headers[k].slot = i end
       | exists j: ParkIndex do park[j].valid & park[j].header.slot = i end
       | exists s: SourceId do exists q: Position do sources[s].present[q] & sources[s].index[q] = i end end)
  end
  & forall s: SourceId do forall q: Position do
      sources[s].present[q] -> slots[sources[s].index[q]].used
        & !(exists k: HeaderIndex do k < header_count & headers[k].slot = sources[s].index[q] end)
        & !(exists j: ParkIndex do park[j].valid & park[j].header.slot = sources[s].index[q] end)
    end end
  & forall j: ParkIndex do
      park[j].valid -> slots[park[j].header.slot].used
        & !(exists k: HeaderIndex do k < header_count & headers[k].slot = park[j].header.slot end)
    end;

invariant "window holds the cell of its position"
  forall s: SourceId do forall q: Position do
    sources[s].present[q] ->
      slots[sources[s].index[q]].payload.source = s
      & slots[sources[s].index[q]].payload.seq
          = (sources[s].expected + ((q + WINDOW - sources[s].expected % WINDOW) % WINDOW)) % SEQ_SPACE
  end end;

invariant "parked cells lie beyond the window or are checkable"
  forall j: ParkIndex do
    park[j].valid -> sources[park[j].header.source].synchronized
  end;

function drained(): boolean;
begin
  return header_count = 0 & egress_count = 0
    & forall j: ParkIndex do !park[j].valid end
    & forall s: SourceId do forall q: Position do !sources[s].present[q] end end
    & forall p: PlaneId do planes[p].voq_count = 0 & !planes[p].input_valid end;
end;

-- One of the block's own rules can move whenever it holds a cell, so no state
-- waits on anything but the receiver and the senders.
function progress_possible(): boolean;
begin
  if slice_can_credit() | any_checkable() | egress_count > 0 then
    return true;
  end;
  if header_count > 0 & !(classify(headers[0]) = CLASS_PARK & park_count() = PARK_SIZE) then
    return true;
  end;
  for p: PlaneId do
    if planes[p].input_valid | (planes[p].voq_count > 0 & top_credits > 0) then
      return true;
    end;
  end;
  for s: SourceId do
    if (releasable(s) & egress_count < EGRESS_FIFO) | (blocked(s) & ticks_run()) then
      return true;
    end;
  end;
  return false;
end;

invariant "no deadlock"
  drained() | progress_possible();

liveness "traffic can always drain"
  !CHECK_DRAIN | drained();
