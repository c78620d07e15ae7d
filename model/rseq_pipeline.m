-- SIZES

const
  SOURCES: 1;
  SEQ_SPACE: 16;
  LATE_FROM: 8;              -- d >= LATE_FROM is late, scaled from 2048 of 4096
  WINDOW: 2;
  PARK_SIZE: 1;
  HEADER_ROOM: 3;            -- input credits, which also bound the header queue
  BANKS: 2;
  BANK_SLOTS: 2;
  SLOTS: 4;                  -- BANKS * BANK_SLOTS
  SLOT_STAGE: 2;
  EGRESS_CREDITS: 2;
  IN_FLIGHT: 2;              -- reorder depth of the planes, in cells of one source
  DUPLICATES: 0;

type
  SourceId: 0..SOURCES-1;
  Seq: 0..SEQ_SPACE-1;
  Position: 0..WINDOW-1;
  SlotId: 0..SLOTS-1;
  BankId: 0..BANKS-1;
  ParkIndex: 0..PARK_SIZE-1;
  HeaderIndex: 0..HEADER_ROOM-1;
  StageIndex: 0..SLOT_STAGE-1;
  FlightIndex: 0..IN_FLIGHT-1;
  CheckClass: enum { CLASS_NONE, CLASS_FIRST, CLASS_STORE, CLASS_DUPLICATE, CLASS_LATE, CLASS_PARK };

  Header: record
    source: SourceId;
    seq: Seq;
    slot: SlotId;
  end;

  Cell: record
    source: SourceId;
    seq: Seq;
  end;

  Entry: record
    valid: boolean;
    header: Header;
  end;

  Input: record
    valid: boolean;
    cell: Cell;
  end;

  Snapshot: record
    synchronized: boolean;
    expected: Seq;
    presence: array [Position] of boolean;
  end;

  CheckRegister: record
    valid: boolean;
    from_park: boolean;
    park_index: ParkIndex;
    header: Header;
    snapshot: Snapshot;
  end;

  Result: record
    valid: boolean;
    class: CheckClass;
    from_park: boolean;
    ready_first: boolean;
    ready_second: boolean;
    header: Header;
  end;

  ParkEntry: record
    valid: boolean;
    busy: boolean;
    flag: boolean;
    header: Header;
  end;

  Candidate: record
    valid: boolean;
    index: ParkIndex;
  end;

  SourceState: record
    synchronized: boolean;
    expected: Seq;
    presence: array [Position] of boolean;
    expired: boolean;        -- a stored or parked cell has passed the timeout
  end;

  Update: record
    valid: boolean;
    skip: boolean;
    source: SourceId;
    target: Seq;             -- skip only
  end;

  Advance: record
    valid: boolean;
    source: SourceId;
    expected: Seq;
  end;

  ScanRead: record
    valid: boolean;
    source: SourceId;
    expected: Seq;
    count: Seq;
  end;

  ScanOffer: record
    valid: boolean;
    waited: boolean;
    source: SourceId;
    expected: Seq;
    count: Seq;
  end;

  SlotEntry: record
    valid: boolean;
    slot: SlotId;
  end;

  Sender: record
    next_seq: Seq;
    sent: 0..IN_FLIGHT;      -- cells sent so far, saturating
    in_flight: array [FlightIndex] of boolean;  -- bit j: cell next_seq - 1 - j
  end;

-- STATE

var
  senders: array [SourceId] of Sender;
  copies_left: 0..DUPLICATES;
  top_credits: 0..HEADER_ROOM;

  input: Input;                                  -- E5
  prefer_bank: BankId;
  free: array [SlotId] of boolean;
  prefetch: array [BankId] of SlotEntry;
  payload: array [SlotId] of Cell;               -- undefined while free
  header_count: 0..HEADER_ROOM;
  headers: array [HeaderIndex] of Header;        -- head register is headers[0]
  held: Entry;
  park: array [ParkIndex] of ParkEntry;
  candidate: Candidate;

  state: array [SourceId] of SourceState;
  index: array [SourceId] of array [Position] of SlotId;
  check: CheckRegister;                          -- E6
  result: Result;                                -- E7
  update: Update;                                -- U, E8
  advance: Advance;

  pick_valid: boolean;
  row: array [Position] of SlotId;               -- index macro output
  written: Entry;                                -- index write of the pick edge
  stage_count: 0..SLOT_STAGE;
  stage: array [StageIndex] of Header;           -- E9
  read_done: SlotEntry;
  egress_credits: 0..EGRESS_CREDITS;
  output: boolean;                               -- E11
  last_valid: array [SourceId] of boolean;
  last_seq: array [SourceId] of Seq;

  scan_pointer: SourceId;
  scan_read: ScanRead;
  scan_offer: ScanOffer;

-- HELPERS

function offset(seq: Seq; base: Seq): Seq;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function bank_of(slot: SlotId): BankId;
begin
  return slot / BANK_SLOTS;
end;

function free_count(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for i: SlotId do
    if free[i] then
      count := count + 1;
    end;
  end;
  for b: BankId do
    if prefetch[b].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function park_full(): boolean;
begin
  return forall i: ParkIndex do park[i].valid end;
end;

-- Credits issued and not yet accepted by a check result
function headers_out(): 0..HEADER_ROOM + 5;
begin
  return top_credits + (input.valid ? 1 : 0) + header_count + (held.valid ? 1 : 0)
         + ((check.valid & !check.from_park) ? 1 : 0)
         + ((result.valid & !result.from_park) ? 1 : 0);
end;

function slice_can_credit(): boolean;
begin
  return headers_out() < HEADER_ROOM & top_credits + (input.valid ? 1 : 0) < free_count();
end;

function result_stored(s: SourceId): boolean;
begin
  return result.valid & (result.class = CLASS_FIRST | result.class = CLASS_STORE) & result.header.source = s;
end;

function result_event(s: SourceId): boolean;
begin
  return result.valid & (result.class = CLASS_FIRST | result.class = CLASS_STORE | result.class = CLASS_PARK)
         & result.header.source = s;
end;

function update_cancel(): boolean;
begin
  return update.valid & update.skip & result_event(update.source);
end;

function touched(s: SourceId): boolean;
begin
  return (update.valid & update.source = s) | result_event(s);
end;

function ready_first(s: SourceId): boolean;
begin
  return state[s].synchronized & state[s].presence[state[s].expected % WINDOW];
end;

function ready_second(s: SourceId): boolean;
begin
  return state[s].synchronized & state[s].presence[(state[s].expected + 1) % WINDOW];
end;

-- Pick request, judged at the next position for a pending release
function request(s: SourceId): boolean;
begin
  if update.valid & !update.skip & update.source = s then
    return ready_second(s) | (result_stored(s) & result.ready_second);
  end;
  return !(update.valid & update.source = s) & (ready_first(s) | (result_stored(s) & result.ready_first));
end;

function any_request(): boolean;
begin
  return exists s: SourceId do request(s) end;
end;

function ticks_run(): boolean;
begin
  return top_credits > 0 | slice_can_credit() | !any_request();
end;

function holds_cell(s: SourceId): boolean;
begin
  return (exists q: Position do state[s].presence[q] end)
         | (exists i: ParkIndex do park[i].valid & park[i].header.source = s end);
end;

function parked_in_window(s: SourceId): boolean;
begin
  return exists i: ParkIndex do
    park[i].valid & park[i].header.source = s & offset(park[i].header.seq, state[s].expected) < WINDOW
  end;
end;

function blocked(s: SourceId): boolean;
begin
  return state[s].synchronized & !state[s].presence[state[s].expected % WINDOW]
         & !parked_in_window(s) & holds_cell(s);
end;

-- Skip length: the next stored position, else the nearest parked cell that is not late
function skip_count(s: SourceId): Seq;
var best: Seq;
var d: Seq;
begin
  if !state[s].synchronized then
    return 0;
  end;
  for k := 1 to WINDOW - 1 do
    if state[s].presence[(state[s].expected + k) % WINDOW] then
      return k;
    end;
  end;
  best := 0;
  for i: ParkIndex do
    if park[i].valid & park[i].header.source = s then
      d := offset(park[i].header.seq, state[s].expected);
      if d >= WINDOW & d < LATE_FROM & (best = 0 | d < best) then
        best := d;
      end;
    end;
  end;
  return best;
end;

-- Writes of U and the result register that land on the coming edge
procedure after_edge(s: SourceId; var snap: Snapshot);
begin
  if update.valid & update.source = s & !update.skip then
    snap.presence[snap.expected % WINDOW] := false;
    snap.expected := (snap.expected + 1) % SEQ_SPACE;
  elsif update.valid & update.source = s & !update_cancel() then
    snap.expected := update.target;
  elsif result_stored(s) & result.class = CLASS_FIRST then
    snap.expected := result.header.seq;
  end;
  if result_stored(s) then
    snap.synchronized := true;
    snap.presence[result.header.seq % WINDOW] := true;
  end;
end;

procedure read_state(s: SourceId; var snap: Snapshot);
begin
  snap.synchronized := state[s].synchronized;
  if state[s].synchronized then
    snap.expected := state[s].expected;
  else
    undefine snap.expected;
  end;
  for q: Position do
    snap.presence[q] := state[s].presence[q];
  end;
end;

-- The spray order and the planes' skew, bounded so that every cell of a
-- source in the slice lies within LATE_FROM of its newest one.
function span_ok(s: SourceId; seq: Seq): boolean;
begin
  if state[s].synchronized & offset(seq, state[s].expected) >= LATE_FROM - 1 then
    return false;
  end;
  if update.valid & update.skip & update.source = s & offset(seq, update.target) >= LATE_FROM - 1 then
    return false;
  end;
  if last_valid[s] & offset(seq, last_seq[s]) >= LATE_FROM - 1 then
    return false;
  end;
  for i: SlotId do
    if !isundefined(payload[i].source) & payload[i].source = s & offset(seq, payload[i].seq) >= LATE_FROM - 1 then
      return false;
    end;
  end;
  if input.valid & input.cell.source = s & offset(seq, input.cell.seq) >= LATE_FROM - 1 then
    return false;
  end;
  return true;
end;

procedure rotate_seq(var seq: Seq; amount: Seq);
begin
  seq := (seq + SEQ_SPACE - amount) % SEQ_SPACE;
end;

-- Sequence numbers are compared only by offset, so every state is rotated to
-- put each source's next sequence number in the first window round.
procedure normalize();
var amount: Seq;
begin
  for s: SourceId do
    amount := senders[s].next_seq - senders[s].next_seq % WINDOW;
    if amount != 0 then
      rotate_seq(senders[s].next_seq, amount);
      if state[s].synchronized then
        rotate_seq(state[s].expected, amount);
      end;
      if last_valid[s] then
        rotate_seq(last_seq[s], amount);
      end;
      if update.valid & update.skip & update.source = s then
        rotate_seq(update.target, amount);
      end;
      if advance.valid & advance.source = s then
        rotate_seq(advance.expected, amount);
      end;
      if input.valid & input.cell.source = s then
        rotate_seq(input.cell.seq, amount);
      end;
      for i: SlotId do
        if !isundefined(payload[i].source) & payload[i].source = s then
          rotate_seq(payload[i].seq, amount);
        end;
      end;
      for k: HeaderIndex do
        if k < header_count & headers[k].source = s then
          rotate_seq(headers[k].seq, amount);
        end;
      end;
      if held.valid & held.header.source = s then
        rotate_seq(held.header.seq, amount);
      end;
      for j: ParkIndex do
        if park[j].valid & park[j].header.source = s then
          rotate_seq(park[j].header.seq, amount);
        end;
      end;
      if check.valid & check.header.source = s then
        rotate_seq(check.header.seq, amount);
        if check.snapshot.synchronized then
          rotate_seq(check.snapshot.expected, amount);
        end;
      end;
      if result.valid & result.header.source = s then
        rotate_seq(result.header.seq, amount);
      end;
      if written.valid & written.header.source = s then
        rotate_seq(written.header.seq, amount);
      end;
      for k: StageIndex do
        if k < stage_count & stage[k].source = s then
          rotate_seq(stage[k].seq, amount);
        end;
      end;
      if scan_read.valid & scan_read.source = s then
        rotate_seq(scan_read.expected, amount);
      end;
      if scan_offer.valid & scan_offer.source = s then
        rotate_seq(scan_offer.expected, amount);
      end;
    end;
  end;
end;

procedure free_slot(slot: SlotId);
begin
  assert !free[slot] & !isundefined(payload[slot].source) "free of a slot that holds no cell";
  free[slot] := true;
  undefine payload[slot];
end;

startstate "reset"
begin
  for s: SourceId do
    senders[s].next_seq := 0;
    senders[s].sent := 0;
    for j: FlightIndex do
      senders[s].in_flight[j] := false;
    end;
    state[s].synchronized := false;
    undefine state[s].expected;
    for q: Position do
      state[s].presence[q] := false;
    end;
    state[s].expired := false;
    last_valid[s] := false;
    undefine last_seq[s];
  end;
  undefine index;
  copies_left := DUPLICATES;
  top_credits := 0;
  input.valid := false;
  undefine input.cell;
  prefer_bank := 0;
  for i: SlotId do
    free[i] := true;
  end;
  for b: BankId do
    prefetch[b].valid := false;
    undefine prefetch[b].slot;
  end;
  undefine payload;
  header_count := 0;
  undefine headers;
  held.valid := false;
  undefine held.header;
  for j: ParkIndex do
    park[j].valid := false;
    park[j].busy := false;
    park[j].flag := false;
    undefine park[j].header;
  end;
  candidate.valid := false;
  undefine candidate.index;
  check.valid := false;
  check.from_park := false;
  undefine check.park_index;
  undefine check.header;
  undefine check.snapshot;
  result.valid := false;
  result.class := CLASS_NONE;
  result.from_park := false;
  result.ready_first := false;
  result.ready_second := false;
  undefine result.header;
  update.valid := false;
  update.skip := false;
  undefine update.source;
  undefine update.target;
  advance.valid := false;
  undefine advance.source;
  undefine advance.expected;
  pick_valid := false;
  undefine row;
  written.valid := false;
  undefine written.header;
  stage_count := 0;
  undefine stage;
  read_done.valid := false;
  undefine read_done.slot;
  egress_credits := EGRESS_CREDITS;
  output := false;
  scan_pointer := 0;
  scan_read.valid := false;
  undefine scan_read.source;
  undefine scan_read.expected;
  undefine scan_read.count;
  scan_offer.valid := false;
  scan_offer.waited := false;
  undefine scan_offer.source;
  undefine scan_offer.expected;
  undefine scan_offer.count;
end;

-- CLOCK EDGE
--
-- One rule is one clock cycle.  The parameters are the inputs of the cycle:
-- what the planes deliver (act), whether the source sprays a new cell (send),
-- whether an egress credit returns (credit_in), whether the source's oldest
-- held cell passes the timeout in this cycle (expire) and which requesting
-- source the round-robin pick selects (choice).
--
-- The sections before the first EDGE compute the cycle from the registers.
-- The EDGE sections are ordered so that each reads only registers that no
-- earlier one has written, because Murphi assigns at once.

ruleset src: SourceId; act: 0..3*IN_FLIGHT; send: boolean; credit_in: boolean; expire: boolean; choice: SourceId do
rule "clock edge"
  true
==>
var s: SourceId;
var arrive: boolean;
var arrive_seq: Seq;
var lose: boolean;
var copy: boolean;
var j: FlightIndex;
var cancel: boolean;
var effective: Snapshot;
var base: Seq;
var d: Seq;
var class: CheckClass;
var stall: boolean;
var zero: boolean;
var one: boolean;
var advance_check: boolean;
var take: boolean;
var take_index: ParkIndex;
var held_snapshot: Snapshot;
var pop: boolean;
var next_valid: boolean;
var next_header: Header;
var next_snapshot: Snapshot;
var issue: boolean;
var read_request: boolean;
var read_bank: BankId;
var write_bank: BankId;
var read_stall: boolean;
var consume: boolean;
var kept: 0..SLOT_STAGE;
var slot_room: boolean;
var priority: boolean;
var picked: boolean;
var pick_source: SourceId;
var pick_seq: Seq;
var pick_slot: SlotId;
var offer_abandon: boolean;
var offer_taken: boolean;
var offer_leaves: boolean;
var new_offer: boolean;
var new_read: boolean;
var new_count: Seq;
var read_expected: Seq;
var lands: boolean;
var new_expected: Seq;
var found: boolean;
var free_index: ParkIndex;
var next_candidate: boolean;
var candidate_index: ParkIndex;
var next_stage_count: 0..SLOT_STAGE + 1;
var next_stage: array [0..SLOT_STAGE] of Header;
var dropped: boolean;
var drop_slot: SlotId;
begin
  s := src;

  -- ENVIRONMENT CHOICES
  arrive := false;
  lose := false;
  copy := false;
  if act >= 1 & act <= IN_FLIGHT then
    j := act - 1;
    if !senders[s].in_flight[j] | top_credits = 0 then
      return;
    end;
    arrive := true;
  elsif act > IN_FLIGHT & act <= 2 * IN_FLIGHT then
    j := act - IN_FLIGHT - 1;
    if !senders[s].in_flight[j] then
      return;
    end;
    lose := true;
  elsif act > 2 * IN_FLIGHT then
    j := act - 2 * IN_FLIGHT - 1;
    if copies_left = 0 | top_credits = 0 | j >= senders[s].sent then
      return;
    end;
    copy := true;
  end;
  if arrive | copy then
    arrive_seq := (senders[s].next_seq + SEQ_SPACE - 1 - j) % SEQ_SPACE;
  end;
  if send & (senders[s].in_flight[IN_FLIGHT - 1] & !((arrive | lose) & j = IN_FLIGHT - 1)) then
    return;
  end;
  if send & !span_ok(s, senders[s].next_seq) then
    return;
  end;
  if credit_in & egress_credits + (pick_valid ? 1 : 0) + stage_count + (output ? 1 : 0) >= EGRESS_CREDITS then
    return;
  end;
  cancel := update_cancel();
  if expire & !(ticks_run() & !state[s].expired) then
    return;
  end;

  -- CHECK
  class := CLASS_NONE;
  stall := false;
  zero := false;
  one := false;
  if check.valid then
    effective := check.snapshot;
    after_edge(check.header.source, effective);
    if !effective.synchronized then
      class := CLASS_FIRST;
    else
      d := offset(check.header.seq, effective.expected);
      zero := d = 0;
      one := d = 1;
      if d < WINDOW then
        if effective.presence[check.header.seq % WINDOW] then
          class := CLASS_DUPLICATE;
        else
          class := CLASS_STORE;
        end;
      elsif d >= LATE_FROM then
        class := CLASS_LATE;
      else
        class := CLASS_PARK;
      end;
    end;
    stall := class = CLASS_PARK & !check.from_park & park_full();
    held_snapshot := check.snapshot;
    after_edge(check.header.source, held_snapshot);
  end;

  -- HEADER FLOW
  advance_check := !stall | candidate.valid;
  take := candidate.valid;
  if take then
    take_index := candidate.index;
  end;
  pop := advance_check & !candidate.valid & !held.valid & (header_count > 0 | input.valid);
  next_valid := true;
  if candidate.valid then
    next_header := park[candidate.index].header;
  elsif held.valid then
    next_header := held.header;
  elsif header_count > 0 then
    next_header := headers[0];
  elsif input.valid then
    next_header.source := input.cell.source;
    next_header.seq := input.cell.seq;
  else
    next_valid := false;
  end;

  -- SLOT ALLOCATION
  -- The read waits when its bank is the only one with a free slot.
  read_request := stage_count > 0;
  read_stall := false;
  write_bank := prefer_bank;
  if read_request then
    read_bank := bank_of(stage[0].slot);
    if prefetch[1 - read_bank].valid then
      write_bank := 1 - read_bank;
    else
      write_bank := read_bank;
      read_stall := input.valid;
    end;
  elsif !prefetch[prefer_bank].valid then
    write_bank := 1 - prefer_bank;
  end;
  if input.valid then
    if !prefetch[write_bank].valid then
      error "cell granted with no free slot";
    end;
    if header_count = 0 & !candidate.valid & !held.valid then
      next_header.slot := prefetch[write_bank].slot;
    end;
  end;
  if next_valid then
    read_state(next_header.source, next_snapshot);
    after_edge(next_header.source, next_snapshot);
  end;

  -- SLOT STAGE AND PICK
  consume := stage_count > 0 & !read_stall;
  kept := stage_count - (consume ? 1 : 0);
  slot_room := kept + (pick_valid ? 1 : 0) <= 1;
  priority := scan_offer.valid & scan_offer.waited;
  picked := false;
  if egress_credits > 0 & slot_room & !priority & any_request() then
    if !request(choice) then
      return;
    end;
    picked := true;
    pick_source := choice;
  elsif choice != 0 then
    return;
  end;
  if pick_valid then
    if !update.valid | update.skip then
      error "pick register without a release in U";
    end;
    pick_seq := state[update.source].expected;
    if written.valid & written.header.source = update.source & written.header.seq = pick_seq then
      pick_slot := written.header.slot;
    else
      pick_slot := row[pick_seq % WINDOW];
    end;
  end;

  -- TIMEOUT OFFER AND READ
  offer_abandon := scan_offer.valid & touched(scan_offer.source);
  offer_taken := priority & !offer_abandon;
  offer_leaves := offer_taken | offer_abandon;
  new_offer := scan_read.valid & !touched(scan_read.source);
  new_count := skip_count(scan_pointer);
  new_read := state[scan_pointer].expired & blocked(scan_pointer) & new_count != 0
              & !touched(scan_pointer);
  if new_read then
    read_expected := state[scan_pointer].expected;
  end;

  -- EDGE: BUFFER READ AND OUTPUT REGISTER
  output := false;
  if consume then
    if isundefined(payload[stage[0].slot].source) then
      error "buffer read of a slot that holds no cell";
    end;
    if payload[stage[0].slot].source != stage[0].source | payload[stage[0].slot].seq != stage[0].seq then
      error "released payload is not the cell sent with that seq";
    end;
    if last_valid[stage[0].source] then
      d := offset(stage[0].seq, last_seq[stage[0].source]);
      if d = 0 | d >= LATE_FROM then
        error "release out of sequence";
      end;
    end;
    last_valid[stage[0].source] := true;
    last_seq[stage[0].source] := stage[0].seq;
    output := true;
  end;
  if credit_in then
    egress_credits := egress_credits + 1;
  end;
  if picked then
    egress_credits := egress_credits - 1;
  end;

  -- EDGE: FREE SLOTS
  -- Refills search the bitmap as it was before this edge's frees.
  issue := slice_can_credit();
  dropped := result.valid & (result.class = CLASS_DUPLICATE | result.class = CLASS_LATE);
  if dropped then
    drop_slot := result.header.slot;
  end;
  if input.valid then
    if !isundefined(payload[prefetch[write_bank].slot].source) then
      error "payload written into a slot that holds a cell";
    end;
    payload[prefetch[write_bank].slot].source := input.cell.source;
    payload[prefetch[write_bank].slot].seq := input.cell.seq;
    if header_count = HEADER_ROOM then
      error "header queue overrun";
    end;
    headers[header_count].source := input.cell.source;
    headers[header_count].seq := input.cell.seq;
    headers[header_count].slot := prefetch[write_bank].slot;
    header_count := header_count + 1;
    prefetch[write_bank].valid := false;
    undefine prefetch[write_bank].slot;
    prefer_bank := 1 - write_bank;
  end;
  for b: BankId do
    if !prefetch[b].valid then
      found := false;
      for i: SlotId do
        if !found & bank_of(i) = b & free[i] then
          found := true;
          free[i] := false;
          prefetch[b].valid := true;
          prefetch[b].slot := i;
        end;
      end;
    end;
  end;
  if read_done.valid then
    free_slot(read_done.slot);
  end;
  if dropped then
    free_slot(drop_slot);
  end;
  read_done.valid := consume;
  undefine read_done.slot;
  if consume then
    read_done.slot := stage[0].slot;
  end;

  -- EDGE: SLOT STAGE
  next_stage_count := 0;
  for k: StageIndex do
    if k < stage_count & !(consume & k = 0) then
      next_stage[next_stage_count] := stage[k];
      next_stage_count := next_stage_count + 1;
    end;
  end;
  if pick_valid then
    next_stage[next_stage_count].source := update.source;
    next_stage[next_stage_count].seq := pick_seq;
    next_stage[next_stage_count].slot := pick_slot;
    next_stage_count := next_stage_count + 1;
  end;
  if next_stage_count > SLOT_STAGE then
    error "slot stage overrun";
  end;
  undefine stage;
  for k: StageIndex do
    if k < next_stage_count then
      stage[k] := next_stage[k];
    end;
  end;
  stage_count := next_stage_count;

  -- EDGE: INDEX READ AND WRITE
  -- The macro returns the row as it was before a write on the same edge.
  undefine row;
  if picked then
    for q: Position do
      if !isundefined(index[pick_source][q]) then
        row[q] := index[pick_source][q];
      end;
    end;
  end;
  written.valid := false;
  undefine written.header;
  if result_stored(result.header.source) then
    index[result.header.source][result.header.seq % WINDOW] := result.header.slot;
    written.valid := true;
    written.header := result.header;
  end;

  -- EDGE: PARKING STORE
  -- The flags come from the advance register, one edge after the update applied.
  next_candidate := false;
  for i: ParkIndex do
    if !next_candidate & park[i].valid & park[i].flag & !park[i].busy then
      next_candidate := true;
      candidate_index := i;
    end;
  end;
  found := false;
  for i: ParkIndex do
    if !found & !park[i].valid then
      found := true;
      free_index := i;
    end;
  end;
  for i: ParkIndex do
    if class = CLASS_PARK & !check.from_park & !stall & free_index = i then
      park[i].valid := true;
      park[i].busy := false;
      park[i].flag := false;
      park[i].header := check.header;
    elsif check.valid & check.from_park & class != CLASS_PARK & check.park_index = i then
      park[i].valid := false;
      park[i].busy := false;
      park[i].flag := false;
      undefine park[i].header;
    elsif take & take_index = i then
      park[i].busy := true;
      park[i].flag := false;
    elsif park[i].valid then
      if check.valid & check.from_park & class = CLASS_PARK & check.park_index = i then
        park[i].busy := false;
      end;
      if advance.valid & park[i].header.source = advance.source then
        d := offset(park[i].header.seq, advance.expected);
        if d < WINDOW | d >= LATE_FROM then
          park[i].flag := true;
        end;
      end;
    end;
  end;
  undefine candidate.index;
  candidate.valid := next_candidate & !take;
  if candidate.valid then
    candidate.index := candidate_index;
  end;

  -- EDGE: STATE ARRAY FROM U AND THE RESULT REGISTER
  advance.valid := false;
  undefine advance.source;
  undefine advance.expected;
  if update.valid & !(update.skip & cancel) then
    if !state[update.source].synchronized then
      error "update of an unsynchronized source";
    end;
    if update.skip then
      new_expected := update.target;
      d := offset(new_expected, state[update.source].expected);
      if d = 0 | d >= LATE_FROM then
        error "expected moves backward";
      end;
      for i: ParkIndex do
        if park[i].valid & park[i].header.source = update.source
           & offset(park[i].header.seq, state[update.source].expected) < d then
          error "skip passes a parked cell";
        end;
      end;
      for k := 0 to WINDOW - 1 do
        if k < d & state[update.source].presence[(state[update.source].expected + k) % WINDOW] then
          error "skip passes a stored cell";
        end;
      end;
    else
      new_expected := (state[update.source].expected + 1) % SEQ_SPACE;
      state[update.source].presence[state[update.source].expected % WINDOW] := false;
      undefine index[update.source][state[update.source].expected % WINDOW];
    end;
    state[update.source].expected := new_expected;
    advance.valid := true;
    advance.source := update.source;
    advance.expected := new_expected;
  end;
  if result_stored(result.header.source) then
    if state[result.header.source].presence[result.header.seq % WINDOW] then
      error "presence set on an occupied position";
    end;
    state[result.header.source].presence[result.header.seq % WINDOW] := true;
    if result.class = CLASS_FIRST then
      state[result.header.source].synchronized := true;
      state[result.header.source].expected := result.header.seq;
    end;
  end;

  -- EDGE: RESULT REGISTER
  undefine result.header;
  result.valid := check.valid & !stall;
  result.class := result.valid ? class : CLASS_NONE;
  result.from_park := result.valid & check.from_park;
  result.ready_first := class = CLASS_FIRST | (class = CLASS_STORE & zero);
  result.ready_second := class = CLASS_STORE & one;
  if result.valid then
    result.header := check.header;
  end;

  -- EDGE: CHECK REGISTER, HELD HEADER AND HEADER QUEUE
  if stall & take then
    held.valid := true;
    held.header := check.header;
  elsif advance_check & !take & held.valid then
    held.valid := false;
    undefine held.header;
  end;
  if pop then
    for k: HeaderIndex do
      if k + 1 < header_count then
        headers[k] := headers[k + 1];
      end;
    end;
    header_count := header_count - 1;
    undefine headers[header_count];
  end;
  if advance_check then
    check.valid := next_valid;
    check.from_park := take;
    undefine check.park_index;
    undefine check.header;
    undefine check.snapshot;
    if next_valid then
      if take then
        check.park_index := take_index;
      end;
      check.header := next_header;
      check.snapshot := next_snapshot;
    end;
  else
    check.snapshot := held_snapshot;
  end;

  -- EDGE: U AND THE PICK REGISTER
  update.valid := picked | offer_taken;
  update.skip := offer_taken;
  undefine update.source;
  undefine update.target;
  if picked then
    update.source := pick_source;
  elsif offer_taken then
    update.source := scan_offer.source;
    update.target := (scan_offer.expected + scan_offer.count) % SEQ_SPACE;
  end;
  pick_valid := picked;

  -- EDGE: TIMEOUT SCAN
  -- An offer waits one cycle, then takes U while the pick is held off.
  if expire then
    state[s].expired := true;
  end;
  if !scan_offer.valid | offer_leaves then
    scan_offer.valid := new_offer;
    scan_offer.waited := false;
    undefine scan_offer.source;
    undefine scan_offer.expected;
    undefine scan_offer.count;
    if new_offer then
      scan_offer.source := scan_read.source;
      scan_offer.expected := scan_read.expected;
      scan_offer.count := scan_read.count;
    end;
  else
    scan_offer.waited := true;
  end;
  scan_read.valid := new_read;
  undefine scan_read.source;
  undefine scan_read.expected;
  undefine scan_read.count;
  if new_read then
    scan_read.source := scan_pointer;
    scan_read.expected := read_expected;
    scan_read.count := new_count;
  end;
  scan_pointer := (scan_pointer + 1) % SOURCES;

  -- EDGE: INPUT REGISTER AND CREDITS TO THE TOP
  input.valid := arrive | copy;
  undefine input.cell;
  if arrive | copy then
    input.cell.source := s;
    input.cell.seq := arrive_seq;
    top_credits := top_credits - 1;
    if copy then
      copies_left := copies_left - 1;
    end;
  end;
  if issue then
    top_credits := top_credits + 1;
  end;

  -- EDGE: SENDER
  if arrive | lose then
    senders[s].in_flight[j] := false;
  end;
  if send then
    if senders[s].sent < IN_FLIGHT then
      senders[s].sent := senders[s].sent + 1;
    end;
    for k := IN_FLIGHT - 1 to 1 by -1 do
      senders[s].in_flight[k] := senders[s].in_flight[k - 1];
    end;
    senders[s].in_flight[0] := true;
    senders[s].next_seq := (senders[s].next_seq + 1) % SEQ_SPACE;
  end;

  -- AGE
  -- The flag stands for the oldest held cell, so it lasts until the source holds no cell
  for k: SourceId do
    if !holds_cell(k) then
      state[k].expired := false;
    end;
  end;
  normalize();
end;
end;

-- PROPERTIES

-- Every slot that holds a cell has an owner.
invariant "slot ownership"
  forall i: SlotId do
    !isundefined(payload[i].source) ->
      (exists k: HeaderIndex do k < header_count & headers[k].slot = i end)
      | (held.valid & held.header.slot = i)
      | (check.valid & check.header.slot = i)
      | (result.valid & result.header.slot = i)
      | (exists j: ParkIndex do park[j].valid & park[j].header.slot = i end)
      | (state[payload[i].source].presence[payload[i].seq % WINDOW]
         & !isundefined(index[payload[i].source][payload[i].seq % WINDOW])
         & index[payload[i].source][payload[i].seq % WINDOW] = i)
      | (exists k: StageIndex do k < stage_count & stage[k].slot = i end)
      | (read_done.valid & read_done.slot = i)
  end;

invariant "a free slot holds no cell"
  forall i: SlotId do free[i] -> isundefined(payload[i].source) end;

invariant "a prefetched slot holds no cell"
  forall b: BankId do prefetch[b].valid -> !free[prefetch[b].slot] & isundefined(payload[prefetch[b].slot].source) end;

invariant "window holds the cell of its position"
  forall s: SourceId do forall q: Position do
    state[s].presence[q]
      -> !isundefined(index[s][q])
         & !isundefined(payload[index[s][q]].source)
         & payload[index[s][q]].source = s
         & payload[index[s][q]].seq % WINDOW = q
  end end;

-- The check starts from the state that the array holds in its cycle.
invariant "check snapshot equals the state array"
  check.valid ->
    (check.snapshot.synchronized = state[check.header.source].synchronized
     & (check.snapshot.synchronized -> check.snapshot.expected = state[check.header.source].expected)
     & forall q: Position do check.snapshot.presence[q] = state[check.header.source].presence[q] end);

invariant "parking candidate is checkable"
  candidate.valid -> park[candidate.index].valid & park[candidate.index].flag & !park[candidate.index].busy;

-- The block holds a cell only while some part of it can still move.
invariant "no deadlock"
  (header_count = 0 & !held.valid & !check.valid & !input.valid
   & (forall i: ParkIndex do !park[i].valid end)
   & forall s: SourceId do forall q: Position do !state[s].presence[q] end end)
  | input.valid | result.valid | update.valid | pick_valid | stage_count > 0 | read_done.valid | output
  | advance.valid | candidate.valid | scan_read.valid | scan_offer.valid
  | (exists i: ParkIndex do park[i].valid & park[i].flag & !park[i].busy end)
  | (!check.valid & (held.valid | header_count > 0))
  | (check.valid & !(!check.from_park & park_full() & state[check.header.source].synchronized
                     & offset(check.header.seq, state[check.header.source].expected) >= WINDOW
                     & offset(check.header.seq, state[check.header.source].expected) < LATE_FROM))
  | exists s: SourceId do
      request(s)
      | blocked(s) & skip_count(s) != 0 & (state[s].expired | ticks_run())
      | top_credits > 0 & exists k: FlightIndex do senders[s].in_flight[k] end
    end;
