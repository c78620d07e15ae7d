// Directed unit bench of the top level: register port, plane credits, link drops, watchdog and egress.
`timescale 1ns/1ps

module rseq_top_unit_tb;

  localparam int PLANES = 4;
  localparam int PORTS = 4;
  localparam int SOURCES_PER_PLANE = 2;
  localparam real CLOCK_PERIOD = 0.888;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int HOLDOFF_TEST = 10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLOCK_PERIOD / 2.0) clk = !clk;
  always #(REGISTER_PERIOD / 2.0) reg_clk = !reg_clk;

  // DUT PORTS
  logic [PLANES-1:0]              plane_valid;
  logic [PLANES-1:0][255:0]       plane_cell;
  logic [PLANES-1:0]              plane_link_up;
  logic [PLANES-1:0]              plane_ready;
  logic [PLANES-1:0]              plane_credit_valid;
  logic [PLANES-1:0][1:0]         plane_credit_voq;
  logic [PLANES-1:0]              plane_spray_mask;
  logic [PORTS-1:0]               egress_valid;
  logic [PORTS-1:0][255:0]        egress_cell;
  logic [PORTS-1:0]               egress_ready;
  logic                           reg_req;
  logic                           reg_write;
  logic [9:0]                     reg_addr;
  logic [31:0]                    reg_wdata;
  logic                           reg_ack;
  logic [31:0]                    reg_rdata;
  logic [47:0]                    scan_out;

  rseq_top dut (
    .plane0_valid         (plane_valid[0]),
    .plane0_cell          (plane_cell[0]),
    .plane0_link_up       (plane_link_up[0]),
    .plane0_ready         (plane_ready[0]),
    .plane0_credit_valid  (plane_credit_valid[0]),
    .plane0_credit_voq    (plane_credit_voq[0]),
    .plane1_valid         (plane_valid[1]),
    .plane1_cell          (plane_cell[1]),
    .plane1_link_up       (plane_link_up[1]),
    .plane1_ready         (plane_ready[1]),
    .plane1_credit_valid  (plane_credit_valid[1]),
    .plane1_credit_voq    (plane_credit_voq[1]),
    .plane2_valid         (plane_valid[2]),
    .plane2_cell          (plane_cell[2]),
    .plane2_link_up       (plane_link_up[2]),
    .plane2_ready         (plane_ready[2]),
    .plane2_credit_valid  (plane_credit_valid[2]),
    .plane2_credit_voq    (plane_credit_voq[2]),
    .plane3_valid         (plane_valid[3]),
    .plane3_cell          (plane_cell[3]),
    .plane3_link_up       (plane_link_up[3]),
    .plane3_ready         (plane_ready[3]),
    .plane3_credit_valid  (plane_credit_valid[3]),
    .plane3_credit_voq    (plane_credit_voq[3]),
    .plane_spray_mask     (plane_spray_mask),
    .egress0_valid        (egress_valid[0]),
    .egress0_cell         (egress_cell[0]),
    .egress0_ready        (egress_ready[0]),
    .egress1_valid        (egress_valid[1]),
    .egress1_cell         (egress_cell[1]),
    .egress1_ready        (egress_ready[1]),
    .egress2_valid        (egress_valid[2]),
    .egress2_cell         (egress_cell[2]),
    .egress2_ready        (egress_ready[2]),
    .egress3_valid        (egress_valid[3]),
    .egress3_cell         (egress_cell[3]),
    .egress3_ready        (egress_ready[3]),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (48'd0),
    .scan_out             (scan_out)
  );

  // CHECKING
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // SENDERS
  // Plane p carries sources p and p+4, so each source keeps its order without resequencing.
  int          credits [PLANES][PORTS];
  int          credits_after_ready [PLANES][PORTS];
  logic [PLANES-1:0] traffic_on = '0;
  int          send_percent = 60;
  logic [11:0] next_seq [8][PORTS];
  int          tag_port [int];
  int          next_tag = 1;
  int          sent = 0;
  int          received = 0;
  int          received_on [PORTS] = '{default: 0};
  int          sent_on [PLANES] = '{default: 0};
  int          release_base;
  int          accepted_base;
  logic [PLANES-1:0] ready_seen;

  initial begin
    plane_valid = '0;
    plane_cell = '0;
    plane_link_up = '1;
    foreach (next_seq[source, port]) next_seq[source][port] = 12'(source * 100 + port * 7);
    foreach (credits[plane, port]) credits[plane][port] = 0;
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_sender
    always @(posedge clk) begin
      int port;
      int source;
      logic [255:0] new_cell;

      // Credits returned in the cycle that just ended
      if (!plane_ready[plane]) begin
        for (int group = 0; group < PORTS; group++) credits[plane][group] = 0;
        if (plane_credit_valid[plane]) fail($sformatf("plane %0d credit while not ready", plane));
      end else if (plane_credit_valid[plane]) begin
        credits[plane][plane_credit_voq[plane]]++;
        if (credits[plane][plane_credit_voq[plane]] > 16) fail($sformatf("plane %0d holds over 16 credits", plane));
      end

      // A cell transferred while link_up is low is discarded by the top, so its sequence number is sent again
      if (plane_valid[plane] && plane_ready[plane] && !plane_link_up[plane]) begin
        tag_port.delete(int'(plane_cell[plane][31:0]));
        next_seq[plane_cell[plane][255:249]][plane_cell[plane][236:235]] = plane_cell[plane][248:237];
        sent--;
        sent_on[plane]--;
      end

      plane_valid[plane] <= 1'b0;
      if (traffic_on[plane] && plane_link_up[plane] && plane_ready[plane] && ($urandom_range(99) < send_percent)) begin
        port = $urandom_range(PORTS - 1);
        source = plane + 4 * $urandom_range(SOURCES_PER_PLANE - 1);
        if (credits[plane][port] > 0) begin
          credits[plane][port]--;
          new_cell = '0;
          new_cell[255:249] = 7'(source);
          new_cell[248:237] = next_seq[source][port];
          new_cell[236:233] = {2'(port), 2'(plane)};
          new_cell[31:0] = 32'(next_tag);
          new_cell[63:32] = 32'hc0de_0000 | 32'(plane);
          tag_port[next_tag] = port;
          next_tag++;
          sent++;
          sent_on[plane]++;
          next_seq[source][port] = next_seq[source][port] + 12'd1;
          plane_valid[plane] <= 1'b1;
          plane_cell[plane] <= new_cell;
        end
      end
    end
  end

  // EGRESS RECEIVERS
  int          ready_percent = 100;
  logic [11:0] expected_seq [8][PORTS];
  bit          seq_free [8][PORTS];
  logic [PORTS-1:0] waiting = '0;
  logic [PORTS-1:0][255:0] waiting_cell;

  initial begin
    egress_ready = '1;
    foreach (expected_seq[source, port]) expected_seq[source][port] = 12'(source * 100 + port * 7);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_receiver
    always @(posedge clk) begin
      int tag;
      int source;
      if (rst_n) begin
        if (waiting[port] && (!egress_valid[port] || egress_cell[port] != waiting_cell[port])) begin
          fail($sformatf("egress %0d changed while waiting", port));
        end
        if (egress_valid[port] && egress_ready[port]) begin
          tag = int'(egress_cell[port][31:0]);
          source = int'(egress_cell[port][255:249]);
          if (!tag_port.exists(tag)) begin
            fail($sformatf("egress %0d unknown cell %0d", port, tag));
          end else begin
            if (tag_port[tag] != port) fail($sformatf("cell %0d on egress %0d", tag, port));
            tag_port.delete(tag);
          end
          if (!seq_free[source][port] && egress_cell[port][248:237] != expected_seq[source][port]) begin
            fail($sformatf("egress %0d source %0d seq %0d expected %0d", port, source,
                           egress_cell[port][248:237], expected_seq[source][port]));
          end
          expected_seq[source][port] = egress_cell[port][248:237] + 12'd1;
          seq_free[source][port] = 1'b0;
          received++;
          received_on[port]++;
        end
        waiting[port] <= egress_valid[port] && !egress_ready[port];
        waiting_cell[port] <= egress_cell[port];
      end else begin
        waiting[port] <= 1'b0;
      end
      egress_ready[port] <= $urandom_range(99) < ready_percent;
    end
  end

  // REGISTER PORT HOST
  task automatic register_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_value);
    int wait_cycles;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 100);
    if (!reg_ack) fail($sformatf("no acknowledge for address %h", address));
    read_value = reg_rdata;
    if (write && reg_rdata != 0) fail("read data not 0 for a write");
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (reg_ack && reg_rdata != read_value) fail("read data changed while acknowledged");
    end while (reg_ack && wait_cycles < 100);
    if (reg_ack) fail("acknowledge did not fall");
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("register %h read %h expected %h", address, value, expected));
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int count;
    count = 0;
    while ((tag_port.size() != 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (tag_port.size() != 0) fail($sformatf("%0d cells not delivered", tag_port.size()));
  endtask

  task automatic expect_full_credits();
    clocks(200);
    foreach (credits[plane, port]) begin
      if (credits[plane][port] != 16) fail($sformatf("plane %0d group %0d holds %0d credits", plane, port, credits[plane][port]));
    end
  endtask

  // SEQUENCE
  logic [31:0] value;
  longint mark;
  int removals;
  int ready_delay = 0;
  logic ready_measured = 1'b0;
  logic link_up_sampled = 1'b1;

  // Cycles from the first cycle with plane1_link_up high to the first with plane1_ready high
  always @(posedge clk) begin
    link_up_sampled <= plane_link_up[1];
    if (plane_link_up[1] && !link_up_sampled) begin
      ready_delay <= 0;
      ready_measured <= 1'b0;
    end else if (plane_link_up[1] && !ready_measured) begin
      ready_delay <= ready_delay + 1;
      ready_measured <= plane_ready[1];
    end
  end

  task automatic test_sequence();
    // CREDITS AFTER RESET
    // Ready waits for the reset pipeline and the default hold-off of 64 cycles.
    mark = cycle;
    while (plane_ready != '1 && cycle < mark + 200) @(posedge clk);
    if (plane_ready != '1) fail("planes not ready after reset");
    if (cycle - mark < 64) fail($sformatf("ready after %0d cycles, before the hold-off", cycle - mark));
    $display("reset credits: ready %0d cycles after the reset ended", cycle - mark);
    expect_full_credits();

    // REGISTERS
    register_expect(10'h000, 32'h5253_0001);
    register_expect(10'h001, 32'h0000_4400 | 32'(rseq_slice_pkg::TRACKED_SOURCES));
    register_expect(10'h002, 32'h0000_2008);
    register_expect(10'h004, 32'd256);
    register_expect(10'h005, 32'd64);
    register_expect(10'h006, 32'h0000_0fff);
    register_write(10'h002, 32'hffff_ffff);
    register_expect(10'h002, 32'h0000_3f0f);
    register_write(10'h002, 32'h0000_2008);
    register_write(10'h3ff, 32'h1234_5678);
    register_expect(10'h3ff, 32'd0);
    register_write(10'h000, 32'h1234_5678);
    register_expect(10'h000, 32'h5253_0001);
    register_write(10'h047, 32'h1234_5678);
    register_expect(10'h047, 32'd0);
    register_write(10'h05e, 32'd1000);
    register_expect(10'h05e, 32'd1000);
    register_write(10'h05e, 32'd0);
    register_write(10'h005, HOLDOFF_TEST);
    register_expect(10'h005, HOLDOFF_TEST);
    $display("registers: done");

    // TRAFFIC WITH EGRESS BACK-PRESSURE
    // Counters start near a carry out of their lower half and near the 32-bit wrap.
    register_write(10'h040, 32'h0001_fff0);
    register_write(10'h080, 32'hffff_fff8);
    release_base = received_on[0];
    accepted_base = sent_on[0];
    ready_percent = 40;
    traffic_on = '1;
    clocks(1500);
    traffic_on = '0;
    ready_percent = 100;
    wait_drained(2000);
    expect_full_credits();
    register_expect(10'h040, 32'h0001_fff0 + 32'(received_on[0] - release_base));
    register_expect(10'h080, 32'hffff_fff8 + 32'(sent_on[0] - accepted_base));
    $display("traffic: %0d cells sent, %0d received", sent, received);

    // LINK DROP WITH QUEUED CELLS
    ready_percent = 10;
    traffic_on = '1;
    clocks(300);
    @(posedge clk);
    plane_link_up[1] <= 1'b0;
    clocks(2);
    @(posedge clk);
    if (plane_ready[1]) fail("plane 1 ready two cycles after the link dropped");
    clocks(20);
    mark = cycle;
    @(negedge clk);
    plane_link_up[1] = 1'b1;
    clocks(2);
    while (!ready_measured && cycle < mark + 100) @(posedge clk);
    $display("link drop: ready %0d cycles after link_up", ready_delay);
    if (ready_delay != HOLDOFF_TEST) fail($sformatf("ready %0d cycles after link_up, hold-off %0d", ready_delay, HOLDOFF_TEST));
    clocks(300);
    traffic_on = '0;
    ready_percent = 100;
    wait_drained(3000);
    expect_full_credits();
    register_expect(10'h085, 32'd1);
    $display("link drop: %0d cells sent, %0d received, credits complete", sent, received);

    // WATCHDOG
    register_write(10'h004, 32'd20);
    register_write(10'h005, 32'd400);
    traffic_on = 4'b0111;
    mark = cycle;
    while (plane_spray_mask[3] && cycle < mark + 500) @(posedge clk);
    if (plane_spray_mask[3]) fail("silent plane 3 not removed");
    if (!plane_ready[3]) fail("removed plane 3 lost ready");
    register_expect(10'h006, 32'h0000_87ff);
    mark = cycle;
    while (!plane_spray_mask[3] && cycle < mark + 600) @(posedge clk);
    if (!plane_spray_mask[3]) fail("plane 3 did not rejoin after the hold-off");
    $display("watchdog: plane 3 rejoined %0d cycles after removal", cycle - mark);
    traffic_on = '0;
    wait_drained(2000);
    register_access(1'b0, 10'h08e, 32'd0, value);
    removals = int'(value);
    if (removals < 1) fail("watchdog removal not counted");

    // Idle fabric keeps every plane
    clocks(3000);
    if (plane_spray_mask != '1) fail("idle fabric lost a plane");
    register_expect(10'h08e, 32'(removals));

    // The last plane of the mask stays
    register_write(10'h003, 32'h0000_0007);
    clocks(4);
    if (plane_spray_mask != 4'b1000) fail("forced planes still in the mask");
    traffic_on = 4'b0111;
    clocks(1000);
    if (plane_spray_mask != 4'b1000) fail("watchdog removed the last plane");
    traffic_on = '0;
    wait_drained(2000);
    register_expect(10'h08e, 32'(removals));
    register_write(10'h003, 32'h0000_0000);
    register_write(10'h004, 32'd256);
    expect_full_credits();
    $display("watchdog: done, %0d removals", removals);

    // REGISTER PORT RESET IN MID-TRANSFER
    @(posedge reg_clk);
    reg_write <= 1'b1;
    reg_addr <= 10'h003;
    reg_wdata <= 32'h0000_0003;
    reg_req <= 1'b1;
    repeat (2) @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (4) @(posedge reg_clk);
    if (reg_ack) fail("reg_ack high in register port reset");
    reg_rst_n <= 1'b1;
    register_write(10'h003, 32'h0000_0000);
    register_expect(10'h003, 32'h0000_0000);
    register_expect(10'h000, 32'h5253_0001);
    $display("register port reset: done");

    // CORE RESET IN MID-TRANSFER
    // The read waits for the core and is carried out after its reset.
    register_write(10'h003, 32'h0000_0005);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= 10'h003;
    reg_req <= 1'b1;
    rst_n <= 1'b0;
    #40;
    rst_n <= 1'b1;
    while (!reg_ack) @(posedge reg_clk);
    if (reg_rdata != 32'd0) fail($sformatf("PLANE_FORCE after core reset read %h", reg_rdata));
    reg_req <= 1'b0;
    while (reg_ack) @(posedge reg_clk);
    register_expect(10'h005, 32'd64);
    $display("core reset: done");

    // CORE RESET IN MID-TRAFFIC
    // Cells in flight are lost and every source starts again unsynchronized.
    ready_percent = 60;
    traffic_on = '1;
    clocks(400);
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    tag_port.delete();
    foreach (seq_free[source, port]) seq_free[source][port] = 1'b1;
    register_expect(10'h000, 32'h5253_0001);
    clocks(600);
    traffic_on = '0;
    ready_percent = 100;
    wait_drained(2000);
    expect_full_credits();
    $display("core reset in traffic: done");

    // RESETS AT EVERY POINT OF A TRANSFER
    // Each reset starts a little later in the transfer, so the sweep crosses every clk and reg_clk phase.
    for (int step = 0; step < 48; step++) begin
      @(posedge reg_clk);
      reg_write <= 1'b0;
      reg_addr <= 10'h000;
      reg_req <= 1'b1;
      #(1.3 * step);
      if (step % 3 == 0) begin
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        mark = cycle;
        while (!reg_ack && cycle < mark + 2000) @(posedge clk);
        if (!reg_ack) fail($sformatf("core reset step %0d: no acknowledge", step));
        if (reg_rdata != 32'h5253_0001) fail($sformatf("core reset step %0d: read %h", step, reg_rdata));
        @(posedge reg_clk);
        reg_req <= 1'b0;
        while (reg_ack) @(posedge reg_clk);
      end else begin
        // Register port reset alone, or both resets together
        reg_rst_n = 1'b0;
        rst_n = (step % 3 == 1);
        reg_req <= 1'b0;
        #40;
        if (reg_ack) fail($sformatf("register reset step %0d: reg_ack high", step));
        reg_rst_n = 1'b1;
        rst_n = 1'b1;
      end
      register_write(10'h003, 32'(step % 8));
      register_expect(10'h003, 32'(step % 8));
    end
    register_write(10'h003, 32'd0);
    $display("reset sweep: done");
  endtask

  // REGISTER PORT RESET TIMING
  // The port's flip-flops take their reset through their D logic, so the reset that reaches them must come
  // from a reg_clk register and change only on a reg_clk edge. One that changes between edges is taken by
  // some of them at one edge and by the rest at the next, which a zero-delay simulation does not show, so
  // the bench watches the port's reset input.
  localparam real EDGE_TOLERANCE = 0.0005;  // ns, rounding of real-valued times only
  localparam logic [31:0] WATCHDOG_HELD = 32'h0000_a5c3;
  localparam logic [31:0] TIMEOUT_HELD = 32'h0000_1b05;
  realtime reg_edge_at = 0.0;
  bit reset_watch = 1'b0;

  always @(posedge reg_clk or negedge reg_clk) reg_edge_at = $realtime;

  always @(posedge dut.u_reg_port.reg_rst_n or negedge dut.u_reg_port.reg_rst_n)
    if (reset_watch && $realtime - reg_edge_at > EDGE_TOLERANCE)
      fail($sformatf("register port reset input went to %0b %0.3f ns after a reg_clk edge", dut.u_reg_port.reg_rst_n,
                     $realtime - reg_edge_at));

  always @(posedge reg_clk or negedge reg_clk)
    if (reset_watch && !reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));

  // The host raises reg_req for a write of HOLDOFF half a period before the edge at which the port starts
  // the transfer, and reg_rst_n falls at offset from that edge. The write is performed or abandoned, and no
  // other register changes.
  task automatic cut_holdoff_write(input real offset, input logic [31:0] written, inout logic [31:0] holdoff);
    logic [31:0] value;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = 10'h005;
    reg_wdata = written;
    reg_req = 1'b1;
    #(REGISTER_PERIOD / 2.0 + offset);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
    #(40.0);
    reg_rst_n = 1'b1;
    clocks(20);
    register_expect(10'h004, WATCHDOG_HELD);
    register_expect(10'h002, TIMEOUT_HELD);
    register_expect(10'h003, 32'd0);
    register_access(1'b0, 10'h005, 32'd0, value);
    if (value != holdoff && value != written)
      fail($sformatf("HOLDOFF %h after a write of %h cut %0.3f ns from its start, expected it or %h", value, written,
                     offset, holdoff));
    holdoff = value;
  endtask

  task automatic test_register_reset_edge();
    logic [31:0] holdoff;
    int cut;
    holdoff = 32'd64;
    register_write(10'h004, WATCHDOG_HELD);
    register_write(10'h002, TIMEOUT_HELD);
    register_write(10'h003, 32'd0);
    register_expect(10'h005, holdoff);
    cut = 0;

    // just before and just after the start edge, then in mid-cycle through the transfer
    cut_holdoff_write(-0.001, 32'h0000_7e00 | 32'(cut++), holdoff);
    cut_holdoff_write(0.001, 32'h0000_7e00 | 32'(cut++), holdoff);
    for (int period = 0; period < 8; period++) begin
      cut_holdoff_write(REGISTER_PERIOD * period + 2.5, 32'h0000_7e00 | 32'(cut++), holdoff);
      cut_holdoff_write(REGISTER_PERIOD * period + 7.5, 32'h0000_7e00 | 32'(cut++), holdoff);
    end
    $display("register reset edge: %0d cut writes of HOLDOFF", cut);
  endtask

  string test_name;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";

    // Resets at the minimum length, both together
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_watch = 1'b1;
    if (test_name == "all" || test_name == "sequence") test_sequence();
    if (test_name == "all" || test_name == "register_reset_edge") test_register_reset_edge();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG TIMER
  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
