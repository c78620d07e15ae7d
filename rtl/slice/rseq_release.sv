// Release pipeline from the round-robin pick through the index read to the buffer read.
module rseq_release
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // STATE ARRAY
  input  logic [NUM_SOURCES-1:0]       ready_first,
  input  logic [NUM_SOURCES-1:0]       ready_second,
  output logic [NUM_SOURCES-1:0]       pick_select,
  input  logic [SEQ_BITS-1:0]          pick_expected,

  // UPDATE REGISTER
  output logic                         update_valid,
  output logic [NUM_SOURCES-1:0]       update_select,
  output logic [SOURCE_BITS-1:0]       update_source,
  output logic [SEQ_BITS-1:0]          update_expected,
  output logic                         update_clear,
  output logic [POSITION_BITS-1:0]     update_clear_position,

  // SKIP OFFER
  input  logic                         skip_valid,
  input  logic                         skip_priority,
  input  logic                         skip_abandon,
  input  logic [SOURCE_BITS-1:0]       skip_source,
  input  logic [NUM_SOURCES-1:0]       skip_select,
  input  logic [SEQ_BITS-1:0]          skip_target,
  output logic                         skip_taken,

  // PICK
  input  logic                         egress_allow,
  output logic                         pick_fire,
  output logic                         any_ready,

  // WINDOW INDEX
  output logic                         index_read_valid,
  output logic [SOURCE_BITS-1:0]       index_read_source,
  input  logic [WINDOW*ENTRY_BITS-1:0] index_read_data,
  input  logic                         index_write_valid,
  input  header_t                      index_write_header,

  // BUFFER READ
  output logic                         read_request,
  output logic                         read_bank,
  input  logic                         read_stall,
  output logic                         buffer_read_valid,
  output logic [SLOT_BITS-1:0]         buffer_read_slot,
  output logic                         read_done,
  output logic [SLOT_BITS-1:0]         read_done_slot
);

  logic update_skip;

  // REQUESTS
  // The source of a pending update is judged at its new expected position, so it is never picked twice for one cell
  logic [NUM_SOURCES-1:0] request;

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (update_valid && update_select[s]) begin
        request[s] = !update_skip && ready_second[s];
      end else begin
        request[s] = ready_first[s];
      end
    end
  end

  assign any_ready = request != '0;

  // ROUND-ROBIN ARBITER
  logic [NUM_SOURCES-1:0] round_mask;
  logic [NUM_SOURCES-1:0] masked;
  logic [NUM_SOURCES-1:0] below_masked;
  logic [NUM_SOURCES-1:0] below_all;
  logic                   any_masked;
  logic [NUM_SOURCES-1:0] grant;

  always_comb begin
    masked = request & round_mask;
    below_masked = masked;
    below_all = request;
    for (int shift = 1; shift < NUM_SOURCES; shift = shift * 2) begin
      below_masked = below_masked | (below_masked << shift);
      below_all = below_all | (below_all << shift);
    end
    below_masked = below_masked << 1;
    below_all = below_all << 1;
    any_masked = masked != '0;
    grant = any_masked ? (masked & ~below_masked) : (request & ~below_all);
  end

  // PICK
  function automatic logic [NUM_SOURCES-1:0] source_bit_mask(input int bit_index);
    for (int s = 0; s < NUM_SOURCES; s++) begin
      source_bit_mask[s] = ((s >> bit_index) & 1) == 1;
    end
  endfunction

  logic                   slot_room;
  logic [SOURCE_BITS-1:0] grant_source;
  logic                   grant_updated;
  logic [SEQ_BITS-1:0]    grant_expected;

  always_comb begin
    pick_fire = egress_allow && slot_room && !skip_priority && any_ready;
    for (int b = 0; b < SOURCE_BITS; b++) begin
      grant_source[b] = (grant & source_bit_mask(b)) != '0;
    end
    grant_updated = update_valid && ((grant & update_select) != '0);
    grant_expected = grant_updated ? update_expected : pick_expected;
  end

  assign pick_select = grant;
  assign index_read_valid = pick_fire;
  assign index_read_source = grant_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_mask <= '0;
    end else if (pick_fire) begin
      round_mask <= any_masked ? below_masked : below_all;
    end
  end

  // UPDATE REGISTER
  logic [SEQ_BITS-1:0] update_base;

  assign skip_taken = skip_valid && !skip_abandon && !pick_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_skip <= 1'b0;
      update_select <= '0;
      update_source <= '0;
      update_base <= '0;
    end else begin
      update_valid <= pick_fire || skip_taken;
      if (pick_fire) begin
        update_skip <= 1'b0;
        update_select <= grant;
        update_source <= grant_source;
        update_base <= grant_expected;
      end else if (skip_taken) begin
        update_skip <= 1'b1;
        update_select <= skip_select;
        update_source <= skip_source;
        update_base <= skip_target;
      end
    end
  end

  // A release moves expected one past the released cell and clears that cell's position
  assign update_expected = update_skip ? update_base : update_base + 1'b1;
  assign update_clear = !update_skip;
  assign update_clear_position = update_base[POSITION_BITS-1:0];

  // PICK REGISTER AND LAST INDEX WRITE
  logic                   pick_valid;
  logic [SOURCE_BITS-1:0] pick_source;
  logic [SEQ_BITS-1:0]    pick_seq;
  logic                   written_valid;
  header_t                written_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      pick_valid <= pick_fire;
      written_valid <= index_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      pick_source <= grant_source;
      pick_seq <= grant_expected;
    end
    written_header <= index_write_header;
  end

  // SLOT STAGE
  // The index returns the row as it was before a write on the same edge, so that write is forwarded
  logic [ENTRY_BITS-1:0]  entry;
  logic                   forward;
  logic [SLOT_BITS-1:0]   slot;
  logic                   tag_match;

  always_comb begin
    entry = index_read_data[pick_seq[POSITION_BITS-1:0]*ENTRY_BITS +: ENTRY_BITS];
    forward = written_valid && (written_header.source == pick_source) && (written_header.seq == pick_seq);
    slot = forward ? written_header.slot : entry[SLOT_BITS-1:0];
    tag_match = forward || (entry[ENTRY_BITS-1:SLOT_BITS] == pick_seq[POSITION_BITS+TAG_BITS-1:POSITION_BITS]);
  end

  // SLOT QUEUE
  logic [SLOT_BITS-1:0] slot_queue [2];
  logic [1:0]           slot_count;
  logic                 consume;
  logic [1:0]           kept_count;

  always_comb begin
    consume = (slot_count != '0) && !read_stall;
    kept_count = slot_count - {1'b0, consume};
    slot_room = (kept_count + {1'b0, pick_valid}) <= 2'd1;
  end

  assign read_request = slot_count != '0;
  assign read_bank = slot_queue[0][SLOT_BITS-1];
  assign buffer_read_valid = consume;
  assign buffer_read_slot = slot_queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= kept_count + {1'b0, pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      slot_queue[0] <= slot_queue[1];
    end
    if (pick_valid) begin
      slot_queue[kept_count[0]] <= slot;
    end
  end

  // BUFFER READ DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= consume;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      read_done_slot <= slot_queue[0];
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && !tag_match))
        else $error("window index tag differs from the released sequence number");
      assert (!(pick_valid && (kept_count == 2'd2)))
        else $error("slot queue overflow");
    end
  end

endmodule
