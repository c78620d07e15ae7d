// Sizes, header fields and register map of the top level.
package rseq_top_pkg;

  // SIZES
  localparam int PLANES = 4;
  localparam int PORTS = 4;
  localparam int CELL_WIDTH = 256;
  localparam int VOQ_DEPTH = 16;
  localparam int EGRESS_DEPTH = 7;
  localparam int HOLDOFF_WIDTH = 16;
  localparam int WATCHDOG_WIDTH = 16;

  // CELL HEADER
  localparam int GROUP_HIGH = 236;  // dest[3:2]
  localparam int GROUP_LOW = 235;

  // REGISTER MAP
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_PARAMS = 10'h001;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDRESS_PLANE_FORCE = 10'h003;
  localparam logic [9:0] ADDRESS_WATCHDOG = 10'h004;
  localparam logic [9:0] ADDRESS_HOLDOFF = 10'h005;
  localparam logic [9:0] ADDRESS_PLANE_STATUS = 10'h006;
  localparam logic [9:0] ADDRESS_SLICE_COUNTERS = 10'h040;
  localparam logic [9:0] ADDRESS_PLANE_COUNTERS = 10'h080;
  localparam int SLICE_COUNTERS = 7;
  localparam int PLANE_COUNTERS = 3;
  localparam int SLICE_COUNTER_STRIDE = 8;
  localparam int PLANE_COUNTER_STRIDE = 4;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h5253_0001;
  localparam logic [3:0] TICK_SHIFT_RESET = 4'd8;
  localparam logic [5:0] TICKS_RESET = 6'd32;
  localparam logic [WATCHDOG_WIDTH-1:0] WATCHDOG_RESET = 16'd256;
  localparam logic [HOLDOFF_WIDTH-1:0] HOLDOFF_RESET = 16'd64;

  // Round-robin pick: one-hot grant of the first request at or after start
  function automatic logic [3:0] round_robin_pick(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] pick;
    logic [1:0] index;
    pick = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      index = start + 2'(offset);
      if (request[index]) begin
        pick = '0;
        pick[index] = 1'b1;
      end
    end
    return pick;
  endfunction

  // One-hot to index
  function automatic logic [1:0] encode_one_hot(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int position = 0; position < 4; position++) begin
      if (one_hot[position]) begin
        index = index | 2'(position);
      end
    end
    return index;
  endfunction

endpackage
