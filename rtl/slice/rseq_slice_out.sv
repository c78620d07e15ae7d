// Slice output register and the egress credits returned by the top.
module rseq_slice_out
  import rseq_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // BUFFER READ DATA
  input  logic                         read_done,
  input  logic [CELL_BITS-1:0]         read_data,

  // EGRESS
  output logic                         egress_valid,
  output logic [CELL_BITS-1:0]         egress_cell,
  input  logic                         egress_credit,

  // PICK
  input  logic                         pick_fire,
  output logic                         egress_allow
);

  // OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= read_done;
    end
  end

  rseq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egress_cell <= read_data;
  end

  // EGRESS CREDITS
  // A credit returned in this cycle can already pay for this cycle's pick
  logic       credit_returned;
  logic [2:0] credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count <= 3'(EGRESS_CREDITS);
    end else begin
      credit_returned <= egress_credit;
      credit_count <= credit_count + 3'(credit_returned) - 3'(pick_fire);
    end
  end

  assign egress_allow = (credit_count != '0) || credit_returned;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_returned && !pick_fire && (credit_count == 3'(EGRESS_CREDITS))))
        else $error("egress credit returned beyond the FIFO depth");
    end
  end

endmodule
