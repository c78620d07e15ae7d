// Crossbar from the plane queues to the slices with registered outputs.
module rseq_xbar
  import rseq_top_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // GRANTS (E2) AND QUEUE READ DATA (E3)
  input  logic [PLANES-1:0]                     grant_valid,
  input  logic [PLANES-1:0][1:0]                grant_port,
  input  logic [PLANES-1:0][CELL_WIDTH-1:0]     plane_cell,

  // TOWARD THE SLICES (E4)
  output logic [PORTS-1:0]                      slice_valid,
  output logic [PORTS-1:0][CELL_WIDTH-1:0]      slice_cell
);

  logic [PORTS-1:0][PLANES-1:0] select;   // by port, then plane

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          select[port][plane] <= grant_valid[plane] && (grant_port[plane] == 2'(port));
        end
      end
    end
  end

  // OUTPUT MULTIPLEXERS AND REGISTERS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                  load;
    logic                  cell_clock;
    logic [CELL_WIDTH-1:0] merged;
    logic [CELL_WIDTH-1:0] output_cell;

    assign load = select[port] != '0;

    always_comb begin
      merged = '0;
      for (int plane = 0; plane < PLANES; plane++) begin
        merged = merged | ({CELL_WIDTH{select[port][plane]}} & plane_cell[plane]);
      end
    end

    rseq_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (cell_clock)
    );

    always_ff @(posedge cell_clock) begin
      output_cell <= merged;
    end

    assign slice_cell[port] = output_cell;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[port] <= 1'b0;
      end else begin
        slice_valid[port] <= load;
      end
    end

    one_plane : assert property (@(posedge clk) disable iff (!rst_n) (select[port] & (select[port] - PLANES'(1))) == '0);
  end

endmodule
