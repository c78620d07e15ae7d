// Egress FIFO of seven cells with a registered head and the credit return to the slice.
module rseq_egress
  import rseq_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FROM THE SLICE
  input  logic                  slice_valid,
  input  logic [CELL_WIDTH-1:0] slice_cell,
  output logic                  slice_credit,

  // EGRESS PORT
  output logic                  egress_valid,
  output logic [CELL_WIDTH-1:0] egress_cell,
  input  logic                  egress_ready
);

  // The head entry is the output register itself, so the port is driven straight from flip-flops.
  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;

  logic [STORE_DEPTH-1:0]                 write_select;   // one-hot tail
  logic [STORE_DEPTH-1:0]                 read_select;    // one-hot head
  logic [2:0]                             store_count;
  logic [STORE_DEPTH-1:0][CELL_WIDTH-1:0] store_cell;
  logic [CELL_WIDTH-1:0]                  store_head;
  logic                                   store_empty;
  logic                                   output_open;
  logic                                   bypass;
  logic                                   store_write;
  logic                                   store_read;
  logic                                   output_load;

  // CONTROL
  assign store_empty = store_count == '0;
  assign output_open = !egress_valid || egress_ready;
  assign bypass = slice_valid && store_empty && output_open;
  assign store_write = slice_valid && !bypass;
  assign store_read = output_open && !store_empty;
  assign output_load = store_read || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      store_count <= '0;
      egress_valid <= 1'b0;
      slice_credit <= 1'b0;
    end else begin
      if (store_write) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (store_read) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      store_count <= store_count + 3'(store_write) - 3'(store_read);
      if (output_open) begin
        egress_valid <= output_load;
      end
      slice_credit <= egress_valid && egress_ready;
    end
  end

  // STORE ENTRIES
  // Every cell from the slice is written into the tail entry, and the tail moves only on a store
  // write. On a bypass the store is empty, so the extra write is harmless, and the gate enables
  // stay clear of egress_ready, which arrives late in the cycle from the port.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                  entry_clock;
    logic [CELL_WIDTH-1:0] entry_cell;

    rseq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (slice_valid && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_cell <= slice_cell;
    end

    assign store_cell[entry] = entry_cell;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_head = store_head | ({CELL_WIDTH{read_select[entry]}} & store_cell[entry]);
    end
  end

  // OUTPUT REGISTER
  // A plain flop enable rather than a clock gate, because the load depends on egress_ready in the
  // same cycle and a gate is clocked well ahead of the registers that set the port budget
  always_ff @(posedge clk) begin
    if (output_load) begin
      egress_cell <= store_empty ? slice_cell : store_head;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(store_write && store_count == 3'(STORE_DEPTH)));

endmodule
