// Tick counter and the visit of every source that offers skips of expired gaps.
module rseq_timeout
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   cfg_tick_shift,
  input  logic [5:0]                   cfg_timeout,
  input  logic                         credit_available,
  input  logic                         any_ready,
  output logic [TICK_BITS-1:0]         tick,
  output logic                         tick_half_start,

  // STATE ARRAY
  output logic [NUM_SOURCES-1:0]       visit_select,
  input  logic [SEQ_BITS-1:0]          visit_expected,
  input  logic                         visit_synchronized,
  input  logic [WINDOW-1:0]            visit_presence,
  input  logic [TICK_BITS-1:0]         visit_oldest_tick,
  input  logic                         visit_oldest_stale,

  // PARKING STORE
  input  logic [PARK_ENTRIES-1:0]      park_valid,
  input  logic [SOURCE_BITS-1:0]       park_source [PARK_ENTRIES],
  input  logic [SEQ_BITS-1:0]          park_seq [PARK_ENTRIES],
  input  logic [TICK_BITS-1:0]         park_tick [PARK_ENTRIES],
  input  logic [PARK_ENTRIES-1:0]      park_stale,

  // EVENTS THAT ABANDON A SKIP
  input  logic                         update_valid,
  input  logic [SOURCE_BITS-1:0]       update_source,
  input  logic                         result_event,
  input  logic [SOURCE_BITS-1:0]       result_source,
  input  logic                         rebase_valid,
  input  logic [SOURCE_BITS-1:0]       rebase_source,

  // SKIP OFFER
  output logic                         skip_valid,
  output logic                         skip_priority,
  output logic                         skip_abandon,
  output logic [SOURCE_BITS-1:0]       skip_source,
  output logic [NUM_SOURCES-1:0]       skip_select,
  output logic [SEQ_BITS-1:0]          skip_target,
  output logic [SEQ_BITS-1:0]          skip_count,
  input  logic                         skip_taken
);

  localparam int MIN_SHIFT = ceil_log2(NUM_SOURCES);

  // SETTINGS
  logic [3:0]               tick_shift;
  logic [5:0]               timeout;
  logic [PRESCALE_BITS-1:0] tick_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_shift <= '0;
      timeout <= '0;
      tick_mask <= '0;
    end else begin
      tick_shift <= cfg_tick_shift;
      timeout <= cfg_timeout;
      if (int'(tick_shift) > MIN_SHIFT) begin
        tick_mask <= PRESCALE_BITS'((1 << tick_shift) - 1);
      end else begin
        tick_mask <= PRESCALE_BITS'((1 << MIN_SHIFT) - 1);
      end
    end
  end

  // TICK COUNTER
  // Ticks stop while releasable cells wait only for egress credit, so cells held upstream do not age
  // The increments are kept apart from the late enable, so that the enable is not mapped into
  // their carry chains
  logic [PRESCALE_BITS-1:0]            prescale;
  (* keep *) logic [PRESCALE_BITS-1:0] prescale_next;
  (* keep *) logic [TICK_BITS-1:0]     tick_next;
  logic                                tick_enable;

  always_comb begin
    tick_enable = credit_available || !any_ready;
    prescale_next = prescale + 1'b1;
    tick_next = ((prescale & tick_mask) == tick_mask) ? tick + 1'b1 : tick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
    end else if (tick_enable) begin
      prescale <= prescale_next;
      tick <= tick_next;
    end
  end

  // High for the cycle after the tick enters a new half of its range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_half_start <= 1'b0;
    end else begin
      tick_half_start <= tick_enable && (tick_next[TICK_BITS-1] != tick[TICK_BITS-1]);
    end
  end

  // VISIT POINTER
  logic [SOURCE_BITS-1:0] visit_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_source <= '0;
      visit_select <= NUM_SOURCES'(1);
    end else if (visit_source == SOURCE_BITS'(NUM_SOURCES - 1)) begin
      visit_source <= '0;
      visit_select <= NUM_SOURCES'(1);
    end else begin
      visit_source <= visit_source + 1'b1;
      visit_select <= visit_select << 1;
    end
  end

  function automatic logic touched(input logic [SOURCE_BITS-1:0] source,
                                   input logic update_valid_in, input logic [SOURCE_BITS-1:0] update_source_in,
                                   input logic result_event_in, input logic [SOURCE_BITS-1:0] result_source_in);
    return (update_valid_in && (update_source_in == source)) || (result_event_in && (result_source_in == source));
  endfunction

  // READ STAGE
  logic                   read_valid;
  logic [SOURCE_BITS-1:0] read_source;
  logic [NUM_SOURCES-1:0] read_select;
  logic [SEQ_BITS-1:0]    read_expected;
  logic                   read_synchronized;
  logic [WINDOW-1:0]      read_presence;
  logic                   read_window_expired;
  logic [PARK_ENTRIES-1:0] read_match;
  logic [PARK_ENTRIES-1:0] read_park_expired;
  logic [PARK_ENTRIES-1:0][SEQ_BITS-1:0] read_offset;  // packed: kept as registers, as in rseq_state_array
  logic                   read_abandon;

  // Ages are taken modulo 128, and a stale stamp is past the timeout whatever its remainder
  logic [TICK_BITS-1:0]   window_age;
  logic [TICK_BITS-1:0]   park_age [PARK_ENTRIES];

  always_comb begin
    window_age = tick - visit_oldest_tick;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      park_age[i] = tick - park_tick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_source <= visit_source;
    read_select <= visit_select;
    read_expected <= visit_expected;
    read_synchronized <= visit_synchronized;
    read_presence <= visit_presence;
    // An update or a check result pending in the read cycle lands after the read, and so does the
    // oldest tick of a source released in the cycle before
    read_abandon <= touched(visit_source, update_valid, update_source, result_event, result_source)
                    || (rebase_valid && (rebase_source == visit_source));
    read_window_expired <= (visit_presence != '0) && (visit_oldest_stale || (window_age > {1'b0, timeout}));
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      read_match[i] <= park_valid[i] && (park_source[i] == visit_source);
      read_offset[i] <= park_seq[i] - visit_expected;
      read_park_expired[i] <= park_stale[i] || (park_age[i] > {1'b0, timeout});
    end
  end

  // TARGET STAGE
  logic                   expired;
  logic                   blocked;
  logic [PARK_ENTRIES-1:0] rechecked;
  logic [WINDOW-1:0]      rotated;
  logic [SEQ_BITS-1:0]    present_count;
  logic [PARK_ENTRIES-1:0] beyond;
  logic [PARK_ENTRIES-1:0] no_later [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0] nearest;
  logic [SEQ_BITS-1:0]    parked_count;
  logic [SEQ_BITS-1:0]    count;
  logic                   offer;
  logic                   target_abandon;

  always_comb begin
    // Expired when any stored or parked cell of the source is older than the timeout
    expired = read_window_expired || ((read_match & read_park_expired) != '0);

    // A parked cell back inside the window waits for its recheck, and the source is not blocked
    // until then, so that no skip passes it
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      rechecked[i] = read_match[i] && (read_offset[i][SEQ_BITS-1:POSITION_BITS] == '0);
    end
    blocked = read_synchronized && !read_presence[read_expected[POSITION_BITS-1:0]] && (rechecked == '0)
              && ((read_presence != '0) || (read_match != '0));

    // First stored position after expected
    for (int j = 0; j < WINDOW; j++) begin
      rotated[j] = read_presence[POSITION_BITS'(read_expected[POSITION_BITS-1:0] + POSITION_BITS'(j))];
    end
    present_count = '0;
    for (int j = WINDOW - 1; j >= 1; j--) begin
      if (rotated[j]) begin
        present_count = SEQ_BITS'(j);
      end
    end

    // Nearest parked cell
    // Entries already back inside the window are left to their recheck
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      beyond[i] = read_match[i] && (read_offset[i][SEQ_BITS-1:POSITION_BITS] != '0) && !read_offset[i][SEQ_BITS-1];
    end
    // Offsets beyond the window are below 2048, so eleven bits compare them. Ties go to the lower entry.
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      for (int j = 0; j < PARK_ENTRIES; j++) begin
        no_later[i][j] = (i < j) && (read_offset[i][SEQ_BITS-2:0] <= read_offset[j][SEQ_BITS-2:0]);
      end
    end
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      nearest[i] = beyond[i];
      for (int j = 0; j < PARK_ENTRIES; j++) begin
        if (j < i) begin
          nearest[i] = nearest[i] && (!beyond[j] || !no_later[j][i]);
        end else if (j > i) begin
          nearest[i] = nearest[i] && (!beyond[j] || no_later[i][j]);
        end
      end
    end
    parked_count = '0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      parked_count = parked_count | (read_offset[i] & {SEQ_BITS{nearest[i]}});
    end

    count = (read_presence != '0) ? present_count : parked_count;
    target_abandon = read_abandon || touched(read_source, update_valid, update_source, result_event, result_source);
    offer = read_valid && blocked && expired && (count != '0) && !target_abandon;
  end

  // OFFER STAGE
  // An offer waits one cycle and then takes the update while the pick is held off. Events of its
  // source in the take cycle itself are settled by the update register, which cancels the skip.
  logic                skip_waited;
  logic                skip_leaves;
  logic [SEQ_BITS-1:0] skip_expected;

  always_comb begin
    skip_abandon = touched(skip_source, update_valid, update_source, result_event, result_source);
    skip_priority = skip_valid && skip_waited;
    skip_target = skip_expected + skip_count;
  end

  assign skip_leaves = skip_taken || skip_abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
      skip_waited <= 1'b0;
    end else if (!skip_valid || skip_leaves) begin
      skip_valid <= offer;
      skip_waited <= 1'b0;
    end else begin
      skip_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skip_valid || skip_leaves) begin
      skip_source <= read_source;
      skip_select <= read_select;
      skip_expected <= read_expected;
      skip_count <= count;
    end
  end

endmodule
