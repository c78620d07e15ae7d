// Two-bank cell buffer, each bank two single-port memories side by side.
module rseq_payload_buffer
  import rseq_slice_pkg::*;
(
  input  logic                         clk,

  input  logic                         write_valid,
  input  logic [SLOT_BITS-1:0]         write_slot,
  input  logic [CELL_BITS-1:0]         write_data,

  input  logic                         read_valid,
  input  logic [SLOT_BITS-1:0]         read_slot,
  output logic [CELL_BITS-1:0]         read_data
);

  localparam int HALF_BITS = CELL_BITS / 2;

  logic [CELL_BITS-1:0] bank_data [2];
  logic                 read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                    write_here;
    logic                    read_here;
    logic [ADDRESS_BITS-1:0] address;

    always_comb begin
      write_here = write_valid && (write_slot[SLOT_BITS-1] == 1'(b));
      read_here = read_valid && (read_slot[SLOT_BITS-1] == 1'(b));
      address = write_here ? write_slot[ADDRESS_BITS-1:0] : read_slot[ADDRESS_BITS-1:0];
    end

    rseq_ram_1p256x128 u_low (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data[HALF_BITS-1:0]),
      .read_data    (bank_data[b][HALF_BITS-1:0])
    );

    rseq_ram_1p256x128 u_high (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data[CELL_BITS-1:HALF_BITS]),
      .read_data    (bank_data[b][CELL_BITS-1:HALF_BITS])
    );

    // INVARIANTS
    always_ff @(posedge clk) begin
      assert (!(write_here && read_here))
        else $error("write and read of bank %0d in one cycle", b);
    end
  end

  // OUTPUT SELECT
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_slot[SLOT_BITS-1];
    end
  end

  assign read_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
