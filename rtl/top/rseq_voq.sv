// Four virtual output queues of one plane in four register-file macros.
module rseq_voq
  import rseq_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // WRITE FROM THE INPUT REGISTER (E2)
  input  logic                        write_enable,
  input  logic [1:0]                  write_voq,
  input  logic [CELL_WIDTH-1:0]       write_cell,

  // READ FROM THE REGISTERED GRANT (E3)
  input  logic                        read_enable,
  input  logic [1:0]                  read_voq,
  output logic [CELL_WIDTH-1:0]       read_cell,

  // STATE
  output logic [PORTS-1:0]            request,
  output logic [PORTS-1:0]            read_done,
  output logic [PORTS-1:0][4:0]       occupancy
);

  localparam int PARTS = CELL_WIDTH / 64;

  logic [PORTS-1:0][3:0] head;
  logic [PORTS-1:0][3:0] tail;
  logic [5:0]            write_address;
  logic [5:0]            read_address;

  // Each queue owns 16 consecutive words, so its number forms the upper address bits.
  assign write_address = {write_voq, tail[write_voq]};
  assign read_address = {read_voq, head[read_voq]};

  // MACROS
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    rseq_ram_2p64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_cell[64*part +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_cell[64*part +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // POINTERS AND REQUESTS
  // The grant registered in this cycle reads its entry at the next edge, so it no longer counts toward a request.
  for (genvar voq = 0; voq < PORTS; voq++) begin : g_queue
    logic written;

    assign written = write_enable && (write_voq == 2'(voq));
    assign read_done[voq] = read_enable && (read_voq == 2'(voq));
    assign request[voq] = written || (occupancy[voq] > 5'd1) || ((occupancy[voq] == 5'd1) && !read_done[voq]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[voq] <= '0;
        tail[voq] <= '0;
        occupancy[voq] <= '0;
      end else begin
        if (written) begin
          tail[voq] <= tail[voq] + 4'd1;
        end
        if (read_done[voq]) begin
          head[voq] <= head[voq] + 4'd1;
        end
        occupancy[voq] <= occupancy[voq] + 5'(written) - 5'(read_done[voq]);
      end
    end

    no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(written && occupancy[voq] == 5'(VOQ_DEPTH)));
    no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(read_done[voq] && occupancy[voq] == '0));
  end

endmodule
