// Check stage that classifies each header against its source's expected sequence number.
module rseq_check
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,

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
  input  logic [PARK_ENTRIES-1:0]      park_valid,
  input  logic [SOURCE_BITS-1:0]       park_source [PARK_ENTRIES],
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
  output logic                         state_store,
  output logic                         state_first,
  output logic [SEQ_BITS-1:0]          state_seq,
  output logic                         state_restart,
  output logic                         state_ready_first,
  output logic                         state_ready_second,

  // UPDATE REGISTER
  input  logic                         update_valid,
  input  logic [SOURCE_BITS-1:0]       update_source,
  input  logic [SEQ_BITS-1:0]          update_expected,
  input  logic                         update_clear,
  input  logic [POSITION_BITS-1:0]     update_clear_position,

  // RESULT REGISTER
  output logic                         result_valid,
  output logic                         result_store,
  output logic                         result_duplicate,
  output logic                         result_late,
  output logic                         result_range,
  output logic                         result_park,
  output logic                         result_from_park,
  output header_t                      result_header,

  // EVENTS
  output logic                         event_valid,
  output logic [SOURCE_BITS-1:0]       event_source,
  output logic                         stall
);

  // CHECK REGISTER
  logic                         check_valid;
  header_t                      check_header;
  logic                         check_from_park;
  logic [PARK_INDEX_BITS-1:0]   check_park_index;
  logic [NUM_SOURCES-1:0]       check_select;
  logic                         check_in_range;

  // Displaced header, kept while parked headers that became checkable go first
  logic                         held_valid;
  header_t                      held_header;

  // NEXT HEADER
  logic                         next_valid;
  header_t                      next_header;
  logic [NUM_SOURCES-1:0]       next_select;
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
    for (int s = 0; s < NUM_SOURCES; s++) begin
      next_select[s] = next_header.source == SOURCE_BITS'(s);
    end
  end

  // STATE WITH THE UPDATE BYPASS
  logic                    update_match;
  logic [SEQ_BITS-1:0]     expected;
  logic [WINDOW-1:0]       presence;
  logic [SEQ_BITS-1:0]     offset;
  logic [POSITION_BITS-1:0] position;

  always_comb begin
    update_match = update_valid && (update_source == check_header.source);
    expected = update_match ? update_expected : state_expected;
    presence = state_presence;
    if (update_match && update_clear) begin
      presence[update_clear_position] = 1'b0;
    end
    offset = check_header.seq - expected;
    position = check_header.seq[POSITION_BITS-1:0];
  end

  // CLASSIFICATION
  logic first;
  logic in_window;
  logic late;
  logic duplicate;
  logic store;
  logic drop_duplicate;
  logic drop_late;
  logic drop_range;
  logic park;
  logic has_parked;
  logic idle;

  always_comb begin
    has_parked = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      has_parked = has_parked || (park_valid[i] && (park_source[i] == check_header.source));
    end
    idle = (presence == '0) && !has_parked;

    first = check_in_range && !state_synchronized;
    in_window = offset[SEQ_BITS-1:POSITION_BITS] == '0;
    late = offset[SEQ_BITS-1];
    duplicate = presence[position];

    store = check_valid && (first || (check_in_range && state_synchronized && in_window && !duplicate));
    drop_duplicate = check_valid && check_in_range && state_synchronized && in_window && duplicate;
    drop_late = check_valid && check_in_range && state_synchronized && late;
    drop_range = check_valid && !check_in_range;
    park = check_valid && check_in_range && state_synchronized && !in_window && !late;
    stall = park && !check_from_park && park_full;
  end

  // STATE WRITE
  assign state_select = check_select;
  assign state_store = store;
  assign state_first = first;
  assign state_seq = check_header.seq;
  assign state_restart = (store || (park && !stall)) && idle;
  assign state_ready_first = first || (offset == '0);
  assign state_ready_second = !first && (offset == SEQ_BITS'(1));

  // PARKING WRITE
  assign park_write = park && !check_from_park && !park_full;
  assign park_write_header = check_header;
  assign park_keep = park && check_from_park;
  assign park_release = check_valid && check_from_park && !park;
  assign park_index = check_park_index;

  // EVENTS FOR THE TIMEOUT
  assign event_valid = store || (park && !stall);
  assign event_source = check_header.source;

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
    if (advance) begin
      check_header <= next_header;
      check_park_index <= park_candidate_index;
      check_select <= next_select;
      check_in_range <= next_in_range;
    end
    if (stall && park_candidate_valid) begin
      held_header <= check_header;
    end
  end

  // RESULT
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
  end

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
