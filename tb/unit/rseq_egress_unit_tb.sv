// Unit bench of the egress FIFO and its credit loop against the slice's pick timing.
`timescale 1ns/1ps

module rseq_egress_unit_tb;

  localparam real CLOCK_PERIOD = 0.888;
  localparam int CREDITS = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLOCK_PERIOD / 2.0) clk = !clk;

  logic         slice_valid;
  logic [255:0] slice_cell;
  logic         slice_credit;
  logic         egress_valid;
  logic [255:0] egress_cell;
  logic         egress_ready;

  rseq_egress dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slice_valid  (slice_valid),
    .slice_cell   (slice_cell),
    .slice_credit (slice_credit),
    .egress_valid (egress_valid),
    .egress_cell  (egress_cell),
    .egress_ready (egress_ready)
  );

  int errors = 0;

  // SLICE SIDE
  // Pick registered at E8, output register at E11, credit input register at E14.
  int   credits;
  logic credit_in;
  logic pick;
  logic [2:0] pipe_valid;
  int   pipe_tag [3];
  int   next_tag;
  int   ready_percent = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      credit_in <= 1'b0;
      pipe_valid <= '0;
      slice_valid <= 1'b0;
      slice_cell <= '0;
      next_tag <= 0;
    end else begin
      pick = (credits != 0) || credit_in;
      credits <= credits + int'(credit_in) - int'(pick);
      credit_in <= slice_credit;
      pipe_valid <= {pipe_valid[1:0], pick};
      pipe_tag[0] <= next_tag;
      pipe_tag[1] <= pipe_tag[0];
      pipe_tag[2] <= pipe_tag[1];
      if (pick) next_tag <= next_tag + 1;
      slice_valid <= pipe_valid[2];
      slice_cell <= {8{pipe_tag[2]}};
    end
  end

  // RECEIVER
  int   expected_tag = 0;
  int   received = 0;
  logic waiting = 1'b0;
  logic [255:0] waiting_cell;

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && (!egress_valid || egress_cell != waiting_cell)) begin
        errors++;
        $display("ERROR: egress changed while waiting");
      end
      if (egress_valid && egress_ready) begin
        if (egress_cell != {8{expected_tag}}) begin
          errors++;
          $display("ERROR: cell %0d expected %0d", egress_cell[31:0], expected_tag);
        end
        expected_tag++;
        received++;
      end
      waiting <= egress_valid && !egress_ready;
      waiting_cell <= egress_cell;
    end
    egress_ready <= $urandom_range(99) < ready_percent;
  end

  // SEQUENCE
  int start_count;
  real rate;

  initial begin
    egress_ready = 1'b1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Full rate with the receiver always ready
    repeat (50) @(posedge clk);
    start_count = received;
    repeat (1000) @(posedge clk);
    rate = real'(received - start_count) / 1000.0;
    $display("ready always: %0.3f cells a cycle", rate);
    if (rate < 0.999) begin
      errors++;
      $display("ERROR: seven credits do not sustain one cell a cycle");
    end

    // Random back-pressure keeps order and never overflows
    ready_percent = 50;
    repeat (3000) @(posedge clk);
    ready_percent = 0;
    repeat (100) @(posedge clk);
    ready_percent = 100;
    repeat (100) @(posedge clk);
    $display("received %0d cells", received);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
