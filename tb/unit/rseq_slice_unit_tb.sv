// Directed unit testbench of the resequencing slice.
`timescale 1ns/1ps

module rseq_slice_unit_tb;

  localparam int NUM_SOURCES = 64;
  localparam real HALF_PERIOD = 0.444;

  logic         clk;
  logic         rst_n;
  logic         xbar_valid;
  logic [255:0] xbar_cell;
  logic         xbar_credit;
  logic         egress_valid;
  logic [255:0] egress_cell;
  logic         egress_credit;
  logic [3:0]   cfg_tick_shift;
  logic [5:0]   cfg_timeout;
  logic         stat_release;
  logic         stat_drop_duplicate;
  logic         stat_drop_late;
  logic         stat_drop_range;
  logic         stat_skip;
  logic [11:0]  stat_skip_count;
  logic         stat_park_full;
  logic [7:0]   scan_out;

  rseq_slice #(
    .NUM_SOURCES (NUM_SOURCES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .xbar_valid          (xbar_valid),
    .xbar_cell           (xbar_cell),
    .xbar_credit         (xbar_credit),
    .egress_valid        (egress_valid),
    .egress_cell         (egress_cell),
    .egress_credit       (egress_credit),
    .cfg_tick_shift      (cfg_tick_shift),
    .cfg_timeout         (cfg_timeout),
    .stat_release        (stat_release),
    .stat_drop_duplicate (stat_drop_duplicate),
    .stat_drop_late      (stat_drop_late),
    .stat_drop_range     (stat_drop_range),
    .stat_skip           (stat_skip),
    .stat_skip_count     (stat_skip_count),
    .stat_park_full      (stat_park_full),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // SCOREBOARD STATE
  int unsigned cycle;
  int          errors;
  logic [255:0] sent [int];          // key = source * 4096 + seq, first copy checked wins
  int          last_seq [NUM_SOURCES];
  bit          has_last [NUM_SOURCES];
  int          releases;
  int          duplicates;
  int          lates;
  int          ranges;
  int          skips;
  int          skipped;
  int          park_full_cycles;
  int          cancels;            // skips dropped by U for a store or park of their source
  int unsigned last_activity;

  // SEND QUEUE
  logic [255:0] send_queue [$];
  int          send_gap [$];
  int          credits;
  int          gap_left;

  // EGRESS MODEL
  int          credit_delay;
  bit          egress_hold;
  int unsigned credit_due [$];

  function automatic logic [255:0] make_cell(input int source, input int seq, input int tag);
    logic [255:0] packet;
    packet = '0;
    packet[255:249] = 7'(source);
    packet[248:237] = 12'(seq);
    packet[236:233] = 4'(tag % 16);
    packet[232:0] = {tag, 32'(source * 7919 + seq), 169'(tag) * 169'd1000003};
    return packet;
  endfunction

  task automatic send(input int source, input int seq, input int gap = 0);
    logic [255:0] packet;
    packet = make_cell(source, seq, (source << 12) + seq);
    send_queue.push_back(packet);
    send_gap.push_back(gap);
  endtask

  // DRIVER, MONITOR AND EGRESS
  always @(negedge clk) begin
    int key;
    int source;
    int seq;
    int step;
    cycle <= cycle + 1;

    // Input credits
    if (!rst_n) begin
      credits = 0;
      gap_left = 0;
    end else if (xbar_credit) begin
      credits = credits + 1;
    end

    // Sender
    xbar_valid <= 1'b0;
    if (rst_n && (send_queue.size() != 0) && (credits != 0)) begin
      if (gap_left == 0 && send_gap[0] != 0) begin
        gap_left = send_gap[0];
        send_gap[0] = 0;
      end
      if (gap_left != 0) begin
        gap_left = gap_left - 1;
      end else begin
        xbar_cell <= send_queue[0];
        xbar_valid <= 1'b1;
        key = int'(send_queue[0][255:249]) * 4096 + int'(send_queue[0][248:237]);
        if (!sent.exists(key)) begin
          sent[key] = send_queue[0];
        end
        void'(send_queue.pop_front());
        void'(send_gap.pop_front());
        credits = credits - 1;
        last_activity = cycle;
      end
    end

    // Output check
    if (rst_n && egress_valid) begin
      source = int'(egress_cell[255:249]);
      seq = int'(egress_cell[248:237]);
      key = source * 4096 + seq;
      last_activity = cycle;
      if (!sent.exists(key)) begin
        $display("ERROR cycle %0d: released cell source %0d seq %0d was never sent", cycle, source, seq);
        errors++;
      end else if (sent[key] !== egress_cell) begin
        $display("ERROR cycle %0d: payload of source %0d seq %0d differs", cycle, source, seq);
        errors++;
      end
      if (source < NUM_SOURCES) begin
        if (has_last[source]) begin
          step = (seq - last_seq[source]) & 4095;
          if (step == 0 || step >= 2048) begin
            $display("ERROR cycle %0d: source %0d released seq %0d after %0d", cycle, source, seq, last_seq[source]);
            errors++;
          end
        end
        has_last[source] = 1'b1;
        last_seq[source] = seq;
      end
      credit_due.push_back(cycle + credit_delay);
    end

    // Egress credits, one a cycle
    egress_credit <= 1'b0;
    if (rst_n && !egress_hold && (credit_due.size() != 0) && (credit_due[0] <= cycle)) begin
      egress_credit <= 1'b1;
      void'(credit_due.pop_front());
    end

    // Statistics
    if (rst_n) begin
      releases += int'(stat_release);
      duplicates += int'(stat_drop_duplicate);
      lates += int'(stat_drop_late);
      ranges += int'(stat_drop_range);
      skips += int'(stat_skip);
      skipped += stat_skip ? int'(stat_skip_count) : 0;
      park_full_cycles += int'(stat_park_full);
      cancels += int'(dut.u_release.update_cancel);
    end
  end

  // TEST CONTROL
  task automatic reset_slice(input int tick_shift, input int timeout);
    rst_n = 1'b0;
    cfg_tick_shift = 4'(tick_shift);
    cfg_timeout = 6'(timeout);
    send_queue.delete();
    send_gap.delete();
    credit_due.delete();
    sent.delete();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      has_last[s] = 1'b0;
    end
    releases = 0;
    duplicates = 0;
    lates = 0;
    ranges = 0;
    skips = 0;
    skipped = 0;
    park_full_cycles = 0;
    cancels = 0;
    egress_hold = 1'b0;
    credit_delay = 1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_idle(input int quiet);
    int unsigned start;
    start = cycle;
    while ((send_queue.size() != 0) || (cycle - last_activity < quiet)) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        $display("ERROR: test did not finish");
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_counts(input string name, input int release_count, input int duplicate_count,
                               input int late_count, input int range_count, input int skip_count,
                               input int skipped_count);
    if (releases != release_count || duplicates != duplicate_count || lates != late_count
        || ranges != range_count || skips != skip_count || skipped != skipped_count) begin
      $display("ERROR %s: released %0d dup %0d late %0d range %0d skips %0d skipped %0d, expected %0d %0d %0d %0d %0d %0d",
               name, releases, duplicates, lates, ranges, skips, skipped,
               release_count, duplicate_count, late_count, range_count, skip_count, skipped_count);
      errors++;
    end else begin
      $display("PASS %s: released %0d dup %0d late %0d range %0d skips %0d skipped %0d park-full cycles %0d",
               name, releases, duplicates, lates, ranges, skips, skipped, park_full_cycles);
    end
  endtask

  // TESTS
  task automatic test_in_order();
    int unsigned start;
    reset_slice(0, 20);
    credit_delay = 2;
    start = cycle;
    for (int n = 0; n < 40; n++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, 100 + n);
      end
    end
    wait_idle(300);
    expect_counts("in_order", 320, 0, 0, 0, 0, 0);
    // Sustained rate with the top's seven-cycle egress credit loop
    $display("INFO in_order: 320 cells in %0d cycles", last_activity - start);
    if (last_activity - start > 360) begin
      $display("ERROR in_order: below one cell a cycle");
      errors++;
    end
  endtask

  task automatic test_shuffled();
    int order [8];
    int pick;
    int swap;
    int next [16];
    logic [255:0] lists [16][$];
    reset_slice(0, 30);
    credit_delay = 3;
    // Each source's cells are shuffled within blocks of eight, keeping its first cell first
    for (int s = 0; s < 16; s++) begin
      for (int block = 0; block < 8; block++) begin
        for (int k = 0; k < 8; k++) begin
          order[k] = block * 8 + k;
        end
        for (int k = 7; k > 0; k--) begin
          pick = (block == 0) ? 1 + ($urandom % k) : $urandom % (k + 1);
          swap = order[k];
          order[k] = order[pick];
          order[pick] = swap;
        end
        for (int k = 0; k < 8; k++) begin
          lists[s].push_back(256'(order[k]));
        end
      end
      next[s] = 0;
    end
    for (int n = 0; n < 16 * 64; n++) begin
      do begin
        pick = $urandom % 16;
      end while (lists[pick].size() == 0);
      send(40 + pick, 2000 + int'(lists[pick][0]), ($urandom % 8 == 0) ? 2 : 0);
      void'(lists[pick].pop_front());
    end
    wait_idle(400);
    expect_counts("shuffled", 1024, 0, 0, 0, 0, 0);
  endtask

  task automatic test_skip();
    reset_slice(0, 2);
    send(5, 0);
    send(5, 2);
    send(5, 3);
    send(5, 4);
    wait_idle(600);
    expect_counts("skip", 4, 0, 0, 0, 1, 1);
  endtask

  task automatic test_park();
    reset_slice(0, 20);
    send(6, 0);
    send(6, 10);
    send(6, 11);
    for (int q = 1; q < 10; q++) begin
      send(6, q);
    end
    wait_idle(300);
    expect_counts("park", 12, 0, 0, 0, 0, 0);
  endtask

  task automatic test_drops();
    reset_slice(0, 20);
    send(7, 0);
    send(7, 2);
    send(7, 2);
    send(7, 1, 10);
    send(7, 1, 30);
    send(100, 5);
    send(64, 5);
    send(7, 3);
    wait_idle(300);
    expect_counts("drops", 4, 1, 1, 2, 0, 0);
  endtask

  // Expected waits at 0 while 1 to 7 are stored, 8 to 15 parked and later cells stall the check
  task automatic test_full_park_store();
    reset_slice(0, 2);
    send(9, 4095);
    for (int q = 1; q <= 40; q++) begin
      send(9, q, (q == 1) ? 20 : 0);
    end
    wait_idle(1500);
    expect_counts("full_park_store", 41, 0, 0, 0, 1, 1);
  endtask

  // A lost range of eight leaves only parked cells behind expected
  task automatic test_gap_of_eight();
    reset_slice(0, 2);
    send(10, 4095);
    for (int q = 8; q <= 40; q++) begin
      send(10, q, (q == 8) ? 20 : 0);
    end
    wait_idle(1500);
    expect_counts("gap_of_eight", 34, 0, 0, 0, 1, 8);
  endtask

  // Cell 8 arrives at every distance from the release of cell 0 that frees its position
  task automatic test_position_reuse();
    reset_slice(0, 20);
    for (int k = 0; k < 14; k++) begin
      send(20 + k, 4095);
      for (int q = 1; q <= 7; q++) begin
        send(20 + k, q, (q == 1) ? 10 : 0);
      end
      send(20 + k, 0, 10);
      send(20 + k, 8, k);
      wait_idle(100);
    end
    expect_counts("position_reuse", 14 * 10, 0, 0, 0, 0, 0);
  endtask

  // A single active source with its next cell missing is picked once
  task automatic test_single_pick();
    reset_slice(0, 20);
    send(40, 0);
    send(40, 1, 60);
    send(40, 2, 3);
    send(40, 4, 0);
    send(40, 3, 1);
    send(40, 5, 0);
    wait_idle(300);
    expect_counts("single_pick", 6, 0, 0, 0, 0, 0);
  endtask

  // Egress held shut with a gap waiting upstream: nothing ages while the top holds no credit
  task automatic test_egress_pause();
    reset_slice(0, 10);
    egress_hold = 1'b1;
    for (int n = 0; n < 56; n++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, n);
      end
    end
    send(8, 0);
    send(8, 2);
    send(8, 3);
    for (int n = 56; n < 80; n++) begin
      for (int s = 0; s < 8; s++) begin
        send(s, n);
      end
    end
    send(8, 1);
    repeat (3000) @(negedge clk);
    egress_hold = 1'b0;
    wait_idle(400);
    expect_counts("egress_pause", 644, 0, 0, 0, 0, 0);
  endtask

  // The missing cell arrives at every distance from the skip that gives up on it
  task automatic test_skip_race();
    reset_slice(0, 1);
    for (int k = 0; k < 60; k++) begin
      send(k, 0);
      send(k, 2);
      send(k, 1, 60 + 3 * k);
      wait_idle(300);
    end
    if (releases + lates != 60 * 3 || skips != lates || skipped != skips || duplicates != 0 || skips == 0 || lates == 60) begin
      $display("ERROR skip_race: released %0d late %0d skips %0d skipped %0d", releases, lates, skips, skipped);
      errors++;
    end else begin
      $display("PASS skip_race: released %0d late %0d skips %0d skipped %0d", releases, lates, skips, skipped);
    end
  endtask

  // With a timeout of 0 ticks, a skip to the nearest parked cell flags the cells behind it, which
  // are parked in reverse order so that the new expected cell is rechecked last. No skip may pass it.
  task automatic test_parked_expected();
    int lost;
    lost = 0;
    for (int k = 0; k < 64; k++) begin
      reset_slice(0, 0);
      send(3, 4095);
      for (int q = 14; q >= 8; q--) begin
        send(3, q, (q == 14) ? 10 + k : 0);
      end
      wait_idle(800);
      if (releases != 8 || skips != 1 || skipped != 8 || lates != 0) begin
        $display("ERROR parked_expected k=%0d: released %0d late %0d skips %0d skipped %0d", k, releases, lates, skips, skipped);
        lost++;
      end
    end
    if (lost != 0) begin
      errors++;
    end else begin
      $display("PASS parked_expected: 64 starting phases, each with one skip of 8 and no late drop");
    end
  endtask

  // The missing cell arrives one cycle later in each phase, so that in one phase its store lands
  // on the edge that takes the skip into U. U must then drop the skip and release the cell.
  task automatic test_skip_cancel();
    int bad;
    int cancel_phases;
    int skip_phases;
    bad = 0;
    cancel_phases = 0;
    skip_phases = 0;
    for (int k = 0; k < 200; k++) begin
      reset_slice(0, 1);
      send(6, 0);
      send(6, 2);
      send(6, 1, 100 + k);
      wait_idle(300);
      if (releases + lates != 3 || skips != lates || skipped != skips || duplicates != 0
          || (cancels != 0 && (releases != 3 || skips != 0))) begin
        $display("ERROR skip_cancel k=%0d: released %0d late %0d skips %0d cancels %0d", k, releases, lates, skips, cancels);
        bad++;
      end
      cancel_phases += (cancels != 0) ? 1 : 0;
      skip_phases += (skips != 0) ? 1 : 0;
    end
    if (bad != 0 || cancel_phases == 0 || skip_phases == 0 || skip_phases == 200) begin
      $display("ERROR skip_cancel: %0d failing phases, %0d with a cancel, %0d with a skip", bad, cancel_phases, skip_phases);
      errors++;
    end else begin
      $display("PASS skip_cancel: 200 phases, %0d with a cancel, %0d with a skip", cancel_phases, skip_phases);
    end
  endtask

  string test_name;

  initial begin
    errors = 0;
    cycle = 0;
    last_activity = 0;
    rst_n = 1'b0;
    xbar_valid = 1'b0;
    xbar_cell = '0;
    egress_credit = 1'b0;
    cfg_tick_shift = '0;
    cfg_timeout = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (test_name == "all" || test_name == "in_order") begin
      test_in_order();
    end
    if (test_name == "all" || test_name == "shuffled") begin
      test_shuffled();
    end
    if (test_name == "all" || test_name == "skip") begin
      test_skip();
    end
    if (test_name == "all" || test_name == "park") begin
      test_park();
    end
    if (test_name == "all" || test_name == "drops") begin
      test_drops();
    end
    if (test_name == "all" || test_name == "full_park_store") begin
      test_full_park_store();
    end
    if (test_name == "all" || test_name == "gap_of_eight") begin
      test_gap_of_eight();
    end
    if (test_name == "all" || test_name == "position_reuse") begin
      test_position_reuse();
    end
    if (test_name == "all" || test_name == "single_pick") begin
      test_single_pick();
    end
    if (test_name == "all" || test_name == "egress_pause") begin
      test_egress_pause();
    end
    if (test_name == "all" || test_name == "skip_race") begin
      test_skip_race();
    end
    if (test_name == "all" || test_name == "parked_expected") begin
      test_parked_expected();
    end
    if (test_name == "all" || test_name == "skip_cancel") begin
      test_skip_cancel();
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
