// Behavioural model of the two-port 64 x 64 platform register file.
module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [5:0]  waddr_in,
  input      [5:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read before a write on the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
