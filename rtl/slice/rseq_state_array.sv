// Per-source sequencing state held in flip-flops, with its read ports and update rules.
module rseq_state_array
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TICK_BITS-1:0]         tick,

  // CHECK PORT
  input  logic [NUM_SOURCES-1:0]       check_select,
  output logic [SEQ_BITS-1:0]          check_expected,
  output logic                         check_synchronized,
  output logic [WINDOW-1:0]            check_presence,
  input  logic                         check_store,
  input  logic                         check_first,
  input  logic [SEQ_BITS-1:0]          check_seq,
  input  logic                         check_restart,
  input  logic                         check_ready_first,
  input  logic                         check_ready_second,

  // UPDATE REGISTER
  input  logic                         update_valid,
  input  logic [NUM_SOURCES-1:0]       update_select,
  input  logic [SEQ_BITS-1:0]          update_expected,
  input  logic                         update_clear,
  input  logic [POSITION_BITS-1:0]     update_clear_position,

  // PICK PORT
  input  logic [NUM_SOURCES-1:0]       pick_select,
  output logic [SEQ_BITS-1:0]          pick_expected,
  output logic [NUM_SOURCES-1:0]       ready_first,
  output logic [NUM_SOURCES-1:0]       ready_second,

  // TIMEOUT PORT
  input  logic [NUM_SOURCES-1:0]       visit_select,
  output logic [SEQ_BITS-1:0]          visit_expected,
  output logic                         visit_synchronized,
  output logic [WINDOW-1:0]            visit_presence,
  output logic [TICK_BITS-1:0]         visit_wait_tick
);

  logic [SEQ_BITS-1:0]      expected [NUM_SOURCES];
  logic [NUM_SOURCES-1:0]   synchronized;
  logic [WINDOW-1:0]        presence [NUM_SOURCES];
  logic [TICK_BITS-1:0]     wait_tick [NUM_SOURCES];

  // COLUMNS FOR THE ONE-HOT READS
  logic [NUM_SOURCES-1:0] expected_column [SEQ_BITS];
  logic [NUM_SOURCES-1:0] presence_column [WINDOW];
  logic [NUM_SOURCES-1:0] wait_column [TICK_BITS];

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
    for (int b = 0; b < TICK_BITS; b++) begin
      for (int s = 0; s < NUM_SOURCES; s++) begin
        wait_column[b][s] = wait_tick[s][b];
      end
    end
  end

  // READ PORTS
  logic [WINDOW-1:0] update_row;

  always_comb begin
    for (int b = 0; b < SEQ_BITS; b++) begin
      check_expected[b] = |(expected_column[b] & check_select);
      pick_expected[b] = |(expected_column[b] & pick_select);
      visit_expected[b] = |(expected_column[b] & visit_select);
    end
    for (int b = 0; b < WINDOW; b++) begin
      check_presence[b] = |(presence_column[b] & check_select);
      visit_presence[b] = |(presence_column[b] & visit_select);
      update_row[b] = |(presence_column[b] & update_select);
    end
    for (int b = 0; b < TICK_BITS; b++) begin
      visit_wait_tick[b] = |(wait_column[b] & visit_select);
    end
    check_synchronized = |(synchronized & check_select);
    visit_synchronized = |(synchronized & visit_select);
  end

  // Ready bits of the update's source at its new expected and the position after it
  logic [POSITION_BITS-1:0] update_position;
  logic                     update_present_first;
  logic                     update_present_second;

  always_comb begin
    update_position = update_expected[POSITION_BITS-1:0];
    update_present_first = update_row[update_position];
    update_present_second = update_row[update_position + 1'b1];
  end

  // PER-SOURCE UPDATE
  logic [POSITION_BITS-1:0] check_position;

  assign check_position = check_seq[POSITION_BITS-1:0];

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    logic check_hit;
    logic update_hit;
    logic restart_hit;
    logic [WINDOW-1:0] set_mask;
    logic [WINDOW-1:0] clear_mask;

    always_comb begin
      check_hit = check_store && check_select[s];
      update_hit = update_valid && update_select[s];
      restart_hit = check_restart && check_select[s];
      for (int p = 0; p < WINDOW; p++) begin
        set_mask[p] = check_hit && (check_position == POSITION_BITS'(p));
        clear_mask[p] = update_hit && update_clear && (update_clear_position == POSITION_BITS'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected[s] <= '0;
        synchronized[s] <= 1'b0;
        presence[s] <= '0;
        wait_tick[s] <= '0;
        ready_first[s] <= 1'b0;
        ready_second[s] <= 1'b0;
      end else begin
        if (check_hit && check_first) begin
          expected[s] <= check_seq;
        end else if (update_hit) begin
          expected[s] <= update_expected;
        end
        if (check_hit && check_first) begin
          synchronized[s] <= 1'b1;
        end

        // A set and a clear of one position on one edge leave it set
        presence[s] <= set_mask | (presence[s] & ~clear_mask);

        if (update_hit || restart_hit) begin
          wait_tick[s] <= tick;
        end
        ready_first[s] <= (check_hit && check_ready_first) || (update_hit ? update_present_first : ready_first[s]);
        ready_second[s] <= (check_hit && check_ready_second) || (update_hit ? update_present_second : ready_second[s]);
      end
    end

    // INVARIANTS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!((set_mask & presence[s] & ~clear_mask) != '0))
          else $error("presence set on an occupied position of source %0d", s);
        assert (!(check_hit && check_first && update_hit))
          else $error("update of unsynchronized source %0d", s);
        assert (!(update_hit && !synchronized[s]))
          else $error("update of unsynchronized source %0d", s);
      end
    end
  end

endmodule
