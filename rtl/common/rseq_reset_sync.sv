// Reset synchronizer with asynchronous assertion and a two-edge release.
module rseq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Test mode hands the pin straight to the logic so scan controls reset
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
