`timescale 1ns/1ps

module rseq_tb;

  // SIZES AND LIMITS
  localparam int SOURCES = 128;
  localparam int NUM_SOURCES_MIN = 48;
  localparam int NUM_SOURCES_MAX = 96;
  localparam int VOQ_DEPTH = 16;
  localparam int LATENCY_PLANNED = 12;
  localparam int LATENCY_LIMIT = 13;
  localparam int THROUGHPUT_TARGET = 3800;
  localparam int LINK_LAG = 2;           // edges from link_up low to ready low
  localparam int RESET_LAG = 3;          // edges from rst_n low to ready and egress valid low
  localparam int RESET_RELEASE = 4;      // edges from the first edge with rst_n high to the top leaving reset
  localparam int SYNC_STAGES = 2;        // stages of the reset synchronizer that test_mode bypasses
  localparam int ACK_SYNC_STAGES = 2;    // reg_clk stages on the core's acknowledge
  localparam int REG_RESET_LAG = 2;      // reg_clk edges from reg_rst_n low to reg_ack low
  localparam real RESET_MIN_NS = 40.0;
  localparam int CLK_PHASES = 4;         // reset assertions over one clk period in each cycle of a transfer
  localparam int REG_WAIT_LIMIT = 400;   // reg_clk cycles, four times the longest core reset of a run

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PARAMS = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_FORCE = 10'h003;
  localparam logic [9:0] ADDR_WATCHDOG = 10'h004;
  localparam logic [9:0] ADDR_HOLDOFF = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h006;
  localparam logic [31:0] ID_VALUE = 32'h5253_0001;
  localparam logic [31:0] PARAMS_FIXED = 32'h0000_4400;  // four planes, four slices
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_2008;
  localparam logic [31:0] WATCHDOG_RESET = 32'd256;
  localparam logic [31:0] HOLDOFF_RESET = 32'd64;

  localparam int K_RELEASE = 0;
  localparam int K_DUPLICATE = 1;
  localparam int K_LATE = 2;
  localparam int K_RANGE = 3;
  localparam int K_SKIP = 4;
  localparam int K_SKIPPED = 5;
  localparam int K_PARK_FULL = 6;
  localparam int K_ACCEPTED = 0;
  localparam int K_LINK_DROP = 1;
  localparam int K_WATCHDOG = 2;

  localparam longint UNBOUNDED = 64'h0000_7fff_ffff_ffff;

  function automatic logic [9:0] slice_counter(int slice, int k);
    return 10'(10'h040 + 8 * slice + k);
  endfunction

  function automatic logic [9:0] plane_counter(int plane, int k);
    return 10'(10'h080 + 4 * plane + k);
  endfunction

  // CLOCKS
  localparam real REG_PERIOD_NS = 10.0;
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd phase keeps register clock edges off core clock edges at 0.888 ns.
  initial begin
    #1.701;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] plane_valid = '0;
  logic [3:0][255:0] plane_cell = '0;
  logic [3:0] plane_link_up = 4'hf;
  logic [3:0] blip_down = '0;            // one-cycle drops made by the senders
  wire [3:0] link_up_pin = plane_link_up & ~blip_down;
  wire [3:0] plane_ready;
  wire [3:0] plane_credit_valid;
  wire [3:0][1:0] plane_credit_voq;
  wire [3:0] plane_spray_mask;
  wire [3:0] egress_valid;
  wire [3:0][255:0] egress_cell;
  logic [3:0] egress_ready_drive = '0;
  wire [3:0] egress_ready = egress_ready_drive & {4{rst_n}};
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [47:0] scan_out;

  rseq_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .plane0_valid        (plane_valid[0]),
    .plane0_cell         (plane_cell[0]),
    .plane0_link_up      (link_up_pin[0]),
    .plane0_ready        (plane_ready[0]),
    .plane0_credit_valid (plane_credit_valid[0]),
    .plane0_credit_voq   (plane_credit_voq[0]),
    .plane1_valid        (plane_valid[1]),
    .plane1_cell         (plane_cell[1]),
    .plane1_link_up      (link_up_pin[1]),
    .plane1_ready        (plane_ready[1]),
    .plane1_credit_valid (plane_credit_valid[1]),
    .plane1_credit_voq   (plane_credit_voq[1]),
    .plane2_valid        (plane_valid[2]),
    .plane2_cell         (plane_cell[2]),
    .plane2_link_up      (link_up_pin[2]),
    .plane2_ready        (plane_ready[2]),
    .plane2_credit_valid (plane_credit_valid[2]),
    .plane2_credit_voq   (plane_credit_voq[2]),
    .plane3_valid        (plane_valid[3]),
    .plane3_cell         (plane_cell[3]),
    .plane3_link_up      (link_up_pin[3]),
    .plane3_ready        (plane_ready[3]),
    .plane3_credit_valid (plane_credit_valid[3]),
    .plane3_credit_voq   (plane_credit_voq[3]),
    .plane_spray_mask    (plane_spray_mask),
    .egress0_valid       (egress_valid[0]),
    .egress0_cell        (egress_cell[0]),
    .egress0_ready       (egress_ready[0]),
    .egress1_valid       (egress_valid[1]),
    .egress1_cell        (egress_cell[1]),
    .egress1_ready       (egress_ready[1]),
    .egress2_valid       (egress_valid[2]),
    .egress2_cell        (egress_cell[2]),
    .egress2_ready       (egress_ready[2]),
    .egress3_valid       (egress_valid[3]),
    .egress3_cell        (egress_cell[3]),
    .egress3_ready       (egress_ready[3]),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (48'd0),
    .scan_out            (scan_out)
  );

  // SIZES FROM PARAMS
  // Directed cells use the top 24 sources, so background traffic stays below them.
  int num_sources = 64;
  int directed_base = 40;                // first of the top 24 sources
  int background_high = 47;              // background below the top 16 sources
  int light_background_high = 31;        // smaller background set
  int tick_cycles = 64;                  // a tick with TICK_SHIFT below log2(num_sources)

  // RUN STATE
  string test_name = "workload";
  string phase = "start-up";
  longint cycle = 0;
  longint cycle_limit = 200000;
  int errors = 0;
  bit armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (%s) cycle %0d: %s", test_name, phase, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // CELLS
  typedef enum int {MUST, MAYBE, NEVER} outcome_t;

  typedef struct {
    logic [255:0] data;
    outcome_t outcome;
    int counter;                         // slice counter bumped on acceptance, -1 for none
    bit generated;
    bit one_shot;                        // dropped rather than retried when not taken
  } offer_t;

  typedef struct {
    logic [255:0] data;
    outcome_t outcome;
    bit generated;
    bit delivered;
    longint accepted_at;
    int plane;
  } record_t;

  typedef struct {
    longint at;
    int plane;
    offer_t offer;
  } timed_t;

  function automatic int cell_source(logic [255:0] data);
    return int'(data[255:249]);
  endfunction

  function automatic logic [11:0] cell_seq(logic [255:0] data);
    return data[248:237];
  endfunction

  function automatic int cell_group(logic [255:0] data);
    return int'(data[236:235]);
  endfunction

  function automatic int seq_distance(logic [11:0] later, logic [11:0] earlier);
    logic [11:0] difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [255:0] make_cell(int source, int group, logic [11:0] seq);
    logic [255:0] data;
    data = random_bits();
    data[255:249] = 7'(source);
    data[248:237] = seq;
    data[236:235] = 2'(group);
    return data;
  endfunction

  function automatic int log_key(int group, int source, logic [11:0] seq);
    return (group * SOURCES + source) * 4096 + int'(seq);
  endfunction

  // SCOREBOARD
  record_t sent [4][SOURCES][$];
  logic [11:0] last_seq [4][SOURCES];
  bit has_last [4][SOURCES];
  bit synced [4][SOURCES];
  logic [11:0] next_seq [4][SOURCES];
  int outstanding [4][SOURCES];
  int pending_must = 0;
  int pending_directed = 0;
  longint accepted_total [4];
  longint accepted_group [4];
  longint discarded_total [4];
  longint delivered_total [4];
  longint accept_log [int];
  longint deliver_log [int];
  int last_latency = 0;
  int latency_seen_max = 0;

  // counter expectations, inclusive bounds
  longint slice_low [4][7];
  longint slice_high [4][7];
  longint plane_low [4][3];
  longint plane_high [4][3];

  function automatic void bump_slice(int slice, int k, longint amount = 1);
    slice_low[slice][k] += amount;
    slice_high[slice][k] += amount;
  endfunction

  function automatic void bump_plane(int plane, int k, longint amount = 1);
    plane_low[plane][k] += amount;
    plane_high[plane][k] += amount;
  endfunction

  // Near a release a second copy counts as a duplicate or as late, so only the sum is exact.
  function automatic void expect_either(int slice);
    slice_high[slice][K_DUPLICATE]++;
    slice_high[slice][K_LATE]++;
    either_drop[slice]++;
  endfunction

  function automatic void clear_expectations();
    for (int i = 0; i < 4; i++) begin
      either_drop[i] = 0;
      for (int k = 0; k < 7; k++) begin
        slice_low[i][k] = 0;
        slice_high[i][k] = 0;
      end
      for (int k = 0; k < 3; k++) begin
        plane_low[i][k] = 0;
        plane_high[i][k] = 0;
      end
    end
  endfunction

  // A cell transferred while link_up is low is discarded, so it is neither queued nor counted.
  function automatic void discard(int plane, offer_t offer);
    record_t record;
    record.data = offer.data;
    record.outcome = NEVER;
    record.generated = offer.generated;
    record.delivered = 1'b0;
    record.accepted_at = cycle;
    record.plane = plane;
    sent[cell_group(offer.data)][cell_source(offer.data)].push_back(record);
    discarded_total[plane]++;
  endfunction

  function automatic void accept(int plane, offer_t offer);
    record_t record;
    int group;
    int source;
    group = cell_group(offer.data);
    source = cell_source(offer.data);
    record.data = offer.data;
    record.outcome = offer.outcome;
    record.generated = offer.generated;
    record.delivered = 1'b0;
    record.accepted_at = cycle;
    record.plane = plane;
    if (source >= num_sources) begin
      record.outcome = NEVER;
      bump_slice(group, K_RANGE);
    end
    if (offer.counter >= 0) bump_slice(group, offer.counter);
    if (record.outcome == MUST) pending_must++;
    if (record.outcome == MUST && !offer.generated) pending_directed++;
    sent[group][source].push_back(record);
    if (!offer.generated) accept_log[log_key(group, source, cell_seq(offer.data))] = cycle;
    accepted_total[plane]++;
    accepted_group[group]++;
    bump_plane(plane, K_ACCEPTED);
  endfunction

  function automatic void deliver(int port, logic [255:0] data);
    int source;
    logic [11:0] seq;
    int found;
    int distance;
    bit seen_seq;
    bit seen_delivered;
    source = cell_source(data);
    seq = cell_seq(data);
    found = -1;
    seen_seq = 1'b0;
    seen_delivered = 1'b0;
    delivered_total[port]++;
    bump_slice(port, K_RELEASE);
    if (cell_group(data) != port) begin
      fail($sformatf("egress%0d carried a cell for group %0d (source %0d seq %0d)", port, cell_group(data), source, seq));
      return;
    end

    for (int i = 0; i < sent[port][source].size(); i++) begin
      if (!sent[port][source][i].delivered && sent[port][source][i].data == data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      for (int i = 0; i < sent[port][source].size(); i++) begin
        if (cell_seq(sent[port][source][i].data) == seq) begin
          seen_seq = 1'b1;
          if (sent[port][source][i].delivered) seen_delivered = 1'b1;
        end
      end
      if (seen_delivered) fail($sformatf("egress%0d repeated source %0d seq %0d", port, source, seq));
      else if (seen_seq) fail($sformatf("egress%0d source %0d seq %0d payload differs from the cell sent", port, source, seq));
      else fail($sformatf("egress%0d delivered a cell never sent: source %0d seq %0d", port, source, seq));
      return;
    end

    if (sent[port][source][found].outcome == NEVER)
      fail($sformatf("egress%0d delivered source %0d seq %0d, which must be dropped", port, source, seq));
    if (has_last[port][source]) begin
      distance = seq_distance(seq, last_seq[port][source] + 12'd1);
      if (distance >= 2048)
        fail($sformatf("egress%0d source %0d seq %0d after seq %0d", port, source, seq, last_seq[port][source]));
    end

    // a lower sequence number still owed can never come now
    for (int i = 0; i < sent[port][source].size(); i++) begin
      if (i != found && !sent[port][source][i].delivered && sent[port][source][i].outcome == MUST) begin
        distance = seq_distance(seq, cell_seq(sent[port][source][i].data));
        if (distance >= 1 && distance < 2048) begin
          fail($sformatf("egress%0d source %0d seq %0d passed over seq %0d, which was sent and must arrive",
                         port, source, seq, cell_seq(sent[port][source][i].data)));
          sent[port][source][i].outcome = NEVER;
          pending_must--;
          if (!sent[port][source][i].generated) pending_directed--;
        end
      end
    end

    sent[port][source][found].delivered = 1'b1;
    if (sent[port][source][found].outcome == MUST) pending_must--;
    if (sent[port][source][found].outcome == MUST && !sent[port][source][found].generated) pending_directed--;
    if (sent[port][source][found].generated) outstanding[port][source]--;
    else deliver_log[log_key(port, source, seq)] = cycle;
    last_latency = int'(cycle - sent[port][source][found].accepted_at);
    if (last_latency > latency_seen_max) latency_seen_max = last_latency;
    synced[port][source] = 1'b1;
    has_last[port][source] = 1'b1;
    last_seq[port][source] = seq;
    while (sent[port][source].size() > 0 && sent[port][source][0].delivered) void'(sent[port][source].pop_front());
  endfunction

  function automatic bit was_delivered(int group, int source, logic [11:0] seq);
    return deliver_log.exists(log_key(group, source, seq));
  endfunction

  function automatic longint delivered_at(int group, int source, logic [11:0] seq);
    if (!deliver_log.exists(log_key(group, source, seq))) return -1;
    return deliver_log[log_key(group, source, seq)];
  endfunction

  function automatic longint accepted_at(int group, int source, logic [11:0] seq);
    if (!accept_log.exists(log_key(group, source, seq))) return -1;
    return accept_log[log_key(group, source, seq)];
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < SOURCES; s++)
        for (int i = 0; i < sent[g][s].size(); i++)
          if (!sent[g][s][i].delivered && sent[g][s][i].outcome == MUST && shown < 8) begin
            $display("  missing: group %0d source %0d seq %0d accepted at cycle %0d on plane %0d", g, s,
                     cell_seq(sent[g][s][i].data), sent[g][s][i].accepted_at, sent[g][s][i].plane);
            shown++;
          end
  endfunction

  // SENDER AND RECEIVER STATE
  int credits [4][4];
  offer_t offer [4];
  bit offer_live [4];
  bit offer_junk [4];
  offer_t directed [4][$];
  offer_t retry [$];
  timed_t timed [$];
  bit [3:0] plane_hold = '0;
  bit [3:0] hold_on_ready = '0;          // counters held at zero on ready alone, as the link rules allow
  int blip_permille [4] = '{0, 0, 0, 0};
  longint blip_up_at [4] = '{-1, -1, -1, -1};  // edge that ends the first cycle up after a one-cycle drop
  int blips = 0;
  int blip_cells = 0;                    // cells taken in the first cycle up
  int either_drop [4];                   // copies that may count as duplicate or late
  int last_voq [4];
  bit [3:0] credit_rotation = '0;
  bit junk_on = 1'b1;
  int since_ok [4];
  int down_edges [4];
  longint down_start [4];
  int holdoff_start [4];
  bit rise_pending [4];
  bit held_at_drop [4];                  // sender still held a credit when its counters were zeroed
  longint last_credit_at [4][4];
  bit down_by_reset [4];
  bit ready_prev [4];
  int rise_offset [2] = '{-1, -1};
  int fall_lag [2] = '{-1, -1};
  int rst_low_edges = 0;
  int reset_release = RESET_RELEASE;
  int rst_high_edges = 0;

  bit gen_on = 1'b0;
  int gen_load [4] = '{1000, 1000, 1000, 1000};
  int gen_src_low = 0;
  int gen_src_high = 47;
  bit [3:0] gen_groups = 4'hf;
  bit gen_pinned = 1'b0;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int ready_permille [4] = '{1000, 1000, 1000, 1000};
  bit valid_prev [4];
  bit taken_prev [4];
  logic [255:0] cell_prev [4];

  // register models
  logic [3:0] force_model = '0;
  int holdoff_model = 64;
  bit force_settling = 1'b0;
  bit mask_strict = 1'b1;
  longint mask_fell_at [4];
  longint mask_rose_at [4];
  logic [3:0] mask_prev = '0;

  function automatic void reset_models();
    force_model = '0;
    holdoff_model = int'(HOLDOFF_RESET);
  endfunction

  function automatic void clear_traffic_state();
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < SOURCES; s++) begin
        sent[g][s].delete();
        has_last[g][s] = 1'b0;
        synced[g][s] = 1'b0;
        outstanding[g][s] = 0;
      end
    for (int p = 0; p < 4; p++) directed[p].delete();
    retry.delete();
    timed.delete();
    pending_must = 0;
    pending_directed = 0;
  endfunction

  // GENERATOR
  function automatic bit generate_cell(int plane, output offer_t generated);
    int start;
    int group;
    int source;
    start = $urandom_range(0, 3);
    generated.outcome = MUST;
    generated.counter = -1;
    generated.generated = 1'b1;
    generated.one_shot = 1'b0;
    generated.data = '0;
    for (int i = 0; i < 4; i++) begin
      group = (start + i) % 4;
      if (!gen_groups[group] || credits[plane][group] == 0) continue;
      for (int attempt = 0; attempt < 6; attempt++) begin
        source = $urandom_range(gen_src_low, gen_src_high);
        if (gen_pinned) begin
          source = source - source % 4 + plane;
          if (source > gen_src_high) continue;
        end else if (outstanding[group][source] >= 8 || (!synced[group][source] && outstanding[group][source] != 0)) begin
          continue;
        end
        generated.data = make_cell(source, group, next_seq[group][source]);
        next_seq[group][source]++;
        outstanding[group][source]++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PLANE LINKS
  task automatic plane_step(int p);
    bit link_ok;
    bit ready;
    bit live;
    bit junk;
    bit may_send;
    int group;
    int kind;
    int rise_at;
    offer_t next_offer;
    link_ok = rst_n && link_up_pin[p];
    ready = plane_ready[p];
    live = 1'b0;
    junk = 1'b0;
    next_offer.data = random_bits();
    next_offer.outcome = MUST;
    next_offer.counter = -1;
    next_offer.generated = 1'b0;
    next_offer.one_shot = 1'b0;

    // transfer at this edge
    if (armed && plane_valid[p] && ready) begin
      if (offer_junk[p]) fail($sformatf("plane%0d took a cell while its link was in reset or hold-off", p));
      else if (offer_live[p] && rst_n && !link_up_pin[p]) discard(p, offer[p]);
      else if (offer_live[p] && rst_n) begin
        accept(p, offer[p]);
        if (cycle == blip_up_at[p]) blip_cells++;
      end
    end else if (offer_live[p] && rst_n && !offer[p].one_shot) begin
      if (offer[p].generated) retry.push_back(offer[p]);
      else directed[p].push_front(offer[p]);
    end

    // link health
    if (!link_ok) begin
      if (since_ok[p] >= 0) begin
        since_ok[p] = -1;
        down_edges[p] = 0;
        down_start[p] = cycle;
        down_by_reset[p] = !rst_n;
      end else begin
        down_edges[p]++;
      end
      if (!rst_n) down_by_reset[p] = 1'b1;
      rise_pending[p] = 1'b1;
    end else begin
      since_ok[p]++;
      if (since_ok[p] == 0) holdoff_start[p] = holdoff_model;
    end
    kind = down_by_reset[p] ? 1 : 0;

    // ready falls within LINK_LAG or RESET_LAG edges, even of a shorter drop, and rises exactly at the hold-off's end
    rise_at = kind ? holdoff_start[p] + reset_release : (holdoff_start[p] < 2 ? 2 : holdoff_start[p]);
    if (armed) begin
      if (!link_ok && cycle - down_start[p] >= (kind ? RESET_LAG : LINK_LAG) && ready)
        fail($sformatf("plane%0d_ready high %0d cycles into a %s", p, cycle - down_start[p], kind ? "core reset" : "link drop"));
      if (link_ok && rise_pending[p] && cycle - down_start[p] >= (kind ? RESET_LAG : LINK_LAG) && since_ok[p] < rise_at && ready)
        fail($sformatf("plane%0d_ready high %0d cycles after the %s ended, expected low until %0d", p, since_ok[p],
                       kind ? "core reset" : "link drop", rise_at));
      if (link_ok && rise_pending[p] && ready && !ready_prev[p]) begin
        rise_offset[kind] = since_ok[p] - holdoff_start[p];
        if (since_ok[p] != rise_at)
          fail($sformatf("plane%0d_ready rose %0d cycles after the %s ended, expected %0d", p, since_ok[p],
                         kind ? "core reset" : "link drop", rise_at));
        // After a link drop the VOQs may have no free entry when ready rises, and the first credit then waits
        // for a cell to drain. An entry that the sender held a credit for stays free, so its credit is due at once.
        if (!plane_credit_valid[p] && kind)
          fail($sformatf("plane%0d returned no credit in the cycle its ready rose after a core reset", p));
        else if (!plane_credit_valid[p] && held_at_drop[p])
          fail($sformatf("plane%0d returned no credit in the cycle its ready rose, with entries free that its sender held credits for", p));
        rise_pending[p] = 1'b0;
        held_at_drop[p] = 1'b0;
        credit_rotation[p] = kind;
        last_voq[p] = -1;
      end
      if (link_ok && rise_pending[p] && !ready && since_ok[p] > rise_at)
        fail($sformatf("plane%0d_ready still low %0d cycles after the %s ended, expected to rise at %0d", p, since_ok[p],
                       kind ? "core reset" : "link drop", rise_at));
      if (!ready && ready_prev[p] && kind == 0 && rise_pending[p]) fall_lag[0] = int'(cycle - down_start[p]);
      if (plane_credit_valid[p] && !ready) fail($sformatf("plane%0d returned a credit while ready was low", p));
    end
    ready_prev[p] = ready;

    // credits
    if (!ready || (!link_ok && !hold_on_ready[p])) begin
      for (int v = 0; v < 4; v++) if (credits[p][v] != 0) held_at_drop[p] = 1'b1;
      for (int v = 0; v < 4; v++) credits[p][v] = 0;
    end else if (plane_credit_valid[p]) begin
      if (credit_rotation[p] && last_voq[p] >= 0 && credits[p][0] < VOQ_DEPTH && credits[p][1] < VOQ_DEPTH &&
          credits[p][2] < VOQ_DEPTH && credits[p][3] < VOQ_DEPTH && plane_credit_voq[p] != 2'(last_voq[p] + 1))
        fail($sformatf("plane%0d returned a credit for VOQ %0d after VOQ %0d with all four owed", p, plane_credit_voq[p], last_voq[p]));
      last_voq[p] = int'(plane_credit_voq[p]);
      last_credit_at[p][plane_credit_voq[p]] = cycle;
      credits[p][plane_credit_voq[p]]++;
      if (credits[p][plane_credit_voq[p]] > VOQ_DEPTH)
        fail($sformatf("plane%0d returned a credit beyond %0d for VOQ %0d", p, VOQ_DEPTH, plane_credit_voq[p]));
    end

    // A sender that drops its link for one cycle offers nothing in that cycle and sends again in the next,
    // while ready is still high
    may_send = hold_on_ready[p] ? rst_n : link_ok;
    if (blip_down[p]) begin
      blip_down[p] <= 1'b0;
      blip_up_at[p] = cycle + 1;
    end else if (armed && blip_permille[p] != 0 && link_ok && ready && !rise_pending[p] &&
                 $urandom_range(0, 999) < blip_permille[p]) begin
      blip_down[p] <= 1'b1;
      blips++;
      bump_plane(p, K_LINK_DROP);
      may_send = 1'b0;
    end

    // next offer
    if (may_send && ready && !plane_hold[p]) begin
      if (directed[p].size() != 0) begin
        group = cell_group(directed[p][0].data);
        if (credits[p][group] > 0) begin
          next_offer = directed[p].pop_front();
          live = 1'b1;
        end
      end else begin
        for (int i = 0; i < retry.size(); i++) begin
          if (credits[p][cell_group(retry[i].data)] > 0) begin
            next_offer = retry[i];
            retry.delete(i);
            live = 1'b1;
            break;
          end
        end
        if (!live && gen_on && plane_spray_mask[p] && $urandom_range(0, 999) < gen_load[p])
          live = generate_cell(p, next_offer);
      end
      if (live) begin
        credits[p][cell_group(next_offer.data)]--;
        credit_rotation[p] = 1'b0;
      end
    end else if (armed && junk_on && !ready && (!link_ok || since_ok[p] + 3 < holdoff_start[p])) begin
      junk = 1'b1;
    end
    offer[p] = next_offer;
    offer_live[p] = live;
    offer_junk[p] = junk;
    plane_valid[p] <= live || junk;
    plane_cell[p] <= next_offer.data;
  endtask

  // EGRESS PORTS
  task automatic egress_step(int e);
    bit ready_next;
    if (armed && rst_n && rst_high_edges > 2 && valid_prev[e] && !taken_prev[e]) begin
      if (!egress_valid[e]) fail($sformatf("egress%0d_valid fell before the cell was taken", e));
      else if (egress_cell[e] != cell_prev[e]) fail($sformatf("egress%0d_cell changed while waiting for ready", e));
    end
    if (armed && !rst_n && rst_low_edges > RESET_LAG && egress_valid[e])
      fail($sformatf("egress%0d_valid high during core reset", e));
    if (armed && egress_valid[e] && egress_ready[e] && rst_n) deliver(e, egress_cell[e]);
    valid_prev[e] = egress_valid[e];
    taken_prev[e] = egress_ready[e];
    cell_prev[e] = egress_cell[e];
    case (ready_mode[e])
      READY_ALWAYS: ready_next = 1'b1;
      READY_NEVER: ready_next = 1'b0;
      default: ready_next = $urandom_range(0, 999) < ready_permille[e];
    endcase
    egress_ready_drive[e] <= ready_next;
  endtask

  // SPRAY MASK
  task automatic mask_step();
    bit expected;
    for (int p = 0; p < 4; p++) begin
      if (armed && plane_spray_mask[p] && !plane_ready[p]) fail($sformatf("plane_spray_mask[%0d] high while plane%0d_ready is low", p, p));
      if (armed && !force_settling) begin
        expected = plane_ready[p] && !force_model[p];
        if (mask_strict && plane_spray_mask[p] != expected)
          fail($sformatf("plane_spray_mask[%0d] is %0b, expected %0b (ready %0b, PLANE_FORCE %04b)", p,
                         plane_spray_mask[p], expected, plane_ready[p], force_model));
        if (plane_spray_mask[p] && force_model[p]) fail($sformatf("plane_spray_mask[%0d] high while forced out", p));
      end
      if (mask_prev[p] && !plane_spray_mask[p]) mask_fell_at[p] = cycle;
      if (!mask_prev[p] && plane_spray_mask[p]) mask_rose_at[p] = cycle;
    end
    mask_prev = plane_spray_mask;
  endtask

  // CORE CLOCK
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
    for (int i = 0; i < timed.size(); i++) begin
      if (timed[i].at <= cycle) begin
        directed[timed[i].plane].push_back(timed[i].offer);
        timed.delete(i);
        i--;
      end
    end
    for (int p = 0; p < 4; p++) plane_step(p);
    for (int e = 0; e < 4; e++) egress_step(e);
    mask_step();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // REGISTER PORT MONITOR
  bit ack_prev = 1'b0;
  bit req_prev = 1'b0;
  logic [31:0] rdata_at_ack = '0;
  bit reg_reset_seen = 1'b0;
  bit reg_armed = 1'b0;
  realtime rst_fell_at = 0.0;
  realtime core_reset_age = -1.0;       // at the previous reg_clk edge, -1 out of reset
  realtime ack_in_reset_latest = -1.0;
  int reg_reset_edges = 0;

  // An acknowledge already on its way when rst_n falls leaves the core by the third clk edge and then
  // crosses the two reg_clk stages
  function automatic realtime ack_in_reset_limit();
    return RESET_LAG * period_ns + ACK_SYNC_STAGES * REG_PERIOD_NS;
  endfunction

  always @(negedge reg_rst_n) reg_reset_seen = 1'b1;
  always @(negedge rst_n) rst_fell_at = $realtime;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (reg_armed) begin
      if (reg_reset_edges > REG_RESET_LAG && reg_ack) fail("reg_ack high during reg_rst_n");
      if (reg_ack && !ack_prev && reg_rst_n && !reg_reset_seen) begin
        if (!req_prev) fail("reg_ack rose without reg_req");
        // The half picosecond absorbs only the rounding of real-valued times
        if (core_reset_age > ack_in_reset_limit() + 0.0005)
          fail($sformatf("reg_ack rose while the core had been in reset for %0.3f ns, more than %0.3f ns",
                         core_reset_age, ack_in_reset_limit()));
        if (core_reset_age > ack_in_reset_latest) ack_in_reset_latest = core_reset_age;
        if (reg_write && reg_rdata != '0) fail($sformatf("reg_rdata %08h on a write", reg_rdata));
      end
      // An acknowledge seen first in a register reset stays up until the port takes the reset, and its
      // data must hold as well
      if (reg_ack && !ack_prev) rdata_at_ack = reg_rdata;
      if (reg_ack && ack_prev && reg_rdata != rdata_at_ack) fail("reg_rdata changed while reg_ack was high");
      if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %08h while reg_ack was low", reg_rdata));
      if (!reg_ack && ack_prev && req_prev && !reg_reset_seen) fail("reg_ack fell while reg_req was high");
    end
    ack_prev = reg_ack;
    req_prev = reg_req;
    reg_reset_seen = !reg_rst_n;

    // reg_ack read at this edge was driven at the previous one, so the core reset is judged there as well
    core_reset_age = rst_n ? -1.0 : $realtime - rst_fell_at;
  end

  // REGISTER HOST
  event request_raised;
  longint request_cycle = 0;
  longint ack_cycle = 0;
  realtime ack_time = 0.0;

  // The host drives on the falling edge of reg_clk. It drops the request when reg_rst_n is seen, as a host
  // in the same reset domain would. An immediate access raises the request at once, for the first cycle
  // after a reset ends.
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed, input bit immediate = 1'b0);
    int waited;
    completed = 1'b0;
    rdata = '0;
    if (immediate) begin
      reg_addr = address;
      reg_write = write;
      reg_wdata = data;
      reg_req = 1'b1;
    end else begin
      @(negedge reg_clk);
      waited = 0;
      while (!reg_rst_n || reg_ack) begin
        @(negedge reg_clk);
        if (++waited > REG_WAIT_LIMIT) begin
          fail("register port not idle");
          return;
        end
      end
      reg_addr = address;
      reg_write = write;
      reg_wdata = data;
      reg_req = 1'b1;
    end
    request_cycle = cycle;
    -> request_raised;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      if (++waited > REG_WAIT_LIMIT) begin
        fail($sformatf("no reg_ack for address %03h", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    ack_cycle = cycle;
    ack_time = $realtime;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      if (++waited > REG_WAIT_LIMIT) begin
        fail("reg_ack stuck high");
        return;
      end
    end
    completed = 1'b1;
  endtask

  function automatic void note_write(logic [9:0] address, logic [31:0] data);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 7; k++)
        if (address == slice_counter(s, k)) begin
          slice_low[s][k] = longint'(data);
          slice_high[s][k] = longint'(data);
        end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        if (address == plane_counter(p, k)) begin
          plane_low[p][k] = longint'(data);
          plane_high[p][k] = longint'(data);
        end
    if (address == ADDR_HOLDOFF) holdoff_model = int'(data[15:0]);
  endfunction

  task automatic reg_wr(logic [9:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    if (address == ADDR_FORCE) force_settling = 1'b1;
    reg_access(1'b1, address, data, rdata, completed);
    if (!completed) fail($sformatf("write of %03h not completed", address));
    note_write(address, data);
    if (address == ADDR_FORCE) begin
      force_model = data[3:0];
      force_settling = 1'b0;
    end
  endtask

  task automatic reg_rd(logic [9:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed) fail($sformatf("read of %03h not completed", address));
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_rd(address, data);
    if (data !== expected) fail($sformatf("%s (%03h) read %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic bit counter_matches(logic [31:0] value, longint low, longint high);
    longint above;
    if (high - low >= 64'h8000_0000) return longint'(value) >= low;
    above = (longint'(value) - low) & 64'hffff_ffff;
    return above <= high - low;
  endfunction

  task automatic check_counters(string tag);
    logic [31:0] value;
    logic [31:0] copies;
    string names [7] = '{"released", "duplicate", "late", "range", "skip", "skipped", "park-full"};
    string plane_names [3] = '{"accepted", "link-drop", "watchdog"};
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 7; k++) begin
        reg_rd(slice_counter(s, k), value);
        if (!counter_matches(value, slice_low[s][k], slice_high[s][k]))
          fail($sformatf("%s: slice %0d %s counter %0d, expected %0d..%0d", tag, s, names[k], value,
                         slice_low[s][k], slice_high[s][k]));
        if (k == K_DUPLICATE) copies = value;
        if (k == K_LATE && 32'(copies + value) != 32'(slice_low[s][K_DUPLICATE] + slice_low[s][K_LATE] + either_drop[s]))
          fail($sformatf("%s: slice %0d duplicate and late counters add to %0d, expected %0d", tag, s, copies + value,
                         slice_low[s][K_DUPLICATE] + slice_low[s][K_LATE] + either_drop[s]));
      end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        reg_rd(plane_counter(p, k), value);
        if (!counter_matches(value, plane_low[p][k], plane_high[p][k]))
          fail($sformatf("%s: plane %0d %s counter %0d, expected %0d..%0d", tag, p, plane_names[k], value,
                         plane_low[p][k], plane_high[p][k]));
      end
  endtask

  // SEQUENCE HELPERS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [11:0] take_seq(int group, int source);
    logic [11:0] seq;
    seq = next_seq[group][source];
    next_seq[group][source]++;
    return seq;
  endfunction

  function automatic offer_t directed_offer(logic [255:0] data, outcome_t outcome, int counter, bit one_shot);
    offer_t result;
    result.data = data;
    result.outcome = outcome;
    result.counter = counter;
    result.generated = 1'b0;
    result.one_shot = one_shot;
    return result;
  endfunction

  task automatic send(int plane, logic [255:0] data, outcome_t outcome = MUST, int counter = -1, bit one_shot = 1'b0);
    directed[plane].push_back(directed_offer(data, outcome, counter, one_shot));
  endtask

  task automatic send_seq(int plane, int group, int source, logic [11:0] seq, outcome_t outcome = MUST, int counter = -1);
    send(plane, make_cell(source, group, seq), outcome, counter);
  endtask

  task automatic send_at(longint at, int plane, logic [255:0] data, outcome_t outcome = MUST, int counter = -1);
    timed_t item;
    item.at = at;
    item.plane = plane;
    item.offer = directed_offer(data, outcome, counter, 1'b0);
    timed.push_back(item);
  endtask

  function automatic bit sender_idle();
    if (timed.size() != 0 || retry.size() != 0) return 1'b0;
    for (int p = 0; p < 4; p++) if (directed[p].size() != 0 || offer_live[p]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit directed_idle();
    if (timed.size() != 0 || pending_directed != 0) return 1'b0;
    for (int p = 0; p < 4; p++) if (directed[p].size() != 0 || (offer_live[p] && !offer[p].generated)) return 1'b0;
    return 1'b1;
  endfunction

  // While background traffic runs, only the directed cells are waited for.
  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (gen_on ? !directed_idle() : (pending_must != 0 || !sender_idle())) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("%0d cells not delivered within %0d cycles", gen_on ? pending_directed : pending_must, limit));
        report_missing();
        break;
      end
    end
    cycles(30);
  endtask

  task automatic wait_voq_full(int group, string what);
    int waited;
    bit full;
    waited = 0;
    do begin
      cycles(1);
      full = 1'b1;
      for (int p = 0; p < 4; p++) if (credits[p][group] != 0 || cycle - last_credit_at[p][group] < 60) full = 1'b0;
      if (++waited > 6000) begin
        fail({"set-up: ", what});
        full = 1'b1;
      end
    end while (!full);
  endtask

  task automatic wait_sent(int limit = 2000);
    int waited;
    waited = 0;
    while (!sender_idle()) begin
      cycles(1);
      if (++waited > limit) begin
        fail("directed cells not accepted");
        break;
      end
    end
  endtask

  task automatic sync_source(int plane, int group, int source);
    send_seq(plane, group, source, take_seq(group, source));
    wait_quiet();
  endtask

  task automatic traffic(int low, int high, int load, bit [3:0] groups, bit pinned = 1'b0);
    gen_src_low = low;
    gen_src_high = high;
    for (int p = 0; p < 4; p++) gen_load[p] = load;
    gen_groups = groups;
    gen_pinned = pinned;
    gen_on = 1'b1;
  endtask

  task automatic set_ready(int port, ready_mode_t mode, int permille = 1000);
    ready_mode[port] = mode;
    ready_permille[port] = permille;
  endtask

  task automatic wait_links_ready(int limit = 600);
    int waited;
    bit done;
    waited = 0;
    do begin
      cycles(1);
      done = 1'b1;
      for (int p = 0; p < 4; p++)
        if (plane_link_up[p] && rst_n) begin
          if (!plane_ready[p]) done = 1'b0;
          for (int v = 0; v < 4; v++) if (credits[p][v] != VOQ_DEPTH && !offer_live[p]) done = 1'b0;
        end
      if (++waited > limit) begin
        fail("planes not ready with all credits after reset");
        done = 1'b1;
      end
    end while (!done);
  endtask

  task automatic check_credits_full(string tag);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 4; v++)
        if (plane_link_up[p] && credits[p][v] != VOQ_DEPTH)
          fail($sformatf("%s: plane %0d holds %0d credits for VOQ %0d at rest, expected %0d", tag, p, credits[p][v], v, VOQ_DEPTH));
  endtask

  function automatic longint total_delivered();
    return delivered_total[0] + delivered_total[1] + delivered_total[2] + delivered_total[3];
  endfunction

  // RESETS
  task automatic assert_core_reset();
    rst_n = 1'b0;
    clear_traffic_state();
    clear_expectations();
    reset_models();
  endtask

  task automatic core_reset_pulse(real length_ns);
    assert_core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // The middle of one half reg_clk cycle of a transfer, moved by one of CLK_PHASES steps over a clk period
  // from a start drawn for that half cycle. The clocks are asynchronous, so where a cut transfer stands on
  // the core's side depends on the clk phase of the reset as well.
  function automatic real transfer_offset(int half_cycle, int step, real start);
    return (half_cycle / 2) * REG_PERIOD_NS + ((half_cycle % 2) ? 0.75 : 0.25) * REG_PERIOD_NS
           + (start + step) * period_ns / CLK_PHASES;
  endfunction

  function automatic logic [31:0] params_value();
    return PARAMS_FIXED | 32'(num_sources);
  endfunction

  bit params_read = 1'b0;

  task automatic read_params();
    logic [31:0] value;
    reg_rd(ADDR_PARAMS, value);
    if ((value & ~32'h0000_00ff) != PARAMS_FIXED || value[7:0] < NUM_SOURCES_MIN || value[7:0] > NUM_SOURCES_MAX) begin
      fail($sformatf("PARAMS read %08h, expected %08h with NUM_SOURCES from %0d to %0d", value, PARAMS_FIXED,
                     NUM_SOURCES_MIN, NUM_SOURCES_MAX));
      return;
    end
    num_sources = int'(value[7:0]);
    directed_base = num_sources - 24;
    background_high = num_sources - 17;
    light_background_high = directed_base - 1 < 31 ? directed_base - 1 : 31;
    tick_cycles = 1 << $clog2(num_sources);
  endtask

  task automatic start_up();
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < SOURCES; s++) next_seq[g][s] = 12'($urandom);
    for (int p = 0; p < 4; p++) begin
      since_ok[p] = -1;
      down_edges[p] = 0;
      down_start[p] = 0;
      holdoff_start[p] = int'(HOLDOFF_RESET);
      rise_pending[p] = 1'b1;
      down_by_reset[p] = 1'b1;
    end
    // The design may start from any state, and its assertions hold only once its resets have acted
    $assertoff;
    assert_core_reset();
    reg_rst_n = 1'b0;
    cycles(RESET_LAG + 2);
    armed = 1'b1;
    #(50.0);
    $asserton;
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_armed = 1'b1;
    wait_links_ready();
    wait (params_read);
  endtask

  // PARAMS is read while the links finish their hold-off.
  initial begin
    wait (reg_armed);
    read_params();
    params_read = 1'b1;
  end

  // WORKLOAD
  task automatic test_workload();
    longint first;
    longint cells;
    longint figure;
    int window;
    window = 4000;
    traffic(0, num_sources - 1, 1000, 4'hf);
    cycles(1500);
    first = total_delivered();
    cycles(window);
    cells = total_delivered() - first;
    figure = cells * 1000 / window;
    $display("FIGURE cells_per_kcycle %0d", figure);
    if (figure < THROUGHPUT_TARGET) fail($sformatf("%0d cells per 1000 cycles, target %0d", figure, THROUGHPUT_TARGET));
    gen_on = 1'b0;
    wait_quiet();
    check_credits_full("workload");
    check_counters("workload");
  endtask

  // LATENCY
  task automatic test_latency();
    int first;
    int source;
    longint previous;
    logic [11:0] seq [8];
    reg_wr(ADDR_WATCHDOG, 0);
    cycles(20);

    // one cell with empty queues
    phase = "one cell with empty queues";
    send_seq(0, 0, 5, take_seq(0, 5));
    wait_quiet();
    first = last_latency;
    $display("FIGURE latency_cycles %0d", first);
    if (first > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, limit %0d", first, LATENCY_LIMIT));
    if (first != LATENCY_PLANNED) fail($sformatf("latency %0d cycles, planned %0d", first, LATENCY_PLANNED));

    // every plane to every port
    phase = "every plane to every port";
    for (int e = 0; e < 4; e++) sync_source(e, e, 9);
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < 4; e++) begin
        send_seq(p, e, 9, take_seq(e, 9));
        wait_quiet();
        if (last_latency != first) fail($sformatf("plane%0d to egress%0d took %0d cycles, first cell %0d", p, e, last_latency, first));
      end

    // one source advancing every cycle
    phase = "one source advancing every cycle";
    for (int i = 0; i < 8; i++) begin
      seq[i] = take_seq(2, 9);
      send_seq(1, 2, 9, seq[i]);
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      if (delivered_at(2, 9, seq[i]) - accepted_at(2, 9, seq[i]) != first)
        fail($sformatf("back-to-back cell %0d took %0d cycles", i, delivered_at(2, 9, seq[i]) - accepted_at(2, 9, seq[i])));
      if (i > 0 && delivered_at(2, 9, seq[i]) != delivered_at(2, 9, seq[i - 1]) + 1)
        fail($sformatf("back-to-back cell %0d left %0d cycles after the one before", i,
                       delivered_at(2, 9, seq[i]) - delivered_at(2, 9, seq[i - 1])));
    end

    // four planes to four ports in one cycle
    phase = "four planes to four ports in one cycle";
    for (int p = 0; p < 4; p++) send_seq(p, 3 - p, 9, take_seq(3 - p, 9));
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      source = 9;
      if (delivered_at(3 - p, source, next_seq[3 - p][source] - 1) - accepted_at(3 - p, source, next_seq[3 - p][source] - 1) != first)
        fail($sformatf("plane%0d with three other planes busy took %0d cycles", p,
                       delivered_at(3 - p, source, next_seq[3 - p][source] - 1) - accepted_at(3 - p, source, next_seq[3 - p][source] - 1)));
    end

    // a source's cells on four planes to one port
    phase = "a source's cells on four planes to one port";
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < 4; p++) begin
        seq[p] = take_seq(1, 9);
        send_seq((p + r) % 4, 1, 9, seq[p]);
      end
      wait_quiet();
      previous = delivered_at(1, 9, seq[0]);
      for (int p = 1; p < 4; p++) begin
        if (delivered_at(1, 9, seq[p]) != previous + 1) fail("a source's cells from four planes did not leave on successive cycles");
        previous = delivered_at(1, 9, seq[p]);
      end
    end

    // a held cell waits on a stopped port
    phase = "a held cell waits on a stopped port";
    set_ready(2, READY_NEVER);
    send_seq(3, 2, 9, take_seq(2, 9));
    cycles(40);
    set_ready(2, READY_RANDOM, 300);
    for (int i = 0; i < 20; i++) send_seq(i % 4, 2, 9, take_seq(2, 9));
    wait_quiet();
    set_ready(2, READY_ALWAYS);
    check_credits_full("latency");
    check_counters("latency");
  endtask

  // PLANE FAILURE AND RECOVERY
  localparam int SILENT_CELLS = 140000;  // past the wrap of a 17-bit silent count
  task automatic link_drop(int p, int down_cycles);
    plane_hold[p] = 1'b1;
    cycles(3);
    plane_link_up[p] = 1'b0;
    if (rst_n) bump_plane(p, K_LINK_DROP);
    cycles(down_cycles);
    plane_link_up[p] = 1'b1;
    plane_hold[p] = 1'b0;
  endtask

  task automatic wait_plane_ready(int p);
    int waited;
    waited = 0;
    while (!plane_ready[p]) begin
      cycles(1);
      if (++waited > holdoff_model + 200) begin
        fail($sformatf("plane%0d_ready did not return", p));
        break;
      end
    end
  endtask

  // A cell transferred in the last cycle with link_up high is kept and counted. One transferred in the
  // first cycle with link_up low, while ready has not fallen yet, is discarded.
  task automatic link_drop_with_cells(int p);
    int group;
    longint accepted;
    plane_hold[p] = 1'b1;
    cycles(3);
    group = 0;
    for (int v = 3; v >= 0; v--) if (credits[p][v] > 1) group = v;
    send(p, make_cell(num_sources - 1, group, take_seq(group, num_sources - 1)), MUST, -1, 1'b1);
    accepted = accepted_total[p];
    plane_hold[p] = 1'b0;
    cycles(1);
    send(p, make_cell(num_sources - 2, group, take_seq(group, num_sources - 2)), NEVER, -1, 1'b1);
    cycles(1);
    plane_hold[p] = 1'b1;
    plane_link_up[p] = 1'b0;
    bump_plane(p, K_LINK_DROP);
    if (accepted_total[p] != accepted + 1) fail("set-up: the cell before the link drop was not taken");
    cycles(1);
    if (discarded_total[p] != 1) fail("set-up: no cell was transferred in the first cycle of the link drop");
    cycles(12);
    plane_link_up[p] = 1'b1;
    plane_hold[p] = 1'b0;
  endtask

  task automatic send_plane_cells(int p, int count, int source);
    for (int i = 0; i < count; i++) send_seq(p, i % 4, source, take_seq(i % 4, source));
    wait_quiet();
  endtask

  task automatic wait_mask(logic [3:0] expected, int limit, string what);
    int waited;
    waited = 0;
    while (plane_spray_mask != expected) begin
      cycles(1);
      if (++waited > limit) begin
        fail($sformatf("%s: plane_spray_mask %04b, expected %04b", what, plane_spray_mask, expected));
        break;
      end
    end
    cycles(1);
  endtask

  // Planes 1 to 3 start the round with counts of start_count, so each must leave the mask on exactly
  // the cell from plane 0 that takes its count past WATCHDOG (20).
  task automatic watchdog_round(int holdoff, int start_count [4], ref int rejoin_offset);
    logic [3:0] expected;
    int offset;
    reg_wr(ADDR_HOLDOFF, holdoff);
    mask_strict = 1'b0;
    for (int k = 1; k <= 21; k++) begin
      send_plane_cells(0, 1, num_sources - 14);
      expected = 4'b0001;
      for (int p = 1; p < 4; p++) if (start_count[p] + k <= 20) expected[p] = 1'b1;
      if (plane_spray_mask != expected)
        fail($sformatf("plane_spray_mask %04b after %0d cells from plane 0 alone, expected %04b", plane_spray_mask, k, expected));
    end
    for (int p = 1; p < 4; p++) bump_plane(p, K_WATCHDOG);
    if (plane_ready != 4'hf) fail("a plane removed by the watchdog dropped its ready");
    reg_expect(ADDR_STATUS, 32'h0000_e1ff, "PLANE_STATUS with planes 1 to 3 removed");

    // a removed plane still takes cells
    phase = "a removed plane still takes cells";
    send_plane_cells(2, 1, num_sources - 13);
    wait_mask(4'b1111, holdoff + 40, "planes not readmitted after the hold-off");
    for (int p = 1; p < 4; p++) begin
      offset = int'(mask_rose_at[p] - mask_fell_at[p]) - holdoff + 1;
      if (offset != 0)
        fail($sformatf("plane %0d rejoined %0d cycles after its removal, HOLDOFF %0d", p, mask_rose_at[p] - mask_fell_at[p], holdoff));
      rejoin_offset = offset;
    end
    mask_strict = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0000_0fff, "PLANE_STATUS after rejoining");
  endtask

  // ONE-CYCLE LINK DROPS
  // The sender of plane p drops link_up for one cycle and sends one cell in the next, while ready is still
  // high. It holds its counters at zero only while ready is low, so it still has the credit for the cell.
  task automatic blip_with_cell(int p, int group, int source);
    longint accepted;
    hold_on_ready[p] = 1'b1;
    plane_hold[p] = 1'b1;
    cycles(2);
    accepted = accepted_total[p];
    plane_link_up[p] = 1'b0;
    bump_plane(p, K_LINK_DROP);
    send(p, make_cell(source, group, take_seq(group, source)));
    plane_hold[p] = 1'b0;
    cycles(1);
    plane_link_up[p] = 1'b1;
    plane_hold[p] = 1'b1;
    cycles(1);
    if (accepted_total[p] != accepted + 1) fail("set-up: no cell was taken in the first cycle after the one-cycle link drop");
    plane_hold[p] = 1'b0;
    wait_plane_ready(p);
    cycles(100);
  endtask

  task automatic expect_plane_credits(int p, int expected [4], string what);
    if (credits[p][0] != expected[0] || credits[p][1] != expected[1] || credits[p][2] != expected[2] ||
        credits[p][3] != expected[3])
      fail($sformatf("plane %0d holds credits %0d %0d %0d %0d %s, expected %0d %0d %0d %0d", p, credits[p][0],
                     credits[p][1], credits[p][2], credits[p][3], what, expected[0], expected[1], expected[2],
                     expected[3]));
  endtask

  task automatic blips_with_cell();
    int waited;
    bit full;
    reg_wr(ADDR_HOLDOFF, 2);

    // Slice 1 is stalled with the VOQs of planes 1 to 3 full, so the cell stays in VOQ 1 of plane 0
    phase = "a cell after a one-cycle link drop, held in its VOQ";
    set_ready(1, READY_NEVER);
    traffic(0, background_high, 1000, 4'b0010, 1'b1);
    gen_load[0] = 0;
    slice_low[1][K_PARK_FULL] += 1;
    slice_high[1][K_PARK_FULL] = UNBOUNDED;
    waited = 0;
    do begin
      cycles(1);
      full = 1'b1;
      for (int p = 1; p < 4; p++) if (credits[p][1] != 0 || cycle - last_credit_at[p][1] < 60) full = 1'b0;
      if (++waited > 6000) begin
        fail("set-up: VOQ 1 of planes 1 to 3 did not fill with egress1 stopped");
        full = 1'b1;
      end
    end while (!full);
    gen_on = 1'b0;
    cycles(20);
    expect_plane_credits(0, '{16, 16, 16, 16}, "before the drop");
    blip_with_cell(0, 1, num_sources - 7);
    expect_plane_credits(0, '{16, 15, 16, 16}, "after a one-cycle link drop with its cell in VOQ 1");
    set_ready(1, READY_ALWAYS);
    gen_pinned = 1'b0;
    wait_quiet();
    cycles(100);
    expect_plane_credits(0, '{16, 16, 16, 16}, "once the cell has left VOQ 1");

    // the case of an idle block
    phase = "a cell after a one-cycle link drop, idle block";
    expect_plane_credits(0, '{16, 16, 16, 16}, "before the drop");
    blip_with_cell(0, 0, num_sources - 7);
    wait_quiet();
    expect_plane_credits(0, '{16, 16, 16, 16}, "after a one-cycle link drop with a cell for VOQ 0");
    hold_on_ready[0] = 1'b0;
  endtask

  // Senders spend every credit, with drops that meet a cell in the first cycle up. The egress ports are
  // slow in every other round, so that the VOQs fill and an extra credit would overrun one.
  task automatic blips_in_traffic();
    reg_wr(ADDR_HOLDOFF, 2);
    phase = "one-cycle link drops in traffic, senders spending every credit";
    hold_on_ready = 4'hf;
    for (int p = 0; p < 4; p++) blip_permille[p] = 20;
    traffic(0, background_high, 1000, 4'hf);
    for (int round = 0; round < 6; round++) begin
      for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, round % 2 == 0 ? 250 : 1000);
      cycles(500);
    end
    for (int p = 0; p < 4; p++) blip_permille[p] = 0;
    cycles(10);
    gen_on = 1'b0;
    for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
    wait_quiet();
    cycles(100);
    check_credits_full("after one-cycle link drops");
    hold_on_ready = '0;
    $display("one-cycle link drops in traffic: %0d, %0d of them with a cell in the first cycle up", blips, blip_cells);
    if (blip_cells == 0) fail("set-up: no one-cycle link drop met a cell in its first cycle up");
  endtask

  task automatic test_link_blip();
    reg_wr(ADDR_WATCHDOG, 0);
    blips_with_cell();
    check_counters("one-cycle link drops");
  endtask

  task automatic test_link_blip_traffic();
    reg_wr(ADDR_WATCHDOG, 0);
    blips_in_traffic();
    check_counters("one-cycle link drops in traffic");
  endtask

  task automatic test_plane_fail();
    int rejoin_offset;
    longint others_start;
    int waited;
    int drop_plane [5] = '{1, 3, 1, 0, 2};
    int drop_length [5] = '{20, 5, 100, 1, 50};
    int drop_holdoff [5] = '{40, 40, 40, 17, 90};
    rejoin_offset = -1;
    reg_wr(ADDR_WATCHDOG, 0);
    blips_with_cell();
    blips_in_traffic();

    // drops under traffic
    phase = "drops under traffic";
    traffic(0, background_high, 900, 4'hf);
    cycles(200);
    for (int i = 0; i < 5; i++) begin
      if (drop_holdoff[i] != holdoff_model) reg_wr(ADDR_HOLDOFF, drop_holdoff[i]);
      link_drop(drop_plane[i], drop_length[i]);
      wait_plane_ready(drop_plane[i]);
      cycles(150);
    end
    phase = "cells in the cycles around a link drop";
    link_drop_with_cells(3);
    wait_plane_ready(3);
    cycles(150);
    gen_on = 1'b0;
    wait_quiet();
    check_credits_full("after link drops");

    // a drop with a full VOQ returns credits for free entries only
    phase = "a drop with a full VOQ returns credits for free entries only";
    set_ready(0, READY_NEVER);
    traffic(0, background_high, 1000, 4'b0001, 1'b1);
    slice_low[0][K_PARK_FULL] += 1;
    slice_high[0][K_PARK_FULL] = UNBOUNDED;
    wait_voq_full(0, "VOQ 0 did not fill with egress0 stopped");
    gen_on = 1'b0;
    cycles(20);
    link_drop(1, 10);
    wait_plane_ready(1);
    cycles(100);
    if (credits[1][0] != 0 || credits[1][1] != VOQ_DEPTH || credits[1][2] != VOQ_DEPTH || credits[1][3] != VOQ_DEPTH)
      fail($sformatf("plane 1 got credits %0d %0d %0d %0d after a drop with VOQ 0 full, expected 0 16 16 16",
                     credits[1][0], credits[1][1], credits[1][2], credits[1][3]));
    set_ready(0, READY_ALWAYS);
    gen_pinned = 1'b0;
    wait_quiet();
    check_credits_full("after the drop with a full VOQ");

    // forced planes
    phase = "forced planes";
    traffic(0, background_high, 800, 4'hf);
    cycles(100);
    reg_wr(ADDR_FORCE, 4'b0100);
    cycles(100);
    send_plane_cells(2, 2, num_sources - 12);
    reg_expect(ADDR_STATUS, 32'h0000_0bff, "PLANE_STATUS with plane 2 forced out");
    reg_wr(ADDR_FORCE, 4'b1111);
    cycles(50);
    reg_expect(ADDR_STATUS, 32'h0000_00ff, "PLANE_STATUS with every plane forced out");
    reg_wr(ADDR_FORCE, 4'b0000);
    cycles(100);
    gen_on = 1'b0;
    wait_quiet();

    // an idle fabric keeps its planes
    phase = "an idle fabric keeps its planes";
    for (int p = 0; p < 4; p++) send_plane_cells(p, 1, num_sources - 10);
    reg_wr(ADDR_WATCHDOG, 4);
    cycles(2000);
    for (int i = 0; i < 40; i++) begin
      send_seq(i % 4, (i / 4) % 4, num_sources - 11, take_seq((i / 4) % 4, num_sources - 11));
      cycles(10);
    end
    wait_quiet();

    // a silent plane is removed only while others deliver, and rejoins on trial
    phase = "a silent plane is removed only while others deliver, and rejoins on trial";
    reg_wr(ADDR_WATCHDOG, 20);
    for (int p = 0; p < 4; p++) send_plane_cells(p, 1, num_sources - 10);
    watchdog_round(300, '{0, 2, 1, 0}, rejoin_offset);
    phase = "a readmitted plane starts from zero";
    watchdog_round(120, '{0, 0, 0, 0}, rejoin_offset);

    // the last plane of the mask stays
    phase = "the last plane of the mask stays";
    for (int p = 0; p < 4; p++) send_plane_cells(p, 1, num_sources - 10);
    reg_wr(ADDR_HOLDOFF, 100);
    reg_wr(ADDR_FORCE, 4'b1110);
    send_plane_cells(1, 40, num_sources - 9);
    cycles(100);
    mask_strict = 1'b0;
    reg_wr(ADDR_FORCE, 4'b1100);
    wait_mask(4'b0010, 10, "a kept plane not removed when another plane rejoined");
    bump_plane(0, K_WATCHDOG);
    wait_mask(4'b0011, 110, "plane 0 not readmitted");
    if (mask_rose_at[0] - mask_fell_at[0] != 99) fail($sformatf("plane 0 rejoined %0d cycles after its removal, HOLDOFF 100", mask_rose_at[0] - mask_fell_at[0]));
    mask_strict = 1'b1;
    send_plane_cells(0, 1, num_sources - 9);
    reg_wr(ADDR_FORCE, 4'b0000);
    cycles(100);

    // WATCHDOG 0 turns the watchdog off
    phase = "WATCHDOG 0 turns the watchdog off";
    reg_wr(ADDR_WATCHDOG, 0);
    send_plane_cells(0, 30, num_sources - 8);
    cycles(50);

    // The silent count stops at 65,536. Past 131,072 cells a wrapping count would read small again, so
    // WATCHDOG 65535 must still remove the plane.
    phase = "the silent count stops at 65,536";
    send_plane_cells(3, 1, num_sources - 8);
    others_start = accepted_total[0] + accepted_total[1] + accepted_total[2];
    traffic(0, background_high, 1000, 4'hf);
    gen_load[3] = 0;
    waited = 0;
    while (accepted_total[0] + accepted_total[1] + accepted_total[2] - others_start < SILENT_CELLS && waited < 60000) begin
      cycles(1);
      waited++;
    end
    gen_on = 1'b0;
    wait_quiet();
    if (plane_spray_mask != 4'b1111) fail($sformatf("plane_spray_mask %04b with the watchdog off", plane_spray_mask));
    mask_strict = 1'b0;
    reg_wr(ADDR_WATCHDOG, 32'h0000_ffff);
    cycles(1);
    if (plane_spray_mask != 4'b0111)
      fail($sformatf("plane_spray_mask %04b after WATCHDOG 65535 with plane 3 silent for %0d cells of the others",
                     plane_spray_mask, accepted_total[0] + accepted_total[1] + accepted_total[2] - others_start));
    bump_plane(3, K_WATCHDOG);
    reg_wr(ADDR_WATCHDOG, 0);
    wait_mask(4'b1111, holdoff_model + 20, "plane 3 not readmitted after its removal at WATCHDOG 65535");
    mask_strict = 1'b1;

    check_credits_full("plane failure");
    check_counters("plane failure");
    $display("watchdog rejoin at HOLDOFF+%0d", rejoin_offset);
  endtask

  // LOST CELLS, TIMEOUT AND SKIP
  localparam int TICKS = 3;
  localparam int LONG_TICKS = 6;
  localparam int PARK_SOURCE = 22;
  localparam int LONGEST_TICK = 1 << 15;  // TICK_SHIFT of 15
  localparam int VISIT_SLACK = 8;        // cycles of skip and pick beyond one visit period

  function automatic int greatest_divisor(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic check_skip_time(string what, longint waited, int ticks);
    if (waited <= longint'(ticks * tick_cycles) || waited > longint'((ticks + 3) * tick_cycles + 200))
      fail($sformatf("%s: skip after %0d cycles, timeout %0d ticks of %0d cycles", what, waited, ticks, tick_cycles));
  endtask

  // A source equal to a test source, or one bit below it, would hide a wrong compare of that bit.
  function automatic bit near_test_source(int candidate, int test_source [2]);
    foreach (test_source[i]) begin
      if (candidate == test_source[i]) return 1'b1;
      if ((candidate & ~test_source[i]) == 0 && $countones(candidate ^ test_source[i]) == 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_timeout();
    logic [11:0] base;
    longint start;
    longint second_gap;
    longint repeat_period;
    longint accept_latency;
    longint skip_at;
    int arrived;
    int dropped;
    int lost_source [4];
    logic [11:0] lost_seq [4][4];
    logic [11:0] park_seq [4];
    logic [11:0] successor_seq [4][SOURCES];
    logic [11:0] parked_base [4][8];
    logic [11:0] long_seq [4];
    int parked_source [4][8];
    int test_source [2];
    int skips_ahead;
    int filler;
    int source;
    bit tested;
    int lost_low;
    int lost_high;
    logic [31:0] value;
    longint waited;
    longint low;
    longint high;
    lost_source = '{4, 13, 30, num_sources - 1};
    reg_wr(ADDR_WATCHDOG, 0);
    reg_wr(ADDR_TIMEOUT, (TICKS << 8) | 2);

    // lost cells on every port, from reset
    phase = "lost cells on every port and several sources, from reset";
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) send_seq(i, g, lost_source[i], take_seq(g, lost_source[i]));
      send_seq(g, g, PARK_SOURCE, take_seq(g, PARK_SOURCE));
    end
    wait_quiet();
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 4; i++) begin
        lost_seq[g][i] = take_seq(g, lost_source[i]);
        void'(take_seq(g, lost_source[i]));
        void'(take_seq(g, lost_source[i]));
        send_seq((g + i) % 4, g, lost_source[i], lost_seq[g][i] + 2);
        send_seq((g + i) % 4, g, lost_source[i], lost_seq[g][i] + 1);
        bump_slice(g, K_SKIP);
        bump_slice(g, K_SKIPPED);
      end
    wait_quiet(2000);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 4; i++) begin
        waited = delivered_at(g, lost_source[i], lost_seq[g][i] + 1) - accepted_at(g, lost_source[i], lost_seq[g][i] + 2);
        if (waited <= longint'(TICKS * tick_cycles) || waited > longint'((TICKS + 2) * tick_cycles + 40))
          fail($sformatf("egress%0d source %0d: skip %0d cycles after the first successor, timeout %0d ticks of %0d cycles",
                         g, lost_source[i], waited, TICKS, tick_cycles));
      end

    // Every source of every slice waits out its own timeout. Traffic on the other half of the sources keeps
    // storing and releasing cells, which must not change the ages of the waiting half.
    phase = "every source of every slice waits out its own timeout";
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) send_seq(s % 4, g, s, take_seq(g, s));
    wait_quiet(2000);
    for (int half = 0; half < 2; half++) begin
      lost_low = half == 0 ? num_sources / 2 : 0;
      lost_high = half == 0 ? num_sources - 1 : num_sources / 2 - 1;
      if (half == 0) traffic(0, num_sources / 2 - 1, 300, 4'hf);
      else traffic(num_sources / 2, num_sources - 1, 300, 4'hf);
      cycles(50);
      for (int g = 0; g < 4; g++)
        for (int s = lost_low; s <= lost_high; s++) begin
          void'(take_seq(g, s));
          successor_seq[g][s] = take_seq(g, s);
          send_seq((s + g) % 4, g, s, successor_seq[g][s]);
          bump_slice(g, K_SKIP);
          bump_slice(g, K_SKIPPED);
        end
      wait_quiet(4000);
      gen_on = 1'b0;
      wait_quiet();
      for (int g = 0; g < 4; g++)
        for (int s = lost_low; s <= lost_high; s++)
          check_skip_time($sformatf("egress%0d source %0d", g, s),
                          delivered_at(g, s, successor_seq[g][s]) - accepted_at(g, s, successor_seq[g][s]), TICKS);
    end

    // A parked cell starts its source's wait, and a cell stored behind it later must not restart it. The
    // parked cell is then the oldest behind the second gap, which goes at the source's next visit. A skip
    // that finds the previous one still waiting is dropped, and only the source visited in the cycle before
    // can leave one waiting, so each skip of that source may put a test source's skip off by one visit.
    // At 64 sources the two test sources are visited in successive cycles, and source 0 can lose two visits.
    // Over eight rounds the two test sources take every parking entry, so every entry's source compare is
    // used with every source bit set. The fillers differ from both in more than one bit.
    phase = "a parked cell is the oldest, and the gap after a later stored cell follows at the next visit";
    test_source[0] = num_sources - 1;
    test_source[1] = ~(num_sources - 1) & (num_sources < 64 ? 31 : 63);
    reg_wr(ADDR_TIMEOUT, (LONG_TICKS << 8) | 2);
    for (int round = 0; round < 8; round++) begin
      for (int g = 0; g < 4; g++) begin
        filler = 0;
        for (int entry = 0; entry < 8; entry++) begin
          tested = entry == round || entry == (round + 1) % 8;
          if (entry == round) source = test_source[0];
          else if (entry == (round + 1) % 8) source = test_source[1];
          else begin
            do filler++; while (near_test_source(filler, test_source));
            source = filler;
          end
          parked_base[g][entry] = take_seq(g, source);
          parked_source[g][entry] = source;
          for (int k = 1; k <= 8; k++) void'(take_seq(g, source));
          send_seq(g, g, source, parked_base[g][entry] + 8);
          bump_slice(g, K_SKIP, tested ? 2 : 1);
          bump_slice(g, K_SKIPPED, tested ? 7 : 8);
        end
      end
      wait_sent();
      cycles((LONG_TICKS - 1) * tick_cycles);
      for (int g = 0; g < 4; g++)
        for (int entry = 0; entry < 8; entry++)
          if (entry == round || entry == (round + 1) % 8)
            send_seq((g + 1) % 4, g, parked_source[g][entry], parked_base[g][entry] + 5);
      wait_quiet(4000);
      for (int g = 0; g < 4; g++)
        for (int entry = 0; entry < 8; entry++) begin
          source = parked_source[g][entry];
          if (entry == round || entry == (round + 1) % 8) begin
            skips_ahead = 0;
            for (int other = 0; other < 8; other++)
              if (parked_source[g][other] == (source + num_sources - 1) % num_sources)
                skips_ahead += other == round || other == (round + 1) % 8 ? 2 : 1;
            waited = delivered_at(g, source, parked_base[g][entry] + 5) - accepted_at(g, source, parked_base[g][entry] + 8);
            if (waited <= longint'(LONG_TICKS * tick_cycles) ||
                waited > longint'((LONG_TICKS + 2) * tick_cycles + skips_ahead * num_sources + 40))
              fail($sformatf("egress%0d source %0d parked in entry %0d: skip %0d cycles after its parked cell, timeout %0d ticks of %0d cycles, %0d skips of the source visited before it",
                             g, source, entry, waited, LONG_TICKS, tick_cycles, skips_ahead));
            waited = delivered_at(g, source, parked_base[g][entry] + 8) - delivered_at(g, source, parked_base[g][entry] + 5);
            if (waited > longint'((1 + skips_ahead) * num_sources + VISIT_SLACK))
              fail($sformatf("egress%0d source %0d: second skip %0d cycles after the first, expected within %0d cycles, at one of the next %0d visits",
                             g, source, waited, (1 + skips_ahead) * num_sources + VISIT_SLACK, 1 + skips_ahead));
          end else begin
            check_skip_time($sformatf("egress%0d filler source %0d", g, source),
                            delivered_at(g, source, parked_base[g][entry] + 8) - accepted_at(g, source, parked_base[g][entry] + 8),
                            LONG_TICKS);
          end
        end
    end
    reg_wr(ADDR_TIMEOUT, (TICKS << 8) | 2);

    // a full parking store on every slice, counted across the carry into the upper half
    phase = "a full parking store on every slice, counted across the carry into the upper half";
    for (int g = 0; g < 4; g++) reg_wr(slice_counter(g, K_PARK_FULL), 32'h0000_fff0 + g);
    for (int g = 0; g < 4; g++) begin
      park_seq[g] = take_seq(g, PARK_SOURCE);
      for (int i = 1; i < 18; i++) send_seq(g, g, PARK_SOURCE, take_seq(g, PARK_SOURCE));
      bump_slice(g, K_SKIP);
      bump_slice(g, K_SKIPPED);
    end
    wait_quiet(4000);
    for (int g = 0; g < 4; g++) begin
      reg_rd(slice_counter(g, K_PARK_FULL), value);
      low = slice_low[g][K_PARK_FULL] + TICKS * tick_cycles - 16
            - (accepted_at(g, PARK_SOURCE, park_seq[g] + 16) - accepted_at(g, PARK_SOURCE, park_seq[g] + 1));
      high = slice_low[g][K_PARK_FULL]
             + delivered_at(g, PARK_SOURCE, park_seq[g] + 8) - accepted_at(g, PARK_SOURCE, park_seq[g] + 1);
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("slice %0d park-full counter %08h after a stall behind a lost cell, expected %08h to %08h",
                       g, value, low, high));
      note_write(slice_counter(g, K_PARK_FULL), value);
    end
    traffic(0, directed_base - 1, 300, 4'b1110);

    // A lost cell with its successors out of order, then a second gap. Both successors pass the timeout
    // together, so the second gap goes at the source's next visit, or a tick later when a tick boundary
    // falls between their checks.
    phase = "a lost cell with its successors out of order, then a second gap";
    sync_source(0, 0, directed_base);
    base = take_seq(0, directed_base);
    void'(take_seq(0, directed_base));
    void'(take_seq(0, directed_base));
    send_seq(1, 0, directed_base, base + 2);
    cycles(4);
    send_seq(2, 0, directed_base, base + 1);
    bump_slice(0, K_SKIP);
    bump_slice(0, K_SKIPPED);
    wait_quiet(2000);
    check_skip_time("first gap", delivered_at(0, directed_base, base + 1) - accepted_at(0, directed_base, base + 2), TICKS);
    if (delivered_at(0, directed_base, base + 2) != delivered_at(0, directed_base, base + 1) + 1) fail("cells after a skip not released in turn");

    base = take_seq(0, directed_base);
    for (int i = 1; i < 4; i++) void'(take_seq(0, directed_base));
    send_seq(1, 0, directed_base, base + 3);
    send_seq(2, 0, directed_base, base + 1);
    bump_slice(0, K_SKIP, 2);
    bump_slice(0, K_SKIPPED, 2);
    wait_quiet(3000);
    second_gap = delivered_at(0, directed_base, base + 3) - delivered_at(0, directed_base, base + 1);
    if (second_gap > longint'(tick_cycles + num_sources + VISIT_SLACK))
      fail($sformatf("second gap skipped %0d cycles after the first, expected at the next visit (%0d sources, ticks of %0d cycles)",
                     second_gap, num_sources, tick_cycles));

    // Arrival against skip: one source's skip is measured, then repeated in rounds that start in the same
    // phase of the tick and of the slice's visit of its sources, which repeats every NUM_SOURCES cycles.
    // The lost cell is sent one cycle later in each round, from 24 cycles before the successor left in the
    // measured round to 7 after, so some round checks it in the cycles in which the skip is offered and taken.
    phase = "arrival in the skip cycle: measure a skip, then repeat it with the lost cell near it";
    source = directed_base;
    sync_source(1, 0, source);
    wait (cycle % tick_cycles == 0);
    cycles(1);
    start = cycle;
    void'(take_seq(0, source));
    base = take_seq(0, source);
    send_at(start, 1, make_cell(source, 0, base));
    bump_slice(0, K_SKIP);
    bump_slice(0, K_SKIPPED);
    wait_quiet(3000);
    accept_latency = accepted_at(0, source, base) - start;
    skip_at = delivered_at(0, source, base) - start;
    check_skip_time("arrival against skip", skip_at - accept_latency, TICKS);
    repeat_period = longint'(tick_cycles) * num_sources / greatest_divisor(tick_cycles, num_sources);
    arrived = 0;
    dropped = 0;
    for (int offset = -24; offset < 8; offset++) begin
      logic [11:0] lost;
      while (cycle < start + 1) cycles(1);
      start = start + repeat_period * ((cycle - start) / repeat_period + 2);
      while (cycle < start - 1) cycles(1);
      lost = take_seq(0, source);
      base = take_seq(0, source);
      send_at(start, 1, make_cell(source, 0, base));
      send_at(start + skip_at + offset, 1, make_cell(source, 0, lost), MAYBE);
      wait_quiet(3000);
      cycles(100);
      if (was_delivered(0, source, lost)) begin
        arrived++;
      end else begin
        dropped++;
        bump_slice(0, K_SKIP);
        bump_slice(0, K_SKIPPED);
        bump_slice(0, K_LATE);
      end
    end
    $display("arrival against skip: %0d lost cells kept, %0d dropped as late", arrived, dropped);
    if (arrived == 0 || dropped == 0) fail("set-up: the lost cells did not straddle the skip");

    // A lost cell that was neither released nor dropped would show when its window position comes round again
    phase = "in-order cells after the arrival against skip";
    for (int k = 0; k < 10; k++) send_seq(1, 0, source, take_seq(0, source));
    wait_quiet();

    // a full parking store waits for a lost cell
    phase = "a full parking store waits for a lost cell";
    gen_on = 1'b0;
    wait_quiet();

    // Sources sprayed over the planes could time out behind the stalled check, so these stay on one plane each.
    traffic(0, directed_base - 1, 500, 4'hf, 1'b1);
    sync_source(0, 1, directed_base + 5);
    base = take_seq(1, directed_base + 5);
    start = cycle;
    for (int i = 1; i < 20; i++) send_seq(0, 1, directed_base + 5, take_seq(1, directed_base + 5));
    bump_slice(1, K_SKIP);
    bump_slice(1, K_SKIPPED);
    slice_low[1][K_PARK_FULL] += 1;
    slice_high[1][K_PARK_FULL] = UNBOUNDED;
    wait_quiet(4000);
    check_skip_time("full parking store", delivered_at(1, directed_base + 5, base + 1) - accepted_at(1, directed_base + 5, base + 1), TICKS);

    // a gap of eight with only parked cells behind it
    phase = "a gap of eight with only parked cells behind it";
    sync_source(0, 2, directed_base + 6);
    base = take_seq(2, directed_base + 6);
    for (int i = 1; i < 8; i++) void'(take_seq(2, directed_base + 6));
    for (int i = 0; i < 10; i++) send_seq(2, 2, directed_base + 6, take_seq(2, directed_base + 6));
    bump_slice(2, K_SKIP);
    bump_slice(2, K_SKIPPED, 8);
    slice_low[2][K_PARK_FULL] += 1;
    slice_high[2][K_PARK_FULL] = UNBOUNDED;
    wait_quiet(4000);
    check_skip_time("gap of eight", delivered_at(2, directed_base + 6, base + 8) - accepted_at(2, directed_base + 6, base + 8), TICKS);
    gen_on = 1'b0;
    wait_quiet();

    // reuse of a window position as the window slides
    phase = "reuse of a window position as the window slides";
    traffic(0, directed_base - 1, 300, 4'b0111);
    sync_source(0, 3, directed_base + 7);
    for (int gap = -3; gap <= 10; gap++) begin
      if (gap % 2 != 0) set_ready(3, READY_RANDOM, 500);
      else set_ready(3, READY_ALWAYS);
      base = take_seq(3, directed_base + 7);
      for (int i = 1; i < 8; i++) send_seq(0, 3, directed_base + 7, take_seq(3, directed_base + 7));
      cycles(20);
      start = cycle + 2;
      send_at(start, 1, make_cell(directed_base + 7, 3, base));
      for (int i = 0; i < 8; i++) send_at(start + gap + i, gap >= 1 ? 1 : 2, make_cell(directed_base + 7, 3, take_seq(3, directed_base + 7)));
      wait_quiet();
    end
    set_ready(3, READY_ALWAYS);

    // a single source released one cell at a time
    phase = "a single source released one cell at a time";
    sync_source(0, 3, directed_base + 8);
    for (int i = 0; i < 40; i++) begin
      send_seq(i % 4, 3, directed_base + 8, take_seq(3, directed_base + 8));
      if (i % 5 != 4) cycles($urandom_range(1, 7));
    end
    wait_quiet();
    gen_on = 1'b0;
    wait_quiet();

    oldest_cell_timeout();
    position_seven_timeout();
    release_before_visit();

    // The longest tick counts on every bit of the prescaler
    phase = "a lost cell on every port with the longest tick";
    reg_wr(ADDR_TIMEOUT, (1 << 8) | 15);
    for (int g = 0; g < 4; g++) sync_source(g, g, directed_base + 9);
    for (int g = 0; g < 4; g++) begin
      void'(take_seq(g, directed_base + 9));
      long_seq[g] = take_seq(g, directed_base + 9);
      send_seq(g, g, directed_base + 9, long_seq[g]);
      bump_slice(g, K_SKIP);
      bump_slice(g, K_SKIPPED);
    end
    wait_quiet(3 * LONGEST_TICK + 400);
    for (int g = 0; g < 4; g++) begin
      waited = delivered_at(g, directed_base + 9, long_seq[g]) - accepted_at(g, directed_base + 9, long_seq[g]);
      if (!was_delivered(g, directed_base + 9, long_seq[g]))
        fail($sformatf("egress%0d: no skip with a timeout of 1 tick of %0d cycles", g, LONGEST_TICK));
      else if (waited <= longint'(LONGEST_TICK) || waited > longint'(2 * LONGEST_TICK + 200))
        fail($sformatf("egress%0d: skip %0d cycles after the first successor, timeout 1 tick of %0d cycles", g, waited,
                       LONGEST_TICK));
    end

    release_on_every_source();
    parked_cell_at_last_release();
    held_cell_timeout();
    check_counters("timeout");
  endtask

  // TIMEOUT OF THE OLDEST HELD CELL
  // Four slices at once, one source each, with a tick of 128 cycles. The skip must come once the source's
  // oldest stored or parked cell has waited more than TIMEOUT.TICKS ticks since its check: not earlier,
  // and within one more tick for the tick's grain and one for the visit.
  localparam int OLDEST_TICK_SHIFT = 7;
  localparam int OLDEST_TICKS = 8;

  task automatic check_oldest_skip(string what, longint waited, int tick);
    if (waited <= longint'(OLDEST_TICKS * tick) || waited > longint'((OLDEST_TICKS + 2) * tick + 40))
      fail($sformatf("%s: skip %0d cycles after the oldest held cell arrived, timeout %0d ticks of %0d cycles", what,
                     waited, OLDEST_TICKS, tick));
  endtask

  task automatic oldest_cell_timeout();
    int tick;
    int source [4];
    logic [11:0] first [4];
    longint start;
    longint gap;
    int late_visits;
    tick = 1 << OLDEST_TICK_SHIFT;
    for (int g = 0; g < 4; g++) source[g] = directed_base + 12 + g;
    reg_wr(ADDR_TIMEOUT, (OLDEST_TICKS << 8) | OLDEST_TICK_SHIFT);
    cycles(1000);
    phase = "timeout of the oldest held cell";
    for (int g = 0; g < 4; g++) begin
      sync_source(g, g, source[g]);
      first[g] = take_seq(g, source[g]);
      for (int i = 1; i < 10; i++) void'(take_seq(g, source[g]));
    end
    start = cycle + 2;

    // Slice 0: e+2 waits seven ticks for e, whose release opens the gap at e+1
    send_at(start, 1, make_cell(source[0], 0, first[0] + 2));
    send_at(start + 7 * tick, 2, make_cell(source[0], 0, first[0]));
    bump_slice(0, K_SKIP);
    bump_slice(0, K_SKIPPED);

    // Slice 1: four gaps behind cells that pass the timeout together
    for (int i = 1; i < 8; i += 2) send_at(start + i / 2, 3, make_cell(source[1], 1, first[1] + 12'(i)));
    bump_slice(1, K_SKIP, 4);
    bump_slice(1, K_SKIPPED, 4);

    // Slice 2: an old cell is released and a young one stays behind a gap
    send_at(start, 0, make_cell(source[2], 2, first[2] + 1));
    send_at(start + 6 * tick, 1, make_cell(source[2], 2, first[2] + 3));
    send_at(start + 7 * tick, 2, make_cell(source[2], 2, first[2]));
    bump_slice(2, K_SKIP);
    bump_slice(2, K_SKIPPED);

    // Slice 3: a parked cell waits seven ticks for e, and the skip then reaches it over eight positions
    send_at(start, 2, make_cell(source[3], 3, first[3] + 9));
    send_at(start + 7 * tick, 0, make_cell(source[3], 3, first[3]));
    bump_slice(3, K_SKIP);
    bump_slice(3, K_SKIPPED, 8);

    // each source goes on one past its last cell
    next_seq[0][source[0]] = first[0] + 3;
    next_seq[1][source[1]] = first[1] + 8;
    next_seq[2][source[2]] = first[2] + 4;

    wait_quiet(7000);
    check_oldest_skip("egress0, a gap opened by a release behind a cell that waited seven ticks",
                      delivered_at(0, source[0], first[0] + 2) - accepted_at(0, source[0], first[0] + 2), tick);
    check_oldest_skip("egress1, the first of four gaps",
                      delivered_at(1, source[1], first[1] + 1) - accepted_at(1, source[1], first[1] + 1), tick);
    check_oldest_skip("egress2, a young cell behind a gap after an old cell's release",
                      delivered_at(2, source[2], first[2] + 3) - accepted_at(2, source[2], first[2] + 3), tick);
    check_oldest_skip("egress3, a parked cell older than the release that opens its gap",
                      delivered_at(3, source[3], first[3] + 9) - accepted_at(3, source[3], first[3] + 9), tick);

    // Each later gap is skipped at the source's next visit. A tick boundary between the four checks may
    // delay one of them by a tick.
    $display("timeout of the oldest held cell: skips %0d, %0d, %0d and %0d cycles after the oldest cells, later gaps of slice 1 after %0d, %0d and %0d",
             delivered_at(0, source[0], first[0] + 2) - accepted_at(0, source[0], first[0] + 2),
             delivered_at(1, source[1], first[1] + 1) - accepted_at(1, source[1], first[1] + 1),
             delivered_at(2, source[2], first[2] + 3) - accepted_at(2, source[2], first[2] + 3),
             delivered_at(3, source[3], first[3] + 9) - accepted_at(3, source[3], first[3] + 9),
             delivered_at(1, source[1], first[1] + 3) - delivered_at(1, source[1], first[1] + 1),
             delivered_at(1, source[1], first[1] + 5) - delivered_at(1, source[1], first[1] + 3),
             delivered_at(1, source[1], first[1] + 7) - delivered_at(1, source[1], first[1] + 5));
    late_visits = 0;
    for (int i = 3; i < 8; i += 2) begin
      gap = delivered_at(1, source[1], first[1] + 12'(i)) - delivered_at(1, source[1], first[1] + 12'(i - 2));
      if (gap > num_sources + VISIT_SLACK) late_visits++;
      if (gap > tick + num_sources + VISIT_SLACK || late_visits > 1)
        fail($sformatf("egress1: gap before seq offset %0d skipped %0d cycles after the previous skip, expected at the next visit (%0d sources)",
                       i - 1, gap, num_sources));
    end
  endtask

  task automatic test_timeout_oldest();
    reg_wr(ADDR_WATCHDOG, 0);
    oldest_cell_timeout();
    check_counters("timeout of the oldest held cell");
  endtask

  // OLDEST HELD CELL AT WINDOW POSITION 7
  // A cell at window position 7 waits behind a gap. Cells at positions 4 and 5 come exactly two ticks later
  // and leave, and the release of the second reads the row after the write of the first. The cell at
  // position 7 is then the oldest held cell, with its tick taken from that row. Four sources a slice start
  // about a tick apart, so that for at least one of them bit 1 of the first tick is set and that of the
  // later one is clear.
  localparam int POSITION_TICK_SHIFT = 8;
  localparam int POSITION_TICKS = 3;

  task automatic position_seven_timeout();
    int tick;
    int source [4];
    logic [11:0] first [4][4];
    longint start;
    longint offset;
    string waits;
    tick = 1 << POSITION_TICK_SHIFT;
    for (int k = 0; k < 4; k++) source[k] = directed_base + 16 + k;
    reg_wr(ADDR_TIMEOUT, (POSITION_TICKS << 8) | POSITION_TICK_SHIFT);
    phase = "the oldest held cell at window position 7, two ticks older than a later cell of its row";

    // expected at window position 4
    for (int g = 0; g < 4; g++)
      for (int k = 0; k < 4; k++)
        do send_seq(k, g, source[k], take_seq(g, source[k])); while (next_seq[g][source[k]] % 8 != 4);
    wait_quiet();

    // Source k sends on plane k only, and the sources' sends stay 16 cycles apart, so that each cell
    // reaches its check after the same delay
    start = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      offset = k * (tick + 8);
      for (int g = 0; g < 4; g++) begin
        first[g][k] = take_seq(g, source[k]);
        for (int i = 1; i < 4; i++) void'(take_seq(g, source[k]));
        send_at(start + offset, k, make_cell(source[k], g, first[g][k] + 3));
        send_at(start + offset + 2 * tick, k, make_cell(source[k], g, first[g][k]));
        bump_slice(g, K_SKIP);
        bump_slice(g, K_SKIPPED);
      end
      for (int g = 0; g < 4; g++) send_at(start + offset + 2 * tick, k, make_cell(source[k], g, first[g][k] + 1));
    end
    wait_quiet(3 * tick + (POSITION_TICKS + 3) * tick + 400);

    waits = "";
    for (int g = 0; g < 4; g++)
      for (int k = 0; k < 4; k++) begin
        offset = delivered_at(g, source[k], first[g][k] + 3) - accepted_at(g, source[k], first[g][k] + 3);
        waits = {waits, $sformatf(" %0d", offset)};
        if (offset <= longint'(POSITION_TICKS * tick) || offset > longint'((POSITION_TICKS + 2) * tick + 40))
          fail($sformatf("egress%0d source %0d: skip %0d cycles after its cell at window position 7 arrived, two ticks before those at positions 4 and 5, timeout %0d ticks of %0d cycles",
                         g, source[k], offset, POSITION_TICKS, tick));
      end
    $display("oldest held cell at window position 7: skips after%s cycles", waits);
  endtask

  task automatic test_timeout_position();
    reg_wr(ADDR_WATCHDOG, 0);
    position_seven_timeout();
    check_counters("oldest held cell at window position 7");
  endtask

  // RELEASE OF THE OLDEST CELL AHEAD OF THE SOURCE'S VISIT
  // A stopped port holds a source's expected cell past the timeout, since ticks run while the slice has
  // input credit. A younger cell is stored behind a gap, the port starts, and the release of the old cell
  // leaves the young one as the oldest. The gap's cell follows 25 cycles after the start, well inside the
  // timeout, so it must never be skipped. Each round starts one cycle later in the slice's visit of its
  // sources, which repeats every NUM_SOURCES cycles, so that in one round the visit of the source meets
  // the cycles right after the release.
  localparam int RELEASE_TICKS = 2;

  task automatic release_before_visit();
    int source;
    int skipped;
    logic [11:0] old_seq [4];
    longint base;
    longint start;
    longint resume;
    source = directed_base + 20;
    reg_wr(ADDR_TIMEOUT, (RELEASE_TICKS << 8) | 2);
    phase = "release of the oldest held cell ahead of the source's visit, with a young cell behind a gap";
    for (int g = 0; g < 4; g++) send_seq(g, g, source, take_seq(g, source));
    wait_quiet();

    skipped = 0;
    base = cycle + 2;
    for (int round = 0; round < num_sources; round++) begin
      start = base + round + num_sources * ((cycle + 2 - base - round + num_sources - 1) / num_sources);
      resume = start + (RELEASE_TICKS + 1) * tick_cycles + 48;
      while (cycle < start) cycles(1);
      for (int e = 0; e < 4; e++) set_ready(e, READY_NEVER);

      // seven cells fill the egress FIFO and the eighth stays in the slice
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 8; i++) begin
          old_seq[g] = take_seq(g, source);
          send_at(start, g, make_cell(source, g, old_seq[g]));
        end
        void'(take_seq(g, source));
        void'(take_seq(g, source));
        send_at(resume - 20, g, make_cell(source, g, old_seq[g] + 2));
        send_at(resume + 25, g, make_cell(source, g, old_seq[g] + 1));
      end

      while (cycle < resume) cycles(1);
      for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
      while (cycle < resume + 100) cycles(1);
      for (int g = 0; g < 4; g++)
        if (!was_delivered(g, source, old_seq[g] + 1)) begin
          skipped++;
          fail($sformatf("egress%0d source %0d round %0d: seq %0d skipped, and seq %0d behind it left %0d cycles after it arrived, timeout %0d ticks of %0d cycles",
                         g, source, round, old_seq[g] + 1, old_seq[g] + 2,
                         delivered_at(g, source, old_seq[g] + 2) - accepted_at(g, source, old_seq[g] + 2),
                         RELEASE_TICKS, tick_cycles));
        end
      wait_quiet();
    end
    $display("release of the oldest held cell ahead of the visit: %0d rounds on every port, %0d gaps skipped early",
             num_sources, skipped);
  endtask

  task automatic test_timeout_release();
    reg_wr(ADDR_WATCHDOG, 0);
    release_before_visit();
    check_counters("release of the oldest held cell ahead of the visit");
  endtask

  // GAPS BEHIND CELLS HELD OVER 128 TICKS
  // A stopped port keeps each source's expected cell in its slice while ticks run, since the top holds
  // unused input credit of the slice. The cells behind it wait 130 ticks, longer than a 7-bit age can
  // count. Once the port starts, a gap behind a cell past the timeout must go at the first visit that
  // finds the source blocked. The release that opens the gap may abandon the visit after it, so two
  // visits are allowed. Slice 0 has one gap behind an old stored cell, slice 1 a gap behind an old cell
  // and a second behind a young one, and slice 2 a gap behind an old parked cell.
  localparam int HOLD_TICK_SHIFT = 0;    // the slice's shortest tick
  localparam int HOLD_TICKS = 8;
  localparam int HOLD_LENGTH = 130;      // ticks
  localparam int YOUNG_LENGTH = 5;       // ticks
  localparam int FILL_CELLS = 8;         // seven for the egress FIFO and one left in the slice
  localparam int RECHECK_EDGES = 4;      // from a skip to its parked target's check outcome

  task automatic held_cell_timeout();
    int filler;
    int source;
    int visits;
    logic [11:0] first [3];
    longint start;
    longint resume;
    longint gap [3];
    longint second;
    longint young;
    filler = directed_base + 21;
    source = directed_base + 22;
    visits = 2 * num_sources + VISIT_SLACK;
    reg_wr(ADDR_TIMEOUT, (HOLD_TICKS << 8) | HOLD_TICK_SHIFT);
    phase = "gaps behind cells held over 128 ticks behind a stopped port";
    for (int g = 0; g < 3; g++) begin
      send_seq(g, g, filler, take_seq(g, filler));
      send_seq(g, g, source, take_seq(g, source));
    end
    wait_quiet();

    // egress FIFO full
    for (int g = 0; g < 3; g++) set_ready(g, READY_NEVER);
    for (int g = 0; g < 3; g++)
      for (int i = 0; i < FILL_CELLS; i++) send_seq(g, g, filler, take_seq(g, filler));
    wait_sent();
    cycles(50);
    start = cycle + 2;
    resume = start + HOLD_LENGTH * tick_cycles;
    for (int g = 0; g < 3; g++) first[g] = take_seq(g, source);

    // Slice 0: e and e+1 leave, then e+3 is past the timeout behind the gap at e+2
    for (int i = 1; i < 4; i++) void'(take_seq(0, source));
    send_at(start, 0, make_cell(source, 0, first[0]));
    send_at(start, 1, make_cell(source, 0, first[0] + 1));
    send_at(start, 2, make_cell(source, 0, first[0] + 3));
    bump_slice(0, K_SKIP);
    bump_slice(0, K_SKIPPED);

    // Slice 1: e+2 is past the timeout and e+4 is not
    for (int i = 1; i < 5; i++) void'(take_seq(1, source));
    send_at(start, 0, make_cell(source, 1, first[1]));
    send_at(start, 1, make_cell(source, 1, first[1] + 2));
    send_at(resume - YOUNG_LENGTH * tick_cycles, 2, make_cell(source, 1, first[1] + 4));
    bump_slice(1, K_SKIP, 2);
    bump_slice(1, K_SKIPPED, 2);

    // Slice 2: e+9 stays parked after the release of e
    for (int i = 1; i < 10; i++) void'(take_seq(2, source));
    send_at(start, 0, make_cell(source, 2, first[2]));
    send_at(start, 1, make_cell(source, 2, first[2] + 9));
    bump_slice(2, K_SKIP);
    bump_slice(2, K_SKIPPED, 8);

    while (cycle < resume) cycles(1);
    for (int g = 0; g < 3; g++) set_ready(g, READY_ALWAYS);
    wait_quiet((HOLD_TICKS + 4) * tick_cycles + 400);

    gap[0] = delivered_at(0, source, first[0] + 3) - delivered_at(0, source, first[0] + 1);
    gap[1] = delivered_at(1, source, first[1] + 2) - delivered_at(1, source, first[1]);
    gap[2] = delivered_at(2, source, first[2] + 9) - delivered_at(2, source, first[2]);
    second = delivered_at(1, source, first[1] + 4) - delivered_at(1, source, first[1] + 2);
    young = delivered_at(1, source, first[1] + 4) - accepted_at(1, source, first[1] + 4);
    $display("gaps behind cells held %0d ticks of %0d cycles: skips %0d, %0d and %0d cycles after the release ahead of the gap, second gap of slice 1 after %0d, %0d cycles after its young cell arrived",
             HOLD_LENGTH, tick_cycles, gap[0], gap[1], gap[2], second, young);
    if (!was_delivered(0, source, first[0] + 3) || gap[0] > visits)
      fail($sformatf("egress0 source %0d: gap at seq %0d skipped %0d cycles after seq %0d left, behind seq %0d held %0d ticks, expected within two visits (%0d cycles)",
                     source, 12'(first[0] + 2), gap[0], 12'(first[0] + 1), 12'(first[0] + 3), HOLD_LENGTH, visits));
    if (!was_delivered(1, source, first[1] + 2) || gap[1] > visits)
      fail($sformatf("egress1 source %0d: gap at seq %0d skipped %0d cycles after seq %0d left, behind seq %0d held %0d ticks and seq %0d held %0d, expected within two visits (%0d cycles)",
                     source, 12'(first[1] + 1), gap[1], first[1], 12'(first[1] + 2), HOLD_LENGTH, 12'(first[1] + 4), YOUNG_LENGTH, visits));

    // Once e+2 leaves, e+4 is the only held cell, and the gap at e+3 waits for its timeout
    if (young <= longint'(HOLD_TICKS * tick_cycles) || young > longint'((HOLD_TICKS + 2) * tick_cycles + 40))
      fail($sformatf("egress1 source %0d: gap at seq %0d skipped %0d cycles after seq %0d arrived, timeout %0d ticks of %0d cycles",
                     source, 12'(first[1] + 3), young, 12'(first[1] + 4), HOLD_TICKS, tick_cycles));
    if (!was_delivered(2, source, first[2] + 9) || gap[2] > visits + RECHECK_EDGES)
      fail($sformatf("egress2 source %0d: gap at seq %0d skipped %0d cycles after seq %0d left, behind seq %0d parked %0d ticks, expected within two visits and a recheck (%0d cycles)",
                     source, 12'(first[2] + 1), gap[2], first[2], 12'(first[2] + 9), HOLD_LENGTH, visits + RECHECK_EDGES));
  endtask

  task automatic test_timeout_wrap();
    reg_wr(ADDR_WATCHDOG, 0);
    held_cell_timeout();
    check_counters("gaps behind cells held over 128 ticks");
  endtask

  // STALE FLAG AT EVERY WINDOW POSITION
  // Every source of every slice holds one old cell behind a gap for 130 ticks behind a stopped port, so
  // the remainder of its age is 2 ticks and only its stale flag puts it past the timeout. Once the port
  // starts, the release ahead of the gap leaves the old cell as the only held cell, and the gap must go
  // long before the remainder could reach the timeout. The old cell sits at window position
  // s + g + 4 * round (mod 8) on port g, so two rounds put every source's cell at every position.
  localparam int STALE_TICKS = 24;
  localparam int STALE_BOUND = 12;       // ticks from the port start to the last skip

  // Sends in-order cells of a source until its expected cell is at the given window position
  task automatic align_source(int group, int source, int position);
    do send_seq(source % 4, group, source, take_seq(group, source));
    while (int'(next_seq[group][source] % 8) != position);
  endtask

  // Fills every egress FIFO from one source while its port is stopped, so that cells sent next stay in
  // the slice. The filler's next cell is then held in the slice as well.
  task automatic stop_ports_full(int filler);
    for (int g = 0; g < 4; g++) set_ready(g, READY_NEVER);
    for (int g = 0; g < 4; g++)
      for (int i = 1; i < FILL_CELLS; i++) send_seq(g, g, filler, take_seq(g, filler));
    wait_sent();
    cycles(50);
  endtask

  task automatic stale_position_round(int round);
    int filler;
    int position [4][SOURCES];
    logic [11:0] first [4][SOURCES];
    longint resume;
    longint waited;
    longint longest;
    filler = num_sources - 1;
    phase = $sformatf("stale flag at every window position, round %0d", round);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        position[g][s] = (s + g + 4 * round) % 8;
        align_source(g, s, (position[g][s] + 6 + (s == filler ? 1 : 0)) % 8);
      end
    wait_quiet();

    stop_ports_full(filler);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        first[g][s] = take_seq(g, s);
        void'(take_seq(g, s));
        void'(take_seq(g, s));
        send_seq(s % 4, g, s, first[g][s]);
      end
    wait_sent();
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        send_seq(s % 4, g, s, first[g][s] + 2);
        bump_slice(g, K_SKIP);
        bump_slice(g, K_SKIPPED);
      end
    wait_sent();
    resume = cycle + HOLD_LENGTH * tick_cycles;

    while (cycle < resume) cycles(1);
    for (int g = 0; g < 4; g++) set_ready(g, READY_ALWAYS);
    wait_quiet((STALE_TICKS + 4) * tick_cycles + 400);
    longest = 0;
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        waited = delivered_at(g, s, first[g][s] + 2) - resume;
        if (waited > longest) longest = waited;
        if (!was_delivered(g, s, first[g][s] + 2) || waited > longint'(STALE_BOUND * tick_cycles))
          fail($sformatf("egress%0d source %0d: gap at seq %0d skipped %0d cycles after the port started, behind seq %0d at window position %0d held %0d ticks, timeout %0d ticks of %0d cycles, expected within %0d ticks",
                         g, s, 12'(first[g][s] + 1), waited, 12'(first[g][s] + 2), position[g][s], HOLD_LENGTH,
                         STALE_TICKS, tick_cycles, STALE_BOUND));
      end
    $display("stale flag at every window position, round %0d: last gap skipped %0d cycles after the ports started",
             round, longest);
  endtask

  task automatic stale_every_position();
    reg_wr(ADDR_TIMEOUT, (STALE_TICKS << 8) | HOLD_TICK_SHIFT);
    for (int round = 0; round < 2; round++) stale_position_round(round);
  endtask

  task automatic test_timeout_stale();
    reg_wr(ADDR_WATCHDOG, 0);
    stale_every_position();
    check_counters("stale flag at every window position");
  endtask

  // YOUNG CELLS ACROSS A HALF OF THE TICK RANGE
  // Every source of every slice holds six young cells behind a gap, and its expected cell ahead of the
  // gap waits behind a stopped port. The port starts HALF_WINDOW ticks later, inside the timeout, and the
  // release ahead of the gap sets the source's oldest tick from the young cells' stale flags. No young
  // cell may count as stale, so each gap must wait out its timeout. The four ports get their young cells
  // 32 ticks apart, so that one of them holds its cells across every half of the range, the lower one
  // included, whatever the tick count. Two rounds put young cells at every window position.
  // Every held cell must fit in the slice's buffer with the input credits still free. Otherwise the tick
  // stands still while the full slice waits on its stopped port, the cells left upstream start to age
  // only at their check, and no skip time can be read from the arrivals. Above 70 sources a source gets
  // fewer young cells, four at 96.
  localparam int HALF_TICKS = 52;
  localparam int HALF_WINDOW = 44;       // ticks from the young cells to the port start
  localparam int HALF_STAGGER = 32;      // ticks between the ports
  localparam int HALF_YOUNG = 6;         // young cells of a source, where the buffer has room
  localparam int SLICE_SLOTS = 512;
  localparam int SLICE_CREDITS = 16;

  task automatic young_cells_round(int round);
    int filler;
    int young;
    int expected_position;
    logic [11:0] first [4][SOURCES];
    longint base;
    longint resume [4];
    filler = num_sources - 1;
    young = (SLICE_SLOTS - SLICE_CREDITS) / num_sources - 1;
    if (young > HALF_YOUNG) young = HALF_YOUNG;
    expected_position = round == 0 ? 0 : young;
    phase = $sformatf("young cells across a half of the tick range, round %0d", round);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++)
        align_source(g, s, (expected_position + (s == filler ? 1 : 0)) % 8);
    wait_quiet();

    stop_ports_full(filler);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        first[g][s] = take_seq(g, s);
        for (int k = 0; k <= young; k++) void'(take_seq(g, s));
        send_seq(s % 4, g, s, first[g][s]);
      end
    wait_sent();

    base = cycle + 2;
    for (int g = 0; g < 4; g++) begin
      resume[g] = base + (g * HALF_STAGGER + HALF_WINDOW) * tick_cycles;
      for (int s = 0; s < num_sources; s++) begin
        for (int k = 2; k < 2 + young; k++)
          send_at(base + g * HALF_STAGGER * tick_cycles, s % 4, make_cell(s, g, first[g][s] + 12'(k)));
        bump_slice(g, K_SKIP);
        bump_slice(g, K_SKIPPED);
      end
    end

    for (int g = 0; g < 4; g++) begin
      while (cycle < resume[g]) cycles(1);
      set_ready(g, READY_ALWAYS);
    end
    wait_quiet((HALF_TICKS - HALF_WINDOW + 4) * tick_cycles + 400);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++)
        check_skip_time($sformatf("egress%0d source %0d, young cells from window position %0d held across a half of the tick range",
                                  g, s, (expected_position + 2) % 8),
                        delivered_at(g, s, first[g][s] + 2) - accepted_at(g, s, first[g][s] + 2), HALF_TICKS);
  endtask

  task automatic young_across_half();
    reg_wr(ADDR_TIMEOUT, (HALF_TICKS << 8) | HOLD_TICK_SHIFT);
    for (int round = 0; round < 2; round++) young_cells_round(round);
  endtask

  task automatic test_timeout_half();
    reg_wr(ADDR_WATCHDOG, 0);
    young_across_half();
    check_counters("young cells across a half of the tick range");
  endtask

  // BLOCKED SOURCES ACROSS THE START OF A HALF OF THE TICK RANGE
  // Every source of every slice loses a cell and holds its successor, so it is blocked from the successor's
  // check on, and its oldest tick must not turn stale when the tick counter enters a new half while the
  // successor is still young. Each round waits out a timeout of 40 ticks, and three rounds 48 ticks apart
  // put the start of some half at least 8 ticks before the timeout on every source, whatever the tick count.
  localparam int BLOCKED_TICKS = 40;
  localparam int BLOCKED_SPACING = 48;   // ticks between the rounds
  localparam int BLOCKED_ROUNDS = 3;

  task automatic blocked_across_half();
    logic [11:0] lost [4][SOURCES];
    longint start;
    reg_wr(ADDR_TIMEOUT, (BLOCKED_TICKS << 8) | HOLD_TICK_SHIFT);
    start = cycle + 2;
    for (int round = 0; round < BLOCKED_ROUNDS; round++) begin
      phase = $sformatf("blocked sources across the start of a half of the tick range, round %0d", round);
      if (cycle > start) fail($sformatf("set-up: round %0d started %0d cycles late", round, cycle - start));
      while (cycle < start) cycles(1);
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < num_sources; s++) begin
          lost[g][s] = take_seq(g, s);
          send_seq(s % 4, g, s, take_seq(g, s));
          bump_slice(g, K_SKIP);
          bump_slice(g, K_SKIPPED);
        end
      wait_quiet((BLOCKED_TICKS + 4) * tick_cycles + 400);
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < num_sources; s++)
          check_skip_time($sformatf("egress%0d source %0d, blocked across the start of a half of the tick range", g, s),
                          delivered_at(g, s, lost[g][s] + 1) - accepted_at(g, s, lost[g][s] + 1), BLOCKED_TICKS);
      start += longint'(BLOCKED_SPACING * tick_cycles);
    end
  endtask

  task automatic test_timeout_blocked();
    reg_wr(ADDR_WATCHDOG, 0);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) send_seq(s % 4, g, s, take_seq(g, s));
    wait_quiet();
    blocked_across_half();
    check_counters("blocked sources across the start of a half of the tick range");
  endtask

  // PARKED CELLS STORED AT THE START OF A HALF OF THE TICK RANGE
  // A parked cell that its recheck stores is older than the young cell that its source already holds, so
  // it becomes the source's oldest held cell, also when the store falls in the one cycle in which the tick
  // counter enters a new half. No port shows that cycle, so it is predicted from a core reset, after which
  // the tick counts from zero. The first tick after the reset can be cut short while the slice takes up
  // TICK_SHIFT, so the first two rounds take the half as starting one tick early and the last two on time.
  // The rounds alternate between the upper and the lower half. Eight sources of every slice are released
  // two cycles apart, and slices 1 and 3 are one cycle away from slices 0 and 2, so that the recheck stores
  // cover 16 cycles around each predicted start, of the lower half as well as the upper. Once the released
  // cell has left, the gap behind it must wait for the parked cell's timeout, not the young cell's.
  localparam int SWEEP_TICKS = 48;
  localparam int SWEEP_PARKED_AGE = 36;  // ticks from the parked cell to the predicted start of the half
  localparam int SWEEP_YOUNG_AGE = 24;   // ticks from the young cell to it
  localparam int SWEEP_SOURCES = 8;      // one parking entry each
  localparam int SWEEP_ROUNDS = 4;
  localparam int SWEEP_FIRST = -4;       // cycles from the predicted start to the first recheck store
  localparam int SWEEP_LEAD = 13;        // cycles from a release's arrival to the recheck store that it causes
  localparam int HALF_TICKS_RANGE = 64;

  function automatic int sweep_offset(int round, int group, int index);
    return SWEEP_FIRST + (round + group) % 2 + 2 * index;
  endfunction

  task automatic parked_at_half_start();
    logic [11:0] first [4][SWEEP_SOURCES];
    longint reset_end;
    longint half_start;
    longint at;
    int source;
    int offset;
    phase = "parked cells stored at the start of a half of the tick range";
    core_reset_pulse(RESET_MIN_NS);
    reset_end = cycle;
    reg_wr(ADDR_TIMEOUT, (SWEEP_TICKS << 8) | HOLD_TICK_SHIFT);
    wait_links_ready();
    reg_wr(ADDR_WATCHDOG, 0);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < SWEEP_SOURCES; i++) send_seq(g, g, directed_base + i, take_seq(g, directed_base + i));
    wait_quiet();

    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      phase = $sformatf("parked cells stored at the start of a half of the tick range, round %0d, %s half", round,
                        round % 2 == 0 ? "upper" : "lower");
      half_start = reset_end + longint'(((round + 1) * HALF_TICKS_RANGE - (round < 2 ? 1 : 0)) * tick_cycles);
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < SWEEP_SOURCES; i++) begin
          source = directed_base + i;
          first[g][i] = take_seq(g, source);
          for (int k = 1; k <= 8; k++) void'(take_seq(g, source));
          offset = sweep_offset(round, g, i);
          send_at(half_start - SWEEP_PARKED_AGE * tick_cycles, g, make_cell(source, g, first[g][i] + 8));
          send_at(half_start - SWEEP_YOUNG_AGE * tick_cycles, g, make_cell(source, g, first[g][i] + 2));
          send_at(half_start + offset - SWEEP_LEAD, g, make_cell(source, g, first[g][i]));
          bump_slice(g, K_SKIP, 2);
          bump_slice(g, K_SKIPPED, 6);
        end
      at = half_start + (SWEEP_TICKS - SWEEP_PARKED_AGE + 4) * tick_cycles + 400;
      while (cycle < at) cycles(1);
      wait_quiet();
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < SWEEP_SOURCES; i++)
          check_skip_time($sformatf("egress%0d source %0d, recheck %0d cycles from the predicted start of a half, parked cell stored behind a young one",
                                    g, directed_base + i, sweep_offset(round, g, i)),
                          delivered_at(g, directed_base + i, first[g][i] + 2) - accepted_at(g, directed_base + i, first[g][i] + 8),
                          SWEEP_TICKS);
    end
  endtask

  task automatic test_timeout_sweep();
    parked_at_half_start();
    check_counters("parked cells stored at the start of a half of the tick range");
  endtask

  // RELEASE OF THE OLDEST CELL ON EVERY SOURCE
  // The oldest tick is kept for each source, so every source of every slice is tried at once. A stopped
  // port holds each source's expected cell past the timeout, and a young cell waits behind a gap. Once
  // the port starts, each release leaves the young cell as its source's oldest. The gap's cell follows
  // after two visits of every source since its release, still inside the young cell's timeout, so no gap
  // may be skipped.
  localparam int EVERY_TICKS = 6;

  task automatic release_on_every_source();
    int filler;
    int skipped;
    logic [11:0] old_seq [4][SOURCES];
    longint resume;
    longint gap_start;
    filler = directed_base + 10;
    reg_wr(ADDR_TIMEOUT, (EVERY_TICKS << 8) | 2);
    phase = "release of the oldest held cell on every source, with a young cell behind a gap";

    // egress FIFO full
    for (int g = 0; g < 4; g++) set_ready(g, READY_NEVER);
    for (int g = 0; g < 4; g++)
      for (int i = 1; i < FILL_CELLS; i++) send_seq(g, g, filler, take_seq(g, filler));
    wait_sent();
    cycles(50);

    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        old_seq[g][s] = take_seq(g, s);
        void'(take_seq(g, s));
        void'(take_seq(g, s));
        send_seq(s % 4, g, s, old_seq[g][s]);
      end
    wait_sent();
    resume = cycle + 40 + (EVERY_TICKS + 1) * tick_cycles;
    gap_start = resume + 3 * num_sources + 24;
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++) begin
        send_at(resume - num_sources - 30, s % 4, make_cell(s, g, old_seq[g][s] + 2));
        send_at(gap_start, s % 4, make_cell(s, g, old_seq[g][s] + 1));
      end

    while (cycle < resume) cycles(1);
    for (int g = 0; g < 4; g++) set_ready(g, READY_ALWAYS);
    wait_quiet(int'(gap_start - cycle) + 4 * num_sources + 400);
    skipped = 0;
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < num_sources; s++)
        if (!was_delivered(g, s, old_seq[g][s] + 1)) begin
          skipped++;
          fail($sformatf("egress%0d source %0d: seq %0d skipped after seq %0d left, with seq %0d held %0d cycles before the gap's cell arrived, timeout %0d ticks of %0d cycles",
                         g, s, 12'(old_seq[g][s] + 1), old_seq[g][s], 12'(old_seq[g][s] + 2),
                         accepted_at(g, s, old_seq[g][s] + 1) - accepted_at(g, s, old_seq[g][s] + 2), EVERY_TICKS,
                         tick_cycles));
        end
    $display("release of the oldest held cell on every source: %0d sources on every port, %0d gaps skipped early",
             num_sources, skipped);
  endtask

  // PARKED CELL STORED AT THE LAST RELEASE AHEAD OF A GAP
  // A stopped port holds a source's first cells from its expected one, a young cell behind a gap after
  // them, and a cell parked eight ahead past the timeout. Once the port starts, the first release brings
  // the parked cell into the window. Its recheck outcome is registered four edges after that release, so
  // with five held cells it is stored on the edge that sets the source's oldest tick after the last
  // release. The rounds hold three to six cells. The parked cell is then the oldest held cell, and the
  // gap must go at one of the next two visits, long before the young cell's timeout.
  localparam int STORE_TICKS = 4;
  localparam int STORE_HELD_LOW = 3;
  localparam int STORE_HELD_HIGH = 6;

  task automatic parked_cell_at_last_release();
    int filler;
    int source;
    int visits;
    logic [11:0] first [4];
    longint resume;
    longint waited [4];
    filler = directed_base + 10;
    source = directed_base + 11;
    visits = 2 * num_sources + VISIT_SLACK;
    reg_wr(ADDR_TIMEOUT, (STORE_TICKS << 8) | 2);
    for (int held = STORE_HELD_LOW; held <= STORE_HELD_HIGH; held++) begin
      phase = $sformatf("a parked cell past the timeout stored near the last of %0d releases ahead of a gap", held);
      for (int g = 0; g < 4; g++) set_ready(g, READY_NEVER);
      for (int g = 0; g < 4; g++)
        for (int i = 1; i < FILL_CELLS; i++) send_seq(g, g, filler, take_seq(g, filler));
      wait_sent();
      cycles(30);

      for (int g = 0; g < 4; g++) begin
        first[g] = take_seq(g, source);
        for (int i = 1; i <= 8; i++) void'(take_seq(g, source));
        for (int i = 0; i < held; i++) send_seq(g, g, source, first[g] + 12'(i));
        send_seq(g, g, source, first[g] + 8);
        bump_slice(g, K_SKIP, held < 6 ? 2 : 1);
        bump_slice(g, K_SKIPPED, 7 - held);
      end
      wait_sent();
      resume = cycle + 40 + (STORE_TICKS + 1) * tick_cycles;
      for (int g = 0; g < 4; g++) send_at(resume - 30, g, make_cell(source, g, first[g] + 12'(held + 1)));

      while (cycle < resume) cycles(1);
      for (int g = 0; g < 4; g++) set_ready(g, READY_ALWAYS);
      wait_quiet((STORE_TICKS + 1) * tick_cycles + 400);
      for (int g = 0; g < 4; g++) begin
        waited[g] = delivered_at(g, source, first[g] + 12'(held + 1)) - delivered_at(g, source, first[g] + 12'(held - 1));
        if (!was_delivered(g, source, first[g] + 12'(held + 1)) || waited[g] > visits)
          fail($sformatf("egress%0d source %0d: gap at seq %0d skipped %0d cycles after seq %0d left, behind seq %0d parked %0d cycles before, timeout %0d ticks of %0d cycles, expected within two visits (%0d cycles)",
                         g, source, 12'(first[g] + held), waited[g], 12'(first[g] + held - 1), 12'(first[g] + 8),
                         delivered_at(g, source, first[g] + 12'(held - 1)) - accepted_at(g, source, first[g] + 8),
                         STORE_TICKS, tick_cycles, visits));
      end
      $display("parked cell stored near the last of %0d releases: skips %0d, %0d, %0d and %0d cycles after the last release",
               held, waited[0], waited[1], waited[2], waited[3]);
    end
  endtask

  // PLANE SKEW
  task automatic skewed_burst(int group, int source, int successors, int delay);
    logic [11:0] first;
    first = take_seq(group, source);
    for (int i = 0; i < successors; i++) send_seq((i % 3 == 0) ? 0 : (i % 3 == 1) ? 2 : 3, group, source, take_seq(group, source));
    send_at(cycle + delay, 1, make_cell(source, group, first));
  endtask

  // Position 7 is stored first, then positions 5 and 6, then the expected position 4.
  task automatic upper_half_burst(int plane, int group, int source, bit descending);
    logic [11:0] base;
    base = take_seq(group, source);
    for (int i = 1; i < 4; i++) void'(take_seq(group, source));
    send_seq(plane, group, source, base + 3);
    send_seq(plane, group, source, descending ? base + 2 : base + 1);
    send_seq(plane, group, source, descending ? base + 1 : base + 2);
    send_seq(plane, group, source, base);
  endtask

  task automatic test_skew();
    longint waiting_before;
    longint background_before;
    reg_wr(ADDR_WATCHDOG, 0);
    traffic(0, light_background_high, 500, 4'hf);
    cycles(200);

    // fifteen successors ahead of a slow plane, others keep flowing
    phase = "fifteen successors ahead of a slow plane, others keep flowing";
    sync_source(0, 0, directed_base);
    skewed_burst(0, directed_base, 15, 300);
    cycles(100);
    background_before = delivered_total[0];
    cycles(150);
    if (delivered_total[0] - background_before < 40)
      fail($sformatf("egress0 delivered %0d cells while a source waited behind a slow plane", delivered_total[0] - background_before));
    wait_quiet();

    // a full parking store and a second source with seven successors
    phase = "a full parking store and a second source with seven successors";
    sync_source(0, 2, directed_base + 1);
    sync_source(0, 2, directed_base + 2);
    skewed_burst(2, directed_base + 1, 15, 200);
    cycles(30);
    skewed_burst(2, directed_base + 2, 7, 60);
    wait_quiet();

    // random skew on every slice
    phase = "random skew on every slice";
    for (int round = 0; round < 12; round++) begin
      for (int g = 0; g < 4; g++) begin
        if (round == 0) sync_source(g, g, directed_base + 3 + g);
        skewed_burst(g, directed_base + 3 + g, $urandom_range(1, 15), $urandom_range(0, 150));
      end
      wait_quiet();
    end

    // out-of-order stores in the upper half of the window
    phase = "out-of-order stores in the upper half of the window";
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < 4; g++)
        for (int s = directed_base + 8; s < directed_base + 12; s++) begin
          if (round == 0) send_seq(g, g, s + 4 * g, take_seq(g, s + 4 * g));
          while (next_seq[g][s + 4 * g][2:0] != 3'd4) send_seq(g, g, s + 4 * g, take_seq(g, s + 4 * g));
        end
      wait_quiet();
      for (int g = 0; g < 4; g++)
        for (int s = directed_base + 8; s < directed_base + 12; s++) upper_half_burst((g + s + round) % 4, g, s + 4 * g, (s + round) % 2);
      wait_quiet();
    end
    gen_on = 1'b0;
    wait_quiet();
    check_credits_full("skew");
    check_counters("skew");
  endtask

  // EGRESS PAUSE
  localparam int BLOCK_CELLS = 512 + 7 + 4 * VOQ_DEPTH;  // slots, egress FIFO, one VOQ on every plane
  localparam int HELD_SOURCES = 38;                       // seven held cells each, over the 256 slots of a bank
  localparam int REFILL_SOURCES = 8;                      // below the two sources at the top of the range
  task automatic test_egress_pause();
    longint first;
    longint cells;
    longint held;
    logic [11:0] base;
    logic [31:0] value;
    reg_wr(ADDR_WATCHDOG, 0);

    // egress credit loop at one cell a cycle
    phase = "egress credit loop at one cell a cycle";
    for (int e = 0; e < 4; e++) begin
      traffic(0, num_sources - 1, 1000, 4'(1 << e));
      cycles(300);
      first = delivered_total[e];
      cycles(400);
      cells = delivered_total[e] - first;
      $display("egress%0d alone: %0d cells in 400 cycles", e, cells);
      if (cells * 1000 / 400 < 990) fail($sformatf("egress%0d carried %0d cells in 400 cycles with every input busy", e, cells));
      gen_on = 1'b0;
      wait_quiet();
    end

    // Each slice fills all 512 buffer slots behind a stopped port, which takes eight cells of 64 sources or more.
    // The block then holds the slots, the egress FIFO and the port's four VOQs.
    phase = "every slice fills its 512 buffer slots";
    if (num_sources >= 64) begin
      for (int e = 0; e < 4; e++) begin
        set_ready(e, READY_NEVER);
        for (int round = 0; round < 10; round++)
          for (int s = 0; s < num_sources; s++) send_seq(s % 4, e, s, take_seq(e, s));
        wait_voq_full(e, $sformatf("VOQs of egress%0d did not fill with egress%0d stopped", e, e));
        held = accepted_group[e] - delivered_total[e];
        if (held != BLOCK_CELLS) fail($sformatf("%0d cells held behind egress%0d, expected %0d", held, e, BLOCK_CELLS));
        set_ready(e, READY_ALWAYS);
        slice_high[e][K_PARK_FULL] = UNBOUNDED;
        wait_quiet();
      end
    end

    // Writes alternate between the two payload banks while nothing is read. Cells held behind lost cells,
    // each followed by a dropped cell, therefore fill one bank. The in-order cells sent next are written to
    // the bank that their own releases read, so a read must wait while cells keep arriving.
    phase = "one payload bank full of held cells while the other is read";
    for (int g = 0; g < 4; g++) begin
      logic [11:0] lost [HELD_SOURCES];
      logic [11:0] refill [REFILL_SOURCES];
      logic [11:0] probe;
      int waited;
      for (int s = 0; s < HELD_SOURCES + REFILL_SOURCES; s++) if (!synced[g][s]) sync_source(0, g, s);
      for (int s = num_sources - 2; s < num_sources; s++) if (!synced[g][s]) sync_source(0, g, s);
      for (int s = 0; s < HELD_SOURCES; s++) lost[s] = take_seq(g, s);
      for (int i = 1; i < 8; i++)
        for (int s = 0; s < HELD_SOURCES; s++) begin
          send_seq(0, g, s, take_seq(g, s));
          send_seq(0, g, num_sources + s % (SOURCES - num_sources), 12'(8 * s + i), NEVER);
        end
      wait_sent();
      cycles(100);
      probe = take_seq(g, num_sources - 1);
      send_seq(0, g, num_sources - 1, probe);
      for (int i = 0; i < 16; i++) send_seq(0, g, num_sources - 2, take_seq(g, num_sources - 2));
      waited = 0;
      while (!was_delivered(g, num_sources - 1, probe) && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (!was_delivered(g, num_sources - 1, probe))
        fail($sformatf("egress%0d: an in-order cell was not released while one payload bank was full of held cells", g));

      // The first source's release frees slots all over the full bank, and new held cells take them at once
      send_seq(1, g, 0, lost[0]);
      waited = 0;
      while (!was_delivered(g, 0, lost[0] + 12'd7) && waited < 400) begin
        cycles(1);
        waited++;
      end
      for (int s = HELD_SOURCES; s < HELD_SOURCES + REFILL_SOURCES; s++) begin
        refill[s - HELD_SOURCES] = take_seq(g, s);
        for (int i = 1; i < 8; i++) send_seq(0, g, s, take_seq(g, s));
      end
      wait_sent();
      cycles(100);
      for (int s = 1; s < HELD_SOURCES; s++) send_seq(1, g, s, lost[s]);
      for (int s = 0; s < REFILL_SOURCES; s++) send_seq(2, g, HELD_SOURCES + s, refill[s]);
      wait_quiet();
    end

    // a long pause with a full buffer does not age a cell held upstream
    phase = "a long pause with a full buffer does not age a cell held upstream";
    reg_wr(ADDR_TIMEOUT, (20 << 8) | 6);
    sync_source(0, 0, num_sources - 4);
    set_ready(0, READY_NEVER);
    base = take_seq(0, num_sources - 4);
    for (int i = 1; i < 8; i++) send_seq(0, 0, num_sources - 4, take_seq(0, num_sources - 4));
    cycles(20);
    traffic(0, num_sources - 5, 1000, 4'b0001, 1'b1);
    slice_low[0][K_PARK_FULL] += 1;
    slice_high[0][K_PARK_FULL] = UNBOUNDED;
    wait_voq_full(0, "buffer and VOQs did not fill with egress0 stopped");
    send_seq(1, 0, num_sources - 4, base);
    cycles(2500);
    reg_rd(slice_counter(0, K_SKIP), value);
    if (value != 0) fail($sformatf("slice 0 skipped %0d times during an egress pause", value));
    cycles(2500);
    set_ready(0, READY_ALWAYS);
    cycles(500);
    gen_on = 1'b0;
    wait_quiet(3000);
    gen_pinned = 1'b0;

    // random back-pressure on every port
    phase = "random back-pressure on every port";
    reg_wr(ADDR_TIMEOUT, TIMEOUT_RESET);
    for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, 300 + 150 * e);
    traffic(0, num_sources - 1, 1000, 4'hf);
    cycles(2000);
    gen_on = 1'b0;
    for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
    wait_quiet();
    check_credits_full("egress pause");
    check_counters("egress pause");
  endtask

  // DUPLICATES, LATE CELLS AND OUT-OF-RANGE SOURCES
  task automatic test_drops();
    logic [11:0] base;
    logic [255:0] first_copy;
    logic [255:0] second_copy;
    logic [31:0] value;
    reg_wr(ADDR_WATCHDOG, 0);
    reg_wr(ADDR_TIMEOUT, (2 << 8) | 6);

    // every counter one below a carry into its upper half
    for (int s = 0; s < 4; s++) for (int k = 0; k < 7; k++) reg_wr(slice_counter(s, k), {16'(8 * s + k + 1), 16'hffff});
    for (int p = 0; p < 4; p++) for (int k = 0; k < 3; k++) reg_wr(plane_counter(p, k), {16'(4 * p + k + 64), 16'hffff});
    traffic(0, light_background_high, 200, 4'hf);
    for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, 700);

    // sources beyond NUM_SOURCES
    phase = "sources beyond NUM_SOURCES";
    send_seq(0, 0, num_sources, 12'd0);
    send_seq(1, 1, num_sources + 1, 12'd7);
    send_seq(2, 2, num_sources + (SOURCES - 1 - num_sources) * 36 / 63, 12'd100);
    send_seq(3, 3, SOURCES - 1, 12'd4095);
    send_seq(3, 0, SOURCES - 1, 12'd1);
    send_seq(0, 2, num_sources + (SOURCES - 1 - num_sources) * 32 / 63, 12'd2);
    wait_quiet();

    // a duplicate of a stored cell
    phase = "a duplicate of a stored cell";
    sync_source(0, 0, directed_base);
    base = take_seq(0, directed_base);
    void'(take_seq(0, directed_base));
    first_copy = make_cell(directed_base, 0, base + 1);
    second_copy = make_cell(directed_base, 0, base + 1);
    send(0, first_copy);
    send(0, second_copy, NEVER, K_DUPLICATE);
    cycles(30);
    send_seq(1, 0, directed_base, base);
    wait_quiet();

    // late cells
    phase = "late cells";
    send(2, make_cell(directed_base, 0, base + 1), NEVER, K_LATE);
    send_seq(2, 0, directed_base, base, NEVER, K_LATE);
    send_seq(2, 0, directed_base, base - 100, NEVER, K_LATE);
    send_seq(2, 0, directed_base, base + 2 + 2048, NEVER, K_LATE);
    send_seq(2, 0, directed_base, base + 1, NEVER, K_LATE);
    wait_quiet();
    send_seq(3, 0, directed_base, take_seq(0, directed_base));
    wait_quiet();

    // two parked copies, the second dropped on recheck
    phase = "two parked copies, the second dropped on recheck";
    sync_source(1, 1, directed_base + 1);
    base = take_seq(1, directed_base + 1);
    for (int i = 1; i < 12; i++) void'(take_seq(1, directed_base + 1));
    send(1, make_cell(directed_base + 1, 1, base + 11));
    send(1, make_cell(directed_base + 1, 1, base + 11), NEVER);
    expect_either(1);
    cycles(30);
    for (int i = 0; i < 11; i++) send_seq(i % 4, 1, directed_base + 1, base + 12'(i));
    wait_quiet();

    // offset 2047 is parked and reached by a skip, 2048 is late
    phase = "offset 2047 is parked and reached by a skip, 2048 is late";
    sync_source(2, 2, directed_base + 2);
    base = take_seq(2, directed_base + 2);
    next_seq[2][directed_base + 2] = base + 2047;
    send_seq(2, 2, directed_base + 2, take_seq(2, directed_base + 2));
    bump_slice(2, K_SKIP);
    bump_slice(2, K_SKIPPED, 2047);
    wait_quiet(2000);
    send_seq(0, 2, directed_base + 2, take_seq(2, directed_base + 2));
    sync_source(3, 2, directed_base + 3);
    base = take_seq(2, directed_base + 3);
    send_seq(3, 2, directed_base + 3, base + 2048, NEVER, K_LATE);
    send_seq(3, 2, directed_base + 3, base);
    wait_quiet();

    // offset 7 is stored and offset 8 parked
    phase = "offset 7 is stored and offset 8 parked";
    sync_source(3, 3, directed_base + 4);
    base = take_seq(3, directed_base + 4);
    for (int i = 1; i < 9; i++) void'(take_seq(3, directed_base + 4));
    send_seq(3, 3, directed_base + 4, base + 7);
    send_seq(3, 3, directed_base + 4, base + 8);
    cycles(30);
    for (int i = 0; i < 7; i++) send_seq(i % 4, 3, directed_base + 4, base + 12'(i));
    wait_quiet();

    // two copies in successive cycles
    phase = "two copies in successive cycles";
    sync_source(0, 3, directed_base + 5);
    base = take_seq(3, directed_base + 5);
    send(0, make_cell(directed_base + 5, 3, base));
    send(0, make_cell(directed_base + 5, 3, base), NEVER);
    expect_either(3);
    wait_quiet();

    // the first cell synchronizes, lower ones are late
    phase = "the first cell synchronizes, lower ones are late";
    base = take_seq(0, directed_base + 6);
    for (int i = 1; i < 7; i++) void'(take_seq(0, directed_base + 6));
    send_seq(1, 0, directed_base + 6, base + 5);
    cycles(30);
    send_seq(1, 0, directed_base + 6, base + 3, NEVER, K_LATE);
    send_seq(1, 0, directed_base + 6, base + 4, NEVER, K_LATE);
    send_seq(1, 0, directed_base + 6, base + 6);
    wait_quiet();

    // counters wrap and take written values
    phase = "counters wrap and take written values";
    gen_on = 1'b0;
    wait_quiet();
    reg_wr(plane_counter(2, K_ACCEPTED), 32'hffff_fffe);
    reg_wr(slice_counter(1, K_RELEASE), 32'hffff_ffff);
    reg_wr(slice_counter(0, K_LATE), 32'd1000);
    send_plane_cells(2, 3, directed_base + 7);
    for (int i = 0; i < 2; i++) send_seq(3, 1, directed_base + 7, take_seq(1, directed_base + 7));
    send_seq(3, 0, directed_base + 7, next_seq[0][directed_base + 7] - 3, NEVER, K_LATE);
    wait_quiet();
    reg_rd(plane_counter(2, K_ACCEPTED), value);
    if (value != 32'd1) fail($sformatf("plane 2 accepted counter %0d after wrapping, expected 1", value));
    reg_rd(slice_counter(1, K_RELEASE), value);
    if (value != 32'd2) fail($sformatf("slice 1 released counter %0d after wrapping, expected 2", value));
    reg_rd(slice_counter(0, K_LATE), value);
    if (value != 32'd1001) fail($sformatf("slice 0 late counter %0d after a write of 1000 and one late cell", value));
    for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
    check_credits_full("drops");
    check_counters("drops");
  endtask

  // REGISTER PORT
  function automatic logic [31:0] pattern(logic [9:0] address, bit invert);
    logic [31:0] value;
    value = {address, 6'h2a, ~address, 6'h15} ^ 32'h9e37_79b9;
    return invert ? ~value : value;
  endfunction

  function automatic logic [31:0] field_mask(logic [9:0] address);
    case (address)
      ADDR_TIMEOUT: return 32'h0000_3f0f;
      ADDR_FORCE: return 32'h0000_000f;
      ADDR_WATCHDOG, ADDR_HOLDOFF: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic counter_race(logic [9:0] address, int plane);
    logic [31:0] value;
    longint at_request;
    longint at_ack;
    longint at_end;
    logic [31:0] written;
    logic [31:0] rdata;
    bit completed;
    written = 32'h1000_0000 + $urandom_range(0, 1000);
    for (int p = 0; p < 4; p++) gen_load[p] = (p == plane) ? 1000 : 0;
    gen_src_low = 0;
    gen_src_high = background_high;
    gen_groups = 4'hf;
    gen_pinned = 1'b0;
    gen_on = 1'b1;
    cycles(60 + $urandom_range(0, 20));
    fork
      begin
        @(request_raised);
        at_request = accepted_total[plane];
      end
      reg_access(1'b1, address, written, rdata, completed);
    join
    at_ack = accepted_total[plane];
    cycles(30);
    gen_on = 1'b0;
    wait_quiet();
    at_end = accepted_total[plane];
    note_write(address, 32'(longint'(written) + at_end - at_ack));
    plane_high[plane][K_ACCEPTED] = longint'(written) + at_end - at_request + 4;
    reg_rd(address, value);
    if (longint'(value) < longint'(written) + at_end - at_ack || longint'(value) > longint'(written) + at_end - at_request + 4)
      fail($sformatf("counter %03h read %0d after a write of %0d racing %0d to %0d later cells", address, value, written,
                     at_end - at_ack, at_end - at_request));
    note_write(address, value);
  endtask

  task automatic test_registers();
    logic [9:0] rw [$];
    logic [9:0] unlisted [$];
    logic [31:0] value;

    // reset values
    phase = "reset values";
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PARAMS, params_value(), "PARAMS");
    reg_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    reg_expect(ADDR_FORCE, 32'd0, "PLANE_FORCE");
    reg_expect(ADDR_WATCHDOG, WATCHDOG_RESET, "WATCHDOG");
    reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, "HOLDOFF");
    reg_expect(ADDR_STATUS, 32'h0000_0fff, "PLANE_STATUS");
    reg_expect(slice_counter(3, K_PARK_FULL), 32'd0, "slice 3 park-full counter");
    reg_expect(plane_counter(3, K_WATCHDOG), 32'd0, "plane 3 watchdog counter");

    rw = '{ADDR_TIMEOUT, ADDR_FORCE, ADDR_WATCHDOG, ADDR_HOLDOFF};
    for (int s = 0; s < 4; s++) for (int k = 0; k < 7; k++) rw.push_back(slice_counter(s, k));
    for (int p = 0; p < 4; p++) for (int k = 0; k < 3; k++) rw.push_back(plane_counter(p, k));
    unlisted = '{10'h007, 10'h03f, 10'h047, 10'h05f, 10'h060, 10'h083, 10'h08f, 10'h090, 10'h240, 10'h282};

    // read-only registers ignore writes
    phase = "read-only registers ignore writes";
    reg_wr(ADDR_ID, 32'hffff_ffff);
    reg_wr(ADDR_PARAMS, 32'h0000_0000);
    reg_wr(ADDR_STATUS, 32'h0000_0000);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_PARAMS, params_value(), "PARAMS after a write");
    reg_expect(ADDR_STATUS, 32'h0000_0fff, "PLANE_STATUS after a write");

    // distinct values everywhere, then their complements
    phase = "distinct values everywhere, then their complements";
    for (int pass = 0; pass < 2; pass++) begin
      foreach (rw[i]) reg_wr(rw[i], pattern(rw[i], pass));
      if (pass == 0) foreach (unlisted[i]) reg_wr(unlisted[i], pattern(unlisted[i], pass));
      foreach (rw[i]) reg_expect(rw[i], pattern(rw[i], pass) & field_mask(rw[i]), "read back");
      if (pass == 0) foreach (unlisted[i]) reg_expect(unlisted[i], 32'd0, "unlisted address");
      reg_expect(ADDR_STATUS, {20'd0, ~force_model, 8'hff}, "PLANE_STATUS with PLANE_FORCE set");
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes elsewhere");
    reg_wr(ADDR_FORCE, 0);
    reg_wr(ADDR_TIMEOUT, TIMEOUT_RESET);
    reg_wr(ADDR_HOLDOFF, 30);
    reg_wr(ADDR_WATCHDOG, 0);

    // PLANE_STATUS follows a link
    phase = "PLANE_STATUS follows a link";
    plane_link_up[2] = 1'b0;
    bump_plane(2, K_LINK_DROP);
    cycles(10);
    reg_expect(ADDR_STATUS, 32'h0000_0bbb, "PLANE_STATUS with link 2 down");
    plane_link_up[2] = 1'b1;
    wait_links_ready();
    reg_expect(ADDR_STATUS, 32'h0000_0fff, "PLANE_STATUS with link 2 back");

    // counter writes racing events
    phase = "counter writes racing events";
    for (int i = 0; i < 4; i++) counter_race(plane_counter(i, K_ACCEPTED), i);
    check_credits_full("registers");
    check_counters("registers");
  endtask

  // CORE RESET
  localparam int LATE_STREAM = 100;      // cycles of late cells on every slice ahead of the reset

  task automatic test_reset_core();
    logic [31:0] value;
    logic [11:0] base;
    bit completed;
    int kept_before_reset;
    realtime released;
    reg_wr(ADDR_HOLDOFF, 100);
    reg_wr(ADDR_WATCHDOG, 341);
    reg_wr(ADDR_TIMEOUT, 32'h0000_0a07);
    sync_source(0, 0, num_sources - 4);
    traffic(0, background_high, 800, 4'hf);
    for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, 800);
    cycles(600 + $urandom_range(0, 50));

    // rst_n alone in mid-traffic, with a read waiting on it
    phase = "rst_n alone in mid-traffic, with a read waiting on it";
    #(0.313);
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        #(10.0);
        reg_rd(ADDR_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID read across a core reset returned %08h", value));
      end
    join
    released = $realtime;
    wait_links_ready();
    cycles(100);
    reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, "HOLDOFF after rst_n");
    reg_expect(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after rst_n");
    reg_expect(ADDR_WATCHDOG, WATCHDOG_RESET, "WATCHDOG after rst_n");
    reg_expect(ADDR_FORCE, 0, "PLANE_FORCE after rst_n");

    // a source far from its state before the reset resynchronizes
    phase = "a source far from its state before the reset resynchronizes";
    base = take_seq(0, num_sources - 4) + 3000;
    next_seq[0][num_sources - 4] = base + 2;
    send_seq(2, 0, num_sources - 4, base + 1);
    cycles(30);
    send_seq(2, 0, num_sources - 4, base, NEVER, K_LATE);
    send_seq(3, 0, num_sources - 4, base + 2);
    cycles(400);
    gen_on = 1'b0;
    for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
    wait_quiet();
    check_counters("after rst_n in mid-traffic");

    // a register request in the first register cycle after rst_n ends
    phase = "a register request in the first register cycle after rst_n ends";
    reg_wr(ADDR_TIMEOUT, 32'h0000_0107);
    @(negedge clk);
    #(0.2);
    core_reset_pulse(RESET_MIN_NS);
    reg_access(1'b0, ADDR_TIMEOUT, 0, value, completed, 1'b1);
    if (!completed || value != TIMEOUT_RESET) fail($sformatf("first read after rst_n returned %08h", value));
    wait_links_ready();

    // rst_n in each cycle of a register transfer
    phase = "rst_n in each cycle of a register transfer";
    for (int i = 0; i < 16; i++) begin
      real offset;
      logic [31:0] written;
      offset = (i / 2) * 10.0 + ((i % 2) ? 7.5 : 2.5);
      written = 32'h1000 + i;
      reg_wr(ADDR_HOLDOFF, 32'h77);
      if (i % 2 == 0) begin
        fork
          reg_access(1'b0, ADDR_HOLDOFF, 0, value, completed);
          begin
            @(request_raised);
            #(offset);
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        if (!completed || (value != 32'h77 && value != HOLDOFF_RESET))
          fail($sformatf("HOLDOFF read with rst_n %0.1f ns into the transfer returned %08h", offset, value));
      end else begin
        fork
          reg_access(1'b1, ADDR_WATCHDOG, written, value, completed);
          begin
            @(request_raised);
            #(offset);
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        if (!completed) fail("write across rst_n not completed");
        reg_rd(ADDR_WATCHDOG, value);
        if (value != written && value != WATCHDOG_RESET)
          fail($sformatf("WATCHDOG %08h after a write with rst_n %0.1f ns into the transfer", value, offset));
      end
      wait_links_ready();
    end

    // rst_n swept in 0.2 ns steps across the first reg_clk edge after the core access ends, so that in some
    // step the core acknowledge is sampled just before the reset reaches it, whatever the phase of clk
    phase = "rst_n swept across the return of the core acknowledge";
    kept_before_reset = 0;
    for (int i = 0; i < 16; i++) begin
      real offset;
      offset = 11.5 + 0.2 * i;
      reg_wr(ADDR_HOLDOFF, 32'h77);
      fork
        reg_access(1'b0, ADDR_HOLDOFF, 0, value, completed);
        begin
          @(request_raised);
          #(offset);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      if (!completed || (value != 32'h77 && value != HOLDOFF_RESET))
        fail($sformatf("HOLDOFF read with rst_n %0.1f ns into the transfer returned %08h", offset, value));
      kept_before_reset += (value == 32'h77);
      wait_links_ready();
    end
    $display("rst_n sweep: %0d of 16 reads returned the value before the reset", kept_before_reset);

    // a long reset with a request waiting
    phase = "a long reset with a request waiting";
    fork
      core_reset_pulse(1000.0);
      begin
        #(100.0);
        reg_expect(ADDR_ID, ID_VALUE, "ID read waiting on a long core reset");
        if (ack_time < released) fail("ack before the long reset ended");
      end
    join
    wait_links_ready();

    // Every slice drops a late cell in every cycle while rst_n arrives, so a late-drop pulse meets the
    // first edge of each slice's reset
    phase = "rst_n while every slice drops a late cell in every cycle";
    for (int g = 0; g < 4; g++) sync_source(g, g, num_sources - 4);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 2 * LATE_STREAM; i++)
        send_seq(g, g, num_sources - 4, next_seq[g][num_sources - 4] - 12'd1000, NEVER, K_LATE);
    cycles(LATE_STREAM);
    core_reset_pulse(RESET_MIN_NS);
    wait_links_ready();
    for (int g = 0; g < 4; g++)
      reg_expect(slice_counter(g, K_LATE), 0, $sformatf("slice %0d late counter after rst_n in a stream of late cells", g));

    // test_mode hands rst_n to the logic without the synchronizer, so the links come up two edges sooner
    phase = "rst_n with test_mode high";
    test_mode = 1'b1;
    reset_release = RESET_RELEASE - SYNC_STAGES;
    core_reset_pulse(RESET_MIN_NS);
    wait_links_ready();
    reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, "HOLDOFF after rst_n with test_mode high");
    test_mode = 1'b0;
    reset_release = RESET_RELEASE;

    // traffic after the resets
    phase = "traffic after the resets";
    traffic(0, background_high, 800, 4'hf);
    cycles(800);
    gen_on = 1'b0;
    wait_quiet();
    check_credits_full("core reset");
    check_counters("core reset");
  endtask

  // REGISTER PORT RESET
  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] earlier;
    bit completed;
    int performed;
    reg_wr(ADDR_HOLDOFF, 33);
    reg_wr(ADDR_WATCHDOG, 0);
    traffic(0, background_high, 600, 4'hf);
    for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, 800);
    cycles(200);
    earlier = 0;

    // reg_rst_n in each cycle of a transfer and at several clk phases, then a request in the first cycle after it
    phase = "reg_rst_n in each cycle of a transfer, then a request in the first cycle after it";
    performed = 0;
    for (int i = 0; i < 16; i++) begin
      real start;
      start = $urandom_range(0, 999) / 1000.0;
      for (int step = 0; step < CLK_PHASES; step++)
        for (int write = 0; write < 2; write++) begin
          real offset;
          logic [31:0] written;
          offset = transfer_offset(i, step, start);
          written = 32'h2000 + CLK_PHASES * i + step;
          fork
            if (write) reg_access(1'b1, ADDR_WATCHDOG, written, value, completed);
            else reg_access(1'b0, ADDR_HOLDOFF, 0, value, completed);
            begin
              @(request_raised);
              #(offset);
              reg_reset_pulse(RESET_MIN_NS);
            end
          join
          if (!write && completed && value != 33) fail($sformatf("HOLDOFF read %08h before a register reset", value));
          reg_access(1'b0, ADDR_WATCHDOG, 0, value, completed, 1'b1);
          if (!completed) fail("first request after reg_rst_n not completed");
          if (write) begin
            if (value != written && value != earlier)
              fail($sformatf("WATCHDOG %08h after a write cut %0.3f ns in, expected %08h or %08h", value, offset, written, earlier));
            performed += (value == written);
            earlier = value;
          end else if (value != earlier) begin
            fail($sformatf("WATCHDOG %08h after a register reset %0.3f ns into a read, expected %08h", value, offset, earlier));
          end
          cycles($urandom_range(5, 40));
        end
    end
    $display("reg_rst_n in transfers: %0d of %0d cut writes performed", performed, 16 * CLK_PHASES);

    // register reset while idle keeps the core's registers
    phase = "register reset while idle keeps the core's registers";
    reg_reset_pulse(RESET_MIN_NS);
    reg_access(1'b0, ADDR_HOLDOFF, 0, value, completed, 1'b1);
    if (!completed || value != 33) fail($sformatf("HOLDOFF %08h after reg_rst_n, expected 33", value));
    reg_wr(ADDR_WATCHDOG, 0);
    reg_reset_pulse(500.0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a long register reset");

    gen_on = 1'b0;
    for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
    wait_quiet();
    check_credits_full("register reset");
    check_counters("register reset");
  endtask

  // BOTH RESETS
  task automatic both_resets(real length_ns);
    fork
      core_reset_pulse(length_ns);
      reg_reset_pulse(length_ns);
    join
  endtask

  task automatic check_reset_state(string tag);
    reg_expect(ADDR_TIMEOUT, TIMEOUT_RESET, {tag, ": TIMEOUT"});
    reg_expect(ADDR_FORCE, 0, {tag, ": PLANE_FORCE"});
    reg_expect(ADDR_WATCHDOG, WATCHDOG_RESET, {tag, ": WATCHDOG"});
    reg_expect(ADDR_HOLDOFF, HOLDOFF_RESET, {tag, ": HOLDOFF"});
    reg_expect(ADDR_STATUS, 32'h0000_0fff, {tag, ": PLANE_STATUS"});
    check_counters(tag);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit completed;

    // random state, then both resets at their minimum length
    phase = "random state, then both resets at their minimum length";
    for (int round = 0; round < 3; round++) begin
      mask_strict = 1'b0;
      reg_wr(ADDR_TIMEOUT, {$urandom} & 32'h3f0f);
      reg_wr(ADDR_HOLDOFF, $urandom_range(20, 100));
      reg_wr(ADDR_WATCHDOG, $urandom_range(0, 300));
      reg_wr(ADDR_FORCE, $urandom_range(0, 14));
      traffic(0, background_high, $urandom_range(300, 1000), 4'hf);
      for (int e = 0; e < 4; e++) set_ready(e, READY_RANDOM, $urandom_range(200, 1000));
      for (int i = 0; i < 3; i++) begin
        cycles($urandom_range(50, 200));
        link_drop($urandom_range(0, 3), $urandom_range(1, 30));
      end
      cycles($urandom_range(10, 300));
      #($urandom_range(0, 9999) / 1000.0);
      gen_on = 1'b0;
      if (round == 1) begin
        fork
          core_reset_pulse(RESET_MIN_NS);
          begin
            #(20.0);
            reg_reset_pulse(RESET_MIN_NS);
          end
        join
      end else if (round == 2) begin
        fork
          reg_reset_pulse(RESET_MIN_NS);
          begin
            #(20.0);
            core_reset_pulse(RESET_MIN_NS);
          end
        join
      end else begin
        both_resets(RESET_MIN_NS);
      end
      mask_strict = 1'b1;
      reg_access(1'b0, ADDR_ID, 0, value, completed, 1'b1);
      if (!completed || value != ID_VALUE) fail($sformatf("first read after both resets returned %08h", value));
      wait_links_ready();
      check_reset_state($sformatf("reset round %0d", round));
      traffic(0, background_high, 800, 4'hf);
      cycles(400);
      gen_on = 1'b0;
      for (int e = 0; e < 4; e++) set_ready(e, READY_ALWAYS);
      wait_quiet();
      check_credits_full("after both resets");
    end

    // both resets in each cycle of a register transfer and at several clk phases
    phase = "both resets in each cycle of a register transfer";
    for (int i = 0; i < 16; i++) begin
      real start;
      start = $urandom_range(0, 999) / 1000.0;
      for (int step = 0; step < CLK_PHASES; step++) begin
        real offset;
        offset = transfer_offset(i, step, start);
        fork
          reg_access(1'b1, ADDR_WATCHDOG, 32'h3000 + CLK_PHASES * i + step, value, completed);
          begin
            @(request_raised);
            #(offset);
            both_resets(RESET_MIN_NS);
          end
        join
        reg_access(1'b0, ADDR_WATCHDOG, 0, value, completed, 1'b1);
        if (!completed || value != WATCHDOG_RESET)
          fail($sformatf("WATCHDOG %08h after both resets %0.3f ns into a write", value, offset));
        wait_links_ready();
      end
    end
    traffic(0, background_high, 800, 4'hf);
    cycles(400);
    gen_on = 1'b0;
    wait_quiet();
    check_credits_full("both resets");
    check_counters("both resets");
  endtask

  // LAST FREE SLOTS AND SKIP BOUNDARIES
  localparam int BANK_SIZE = 256;
  localparam int LAST_SLOT_SOURCES = 37;  // seven held cells each and three for the last, one under a bank
  localparam int BOUNDARY_TICKS = 1;
  localparam int BOUNDARY_SETS = 4;       // sources of one set are visited four cycles apart
  localparam int SET_TICKS = 4;           // from one set's successors to the next set's

  function automatic int held_cells(int source, int position);
    return (source < LAST_SLOT_SOURCES - 1 || position <= BANK_SIZE - 1 - 7 * (LAST_SLOT_SOURCES - 1)) ? 1 : 0;
  endfunction

  function automatic logic [255:0] range_cell(int group, int index);
    return make_cell(num_sources + index % (SOURCES - num_sources), group, 12'(index));
  endfunction

  // Writes alternate between the banks while nothing is read, so held cells, each followed by a dropped
  // cell, go to one bank. 255 of them leave one slot free there, and the in-order cell sent next takes it.
  // Its read then has no write to wait for, since the dropped cells arriving behind it go to the other bank.
  task automatic last_slot_round(bit dropped_first);
    logic [11:0] lost [4][LAST_SLOT_SOURCES];
    logic [11:0] probe;
    longint at;
    longint latency;
    int probe_source;
    int count;
    int waited;
    probe_source = num_sources - 1;

    // The same synchronizing cells after each reset give each slice the same bank turn. They come
    // eight cycles apart, so that no read meets a write.
    at = cycle + 2;
    for (int s = 0; s <= LAST_SLOT_SOURCES; s++)
      for (int g = 0; g < 4; g++)
        send_at(at + 8 * s, g, make_cell(s < LAST_SLOT_SOURCES ? s : probe_source, g,
                                         take_seq(g, s < LAST_SLOT_SOURCES ? s : probe_source)));
    wait_quiet();

    for (int g = 0; g < 4; g++) begin
      count = 0;
      for (int s = 0; s < LAST_SLOT_SOURCES; s++) lost[g][s] = take_seq(g, s);
      if (dropped_first) send(g, range_cell(g, count++), NEVER);
      for (int position = 1; position < 8; position++)
        for (int s = 0; s < LAST_SLOT_SOURCES; s++)
          if (held_cells(s, position)) begin
            send_seq(g, g, s, take_seq(g, s));
            send(g, range_cell(g, count++), NEVER);
          end
    end
    wait_sent();
    cycles(100);

    // The dropped cells of one probe leave the VOQs before the next, so that no plane is busy for another port
    for (int g = 0; g < 4; g++) begin
      if (g > 0) cycles(100);
      at = cycle + 2;
      probe = take_seq(g, probe_source);
      send_at(at, (g + 1) % 4, make_cell(probe_source, g, probe));
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 12; i++) send_at(at + 1, p, range_cell(g, 12 * p + i), NEVER);
      waited = 0;
      while (!was_delivered(g, probe_source, probe) && waited < 400) begin
        cycles(1);
        waited++;
      end
      latency = delivered_at(g, probe_source, probe) - accepted_at(g, probe_source, probe);
      if (!was_delivered(g, probe_source, probe))
        fail($sformatf("egress%0d: the cell in the last free slot of a bank was not released", g));
      else if (latency != LATENCY_PLANNED)
        fail($sformatf("egress%0d: the cell in the last free slot of a bank took %0d cycles with cells arriving behind it, planned %0d",
                       g, latency, LATENCY_PLANNED));
      wait_sent();
    end

    for (int g = 0; g < 4; g++)
      for (int s = 0; s < LAST_SLOT_SOURCES; s++) send_seq((g + 2) % 4, g, s, lost[g][s]);
    wait_quiet();
    check_credits_full("last free slot");
    check_counters("last free slot");
  endtask

  // One round of lost cells on every source of every slice. Each set of sources gets its successors in
  // its own ticks, and its members are visited four cycles apart, so no two skips meet. The lost cell
  // comes at the given offset from the release that the measuring round saw.
  task automatic boundary_round(longint start, int offset, bit measure, ref longint release_at [4][SOURCES],
                                output bit kept [4][SOURCES]);
    logic [11:0] lost [4][SOURCES];
    logic [11:0] successor [4][SOURCES];
    longint set_start;
    longint waited;
    for (int s = 0; s < num_sources; s++) begin
      set_start = start + longint'((s % BOUNDARY_SETS) * SET_TICKS * tick_cycles);
      for (int g = 0; g < 4; g++) begin
        lost[g][s] = take_seq(g, s);
        successor[g][s] = take_seq(g, s);
        send_at(set_start, g, make_cell(s, g, successor[g][s]));
        if (!measure) send_at(set_start + release_at[g][s] + offset, g, make_cell(s, g, lost[g][s]), MAYBE);
      end
    end
    wait_quiet((BOUNDARY_SETS * SET_TICKS + BOUNDARY_TICKS + 4) * tick_cycles + 400);
    cycles(100);
    for (int s = 0; s < num_sources; s++) begin
      set_start = start + longint'((s % BOUNDARY_SETS) * SET_TICKS * tick_cycles);
      for (int g = 0; g < 4; g++) begin
        kept[g][s] = was_delivered(g, s, lost[g][s]);
        if (measure) begin
          release_at[g][s] = delivered_at(g, s, successor[g][s]) - set_start;
          waited = delivered_at(g, s, successor[g][s]) - accepted_at(g, s, successor[g][s]);
          check_skip_time($sformatf("egress%0d source %0d", g, s), waited, BOUNDARY_TICKS);
        end
        if (!kept[g][s]) begin
          bump_slice(g, K_SKIP);
          bump_slice(g, K_SKIPPED);
          if (!measure) bump_slice(g, K_LATE);
        end
      end
    end
  endtask

  task automatic test_boundaries();
    longint release_at [4][SOURCES];
    bit kept [4][SOURCES];
    longint start;
    longint repeat_period;
    int low;
    int high;
    int offset;
    int count_kept;
    int total;
    bit low_seen;
    bit high_seen;
    bit reference;

    // the last free slot of each bank
    phase = "the last free slot of one bank";
    reg_wr(ADDR_WATCHDOG, 0);
    last_slot_round(1'b0);
    phase = "the last free slot of the other bank";
    core_reset_pulse(RESET_MIN_NS);
    wait_links_ready();
    reg_wr(ADDR_WATCHDOG, 0);
    last_slot_round(1'b1);

    // Arrival against skip on every source. The rounds start in the same phase of the tick and of the
    // visit, and a bisection finds the last offset from the measured release at which the lost cell is
    // still kept. At every offset tried, every source of every slice must have the same outcome.
    phase = "arrival against skip on every source";
    reg_wr(ADDR_TIMEOUT, (BOUNDARY_TICKS << 8) | 2);
    for (int s = 0; s < num_sources; s++)
      for (int g = 0; g < 4; g++) if (!synced[g][s]) send_seq(g, g, s, take_seq(g, s));
    wait_quiet();
    repeat_period = longint'(tick_cycles) * num_sources / greatest_divisor(tick_cycles, num_sources);
    wait (cycle % tick_cycles == 0);
    cycles(1);
    start = cycle;
    boundary_round(start, 0, 1'b1, release_at, kept);
    low = -24;
    high = 8;
    low_seen = 1'b0;
    high_seen = 1'b0;
    total = 4 * num_sources;
    while (high - low > 1 || !low_seen || !high_seen) begin
      if (high - low > 1) offset = low + (high - low) / 2;
      else if (!low_seen) offset = low;
      else offset = high;
      start = start + repeat_period * ((cycle - start) / repeat_period + 2);
      boundary_round(start, offset, 1'b0, release_at, kept);
      count_kept = 0;
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < num_sources; s++) count_kept += kept[g][s];
      reference = count_kept * 2 > total;
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < num_sources; s++)
          if (kept[g][s] != reference)
            fail($sformatf("egress%0d source %0d: lost cell %0d cycles from the measured release %s, where %0d of %0d sources %s it",
                           g, s, offset, kept[g][s] ? "kept" : "dropped as late", reference ? count_kept : total - count_kept,
                           total, reference ? "kept" : "dropped"));
      if ((offset == low && !reference) || (offset == high && reference)) begin
        fail($sformatf("set-up: lost cells %0d cycles from the measured release did not fall on the expected side of the skip", offset));
        break;
      end
      if (reference) begin
        low = offset;
        low_seen = 1'b1;
      end else begin
        high = offset;
        high_seen = 1'b1;
      end
    end
    $display("arrival against skip on every source: lost cells kept up to %0d cycles from the measured release, late from %0d",
             low, high);

    // A lost cell that was neither released nor dropped would show when its window position comes round again
    phase = "in-order cells after the skip rounds";
    for (int k = 0; k < 9; k++)
      for (int s = 0; s < num_sources; s++)
        for (int g = 0; g < 4; g++) send_seq(g, g, s, take_seq(g, s));
    wait_quiet(3000);
    check_credits_full("skip boundaries");
    check_counters("skip boundaries");

    // stale flags of held ticks
    stale_every_position();
    young_across_half();
    blocked_across_half();
    check_counters("stale flags of held ticks");

    parked_at_half_start();
    check_counters("parked cells stored at the start of a half of the tick range");
  endtask

  // RUN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clear_expectations();
    for (int p = 0; p < 4; p++) begin
      accepted_total[p] = 0;
      accepted_group[p] = 0;
      delivered_total[p] = 0;
      ready_prev[p] = 1'b0;
    end
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "plane_fail": test_plane_fail();
      "timeout": test_timeout();
      "skew": test_skew();
      "egress_pause": test_egress_pause();
      "drops": test_drops();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "boundaries": test_boundaries();
      "link_blip": test_link_blip();
      "link_blip_traffic": test_link_blip_traffic();
      "timeout_oldest": test_timeout_oldest();
      "timeout_position": test_timeout_position();
      "timeout_release": test_timeout_release();
      "timeout_wrap": test_timeout_wrap();
      "timeout_stale": test_timeout_stale();
      "timeout_half": test_timeout_half();
      "timeout_blocked": test_timeout_blocked();
      "timeout_sweep": test_timeout_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d cycles, cells accepted %0d, delivered %0d, longest latency %0d",
             test_name, cycle, accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3],
             total_delivered(), latency_seen_max);
    if (ack_in_reset_latest >= 0.0)
      $display("reg_ack rose at most %0.3f ns into a core reset, bound %0.3f ns", ack_in_reset_latest, ack_in_reset_limit());
    if (rise_offset[1] >= 0) $display("plane ready rises at HOLDOFF+%0d after rst_n", rise_offset[1]);
    if (rise_offset[0] >= 0) $display("plane ready falls %0d cycles after link_up and rises at HOLDOFF+%0d after it", fall_lag[0], rise_offset[0]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
