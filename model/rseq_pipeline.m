-- SIZES

const
  SOURCES: 1;
  SEQ_SPACE: 16;
  LATE_FROM: 8;              -- d >= LATE_FROM is late, scaled from 2048 of 4096
  WINDOW: 2;
  PARK_SIZE: 1;
  HEADER_QUEUE: 2;           -- headers and credits between input and check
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
  HeaderIndex: 0..HEADER_QUEUE-1;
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

  ParkEntry: record
    valid: boolean;
    checkable: boolean;
    header: Header;
  end;

  SourceState: record
    synchronized: boolean;
    expected: Seq;
    present: array [Position] of boolean;
    expired: boolean;        -- age has passed the timeout
  end;

  Update: record
    valid: boolean;
    release: boolean;
    source: SourceId;
    expected: Seq;           -- new value
    clear_position: Position;       -- release only
  end;

  Pick: record
    valid: boolean;
    cell: Cell;
  end;

  ScanStage: record
    valid: boolean;
    source: SourceId;
    target: Seq;
    abandoned: boolean;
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
  top_credits: 0..HEADER_QUEUE;

  input: Entry;                                  -- E5
  free: array [SlotId] of boolean;
  prefetch: array [BankId] of Entry;             -- header.slot only
  payload: array [SlotId] of Cell;               -- undefined while free
  header_count: 0..HEADER_QUEUE;
  headers: array [HeaderIndex] of Header;
  park: array [ParkIndex] of ParkEntry;

  state: array [SourceId] of SourceState;
  index: array [SourceId] of array [Position] of SlotId;
  check: Entry;                                  -- E7, index write at the next edge
  update: Update;                                -- U

  pick: Pick;                                    -- E8
  row: array [Position] of SlotId;               -- index macro output
  forward: Entry;                                -- index write of the pick edge
  stage_count: 0..SLOT_STAGE;
  stage: array [StageIndex] of Header;           -- E9
  egress_credits: 0..EGRESS_CREDITS;
  output: boolean;                               -- E11
  last_valid: array [SourceId] of boolean;
  last_seq: array [SourceId] of Seq;

  scan_pointer: SourceId;
  scan_read: ScanStage;
  scan_offer: ScanStage;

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

function slice_can_credit(): boolean;
begin
  return top_credits + (input.valid ? 1 : 0) + header_count < HEADER_QUEUE & top_credits < free_count();
end;

function releasable(s: SourceId): boolean;
begin
  return state[s].synchronized & state[s].present[state[s].expected % WINDOW];
end;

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

function holds_cell(s: SourceId): boolean;
begin
  for q: Position do
    if state[s].present[q] then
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

function parked(s: SourceId; seq: Seq): boolean;
begin
  for i: ParkIndex do
    if park[i].valid & park[i].header.source = s & park[i].header.seq = seq then
      return true;
    end;
  end;
  return false;
end;

function blocked(s: SourceId): boolean;
begin
  return state[s].synchronized & !releasable(s) & !parked(s, state[s].expected) & holds_cell(s);
end;

-- U bypass to the check
function check_expected(s: SourceId): Seq;
begin
  if update.valid & update.source = s then
    return update.expected;
  end;
  return state[s].expected;
end;

function check_present(s: SourceId; q: Position): boolean;
begin
  if update.valid & update.source = s & update.release & update.clear_position = q then
    return false;
  end;
  return state[s].present[q];
end;

function classify(h: Header): CheckClass;
var d: Seq;
begin
  if !state[h.source].synchronized then
    return CLASS_FIRST;
  end;
  d := offset(h.seq, check_expected(h.source));
  if d < WINDOW then
    if check_present(h.source, h.seq % WINDOW) then
      return CLASS_DUPLICATE;
    end;
    return CLASS_STORE;
  end;
  if d >= LATE_FROM then
    return CLASS_LATE;
  end;
  return CLASS_PARK;
end;

-- U bypass to the pick
function pick_expected(s: SourceId): Seq;
begin
  if update.valid & update.source = s then
    return update.expected;
  end;
  return state[s].expected;
end;

function pick_ready(s: SourceId): boolean;
begin
  return state[s].synchronized & state[s].present[pick_expected(s) % WINDOW];
end;

-- The spray order and the planes' skew, bounded so that every cell of a
-- source in the slice lies within LATE_FROM of its newest one.
function span_ok(s: SourceId; seq: Seq): boolean;
begin
  if state[s].synchronized & offset(seq, state[s].expected) >= LATE_FROM - 1 then
    return false;
  end;
  if update.valid & update.source = s & offset(seq, update.expected) >= LATE_FROM - 1 then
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
  if input.valid & input.header.source = s & offset(seq, input.header.seq) >= LATE_FROM - 1 then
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
      if update.valid & update.source = s then
        rotate_seq(update.expected, amount);
      end;
      if input.valid & input.header.source = s then
        rotate_seq(input.header.seq, amount);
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
      for j: ParkIndex do
        if park[j].valid & park[j].header.source = s then
          rotate_seq(park[j].header.seq, amount);
        end;
      end;
      if check.valid & check.header.source = s then
        rotate_seq(check.header.seq, amount);
      end;
      if pick.valid & pick.cell.source = s then
        rotate_seq(pick.cell.seq, amount);
      end;
      if forward.valid & forward.header.source = s then
        rotate_seq(forward.header.seq, amount);
      end;
      for k: StageIndex do
        if k < stage_count & stage[k].source = s then
          rotate_seq(stage[k].seq, amount);
        end;
      end;
      if scan_read.valid & scan_read.source = s then
        rotate_seq(scan_read.target, amount);
      end;
      if scan_offer.valid & scan_offer.source = s then
        rotate_seq(scan_offer.target, amount);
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
      state[s].present[q] := false;
    end;
    state[s].expired := false;
    last_valid[s] := false;
    undefine last_seq[s];
  end;
  undefine index;
  copies_left := DUPLICATES;
  top_credits := 0;
  input.valid := false;
  undefine input.header;
  for i: SlotId do
    free[i] := true;
  end;
  for b: BankId do
    prefetch[b].valid := false;
    undefine prefetch[b].header;
  end;
  undefine payload;
  header_count := 0;
  undefine headers;
  for j: ParkIndex do
    park[j].valid := false;
    park[j].checkable := false;
    undefine park[j].header;
  end;
  check.valid := false;
  undefine check.header;
  update.valid := false;
  update.release := false;
  undefine update.source;
  undefine update.expected;
  undefine update.clear_position;
  pick.valid := false;
  undefine pick.cell;
  undefine row;
  forward.valid := false;
  undefine forward.header;
  stage_count := 0;
  undefine stage;
  egress_credits := EGRESS_CREDITS;
  output := false;
  scan_pointer := 0;
  scan_read.valid := false;
  scan_read.abandoned := false;
  undefine scan_read.source;
  undefine scan_read.target;
  scan_offer.valid := false;
  scan_offer.abandoned := false;
  undefine scan_offer.source;
  undefine scan_offer.target;
end;

-- CLOCK EDGE
--
-- One rule is one clock cycle.  The parameters are the inputs of the cycle:
-- what the planes deliver (arrive), whether the source sprays a new cell
-- (send), whether an egress credit returns (credit_in), whether a blocked
-- source's age passes the timeout in this cycle (expire) and which ready
-- source the round-robin pick selects (choice).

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
var check_valid: boolean;
var check_from_park: boolean;
var check_park_index: ParkIndex;
var check_header: Header;
var class: CheckClass;
var picked: boolean;
var pick_source: SourceId;
var pick_seq: Seq;
var read: boolean;
var read_header: Header;
var next_stage_count: 0..SLOT_STAGE + 1;
var next_stage: array [0..SLOT_STAGE] of Header;
var read_bank_next: BankId;
var read_bank_known: boolean;
var write_bank: BankId;
var skip: boolean;
var store_source_valid: boolean;
var store_source: SourceId;
var had_cells: boolean;
var target: Seq;
var best: Seq;
var found: boolean;
var d: Seq;
var scan_blocked: boolean;
var new_read: ScanStage;
var read_dirty: boolean;
var ticks: boolean;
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
  if credit_in & egress_credits + (pick.valid ? 1 : 0) + stage_count + (output ? 1 : 0) >= EGRESS_CREDITS then
    return;
  end;
  ticks := ticks_run();
  if expire & !(ticks & blocked(s) & !state[s].expired & !(update.valid & update.source = s)) then
    return;
  end;

  -- CHECK STAGE
  check_valid := false;
  check_from_park := false;
  for i: ParkIndex do
    if !check_valid & park[i].valid & park[i].checkable then
      check_valid := true;
      check_from_park := true;
      check_park_index := i;
      check_header := park[i].header;
    end;
  end;
  if !check_valid & header_count > 0 then
    check_header := headers[0];
    check_valid := true;
  end;
  class := CLASS_NONE;
  if check_valid then
    class := classify(check_header);
    if class = CLASS_PARK & check_from_park then
      error "checkable parked cell parked again";
    end;
    if class = CLASS_PARK & park_count() = PARK_SIZE then
      class := CLASS_NONE;
      check_valid := false;
    end;
  end;
  store_source_valid := check_valid & (class = CLASS_FIRST | class = CLASS_STORE | class = CLASS_PARK);
  if store_source_valid then
    store_source := check_header.source;
    had_cells := holds_cell(store_source);
  end;

  -- PICK
  picked := false;
  if (egress_credits > 0 | credit_in) & stage_count < SLOT_STAGE then
    if pick_ready(choice) then
      picked := true;
      pick_source := choice;
    else
      for t: SourceId do
        if pick_ready(t) then
          return;
        end;
      end;
    end;
  end;
  if picked then
    pick_seq := pick_expected(pick_source);
  end;

  -- TIMEOUT DIRTY
  read_dirty := scan_read.valid
                & ((update.valid & update.source = scan_read.source)
                   | (store_source_valid & store_source = scan_read.source));

  -- TIMEOUT OFFER
  skip := false;
  if scan_offer.valid then
    skip := !scan_offer.abandoned & !picked
            & !(update.valid & update.source = scan_offer.source)
            & !(store_source_valid & store_source = scan_offer.source);
  end;

  -- TIMEOUT READ
  new_read.valid := false;
  new_read.abandoned := false;
  undefine new_read.source;
  undefine new_read.target;
  if state[scan_pointer].expired & blocked(scan_pointer) then
    found := false;
    best := 0;
    for k := 1 to WINDOW - 1 do
      if !found & state[scan_pointer].present[(state[scan_pointer].expected + k) % WINDOW] then
        found := true;
        best := k;
      end;
    end;
    if !found then
      best := LATE_FROM - 1;
      for i: ParkIndex do
        if park[i].valid & park[i].header.source = scan_pointer then
          d := offset(park[i].header.seq, state[scan_pointer].expected);
          if d < best then
            best := d;
            found := true;
          end;
        end;
      end;
    end;
    if found then
      new_read.valid := true;
      new_read.source := scan_pointer;
      new_read.target := (state[scan_pointer].expected + best) % SEQ_SPACE;
      new_read.abandoned := (update.valid & update.source = scan_pointer)
                            | (store_source_valid & store_source = scan_pointer);
    end;
  end;

  -- BUFFER READ
  -- The read waits when the cell in the input register writes the same bank.
  read := false;
  if stage_count > 0 then
    read_header := stage[0];
    read := !(input.valid & bank_of(input.header.slot) = bank_of(read_header.slot));
  end;

  -- EDGE: OUTPUT REGISTER AND EGRESS CREDITS
  output := false;
  if read then
    if isundefined(payload[read_header.slot].source) then
      error "buffer read of a slot that holds no cell";
    end;
    if payload[read_header.slot].source != read_header.source | payload[read_header.slot].seq != read_header.seq then
      error "released payload is not the cell sent with that seq";
    end;
    if last_valid[read_header.source] then
      d := offset(read_header.seq, last_seq[read_header.source]);
      if d = 0 | d >= LATE_FROM then
        error "release out of sequence";
      end;
    end;
    last_valid[read_header.source] := true;
    last_seq[read_header.source] := read_header.seq;
    output := true;
    free_slot(read_header.slot);
  end;
  if credit_in then
    egress_credits := egress_credits + 1;
  end;
  if picked then
    egress_credits := egress_credits - 1;
  end;

  -- EDGE: SLOT STAGE
  next_stage_count := 0;
  for k: StageIndex do
    if k < stage_count & !(read & k = 0) then
      next_stage[next_stage_count] := stage[k];
      next_stage_count := next_stage_count + 1;
    end;
  end;
  if pick.valid then
    next_stage[next_stage_count].source := pick.cell.source;
    next_stage[next_stage_count].seq := pick.cell.seq;
    if forward.valid & forward.header.source = pick.cell.source & forward.header.seq = pick.cell.seq then
      next_stage[next_stage_count].slot := forward.header.slot;
    else
      next_stage[next_stage_count].slot := row[pick.cell.seq % WINDOW];
    end;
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
  read_bank_known := stage_count > 0;
  if read_bank_known then
    read_bank_next := bank_of(stage[0].slot);
  end;

  -- EDGE: PICK REGISTER, INDEX READ AND INDEX WRITE
  undefine row;
  forward.valid := false;
  undefine forward.header;
  if picked then
    for q: Position do
      if !isundefined(index[pick_source][q]) then
        row[q] := index[pick_source][q];
      end;
    end;
    if check.valid then
      forward := check;
    end;
  end;
  if check.valid then
    index[check.header.source][check.header.seq % WINDOW] := check.header.slot;
  end;
  pick.valid := picked;
  undefine pick.cell;
  if picked then
    pick.cell.source := pick_source;
    pick.cell.seq := pick_seq;
  end;

  -- EDGE: STATE ARRAY FROM U
  if update.valid then
    if !(offset(update.expected, state[update.source].expected) >= 1
         & offset(update.expected, state[update.source].expected) < LATE_FROM) then
      error "expected moves backward";
    end;
    if !update.release then
      for i: ParkIndex do
        if park[i].valid & park[i].header.source = update.source then
          if offset(park[i].header.seq, state[update.source].expected) < offset(update.expected, state[update.source].expected) then
            error "skip passes a parked cell";
          end;
        end;
      end;
      for k := 0 to WINDOW - 1 do
        if k < offset(update.expected, state[update.source].expected)
           & state[update.source].present[(state[update.source].expected + k) % WINDOW] then
          error "skip passes a stored cell";
        end;
      end;
    end;
    state[update.source].expected := update.expected;
    if update.release then
      state[update.source].present[update.clear_position] := false;
    end;
    state[update.source].expired := false;
    for i: ParkIndex do
      if park[i].valid & park[i].header.source = update.source then
        d := offset(park[i].header.seq, update.expected);
        if d < WINDOW | d >= LATE_FROM then
          park[i].checkable := true;
        end;
      end;
    end;
  end;

  -- EDGE: CHECK REGISTER
  -- Set after U's clear, so a set and a clear of one bit leave it set.
  check.valid := false;
  undefine check.header;
  if check_valid then
    if check_from_park then
      park[check_park_index].valid := false;
      park[check_park_index].checkable := false;
      undefine park[check_park_index].header;
    else
      for k: HeaderIndex do
        if k + 1 < header_count then
          headers[k] := headers[k + 1];
        end;
      end;
      header_count := header_count - 1;
      undefine headers[header_count];
    end;
    switch class
    case CLASS_FIRST:
      state[check_header.source].synchronized := true;
      state[check_header.source].expected := check_header.seq;
      state[check_header.source].present[check_header.seq % WINDOW] := true;
      check.valid := true;
      check.header := check_header;
    case CLASS_STORE:
      state[check_header.source].present[check_header.seq % WINDOW] := true;
      check.valid := true;
      check.header := check_header;
    case CLASS_DUPLICATE, CLASS_LATE:
      free_slot(check_header.slot);
    case CLASS_PARK:
      found := false;
      for i: ParkIndex do
        if !found & !park[i].valid then
          park[i].valid := true;
          park[i].checkable := false;
          park[i].header := check_header;
          found := true;
        end;
      end;
    end;
    if store_source_valid & !had_cells then
      state[store_source].expired := false;
    end;
  end;

  -- EDGE: U
  update.valid := false;
  update.release := false;
  undefine update.source;
  undefine update.expected;
  undefine update.clear_position;
  if picked then
    update.valid := true;
    update.release := true;
    update.source := pick_source;
    update.expected := (pick_seq + 1) % SEQ_SPACE;
    update.clear_position := pick_seq % WINDOW;
  elsif skip then
    update.valid := true;
    update.source := scan_offer.source;
    update.expected := scan_offer.target;
  end;

  -- EDGE: TIMEOUT SCAN
  if expire then
    state[s].expired := true;
  end;
  scan_offer := scan_read;
  if read_dirty then
    scan_offer.abandoned := true;
  end;
  scan_read := new_read;
  scan_pointer := (scan_pointer + 1) % SOURCES;

  -- EDGE: INPUT REGISTER, PAYLOAD WRITE AND HEADER QUEUE
  if input.valid then
    if !isundefined(payload[input.header.slot].source) then
      error "payload written into a slot that holds a cell";
    end;
    payload[input.header.slot].source := input.header.source;
    payload[input.header.slot].seq := input.header.seq;
    if header_count = HEADER_QUEUE then
      error "header queue overrun";
    end;
    headers[header_count] := input.header;
    header_count := header_count + 1;
    input.valid := false;
    undefine input.header;
  end;
  if arrive | copy then
    -- slot from the bank that the next buffer read does not use
    if read_bank_known & prefetch[1 - read_bank_next].valid then
      write_bank := 1 - read_bank_next;
    elsif prefetch[0].valid then
      write_bank := 0;
    elsif prefetch[1].valid then
      write_bank := 1;
    else
      error "cell granted with no free slot";
    end;
    input.valid := true;
    input.header.source := s;
    input.header.seq := arrive_seq;
    input.header.slot := prefetch[write_bank].header.slot;
    prefetch[write_bank].valid := false;
    undefine prefetch[write_bank].header;
    top_credits := top_credits - 1;
    if copy then
      copies_left := copies_left - 1;
    end;
  end;

  -- EDGE: FREE SLOT PREFETCH
  for b: BankId do
    if !prefetch[b].valid then
      found := false;
      for i: SlotId do
        if !found & bank_of(i) = b & free[i] then
          found := true;
          free[i] := false;
          prefetch[b].valid := true;
          prefetch[b].header.slot := i;
        end;
      end;
    end;
  end;

  -- EDGE: CREDITS TO THE TOP
  if slice_can_credit() then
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
  normalize();
end;
end;

-- PROPERTIES

function stored_slot(i: SlotId): boolean;
begin
  return exists s: SourceId do exists q: Position do
    state[s].present[q] & index[s][q] = i
  end end;
end;

-- Every slot that holds a cell has an owner: the input register, a queued or
-- parked header, a present window position, or a release in flight.
invariant "slot ownership"
  forall i: SlotId do
    !isundefined(payload[i].source) ->
      (input.valid & input.header.slot = i)
      | (exists k: HeaderIndex do k < header_count & headers[k].slot = i end)
      | (exists j: ParkIndex do park[j].valid & park[j].header.slot = i end)
      | (check.valid & check.header.slot = i)
      | (state[payload[i].source].present[payload[i].seq % WINDOW]
         & !isundefined(index[payload[i].source][payload[i].seq % WINDOW])
         & index[payload[i].source][payload[i].seq % WINDOW] = i)
      | (pick.valid & pick.cell.source = payload[i].source & pick.cell.seq = payload[i].seq)
      | (exists k: StageIndex do k < stage_count & stage[k].slot = i end)
  end;

invariant "a free slot holds no cell"
  forall i: SlotId do free[i] -> isundefined(payload[i].source) end;

invariant "a prefetched slot holds no cell"
  forall b: BankId do prefetch[b].valid -> isundefined(payload[prefetch[b].header.slot].source) end;

invariant "window holds the cell of its position"
  forall s: SourceId do forall q: Position do
    (state[s].present[q] & !(check.valid & check.header.source = s & check.header.seq % WINDOW = q))
      -> !isundefined(payload[index[s][q]].source)
         & payload[index[s][q]].source = s
         & payload[index[s][q]].seq % WINDOW = q
  end end;

-- The block holds a cell only while some part of it can still move.
invariant "no deadlock"
  (header_count = 0 & park_count() = 0 & !input.valid
   & forall s: SourceId do forall q: Position do !state[s].present[q] end end)
  | input.valid | check.valid | update.valid | pick.valid | stage_count > 0 | output
  | scan_read.valid | scan_offer.valid
  | exists i: ParkIndex do park[i].valid & park[i].checkable end
  | (header_count > 0 & !(classify(headers[0]) = CLASS_PARK & park_count() = PARK_SIZE))
  | exists s: SourceId do
      releasable(s)
      | blocked(s) & (state[s].expired | ticks_run())
      | top_credits > 0 & exists k: FlightIndex do senders[s].in_flight[k] end
    end;
