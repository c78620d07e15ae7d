// Port-level stand-in for the hardened slice in the top's scan shift simulation.
module rseq_slice (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         xbar_valid,
  input  wire [255:0] xbar_cell,
  output wire         xbar_credit,
  output wire         egress_valid,
  output wire [255:0] egress_cell,
  input  wire         egress_credit,
  input  wire [3:0]   cfg_tick_shift,
  input  wire [5:0]   cfg_timeout,
  output wire         stat_release,
  output wire         stat_drop_duplicate,
  output wire         stat_drop_late,
  output wire         stat_drop_range,
  output wire         stat_skip,
  output wire [11:0]  stat_skip_count,
  output wire         stat_park_full,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam integer LONGEST = 1024;

  // FUNCTIONAL OUTPUTS
  // Shift mode ignores them, since every top flop then takes its scan input.
  assign xbar_credit = 1'b0;
  assign egress_valid = 1'b0;
  assign egress_cell = 256'd0;
  assign stat_release = 1'b0;
  assign stat_drop_duplicate = 1'b0;
  assign stat_drop_late = 1'b0;
  assign stat_drop_range = 1'b0;
  assign stat_skip = 1'b0;
  assign stat_skip_count = 12'd0;
  assign stat_park_full = 1'b0;

  // CHAINS
  // Each chain has the length that the placed slice lists (+slice_chain<i>=N) and, like it, inverts
  // when that length is odd, because every chain flop drives its successor from QN.
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_chain
      reg [LONGEST-1:0] bits;
      integer length;

      initial begin
        if (!$value$plusargs($sformatf("slice_chain%0d=%%d", i), length)) length = 0;
        if (length < 1 || length > LONGEST) begin
          $display("SCAN SHIFT FAIL: no usable length for slice chain %0d (+slice_chain%0d=%0d)", i, i, length);
          $finish;
        end
        bits = {LONGEST{1'bx}};
      end

      always @(posedge clk) begin
        if (scan_en) bits <= {bits[LONGEST-2:0], scan_in[i]};
      end

      assign scan_out[i] = bits[length - 1] ^ length[0];
    end
  endgenerate

endmodule
