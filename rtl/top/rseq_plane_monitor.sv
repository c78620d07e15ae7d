// Plane health, link hold-off, activity watchdog and spray mask.
module rseq_plane_monitor
  import rseq_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // PLANE EVENTS
  input  logic [PLANES-1:0]          link_up,      // port registers
  input  logic [PLANES-1:0]          delivered,    // cell written to a queue

  // SETTINGS
  input  logic [PLANES-1:0]          force_out,
  input  logic [WATCHDOG_WIDTH-1:0]  watchdog_limit,
  input  logic [HOLDOFF_WIDTH-1:0]   holdoff,

  // STATE
  output logic [PLANES-1:0]          ready,
  output logic [PLANES-1:0]          ready_port,   // drives plane_ready
  output logic [PLANES-1:0]          ready_next,
  output logic [PLANES-1:0]          spray_mask,   // drives plane_spray_mask
  output logic [PLANES-1:0]          removed,

  // COUNTER EVENTS
  output logic [PLANES-1:0]          link_drop,
  output logic [PLANES-1:0]          watchdog_removal
);

  logic [PLANES-1:0]                         link_up_previous;
  logic [PLANES-1:0][HOLDOFF_WIDTH-1:0]      holdoff_count;
  logic [PLANES-1:0][WATCHDOG_WIDTH:0]       silent_count;
  logic [PLANES-1:0]                         expired;
  logic [PLANES-1:0]                         removed_held;
  logic [PLANES-1:0]                         staying;
  logic [PLANES-1:0]                         candidate;
  logic [PLANES-1:0]                         lowest_candidate;
  logic [PLANES-1:0]                         remove;
  logic [PLANES-1:0]                         removed_next;
  logic [PLANES-1:0]                         mask_next;
  logic [PLANES-1:0]                         holdoff_done;

  // HOLD-OFF STATE
  // The compare against 2 makes ready rise HOLDOFF cycles after link_up is first high at the pin,
  // since the port register and the ready register take one cycle each.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      holdoff_done[plane] = holdoff_count[plane] <= HOLDOFF_WIDTH'(2);
      ready_next[plane] = link_up[plane] && (ready[plane] || holdoff_done[plane]);
      removed_held[plane] = ready[plane] && removed[plane] && !holdoff_done[plane];
    end
  end

  // WATCHDOG DECISION
  // The watchdog never empties the mask: when every plane that would stay is expired, the lowest one is kept.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      expired[plane] = (watchdog_limit != '0) && (silent_count[plane] > (WATCHDOG_WIDTH + 1)'(watchdog_limit));
      staying[plane] = ready_next[plane] && !force_out[plane] && !removed_held[plane];
    end
    candidate = expired & spray_mask & staying;
    lowest_candidate = candidate & (~candidate + PLANES'(1));
    if ((staying & ~candidate) == '0) begin
      remove = candidate & ~lowest_candidate;
    end else begin
      remove = candidate;
    end
    removed_next = removed_held | remove;
    mask_next = staying & ~remove;
  end

  // READY, REMOVAL AND HOLD-OFF
  // ready_port is a copy of ready that drives only the port, so that it can stand beside its pin
  // in the west edge column. It feeds back on itself, so synthesis does not merge the two.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    logic [1:0] others;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[plane] <= 1'b0;
        ready_port[plane] <= 1'b0;
        removed[plane] <= 1'b0;
        holdoff_count[plane] <= HOLDOFF_RESET;
      end else begin
        ready[plane] <= ready_next[plane];
        ready_port[plane] <= link_up[plane] && (ready_port[plane] || holdoff_done[plane]);
        removed[plane] <= removed_next[plane] && ready_next[plane];
        if (!link_up[plane] || remove[plane]) begin
          holdoff_count[plane] <= holdoff;
        end else if ((!ready[plane] || removed[plane]) && !holdoff_done[plane]) begin
          holdoff_count[plane] <= holdoff_count[plane] - HOLDOFF_WIDTH'(1);
        end
      end
    end

    // SILENT COUNT
    // Only cells of other planes count, so an idle fabric never removes a plane.
    always_comb begin
      others = '0;
      for (int source = 0; source < PLANES; source++) begin
        if (source != plane) begin
          others = others + 2'(delivered[source]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        silent_count[plane] <= '0;
      end else if (!mask_next[plane] || delivered[plane]) begin
        silent_count[plane] <= '0;
      end else if (!silent_count[plane][WATCHDOG_WIDTH]) begin
        silent_count[plane] <= silent_count[plane] + (WATCHDOG_WIDTH + 1)'(others);
      end
    end
  end

  same_ready : assert property (@(posedge clk) disable iff (!rst_n) ready_port == ready);

  // MASK AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spray_mask <= '0;
      link_up_previous <= '0;
      link_drop <= '0;
      watchdog_removal <= '0;
    end else begin
      spray_mask <= mask_next;
      link_up_previous <= link_up;
      link_drop <= link_up_previous & ~link_up;
      watchdog_removal <= remove;
    end
  end

endmodule
