// Event pulses that the top counts in the slice counters.
module rseq_slice_stats
  import rseq_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         read_done,
  input  logic                         result_duplicate,
  input  logic                         result_late,
  input  logic                         result_range,
  input  logic                         skip_taken,
  input  logic [SEQ_BITS-1:0]          skip_count,
  input  logic                         stall,

  output logic                         stat_release,
  output logic                         stat_drop_duplicate,
  output logic                         stat_drop_late,
  output logic                         stat_drop_range,
  output logic                         stat_skip,
  output logic [SEQ_BITS-1:0]          stat_skip_count,
  output logic                         stat_park_full
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_release <= 1'b0;
      stat_drop_duplicate <= 1'b0;
      stat_drop_late <= 1'b0;
      stat_drop_range <= 1'b0;
      stat_skip <= 1'b0;
      stat_skip_count <= '0;
      stat_park_full <= 1'b0;
    end else begin
      stat_release <= read_done;
      stat_drop_duplicate <= result_duplicate;
      stat_drop_late <= result_late;
      stat_drop_range <= result_range;
      stat_skip <= skip_taken;
      stat_skip_count <= skip_taken ? skip_count : '0;
      stat_park_full <= stall;
    end
  end

endmodule
