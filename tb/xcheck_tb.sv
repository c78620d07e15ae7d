`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.888;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int RESET_LAG = 3;          // clk edges before rst_n reaches the ports
  localparam int REG_RESET_LAG = 3;      // reg_clk edges before reg_rst_n reaches reg_ack
  localparam int IDLE_CYCLES = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.701;
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] plane_valid = '0;
  logic [3:0][255:0] plane_cell = '0;
  logic [3:0] plane_link_up = 4'hf;
  wire [3:0] plane_ready;
  wire [3:0] plane_credit_valid;
  wire [3:0][1:0] plane_credit_voq;
  wire [3:0] plane_spray_mask;
  wire [3:0] egress_valid;
  wire [3:0][255:0] egress_cell;
  logic [3:0] egress_ready = 4'hf;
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
    .plane0_link_up      (plane_link_up[0]),
    .plane0_ready        (plane_ready[0]),
    .plane0_credit_valid (plane_credit_valid[0]),
    .plane0_credit_voq   (plane_credit_voq[0]),
    .plane1_valid        (plane_valid[1]),
    .plane1_cell         (plane_cell[1]),
    .plane1_link_up      (plane_link_up[1]),
    .plane1_ready        (plane_ready[1]),
    .plane1_credit_valid (plane_credit_valid[1]),
    .plane1_credit_voq   (plane_credit_voq[1]),
    .plane2_valid        (plane_valid[2]),
    .plane2_cell         (plane_cell[2]),
    .plane2_link_up      (plane_link_up[2]),
    .plane2_ready        (plane_ready[2]),
    .plane2_credit_valid (plane_credit_valid[2]),
    .plane2_credit_voq   (plane_credit_voq[2]),
    .plane3_valid        (plane_valid[3]),
    .plane3_cell         (plane_cell[3]),
    .plane3_link_up      (plane_link_up[3]),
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
    .test_mode           (1'b0),
    .scan_in             (48'd0),
    .scan_out            (scan_out)
  );

  // CHECKS
  int errors = 0;
  int core_edges = 0;
  int reg_edges = 0;
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Icarus misreads $isunknown on a variable index into a packed array, so the value is copied first.
  function automatic void expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) fail($sformatf("%s is %0h", name, value));
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > RESET_LAG) core_armed = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges >= REG_RESET_LAG) reg_armed = 1'b1;
  end

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (core_armed) begin
      for (int p = 0; p < 4; p++) begin
        expect_known($sformatf("plane%0d_ready", p), plane_ready[p]);
        expect_known($sformatf("plane%0d_credit_valid", p), plane_credit_valid[p]);
        expect_known($sformatf("plane%0d_credit_voq", p), plane_credit_voq[p]);
      end
      expect_known("plane_spray_mask", plane_spray_mask);
      for (int e = 0; e < 4; e++) begin
        expect_known($sformatf("egress%0d_valid", e), egress_valid[e]);
        if (egress_valid[e] === 1'b1) expect_known($sformatf("egress%0d_cell", e), egress_cell[e]);
      end
      expect_known("scan_out", scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      expect_known("reg_ack", reg_ack);
      expect_known("reg_rdata", reg_rdata);
    end
  end

  // STIMULUS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    logic [255:0] sent_cell;
    logic [31:0] id;
    int waited;

    // resets at their minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(IDLE_CYCLES);

    // one register read
    @(negedge reg_clk);
    reg_addr = 10'h000;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    id = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 100) fail("the ID read did not complete");
    else $display("ID read %08h", id);

    // one cell from plane 0 to egress 0
    sent_cell = '0;
    sent_cell[255:249] = 7'd5;
    sent_cell[248:237] = 12'd100;
    sent_cell[232:0] = {7{32'h5a5a_c3c3}};
    plane_cell[0] = sent_cell;
    plane_valid[0] = 1'b1;
    @(negedge clk);
    plane_valid[0] = 1'b0;
    waited = 0;
    while (egress_valid[0] !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 100) fail("the cell did not reach egress0");
    else if (egress_cell[0] !== sent_cell) fail($sformatf("egress0 carried %h", egress_cell[0]));
    else $display("cell delivered after %0d cycles", waited);
    cycles(100);

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
