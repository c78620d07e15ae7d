// Separable round-robin allocator of planes to slices with the slice input credits.
module rseq_alloc
  import rseq_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUESTS
  input  logic [PLANES-1:0][PORTS-1:0]  request,       // VOQ holds a cell
  input  logic [PORTS-1:0]              xbar_credit,   // slice credit pins

  // GRANT REGISTER (E2)
  output logic [PLANES-1:0]             grant_valid,
  output logic [PLANES-1:0][1:0]        grant_port
);

  logic [PORTS-1:0]              credit_return;
  logic [PORTS-1:0][4:0]         credit;
  logic [PORTS-1:0]              credit_available;   // credit != 0, registered
  logic [PORTS-1:0][1:0]         grant_pointer;    // per port, first plane to offer
  logic [PLANES-1:0][1:0]        accept_pointer;   // per plane, first port to accept
  logic [PORTS-1:0][PLANES-1:0]  eligible;         // by port, then plane
  logic [PORTS-1:0][PLANES-1:0]  offer;            // by port, then plane
  logic [PLANES-1:0][PORTS-1:0]  offer_to_plane;   // by plane, then port
  logic [PLANES-1:0][PORTS-1:0]  accept;           // by plane, then port
  logic [PORTS-1:0][PLANES-1:0]  accept_by_port;   // by port, then plane
  logic [PORTS-1:0]              port_taken;

  // CREDIT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= xbar_credit;
    end
  end

  // REQUESTS WITH CREDIT
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        eligible[port][plane] = request[plane][port] && credit_available[port];
      end
    end
  end

  // GRANT PHASE
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      offer[port] = round_robin_pick(eligible[port], grant_pointer[port]);
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int port = 0; port < PORTS; port++) begin
        offer_to_plane[plane][port] = offer[port][plane];
      end
    end
  end

  // ACCEPT PHASE
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      accept[plane] = round_robin_pick(offer_to_plane[plane], accept_pointer[plane]);
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        accept_by_port[port][plane] = accept[plane][port];
      end
      port_taken[port] = accept_by_port[port] != '0;
    end
  end

  // POINTERS
  // Pointers move one past the matched partner and only on an accepted grant, as in iSLIP.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_taken[port]) begin
          grant_pointer[port] <= encode_one_hot(accept_by_port[port]) + 2'd1;
        end
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if (accept[plane] != '0) begin
          accept_pointer[plane] <= encode_one_hot(accept[plane]) + 2'd1;
        end
      end
    end
  end

  // SLICE CREDITS
  // Both outcomes of the allocation are prepared from registers, so the match only selects one.
  for (genvar port = 0; port < PORTS; port++) begin : g_credit
    logic [4:0] credit_kept;
    logic [4:0] credit_used;

    assign credit_kept = credit[port] + 5'(credit_return[port]);
    assign credit_used = credit_kept - 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[port] <= '0;
        credit_available[port] <= 1'b0;
      end else if (port_taken[port]) begin
        credit[port] <= credit_used;
        credit_available[port] <= credit_used != '0;
      end else begin
        credit[port] <= credit_kept;
        credit_available[port] <= credit_kept != '0;
      end
    end

    credit_limit : assert property (@(posedge clk) disable iff (!rst_n) credit[port] <= 5'd16);
    credit_flag : assert property (@(posedge clk) disable iff (!rst_n) credit_available[port] == (credit[port] != '0));
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_port <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        grant_valid[plane] <= accept[plane] != '0;
        grant_port[plane] <= encode_one_hot(accept[plane]);
      end
    end
  end

endmodule
