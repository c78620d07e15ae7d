// Check stage that classifies each header against its source's expected sequence number.
module rseq_check
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TICK_BITS-1:0]         tick,
  input  logic                         tick_half_start,

  // HEADER SOURCES
  input  logic                         park_candidate_valid,
  input  logic [PARK_INDEX_BITS-1:0]   park_candidate_index,
  input  header_t                      park_candidate,
  input  logic                         queue_valid,
  input  header_t                      queue_head,
  output logic                         queue_pop,
  output logic                         park_take,

  // PARKING STORE
  input  logic                         park_full,
  input  logic [TICK_BITS-1:0]         park_tick [PARK_ENTRIES],
  input  logic [PARK_ENTRIES-1:0]      park_stale,
  output logic                         park_write,
  output header_t                      park_write_header,
  output logic                         park_keep,
  output logic                         park_release,
  output logic [PARK_INDEX_BITS-1:0]   park_index,

  // STATE ARRAY
  output logic [NUM_SOURCES-1:0]       state_select,
  input  logic [SEQ_BITS-1:0]          state_expected,
  input  logic                         state_synchronized,
  input  logic [WINDOW-1:0]            state_presence,

  // UPDATE REGISTER
  input  logic                         update_valid,
  input  logic [SOURCE_BITS-1:0]       update_source,
  input  logic                         update_skip,
  input  logic                         update_cancel,
  input  logic [SEQ_BITS-1:0]          update_target,
  input  logic [SEQ_BITS-1:0]          update_expected,

  // RESULT REGISTER
  output logic                         result_valid,
  output logic                         result_store,
  output logic                         result_duplicate,
  output logic                         result_late,
  output logic                         result_range,
  output logic                         result_park,
  output logic                         result_from_park,
  output header_t                      result_header,
  output logic [NUM_SOURCES-1:0]       result_select,
  output logic                         result_first,
  output logic [TICK_BITS-1:0]         result_tick,
  output logic                         result_stale,
  output logic                         result_ready_first,
  output logic                         result_ready_second,

  output logic                         stall
);

  // CHECK REGISTER
  logic                         check_valid;
  header_t                      check_header;
  logic                         check_from_park;
  logic [PARK_INDEX_BITS-1:0]   check_park_index;
  logic                         check_in_range;
  logic                         result_match;  // result register holds the check register's source

  // Displaced header, kept while parked headers that became checkable go first
  logic                         held_valid;
  header_t                      held_header;

  // NEXT HEADER
  logic                         next_valid;
  header_t                      next_header;
  logic [NUM_SOURCES-1:0]       next_select;
  (* keep *) logic [NUM_SOURCES-1:0] candidate_select;
  (* keep *) logic [NUM_SOURCES-1:0] held_select;
  (* keep *) logic [NUM_SOURCES-1:0] queue_select;
  logic                         next_in_range;

  always_comb begin
    if (park_candidate_valid) begin
      next_valid = 1'b1;
      next_header = park_candidate;
    end else if (held_valid) begin
      next_valid = 1'b1;
      next_header = held_header;
    end else begin
      next_valid = queue_valid;
      next_header = queue_head;
    end
    next_in_range = next_header.source < SOURCE_BITS'(NUM_SOURCES);

    // Each header is decoded on its own, and the one-hot selects are chosen after
    for (int s = 0; s < NUM_SOURCES; s++) begin
      candidate_select[s] = park_candidate.source == SOURCE_BITS'(s);
      held_select[s] = held_header.source == SOURCE_BITS'(s);
      queue_select[s] = queue_head.source == SOURCE_BITS'(s);
    end
    if (park_candidate_valid) begin
      next_select = candidate_select;
    end else if (held_valid) begin
      next_select = held_select;
    end else begin
      next_select = queue_select;
    end
  end

  // PENDING WRITES
  // The update register and the previous check's result both land on the coming edge
  typedef struct packed {
    logic [SEQ_BITS-1:0] expected;
    logic                synchronized;
    logic [WINDOW-1:0]   presence;
  } state_t;

  function automatic state_t after_edge(input logic update_match, input logic result_match,
                                        input state_t read);
    state_t written;
    written = read;
    if (update_match && !update_skip) begin
      written.expected = update_expected;
      written.presence[read.expected[POSITION_BITS-1:0]] = 1'b0;
    end else if (update_match && !update_cancel) begin
      written.expected = update_target;
    end else if (result_match && result_store && result_first) begin
      written.expected = result_header.seq;
    end
    if (result_match && result_store) begin
      written.synchronized = 1'b1;
      written.presence[result_header.seq[POSITION_BITS-1:0]] = 1'b1;
    end
    return written;
  endfunction

  // STATE SNAPSHOT
  // The state of the next header's source is read a cycle ahead, with the writes of that cycle
  // applied, so the check itself starts from registers. A stalled header keeps its own snapshot
  // brought forward by the same writes.
  logic   update_match;
  state_t state_read;
  state_t snapshot;
  state_t snapshot_next;
  state_t snapshot_held;

  always_comb begin
    update_match = update_valid && (update_source == check_header.source);
    state_read.expected = state_expected;
    state_read.synchronized = state_synchronized;
    state_read.presence = state_presence;
    snapshot_next = after_edge(update_valid && (update_source == next_header.source),
                               result_header.source == next_header.source, state_read);
    snapshot_held = after_edge(update_match, result_match, snapshot);
  end

  // STATE WITH THE BYPASSES
  // The pending writes are applied as in after_edge, but the window flags are formed in parallel
  // for each possible expected (as read, one past it for a release, the skip target), so the
  // source compare with the update register selects them at the end
  logic                     release_match;
  logic                     skip_match;
  logic                     stored_match;
  logic                     synchronizing_match;
  logic [SEQ_BITS-1:0]      base;
  logic                     synchronized;
  logic [WINDOW-1:0]        presence;
  logic [POSITION_BITS-1:0] position;

  always_comb begin
    release_match = update_match && !update_skip;
    skip_match = update_match && update_skip && !update_cancel;
    stored_match = result_match && result_store;
    synchronizing_match = stored_match && result_first;
    base = synchronizing_match ? result_header.seq : snapshot.expected;
    synchronized = snapshot.synchronized || synchronizing_match;

    presence = snapshot.presence;
    if (release_match) begin
      presence[snapshot.expected[POSITION_BITS-1:0]] = 1'b0;
    end
    if (stored_match) begin
      presence[result_header.seq[POSITION_BITS-1:0]] = 1'b1;
    end
    position = check_header.seq[POSITION_BITS-1:0];
  end

  // WINDOW FLAGS
  // For d = seq - expected - m, the borrow of the low three bits decides whether the upper nine
  // bits of seq or of seq - 8 must equal those of expected. The sign of d comes from an 8-bit
  // compare built from two kept nibble compares, so that no carry chain is mapped.
  localparam int VARIANTS = 3;
  localparam int HIGH_BITS = SEQ_BITS - POSITION_BITS;

  logic [SEQ_BITS-1:0]           variant_base [VARIANTS];
  logic                          variant_minus [VARIANTS];
  logic [SEQ_BITS-1:0]           seq_minus_one;
  logic [SEQ_BITS-1:0]           seq_minus_two;
  logic [HIGH_BITS-1:0]          high_minus_one;
  (* keep *) logic [1:0]         nibble_below [VARIANTS];
  (* keep *) logic [1:0]         nibble_equal [VARIANTS];
  logic [VARIANTS-1:0]           low_borrow;
  logic [VARIANTS-1:0]           variant_window;
  logic [VARIANTS-1:0]           variant_late;
  logic [VARIANTS-1:0]           variant_zero;
  logic [VARIANTS-1:0]           variant_one;

  always_comb begin
    variant_base[0] = base;
    variant_minus[0] = 1'b0;
    variant_base[1] = base;
    variant_minus[1] = 1'b1;
    variant_base[2] = update_target;
    variant_minus[2] = 1'b0;

    seq_minus_one = check_header.seq - 1'b1;
    seq_minus_two = check_header.seq - 2'd2;
    high_minus_one = check_header.seq[SEQ_BITS-1:POSITION_BITS] - 1'b1;

    for (int v = 0; v < VARIANTS; v++) begin
      for (int n = 0; n < 2; n++) begin
        nibble_below[v][n] = check_header.seq[POSITION_BITS + 4*n +: 4] < variant_base[v][POSITION_BITS + 4*n +: 4];
        nibble_equal[v][n] = check_header.seq[POSITION_BITS + 4*n +: 4] == variant_base[v][POSITION_BITS + 4*n +: 4];
      end
      low_borrow[v] = {1'b0, check_header.seq[POSITION_BITS-1:0]}
                      < ({1'b0, variant_base[v][POSITION_BITS-1:0]} + (POSITION_BITS+1)'(variant_minus[v]));
      if (low_borrow[v]) begin
        variant_window[v] = high_minus_one == variant_base[v][SEQ_BITS-1:POSITION_BITS];
      end else begin
        variant_window[v] = check_header.seq[SEQ_BITS-1:POSITION_BITS] == variant_base[v][SEQ_BITS-1:POSITION_BITS];
      end
      variant_late[v] = check_header.seq[SEQ_BITS-1] ^ variant_base[v][SEQ_BITS-1]
                        ^ (nibble_below[v][1] || (nibble_equal[v][1] && nibble_below[v][0])
                           || (nibble_equal[v][1] && nibble_equal[v][0] && low_borrow[v]));
      if (variant_minus[v]) begin
        variant_zero[v] = seq_minus_one == variant_base[v];
        variant_one[v] = seq_minus_two == variant_base[v];
      end else begin
        variant_zero[v] = check_header.seq == variant_base[v];
        variant_one[v] = seq_minus_one == variant_base[v];
      end
    end
  end

  // CLASSIFICATION
  logic first;
  logic in_window;
  logic late;
  logic zero;
  logic one;
  logic duplicate;
  logic store;
  logic drop_duplicate;
  logic drop_late;
  logic drop_range;
  logic park;

  always_comb begin
    if (skip_match) begin
      {in_window, late, zero, one} = {variant_window[2], variant_late[2], variant_zero[2], variant_one[2]};
    end else if (release_match) begin
      {in_window, late, zero, one} = {variant_window[1], variant_late[1], variant_zero[1], variant_one[1]};
    end else begin
      {in_window, late, zero, one} = {variant_window[0], variant_late[0], variant_zero[0], variant_one[0]};
    end

    first = check_in_range && !synchronized;
    duplicate = presence[position];

    store = check_valid && (first || (check_in_range && synchronized && in_window && !duplicate));
    drop_duplicate = check_valid && check_in_range && synchronized && in_window && duplicate;
    drop_late = check_valid && check_in_range && synchronized && late;
    drop_range = check_valid && !check_in_range;
    park = check_valid && check_in_range && synchronized && !in_window && !late;
    stall = park && !check_from_park && park_full;
  end

  // INVARIANTS OF THE FLAGS
  // Simulation only: the flags equal those of a plain subtraction
  logic [SEQ_BITS-1:0] offset;

  always_comb begin
    if (skip_match) begin
      offset = check_header.seq - update_target;
    end else if (release_match) begin
      offset = check_header.seq - base - 1'b1;
    end else begin
      offset = check_header.seq - base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_valid) begin
      assert (in_window == (offset[SEQ_BITS-1:POSITION_BITS] == '0) && late == offset[SEQ_BITS-1]
              && zero == (offset == '0) && one == (offset == SEQ_BITS'(1)))
        else $error("window flags differ from the offset %0d", offset);
    end
  end

  assign state_select = next_select;

  // PARKING WRITE
  assign park_write = park && !check_from_park && !park_full;
  assign park_write_header = check_header;
  assign park_keep = park && check_from_park;
  assign park_release = check_valid && check_from_park && !park;
  assign park_index = check_park_index;

  // HEADER FLOW
  logic advance;

  always_comb begin
    advance = !stall || park_candidate_valid;
    park_take = advance && park_candidate_valid;
    queue_pop = advance && !park_candidate_valid && !held_valid && queue_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_from_park <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (advance) begin
        check_valid <= next_valid;
        check_from_park <= park_candidate_valid;
      end
      if (stall && park_candidate_valid) begin
        held_valid <= 1'b1;
      end else if (advance && !park_candidate_valid) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot <= advance ? snapshot_next : snapshot_held;
    result_match <= !advance || (next_header.source == check_header.source);
    if (advance) begin
      check_header <= next_header;
      check_park_index <= park_candidate_index;
      check_in_range <= next_in_range;
    end
    if (stall && park_candidate_valid) begin
      held_header <= check_header;
    end
  end

  // RESULT
  logic result_tick_stale;

  // The state array takes the check's writes from these registers one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_store <= 1'b0;
      result_duplicate <= 1'b0;
      result_late <= 1'b0;
      result_range <= 1'b0;
      result_park <= 1'b0;
      result_from_park <= 1'b0;
    end else begin
      result_valid <= check_valid && !stall;
      result_store <= store;
      result_duplicate <= drop_duplicate;
      result_late <= drop_late;
      result_range <= drop_range;
      result_park <= park && !stall;
      result_from_park <= check_valid && check_from_park;
    end
  end

  always_ff @(posedge clk) begin
    result_header <= check_header;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      result_select[s] <= check_header.source == SOURCE_BITS'(s);
    end
    result_first <= first;
    result_ready_first <= store && (first || zero);
    result_ready_second <= store && !first && one;
    // A rechecked cell keeps the tick of its first check
    result_tick <= check_from_park ? park_tick[check_park_index] : tick;
    result_tick_stale <= check_from_park && park_stale[check_park_index];
  end

  assign result_stale = stale_after(result_tick_stale, result_tick[TICK_BITS-1], tick_half_start, tick[TICK_BITS-1]);

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stall && held_valid))
        else $error("check stalled with a displaced header waiting");
      assert (!(check_valid && check_from_park && !check_in_range))
        else $error("parked header with an out-of-range source");
    end
  end

endmodule
