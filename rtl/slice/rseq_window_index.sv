// Window index that holds the slot and first check tick of every stored cell, one row a source.
module rseq_window_index
  import rseq_slice_pkg::*;
(
  input  logic                         clk,

  input  logic                         write_valid,
  input  header_t                      write_header,
  input  logic [TICK_BITS-1:0]         write_tick,

  input  logic                         read_valid,
  input  logic [SOURCE_BITS-1:0]       read_source,
  output logic [WINDOW*ENTRY_BITS-1:0] read_data
);

  localparam int ROW_ENTRIES = WINDOW / 2;
  localparam int ROW_BITS = ROW_ENTRIES * ENTRY_BITS;

  logic [POSITION_BITS-1:0] position;
  logic [ENTRY_BITS-1:0]    entry;

  assign position = write_header.seq[POSITION_BITS-1:0];
  assign entry = {write_tick, write_header.slot};

  // Entries 0 to 3 live in the first memory and 4 to 7 in the second
  for (genvar m = 0; m < 2; m++) begin : g_half
    logic                write_here;
    logic [ROW_BITS-1:0] write_mask;

    always_comb begin
      write_here = write_valid && (position[POSITION_BITS-1] == 1'(m));
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        write_mask[k*ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{position[POSITION_BITS-2:0] == 2'(k)}};
      end
    end

    rseq_ram_2p128x64 u_memory (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_source),
      .read_data     (read_data[m*ROW_BITS +: ROW_BITS]),
      .write_enable  (write_here),
      .write_address (write_header.source),
      .write_data    ({ROW_ENTRIES{entry}}),
      .write_mask    (write_mask)
    );
  end

endmodule
