// Register port front end in reg_clk with the four-phase handshake toward the core.
module rseq_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TOWARD THE CORE
  output logic        request,        // level, synchronized in clk
  output logic        held_write,
  output logic [9:0]  held_address,
  output logic [31:0] held_wdata,

  // FROM THE CORE
  input  logic        core_ack,       // level in clk
  input  logic        core_ready,     // level in clk
  input  logic [31:0] core_rdata      // stable while core_ack is high
);

  logic ack_synchronized;
  logic ready_synchronized;
  logic start;

  // SYNCHRONIZERS
  rseq_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (reg_clk),
    .data_in  ({core_ack, core_ready}),
    .data_out ({ack_synchronized, ready_synchronized})
  );

  // HANDSHAKE
  // The internal request drops as soon as the core acknowledges, so a core reset after the
  // acknowledge never repeats the access. A new transfer waits for the core's acknowledge to fall.
  assign start = reg_req && !request && !reg_ack && !ack_synchronized && ready_synchronized;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
        held_write <= reg_write;
        held_address <= reg_addr;
        held_wdata <= reg_wdata;
      end else if (request && ack_synchronized) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end else if (reg_ack && !reg_req && !ack_synchronized) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

endmodule
