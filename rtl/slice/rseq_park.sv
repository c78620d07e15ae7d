// Parking store for headers beyond their source's window, flagged for a recheck when the source advances.
module rseq_park
  import rseq_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [TICK_BITS-1:0]         tick,
  input  logic                         tick_half_start,

  // CHECK STAGE
  input  logic                         write,
  input  header_t                      write_header,
  input  logic                         keep,
  input  logic                         release_entry,
  input  logic [PARK_INDEX_BITS-1:0]   index,
  input  logic                         take,

  // ADVANCE OF A SOURCE, ONE EDGE AFTER ITS UPDATE
  input  logic                         advance_valid,
  input  logic [SOURCE_BITS-1:0]       advance_source,
  input  logic [SEQ_BITS-1:0]          advance_expected,

  // STATUS
  output logic                         full,
  output logic                         candidate_valid,
  output logic [PARK_INDEX_BITS-1:0]   candidate_index,
  output header_t                      candidate,
  output logic [PARK_ENTRIES-1:0]      entry_valid,
  output logic [SOURCE_BITS-1:0]       entry_source [PARK_ENTRIES],
  output logic [SEQ_BITS-1:0]          entry_seq [PARK_ENTRIES],
  output logic [TICK_BITS-1:0]         entry_tick [PARK_ENTRIES],
  output logic [PARK_ENTRIES-1:0]      entry_stale
);

  logic [PARK_ENTRIES-1:0] busy;
  logic [PARK_ENTRIES-1:0] flag;
  header_t                 entry [PARK_ENTRIES];

  // FREE ENTRY AND CANDIDATE
  // The candidate is registered, so the check selects its header and state read from registers.
  // A checkable entry stays checkable until it is taken, and the cycle after a take has no
  // candidate, so the register never offers an entry twice.
  logic [PARK_INDEX_BITS-1:0] free_index;
  logic [PARK_ENTRIES-1:0]    checkable;
  logic [PARK_ENTRIES-1:0]    lowest_select;
  logic [PARK_INDEX_BITS-1:0] lowest_index;
  header_t                    lowest_header;

  always_comb begin
    full = entry_valid == '1;
    free_index = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = PARK_INDEX_BITS'(i);
      end
    end
    checkable = entry_valid & flag & ~busy;

    lowest_select[0] = checkable[0];
    for (int i = 1; i < PARK_ENTRIES; i++) begin
      lowest_select[i] = checkable[i] && ((checkable & ((PARK_ENTRIES'(1) << i) - 1'b1)) == '0);
    end
    lowest_index = '0;
    lowest_header = '0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      lowest_index = lowest_index | (PARK_INDEX_BITS'(i) & {PARK_INDEX_BITS{lowest_select[i]}});
      lowest_header = lowest_header | (entry[i] & {$bits(header_t){lowest_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (checkable != '0) && !take;
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= lowest_index;
    candidate <= lowest_header;
  end

  // ENTRIES
  for (genvar i = 0; i < PARK_ENTRIES; i++) begin : g_entry
    logic                 write_here;
    logic                 entry_clk;
    header_t              stored;
    logic [TICK_BITS-1:0] stored_tick;
    logic                 stored_stale;
    logic [SEQ_BITS-1:0]  offset;
    logic                 reached;

    always_comb begin
      write_here = write && (free_index == PARK_INDEX_BITS'(i));
      offset = entry[i].seq - advance_expected;
      reached = advance_valid && entry_valid[i] && (entry[i].source == advance_source)
                && ((offset[SEQ_BITS-1:POSITION_BITS] == '0) || offset[SEQ_BITS-1]);
    end

    rseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An entry parked again on its recheck keeps the tick of its first check
    always_ff @(posedge entry_clk) begin
      stored <= write_header;
      stored_tick <= tick;
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      stored_stale <= write_here ? 1'b0 : entry_stale[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        busy[i] <= 1'b0;
        flag[i] <= 1'b0;
      end else if (write_here) begin
        entry_valid[i] <= 1'b1;
        busy[i] <= 1'b0;
        flag[i] <= 1'b0;
      end else if (release_entry && (index == PARK_INDEX_BITS'(i))) begin
        entry_valid[i] <= 1'b0;
        busy[i] <= 1'b0;
        flag[i] <= 1'b0;
      end else if (take && (candidate_index == PARK_INDEX_BITS'(i))) begin
        busy[i] <= 1'b1;
        flag[i] <= 1'b0;
      end else begin
        if (keep && (index == PARK_INDEX_BITS'(i))) begin
          busy[i] <= 1'b0;
        end
        if (reached) begin
          flag[i] <= 1'b1;
        end
      end
    end

    assign entry_source[i] = entry[i].source;
    assign entry_seq[i] = entry[i].seq;
    assign entry_tick[i] = stored_tick;
    assign entry_stale[i] = stale_after(stored_stale, stored_tick[TICK_BITS-1], tick_half_start, tick[TICK_BITS-1]);
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && full))
        else $error("write into a full parking store");
      assert (!((keep || release_entry) && !busy[index]))
        else $error("recheck result for an entry not under check");
      assert (!(candidate_valid && (!checkable[candidate_index] || (candidate != entry[candidate_index]))))
        else $error("registered parking candidate no longer checkable");
    end
  end

endmodule
