// Per-source sequencing state held in flip-flops, with its read ports and update rules.
module rseq_state_array
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TICK_BITS-1:0]         tick,
  input  logic                         tick_half_start,

  // CHECK PORT
  input  logic [NUM_SOURCES-1:0]       check_select,
  output logic [SEQ_BITS-1:0]          check_expected,
  output logic                         check_synchronized,
  output logic [WINDOW-1:0]            check_presence,

  // RESULT REGISTER
  input  logic [NUM_SOURCES-1:0]       result_select,
  input  logic                         result_store,
  input  logic                         result_first,
  input  logic [SEQ_BITS-1:0]          result_seq,
  input  logic [TICK_BITS-1:0]         result_tick,
  input  logic                         result_stale,
  input  logic                         result_event,

  // UPDATE REGISTER
  input  logic [NUM_SOURCES-1:0]       update_select,  // zero when no update is pending
  input  logic                         update_skip,
  input  logic [SEQ_BITS-1:0]          update_target,
  output logic [SEQ_BITS-1:0]          update_seq,
  output logic [SEQ_BITS-1:0]          update_expected,
  output logic [WINDOW-1:0]            update_presence,
  output logic [WINDOW-1:0]            update_stale,

  // OLDEST TICK AFTER A RELEASE, ONE EDGE AFTER IT
  input  logic                         rebase_valid,
  input  logic [NUM_SOURCES-1:0]       rebase_select,
  input  logic [TICK_BITS-1:0]         rebase_tick,
  input  logic                         rebase_stale,

  // PICK PORT
  output logic [NUM_SOURCES-1:0]       ready_first,
  output logic [NUM_SOURCES-1:0]       ready_second,

  // TIMEOUT PORT
  input  logic [NUM_SOURCES-1:0]       visit_select,
  output logic [SEQ_BITS-1:0]          visit_expected,
  output logic                         visit_synchronized,
  output logic [WINDOW-1:0]            visit_presence,
  output logic [TICK_BITS-1:0]         visit_oldest_tick,
  output logic                         visit_oldest_stale
);

  // Packed arrays: synthesis keeps them as registers named by source and bit, where unpacked arrays became memories
  // whose flops were named by memory word and no longer matched the RTL's names in the sign-off's rtl check
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:0]  expected;
  logic [NUM_SOURCES-1:0]                synchronized;
  logic [NUM_SOURCES-1:0][WINDOW-1:0]    presence;
  logic [NUM_SOURCES-1:0][TICK_BITS-1:0] oldest_tick;   // first check of the oldest stored cell
  logic [NUM_SOURCES-1:0]                oldest_stale;
  logic [NUM_SOURCES-1:0][WINDOW-1:0]    cell_half;     // top bit of each stored cell's stamp
  logic [NUM_SOURCES-1:0][WINDOW-1:0]    cell_stale;

  // COLUMNS FOR THE ONE-HOT READS
  logic [NUM_SOURCES-1:0] expected_column [SEQ_BITS];
  logic [NUM_SOURCES-1:0] presence_column [WINDOW];

  always_comb begin
    for (int b = 0; b < SEQ_BITS; b++) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        expected_column[b][s] = expected[s][b];
      end
    end
    for (int b = 0; b < WINDOW; b++) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        presence_column[b][s] = presence[s][b];
      end
    end
  end

  // READ PORTS
  // Each one-hot read is an OR of eight group ORs. The group terms are kept apart in synthesis so
  // that the wide ORs are mapped as shallow trees and not as chains.
  localparam int GROUP = 8;
  localparam int GROUPS = (NUM_SOURCES + GROUP - 1) / GROUP;
  localparam int READ_BITS = SEQ_BITS + WINDOW + 1;

  function automatic logic [READ_BITS-1:0] read_group(input logic [NUM_SOURCES-1:0] select, input int group);
    logic [READ_BITS-1:0] value;
    value = '0;
    for (int s = group * GROUP; s < (group + 1) * GROUP && s < NUM_SOURCES; s++) begin
      value = value | ({expected[s], presence[s], synchronized[s]} & {READ_BITS{select[s]}});
    end
    return value;
  endfunction

  (* keep *) logic [READ_BITS-1:0] check_group [GROUPS];
  (* keep *) logic [READ_BITS-1:0] update_group [GROUPS];
  logic [READ_BITS-1:0]            check_read;
  logic [READ_BITS-1:0]            update_read;

  always_comb begin
    check_read = '0;
    update_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      check_group[g] = read_group(check_select, g);
      update_group[g] = read_group(update_select, g);
      check_read = check_read | check_group[g];
      update_read = update_read | update_group[g];
    end
    {check_expected, check_presence, check_synchronized} = check_read;
    update_seq = update_read[READ_BITS-1 -: SEQ_BITS];
    update_presence = update_read[WINDOW:1];

    for (int b = 0; b < SEQ_BITS; b++) begin
      visit_expected[b] = |(expected_column[b] & visit_select);
    end
    for (int b = 0; b < WINDOW; b++) begin
      visit_presence[b] = |(presence_column[b] & visit_select);
    end
    visit_oldest_tick = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      visit_oldest_tick = visit_oldest_tick | (oldest_tick[s] & {TICK_BITS{visit_select[s]}});
    end
    visit_oldest_stale = stale_after(|(oldest_stale & visit_select), visit_oldest_tick[TICK_BITS-1],
                                     tick_half_start, tick[TICK_BITS-1]);
    visit_synchronized = |(synchronized & visit_select);
  end

  // STALE FLAGS OF THE UPDATE'S ROW
  logic [WINDOW-1:0] update_half;
  logic [WINDOW-1:0] update_stale_read;

  always_comb begin
    update_half = '0;
    update_stale_read = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      update_half = update_half | (cell_half[s] & {WINDOW{update_select[s]}});
      update_stale_read = update_stale_read | (cell_stale[s] & {WINDOW{update_select[s]}});
    end
    for (int p = 0; p < WINDOW; p++) begin
      update_stale[p] = stale_after(update_stale_read[p], update_half[p], tick_half_start, tick[TICK_BITS-1]);
    end
  end

  // UPDATE VALUE
  // A pending release always holds its source's current expected, so the release value is read back
  // from the array through the update's own select rather than carried from the pick.
  assign update_expected = update_skip ? update_target : update_seq + 1'b1;

  // OLDEST TICK OF A STORE
  // A cell stored from the parking store keeps its first check tick, which can be older than every
  // cell already in the window. A stale stamp is older than any other that is not.
  logic [TICK_BITS-1:0] result_oldest;
  logic                 result_oldest_stale;
  logic                 result_older;

  always_comb begin
    result_oldest = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      result_oldest = result_oldest | (oldest_tick[s] & {TICK_BITS{result_select[s]}});
    end
    result_oldest_stale = stale_after(|(oldest_stale & result_select), result_oldest[TICK_BITS-1],
                                      tick_half_start, tick[TICK_BITS-1]);
    if (result_stale || result_oldest_stale) begin
      result_older = !result_oldest_stale;
    end else begin
      result_older = TICK_BITS'(tick - result_tick) > TICK_BITS'(tick - result_oldest);
    end
  end

  // PER-SOURCE UPDATE
  logic [POSITION_BITS-1:0] result_position;
  logic [POSITION_BITS-1:0] target_position;

  assign result_position = result_seq[POSITION_BITS-1:0];
  assign target_position = update_target[POSITION_BITS-1:0];

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    logic                     store_hit;
    logic                     first_hit;
    logic                     release_hit;
    logic                     skip_hit;
    logic [POSITION_BITS-1:0] position;
    logic [POSITION_BITS-1:0] next_position;
    logic [WINDOW-1:0]        set_mask;
    logic [WINDOW-1:0]        clear_mask;
    logic [WINDOW-1:0]        next_presence;

    always_comb begin
      store_hit = result_store && result_select[s];
      first_hit = store_hit && result_first;
      release_hit = update_select[s] && !update_skip;
      // A skip is cancelled by a stored or parked cell of its source in the result register
      skip_hit = update_select[s] && update_skip && !(result_event && result_select[s]);
      position = expected[s][POSITION_BITS-1:0];
      for (int p = 0; p < WINDOW; p++) begin
        set_mask[p] = store_hit && (result_position == POSITION_BITS'(p));
        clear_mask[p] = release_hit && (position == POSITION_BITS'(p));
      end

      // A set and a clear of one position on one edge leave it set
      next_presence = set_mask | (presence[s] & ~clear_mask);

      if (first_hit) begin
        next_position = result_position;
      end else if (release_hit) begin
        next_position = position + 1'b1;
      end else if (skip_hit) begin
        next_position = target_position;
      end else begin
        next_position = position;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected[s] <= '0;
        synchronized[s] <= 1'b0;
        presence[s] <= '0;
        oldest_tick[s] <= '0;
        oldest_stale[s] <= 1'b0;
        ready_first[s] <= 1'b0;
        ready_second[s] <= 1'b0;
      end else begin
        if (first_hit) begin
          expected[s] <= result_seq;
          synchronized[s] <= 1'b1;
        end else if (release_hit || skip_hit) begin
          expected[s] <= update_expected;
        end
        presence[s] <= next_presence;

        // A release sets the oldest tick again one edge later, from the cells then held
        if (rebase_valid && rebase_select[s]) begin
          oldest_tick[s] <= rebase_tick;
          oldest_stale[s] <= rebase_stale;
        end else if (store_hit && ((presence[s] == '0) || result_older)) begin
          oldest_tick[s] <= result_tick;
          oldest_stale[s] <= result_stale;
        end else begin
          oldest_stale[s] <= stale_after(oldest_stale[s], oldest_tick[s][TICK_BITS-1], tick_half_start,
                                         tick[TICK_BITS-1]);
        end

        // Ready bits follow the presence at the new expected position and the one after it
        ready_first[s] <= next_presence[next_position];
        ready_second[s] <= next_presence[next_position + 1'b1];
      end
    end

    // STALE FLAGS OF THE STORED CELLS
    always_ff @(posedge clk) begin
      for (int p = 0; p < WINDOW; p++) begin
        if (set_mask[p]) begin
          cell_half[s][p] <= result_tick[TICK_BITS-1];
          cell_stale[s][p] <= result_stale;
        end else begin
          cell_stale[s][p] <= stale_after(cell_stale[s][p], cell_half[s][p], tick_half_start, tick[TICK_BITS-1]);
        end
      end
    end

    // INVARIANTS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!((set_mask & presence[s] & ~clear_mask) != '0))
          else $error("presence set on an occupied position of source %0d", s);
        assert (!(first_hit && update_select[s]))
          else $error("update of unsynchronized source %0d", s);
        assert (!(update_select[s] && !synchronized[s]))
          else $error("update of unsynchronized source %0d", s);
        assert (ready_first[s] == presence[s][position])
          else $error("ready bit of source %0d differs from its presence", s);
      end
    end
  end

endmodule
