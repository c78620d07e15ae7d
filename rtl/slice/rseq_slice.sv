// Resequencing slice that puts every source's cells of one egress port group back in order.
module rseq_slice
  import rseq_slice_pkg::*;
#(
  parameter int NUM_SOURCES = TRACKED_SOURCES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         xbar_valid,
  input  logic [255:0] xbar_cell,
  output logic         xbar_credit,

  output logic         egress_valid,
  output logic [255:0] egress_cell,
  input  logic         egress_credit,

  input  logic [3:0]   cfg_tick_shift,
  input  logic [5:0]   cfg_timeout,

  output logic         stat_release,
  output logic         stat_drop_duplicate,
  output logic         stat_drop_late,
  output logic         stat_drop_range,
  output logic         stat_skip,
  output logic [11:0]  stat_skip_count,
  output logic         stat_park_full,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // RESET
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Chains are stitched after placement, so the ports are only reserved here
  assign scan_out = '0;

  // INPUT
  logic                         write_valid;
  logic [SLOT_BITS-1:0]         write_slot;
  logic [CELL_BITS-1:0]         write_data;
  logic [1:0]                   prefetch_valid;
  logic [ADDRESS_BITS-1:0]      prefetch_address [2];
  logic                         allocate;
  logic                         allocate_bank;
  logic                         read_request;
  logic                         read_bank;
  logic                         read_stall;
  logic                         queue_valid;
  header_t                      queue_head;
  logic                         queue_pop;
  logic                         credit_available;

  // CHECK
  logic                         park_candidate_valid;
  logic [PARK_INDEX_BITS-1:0]   park_candidate_index;
  header_t                      park_candidate;
  logic                         park_take;
  logic                         park_full;
  logic [PARK_ENTRIES-1:0]      park_valid;
  logic [SOURCE_BITS-1:0]       park_source [PARK_ENTRIES];
  logic [SEQ_BITS-1:0]          park_seq [PARK_ENTRIES];
  logic [TICK_BITS-1:0]         park_tick [PARK_ENTRIES];
  logic [PARK_ENTRIES-1:0]      park_stale;
  logic                         park_write;
  header_t                      park_write_header;
  logic                         park_keep;
  logic                         park_release;
  logic [PARK_INDEX_BITS-1:0]   park_index;
  logic                         result_valid;
  logic                         result_store;
  logic                         result_duplicate;
  logic                         result_late;
  logic                         result_range;
  logic                         result_park;
  logic                         result_from_park;
  header_t                      result_header;
  logic [NUM_SOURCES-1:0]       result_select;
  logic                         result_first;
  logic [TICK_BITS-1:0]         result_tick;
  logic                         result_stale;
  logic                         result_ready_first;
  logic                         result_ready_second;
  logic                         stall;

  // STATE ARRAY
  logic [TICK_BITS-1:0]         tick;
  logic                         tick_half_start;
  logic [NUM_SOURCES-1:0]       state_select;
  logic [SEQ_BITS-1:0]          state_expected;
  logic                         state_synchronized;
  logic [WINDOW-1:0]            state_presence;
  logic [NUM_SOURCES-1:0]       ready_first;
  logic [NUM_SOURCES-1:0]       ready_second;
  logic [NUM_SOURCES-1:0]       visit_select;
  logic [SEQ_BITS-1:0]          visit_expected;
  logic                         visit_synchronized;
  logic [WINDOW-1:0]            visit_presence;
  logic [TICK_BITS-1:0]         visit_oldest_tick;
  logic                         visit_oldest_stale;

  // RELEASE
  logic                         update_valid;
  logic [NUM_SOURCES-1:0]       update_select;
  logic [SOURCE_BITS-1:0]       update_source;
  logic                         update_skip;
  logic                         update_cancel;
  logic [SEQ_BITS-1:0]          update_target;
  logic [SEQ_BITS-1:0]          update_seq;
  logic [SEQ_BITS-1:0]          update_expected;
  logic [WINDOW-1:0]            update_presence;
  logic [WINDOW-1:0]            update_stale;
  logic                         rebase_valid;
  logic [NUM_SOURCES-1:0]       rebase_select;
  logic [SOURCE_BITS-1:0]       rebase_source;
  logic [TICK_BITS-1:0]         rebase_tick;
  logic                         rebase_stale;
  logic                         skip_applied;
  logic [SEQ_BITS-1:0]          skip_applied_count;
  logic                         advance_valid;
  logic [SOURCE_BITS-1:0]       advance_source;
  logic [SEQ_BITS-1:0]          advance_expected;
  logic                         skip_valid;
  logic                         skip_priority;
  logic                         skip_abandon;
  logic [SOURCE_BITS-1:0]       skip_source;
  logic [NUM_SOURCES-1:0]       skip_select;
  logic [SEQ_BITS-1:0]          skip_target;
  logic [SEQ_BITS-1:0]          skip_count;
  logic                         skip_taken;
  logic                         egress_allow;
  logic                         pick_fire;
  logic                         any_ready;
  logic                         index_read_valid;
  logic [SOURCE_BITS-1:0]       index_read_source;
  logic [WINDOW*ENTRY_BITS-1:0] index_read_data;
  logic                         buffer_read_valid;
  logic [SLOT_BITS-1:0]         buffer_read_slot;
  logic [CELL_BITS-1:0]         buffer_read_data;
  logic                         read_done;
  logic [SLOT_BITS-1:0]         read_done_slot;

  // DROPS AND ACCEPTS
  logic drop_free;
  logic header_accept;
  logic result_event;

  assign drop_free = result_duplicate || result_late || result_range;
  assign header_accept = result_valid && !result_from_park;
  assign result_event = result_store || result_park;

  // UNITS
  rseq_slice_in u_in (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .xbar_valid       (xbar_valid),
    .xbar_cell        (xbar_cell),
    .xbar_credit      (xbar_credit),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .prefetch_valid   (prefetch_valid),
    .prefetch_address (prefetch_address),
    .allocate         (allocate),
    .allocate_bank    (allocate_bank),
    .read_request     (read_request),
    .read_bank        (read_bank),
    .read_stall       (read_stall),
    .queue_valid      (queue_valid),
    .queue_head       (queue_head),
    .queue_pop        (queue_pop),
    .header_accept    (header_accept),
    .release_free     (read_done),
    .drop_free        (drop_free),
    .credit_available (credit_available)
  );

  rseq_free_slots u_free_slots (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .allocate         (allocate),
    .allocate_bank    (allocate_bank),
    .prefetch_valid   (prefetch_valid),
    .prefetch_address (prefetch_address),
    .release_free     (read_done),
    .release_slot     (read_done_slot),
    .drop_free        (drop_free),
    .drop_slot        (result_header.slot)
  );

  rseq_payload_buffer u_buffer (
    .clk         (clk),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_data  (write_data),
    .read_valid  (buffer_read_valid),
    .read_slot   (buffer_read_slot),
    .read_data   (buffer_read_data)
  );

  rseq_check #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_check (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .tick                  (tick),
    .tick_half_start       (tick_half_start),
    .park_candidate_valid  (park_candidate_valid),
    .park_candidate_index  (park_candidate_index),
    .park_candidate        (park_candidate),
    .queue_valid           (queue_valid),
    .queue_head            (queue_head),
    .queue_pop             (queue_pop),
    .park_take             (park_take),
    .park_full             (park_full),
    .park_tick             (park_tick),
    .park_stale            (park_stale),
    .park_write            (park_write),
    .park_write_header     (park_write_header),
    .park_keep             (park_keep),
    .park_release          (park_release),
    .park_index            (park_index),
    .state_select          (state_select),
    .state_expected        (state_expected),
    .state_synchronized    (state_synchronized),
    .state_presence        (state_presence),
    .update_valid          (update_valid),
    .update_source         (update_source),
    .update_skip           (update_skip),
    .update_cancel         (update_cancel),
    .update_target         (update_target),
    .update_expected       (update_expected),
    .result_valid          (result_valid),
    .result_store          (result_store),
    .result_duplicate      (result_duplicate),
    .result_late           (result_late),
    .result_range          (result_range),
    .result_park           (result_park),
    .result_from_park      (result_from_park),
    .result_header         (result_header),
    .result_select         (result_select),
    .result_first          (result_first),
    .result_tick           (result_tick),
    .result_stale          (result_stale),
    .result_ready_first    (result_ready_first),
    .result_ready_second   (result_ready_second),
    .stall                 (stall)
  );

  rseq_park u_park (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .tick            (tick),
    .tick_half_start (tick_half_start),
    .write           (park_write),
    .write_header    (park_write_header),
    .keep            (park_keep),
    .release_entry   (park_release),
    .index           (park_index),
    .take            (park_take),
    .advance_valid    (advance_valid),
    .advance_source   (advance_source),
    .advance_expected (advance_expected),
    .full            (park_full),
    .candidate_valid (park_candidate_valid),
    .candidate_index (park_candidate_index),
    .candidate       (park_candidate),
    .entry_valid     (park_valid),
    .entry_source    (park_source),
    .entry_seq       (park_seq),
    .entry_tick      (park_tick),
    .entry_stale     (park_stale)
  );

  rseq_state_array #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_state (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .tick               (tick),
    .tick_half_start    (tick_half_start),
    .check_select       (state_select),
    .check_expected     (state_expected),
    .check_synchronized (state_synchronized),
    .check_presence     (state_presence),
    .result_select      (result_select),
    .result_store       (result_store),
    .result_first       (result_first),
    .result_seq         (result_header.seq),
    .result_tick        (result_tick),
    .result_stale       (result_stale),
    .result_event       (result_event),
    .update_select      (update_select),
    .update_skip        (update_skip),
    .update_target      (update_target),
    .update_seq         (update_seq),
    .update_expected    (update_expected),
    .update_presence    (update_presence),
    .update_stale       (update_stale),
    .rebase_valid       (rebase_valid),
    .rebase_select      (rebase_select),
    .rebase_tick        (rebase_tick),
    .rebase_stale       (rebase_stale),
    .ready_first        (ready_first),
    .ready_second       (ready_second),
    .visit_select       (visit_select),
    .visit_expected     (visit_expected),
    .visit_synchronized (visit_synchronized),
    .visit_presence     (visit_presence),
    .visit_oldest_tick  (visit_oldest_tick),
    .visit_oldest_stale (visit_oldest_stale)
  );

  rseq_window_index u_index (
    .clk          (clk),
    .write_valid  (result_store),
    .write_header (result_header),
    .write_tick   (result_tick),
    .read_valid   (index_read_valid),
    .read_source  (index_read_source),
    .read_data    (index_read_data)
  );

  rseq_release #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_release (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .ready_first         (ready_first),
    .ready_second        (ready_second),
    .update_seq          (update_seq),
    .update_expected     (update_expected),
    .update_presence     (update_presence),
    .update_stale        (update_stale),
    .tick                (tick),
    .tick_half_start     (tick_half_start),
    .result_store        (result_store),
    .result_tick         (result_tick),
    .result_stale        (result_stale),
    .result_event        (result_event),
    .result_source       (result_header.source),
    .result_select       (result_select),
    .result_ready_first  (result_ready_first),
    .result_ready_second (result_ready_second),
    .update_valid        (update_valid),
    .update_select       (update_select),
    .update_source       (update_source),
    .update_skip         (update_skip),
    .update_cancel       (update_cancel),
    .update_target       (update_target),
    .skip_applied        (skip_applied),
    .skip_applied_count  (skip_applied_count),
    .advance_valid       (advance_valid),
    .advance_source      (advance_source),
    .advance_expected    (advance_expected),
    .rebase_valid        (rebase_valid),
    .rebase_select       (rebase_select),
    .rebase_source       (rebase_source),
    .rebase_tick         (rebase_tick),
    .rebase_stale        (rebase_stale),
    .skip_valid          (skip_valid),
    .skip_priority       (skip_priority),
    .skip_abandon        (skip_abandon),
    .skip_source         (skip_source),
    .skip_select         (skip_select),
    .skip_target         (skip_target),
    .skip_count          (skip_count),
    .skip_taken          (skip_taken),
    .egress_allow        (egress_allow),
    .pick_fire           (pick_fire),
    .any_ready           (any_ready),
    .index_read_valid    (index_read_valid),
    .index_read_source   (index_read_source),
    .index_read_data     (index_read_data),
    .index_write_valid   (result_store),
    .index_write_header  (result_header),
    .index_write_tick    (result_tick),
    .read_request        (read_request),
    .read_bank           (read_bank),
    .read_stall          (read_stall),
    .buffer_read_valid   (buffer_read_valid),
    .buffer_read_slot    (buffer_read_slot),
    .read_done           (read_done),
    .read_done_slot      (read_done_slot)
  );

  rseq_timeout #(
    .NUM_SOURCES (NUM_SOURCES)
  ) u_timeout (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .cfg_tick_shift     (cfg_tick_shift),
    .cfg_timeout        (cfg_timeout),
    .credit_available   (credit_available),
    .any_ready          (any_ready),
    .tick               (tick),
    .tick_half_start    (tick_half_start),
    .visit_select       (visit_select),
    .visit_expected     (visit_expected),
    .visit_synchronized (visit_synchronized),
    .visit_presence     (visit_presence),
    .visit_oldest_tick  (visit_oldest_tick),
    .visit_oldest_stale (visit_oldest_stale),
    .park_valid         (park_valid),
    .park_source        (park_source),
    .park_seq           (park_seq),
    .park_tick          (park_tick),
    .park_stale         (park_stale),
    .update_valid       (update_valid),
    .update_source      (update_source),
    .result_event       (result_event),
    .result_source      (result_header.source),
    .rebase_valid       (rebase_valid),
    .rebase_source      (rebase_source),
    .skip_valid         (skip_valid),
    .skip_priority      (skip_priority),
    .skip_abandon       (skip_abandon),
    .skip_source        (skip_source),
    .skip_select        (skip_select),
    .skip_target        (skip_target),
    .skip_count         (skip_count),
    .skip_taken         (skip_taken)
  );

  rseq_slice_out u_out (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .read_done     (read_done),
    .read_data     (buffer_read_data),
    .egress_valid  (egress_valid),
    .egress_cell   (egress_cell),
    .egress_credit (egress_credit),
    .pick_fire     (pick_fire),
    .egress_allow  (egress_allow)
  );

  rseq_slice_stats u_stats (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .read_done           (read_done),
    .result_duplicate    (result_duplicate),
    .result_late         (result_late),
    .result_range        (result_range),
    .skip_taken          (skip_applied),
    .skip_count          (skip_applied_count),
    .stall               (stall),
    .stat_release        (stat_release),
    .stat_drop_duplicate (stat_drop_duplicate),
    .stat_drop_late      (stat_drop_late),
    .stat_drop_range     (stat_drop_range),
    .stat_skip           (stat_skip),
    .stat_skip_count     (stat_skip_count),
    .stat_park_full      (stat_park_full)
  );

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(write_valid && buffer_read_valid && (write_slot[SLOT_BITS-1] == buffer_read_slot[SLOT_BITS-1])))
        else $error("buffer bank conflict");
    end
  end

endmodule
