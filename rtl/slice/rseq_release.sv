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
  input  logic [SEQ_BITS-1:0]          update_seq,
  input  logic [SEQ_BITS-1:0]          update_expected,
  input  logic [WINDOW-1:0]            update_presence,
  input  logic [WINDOW-1:0]            update_stale,
  input  logic [TICK_BITS-1:0]         tick,
  input  logic                         tick_half_start,

  // CHECK RESULT
  input  logic                         result_store,
  input  logic [TICK_BITS-1:0]         result_tick,
  input  logic                         result_stale,
  input  logic                         result_event,
  input  logic [SOURCE_BITS-1:0]       result_source,
  input  logic [NUM_SOURCES-1:0]       result_select,
  input  logic                         result_ready_first,
  input  logic                         result_ready_second,

  // UPDATE REGISTER
  output logic                         update_valid,
  output logic [NUM_SOURCES-1:0]       update_select,
  output logic [SOURCE_BITS-1:0]       update_source,
  output logic                         update_skip,
  output logic                         update_cancel,
  output logic [SEQ_BITS-1:0]          update_target,
  output logic                         skip_applied,
  output logic [SEQ_BITS-1:0]          skip_applied_count,

  // ADVANCE FOR THE PARKING STORE
  output logic                         advance_valid,
  output logic [SOURCE_BITS-1:0]       advance_source,
  output logic [SEQ_BITS-1:0]          advance_expected,

  // OLDEST TICK AFTER A RELEASE
  output logic                         rebase_valid,
  output logic [NUM_SOURCES-1:0]       rebase_select,
  output logic [SOURCE_BITS-1:0]       rebase_source,
  output logic [TICK_BITS-1:0]         rebase_tick,
  output logic                         rebase_stale,

  // SKIP OFFER
  input  logic                         skip_valid,
  input  logic                         skip_priority,
  input  logic                         skip_abandon,
  input  logic [SOURCE_BITS-1:0]       skip_source,
  input  logic [NUM_SOURCES-1:0]       skip_select,
  input  logic [SEQ_BITS-1:0]          skip_target,
  input  logic [SEQ_BITS-1:0]          skip_count,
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
  input  logic [TICK_BITS-1:0]         index_write_tick,

  // BUFFER READ
  output logic                         read_request,
  output logic                         read_bank,
  input  logic                         read_stall,
  output logic                         buffer_read_valid,
  output logic [SLOT_BITS-1:0]         buffer_read_slot,
  output logic                         read_done,
  output logic [SLOT_BITS-1:0]         read_done_slot
);

  // REQUESTS
  // A source in the pending update is judged at its next position, and a source whose cell the
  // last check stored is ready from the result register before the array takes the write.
  (* keep *) logic [NUM_SOURCES-1:0] request;  // kept so that the group ORs map as trees

  logic [NUM_SOURCES-1:0] update_release;  // update_select of a pending release, kept per source

  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (update_release[s]) begin
        request[s] = ready_second[s] || (result_select[s] && result_ready_second);
      end else begin
        request[s] = !update_select[s] && (ready_first[s] || (result_select[s] && result_ready_first));
      end
    end
  end

  // TWO-LEVEL ROUND-ROBIN ARBITER
  // Groups of eight sources take turns, and each group keeps its own turn among its members
  localparam int GROUP = 8;
  localparam int GROUPS = (NUM_SOURCES + GROUP - 1) / GROUP;
  localparam int WIDTH = 16;  // widest arbiter, for up to 128 sources

  function automatic logic [WIDTH-1:0] round_robin(input logic [WIDTH-1:0] requests,
                                                   input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] below_masked;
    logic [WIDTH-1:0] below_all;
    masked = requests & mask;
    below_masked = masked;
    below_all = requests;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below_masked = below_masked | (below_masked << shift);
      below_all = below_all | (below_all << shift);
    end
    below_masked = below_masked << 1;
    below_all = below_all << 1;
    return (masked != '0) ? (masked & ~below_masked) : (requests & ~below_all);
  endfunction

  function automatic logic [WIDTH-1:0] mask_after(input logic [WIDTH-1:0] one_hot);
    logic [WIDTH-1:0] above;
    above = '0;
    for (int i = 1; i < WIDTH; i++) begin
      above[i] = above[i-1] | one_hot[i-1];
    end
    return above;
  endfunction

  function automatic logic [3:0] encode(input logic [WIDTH-1:0] one_hot);
    logic [3:0] index;
    for (int k = 0; k < 4; k++) begin
      index[k] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> k) & 1) == 1) begin
          index[k] = index[k] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  logic [GROUP*GROUPS-1:0] request_padded;
  (* keep *) logic [GROUPS-1:0] group_request;  // mapped as eight separate ORs ahead of the arbiter
  logic [GROUPS-1:0]       group_mask;
  logic [GROUPS-1:0]       group_grant;
  logic [GROUP-1:0]        member_mask [GROUPS];
  logic [GROUP-1:0]        member_grant [GROUPS];
  logic [2:0]              member_index [GROUPS];
  logic [NUM_SOURCES-1:0]  grant;
  logic [3:0]              group_index;
  logic [2:0]              member_source;
  logic [SOURCE_BITS-1:0]  grant_source;

  always_comb begin
    request_padded = (GROUP*GROUPS)'(request);
    for (int g = 0; g < GROUPS; g++) begin
      group_request[g] = request_padded[g*GROUP +: GROUP] != '0;
      member_grant[g] = GROUP'(round_robin(WIDTH'(request_padded[g*GROUP +: GROUP]), WIDTH'(member_mask[g])));
      member_index[g] = 3'(encode(WIDTH'(member_grant[g])));
    end
    group_grant = GROUPS'(round_robin(WIDTH'(group_request), WIDTH'(group_mask)));
    for (int s = 0; s < NUM_SOURCES; s++) begin
      grant[s] = group_grant[s / GROUP] && member_grant[s / GROUP][s % GROUP];
    end
    group_index = encode(WIDTH'(group_grant));
    member_source = '0;
    for (int g = 0; g < GROUPS; g++) begin
      member_source = member_source | (member_index[g] & {3{group_grant[g]}});
    end
    grant_source = SOURCE_BITS'({group_index, member_source});
  end

  assign any_ready = group_request != '0;

  // PICK
  // A skip that has waited its cycle in the offer stage holds the pick off
  logic pick_enable;
  logic slot_room;

  assign pick_enable = egress_allow && slot_room && !skip_priority;
  assign pick_fire = pick_enable && any_ready;
  assign index_read_valid = pick_fire;
  assign index_read_source = grant_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mask <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        member_mask[g] <= '0;
      end
    end else if (pick_fire) begin
      group_mask <= GROUPS'(mask_after(WIDTH'(group_grant)));
      for (int g = 0; g < GROUPS; g++) begin
        if (group_grant[g]) begin
          member_mask[g] <= GROUP'(mask_after(WIDTH'(member_grant[g])));
        end
      end
    end
  end

  // UPDATE REGISTER
  // A skip takes the update only in a cycle in which the pick is held off, so the two never meet
  logic [SEQ_BITS-1:0] update_count;

  assign skip_taken = skip_priority && !skip_abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_skip <= 1'b0;
      update_select <= '0;
      update_release <= '0;
    end else begin
      update_valid <= pick_fire || skip_taken;
      update_skip <= skip_taken;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        update_select[s] <= (pick_enable && grant[s]) || (skip_taken && skip_select[s]);
        update_release[s] <= pick_enable && grant[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_source <= skip_taken ? skip_source : grant_source;
    update_target <= skip_target;
    update_count <= skip_count;
  end

  // A skip whose source the check stored or parked a cell of on the edge that took the skip is
  // dropped here, because its target was found without that cell
  assign update_cancel = update_skip && result_event && (result_source == update_source);

  // Skips that took effect, and the advance that the parking store compares against one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_applied <= 1'b0;
      advance_valid <= 1'b0;
    end else begin
      skip_applied <= update_valid && update_skip && !update_cancel;
      advance_valid <= update_valid && !update_cancel;
    end
  end

  always_ff @(posedge clk) begin
    skip_applied_count <= update_count;
    advance_source <= update_source;
    advance_expected <= update_expected;
  end

  // PICK REGISTER AND LAST INDEX WRITE
  // The picked cell is the pending release, whose sequence number the array reads back
  logic                   pick_valid;
  logic [SOURCE_BITS-1:0] pick_source;
  logic [SEQ_BITS-1:0]    pick_seq;
  logic                   written_valid;
  header_t                written_header;
  logic [TICK_BITS-1:0]   written_tick;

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
    written_header <= index_write_header;
    written_tick <= index_write_tick;
  end

  assign pick_source = update_source;
  assign pick_seq = update_seq;

  // SLOT STAGE
  // The index returns the row as it was before a write on the same edge, so that write is forwarded
  logic [ENTRY_BITS-1:0]  entry;
  logic                   forward;
  logic [SLOT_BITS-1:0]   slot;

  always_comb begin
    entry = index_read_data[pick_seq[POSITION_BITS-1:0]*ENTRY_BITS +: ENTRY_BITS];
    forward = written_valid && (written_header.source == pick_source) && (written_header.seq == pick_seq);
    slot = forward ? written_header.slot : entry[SLOT_BITS-1:0];
  end

  // OLDEST TICK AFTER A RELEASE
  // The released source's oldest tick is found again from the ticks of its row, less the released
  // cell, and of the cells stored while the row is read. A second cycle keeps the index read off the
  // compare, so the array takes the new tick one edge after the release.
  logic [WINDOW-1:0]      row_written;
  logic [TICK_BITS-1:0]   row_tick [WINDOW];
  logic                   rebase_pending;
  logic [TICK_BITS-1:0]   rebase_base;  // tick of the cycle in which the row was read
  logic [WINDOW:0]        held_valid;
  logic [TICK_BITS-1:0]   held_tick [WINDOW+1];
  logic [TICK_BITS-1:0]   held_age [WINDOW+1];
  logic [WINDOW:0]        held_stale;
  logic [WINDOW:0]        held_stale_now;
  logic                   late_valid;
  logic [TICK_BITS-1:0]   late_age;
  logic [WINDOW:0]        not_younger [WINDOW+1];
  logic [WINDOW:0]        not_younger_late;
  logic [WINDOW:0]        oldest;
  logic                   oldest_late;

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      row_written[p] = written_valid && (written_header.source == pick_source)
                       && (written_header.seq[POSITION_BITS-1:0] == POSITION_BITS'(p));
      row_tick[p] = row_written[p] ? written_tick : index_read_data[p*ENTRY_BITS+SLOT_BITS +: TICK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebase_pending <= 1'b0;
    end else begin
      rebase_pending <= pick_valid;
    end
  end

  // Ages are taken against the tick of the read cycle. The result register's tick is never newer,
  // because it was loaded from the tick counter on the edge that ended that cycle.
  always_ff @(posedge clk) begin
    rebase_select <= update_select;
    rebase_source <= pick_source;
    rebase_base <= tick;
    for (int p = 0; p < WINDOW; p++) begin
      held_valid[p] <= update_presence[p] && (pick_seq[POSITION_BITS-1:0] != POSITION_BITS'(p));
      held_tick[p] <= row_tick[p];
      held_age[p] <= tick - row_tick[p];
    end
    held_stale <= {result_stale, update_stale};
    held_valid[WINDOW] <= result_store && (result_source == pick_source);
    held_tick[WINDOW] <= result_tick;
    held_age[WINDOW] <= tick - result_tick;
  end

  // The cell stored on the edge that writes the new tick is the late candidate. Each candidate is
  // compared with every other at once, and equal ages mean equal ticks. A stale candidate is older
  // than any that is not, and the lowest of several stale ones is taken.
  always_comb begin
    late_valid = result_store && (result_source == rebase_source);
    late_age = rebase_base - result_tick;
    for (int i = 0; i <= WINDOW; i++) begin
      held_stale_now[i] = stale_after(held_stale[i], held_tick[i][TICK_BITS-1], tick_half_start, tick[TICK_BITS-1]);
    end
    for (int i = 0; i <= WINDOW; i++) begin
      not_younger[i] = '0;
      for (int j = i + 1; j <= WINDOW; j++) begin
        not_younger[i][j] = held_stale_now[i] || (!held_stale_now[j] && (held_age[i] >= held_age[j]));
      end
      not_younger_late[i] = held_stale_now[i] || (!result_stale && (held_age[i] >= late_age));
    end

    rebase_tick = '0;
    rebase_stale = 1'b0;
    for (int i = 0; i <= WINDOW; i++) begin
      oldest[i] = held_valid[i] && (!late_valid || not_younger_late[i]);
      for (int j = 0; j <= WINDOW; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] && (!held_valid[j] || !not_younger[j][i]);
        end else if (j > i) begin
          oldest[i] = oldest[i] && (!held_valid[j] || not_younger[i][j]);
        end
      end
      rebase_tick = rebase_tick | (held_tick[i] & {TICK_BITS{oldest[i]}});
      rebase_stale = rebase_stale | (held_stale_now[i] && oldest[i]);
    end
    oldest_late = late_valid && ((held_valid & not_younger_late) == '0);
    rebase_tick = rebase_tick | (result_tick & {TICK_BITS{oldest_late}});
    rebase_stale = rebase_stale | (result_stale && oldest_late);
  end

  assign rebase_valid = rebase_pending && ((held_valid != '0) || late_valid);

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
      assert (!(pick_valid && (kept_count == 2'd2)))
        else $error("slot queue overflow");
    end
  end

endmodule
