// Plane link receiver: input register, VOQ write and credit return.
module rseq_ingress
  import rseq_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PLANE LINK
  input  logic                        plane_valid,
  input  logic [CELL_WIDTH-1:0]       plane_cell,
  input  logic                        plane_link_up,
  output logic                        plane_credit_valid,
  output logic [1:0]                  plane_credit_voq,

  // LINK STATE
  output logic                        link_up,     // port register
  input  logic                        ready,
  input  logic                        ready_next,

  // VOQ WRITE
  output logic                        write_enable,
  output logic [1:0]                  write_voq,
  output logic [CELL_WIDTH-1:0]       write_cell,

  // VOQ STATE
  input  logic [PORTS-1:0]            read_done,
  input  logic [PORTS-1:0][4:0]       occupancy
);

  logic                  capture;
  logic                  cell_clock;
  logic                  cell_valid;
  logic [CELL_WIDTH-1:0] input_cell;
  logic                  link_up_previous;

  // INPUT REGISTER
  // The register takes the link in every ready cycle, with or without a cell, and cell_valid says
  // which. Its gate is then enabled by the ready register alone, since plane_valid arrives late
  // in the cycle and a gate is clocked well ahead of the registers that set the port budget.
  assign capture = plane_valid && ready;

  rseq_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    input_cell <= plane_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      link_up <= 1'b0;
      link_up_previous <= 1'b0;
    end else begin
      cell_valid <= capture;
      link_up <= plane_link_up;
      link_up_previous <= link_up;
    end
  end

  // VOQ WRITE
  // A cell still in the input register when the link drops is discarded, so no credit is owed for it.
  assign write_enable = cell_valid && link_up;
  assign write_voq = input_cell[GROUP_HIGH:GROUP_LOW];
  assign write_cell = input_cell;

  // OWED CREDITS
  logic [PORTS-1:0][4:0] owed;
  logic [PORTS-1:0]      owed_any;
  logic [PORTS-1:0]      late_cell;
  logic [3:0]            credit_pick;
  logic [1:0]            credit_pointer;
  logic                  credit_take;

  // A cell taken with the pin high again but the link_up register still low is written in the first
  // cycle after the link reset, when its entry has already been counted as free. That write comes
  // off its VOQ's owed count and, since the count may hold only that entry, off the same cycle's
  // pick. link_up stays out of the term for timing, as nothing uses it while link_up is low.
  always_comb begin
    for (int voq = 0; voq < PORTS; voq++) begin
      late_cell[voq] = cell_valid && !link_up_previous && (write_voq == 2'(voq));
      owed_any[voq] = (owed[voq][4:1] != '0) || (owed[voq][0] && !late_cell[voq]);
    end
  end

  assign credit_pick = round_robin_pick(owed_any, credit_pointer);
  assign credit_take = ready_next && (owed_any != '0);

  // While the link is in reset the sender holds no credit, so every free entry is owed.
  for (genvar voq = 0; voq < PORTS; voq++) begin : g_owed
    logic       returned;
    logic [4:0] free_next;
    logic [4:0] kept;

    assign returned = credit_take && credit_pick[voq];
    assign free_next = 5'(VOQ_DEPTH) - occupancy[voq] + 5'(read_done[voq]);
    assign kept = owed[voq] + 5'(read_done[voq]) - 5'(late_cell[voq]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[voq] <= 5'(VOQ_DEPTH);
      end else if (!link_up) begin
        owed[voq] <= free_next;
      end else begin
        owed[voq] <= returned ? kept - 5'd1 : kept;
      end
    end

    owed_limit : assert property (@(posedge clk) disable iff (!rst_n) owed[voq] <= 5'(VOQ_DEPTH));
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_credit_valid <= 1'b0;
      plane_credit_voq <= '0;
      credit_pointer <= '0;
    end else begin
      plane_credit_valid <= credit_take;
      if (credit_take) begin
        plane_credit_voq <= encode_one_hot(credit_pick);
        credit_pointer <= encode_one_hot(credit_pick) + 2'd1;
      end
    end
  end

endmodule
