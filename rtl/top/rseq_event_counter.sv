// Event counter of 32 bits whose upper half takes the lower half's carry one cycle later.
module rseq_event_counter #(
  parameter int AMOUNT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    write,          // load write_value in this cycle
  input  logic [31:0]             write_value,
  input  logic [AMOUNT_WIDTH-1:0] amount,         // added in every cycle, also on a write
  output logic [31:0]             stored,
  output logic                    carry           // still owed to the upper half
);

  // The count is stored plus carry at bit 16. Splitting the carry keeps each add to 16 bits.
  logic [15:0] lower_base;
  logic [16:0] lower_sum;

  assign lower_base = write ? write_value[15:0] : stored[15:0];
  assign lower_sum = {1'b0, lower_base} + 17'(amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      carry <= 1'b0;
    end else begin
      stored[15:0] <= lower_sum[15:0];
      carry <= lower_sum[16];
      if (write) begin
        stored[31:16] <= write_value[31:16];
      end else begin
        stored[31:16] <= stored[31:16] + 16'(carry);
      end
    end
  end

endmodule
