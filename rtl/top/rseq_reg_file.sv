// Core side of the register port: settings, status and event counters.
module rseq_reg_file
  import rseq_top_pkg::*;
#(
  parameter int NUM_SOURCES = 64
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // HANDSHAKE FROM reg_clk
  input  logic                               request,          // level in reg_clk
  input  logic                               held_write,
  input  logic [9:0]                         held_address,
  input  logic [31:0]                        held_wdata,
  output logic                               ack,
  output logic                               ready,
  output logic [31:0]                        read_data,

  // SETTINGS
  output logic [3:0]                         tick_shift,
  output logic [5:0]                         timeout_ticks,
  output logic [PLANES-1:0]                  plane_force,
  output logic [WATCHDOG_WIDTH-1:0]          watchdog_limit,
  output logic [HOLDOFF_WIDTH-1:0]           holdoff,

  // PLANE STATUS AND EVENTS
  input  logic [PLANES-1:0]                  link_up,
  input  logic [PLANES-1:0]                  plane_ready,
  input  logic [PLANES-1:0]                  spray_mask,
  input  logic [PLANES-1:0]                  removed,
  input  logic [PLANES-1:0]                  cell_accepted,
  input  logic [PLANES-1:0]                  link_drop,
  input  logic [PLANES-1:0]                  watchdog_removal,

  // SLICE EVENTS
  input  logic [PORTS-1:0]                   stat_release,
  input  logic [PORTS-1:0]                   stat_drop_duplicate,
  input  logic [PORTS-1:0]                   stat_drop_late,
  input  logic [PORTS-1:0]                   stat_drop_range,
  input  logic [PORTS-1:0]                   stat_skip,
  input  logic [PORTS-1:0][11:0]             stat_skip_count,
  input  logic [PORTS-1:0]                   stat_park_full
);

  logic        request_synchronized;
  logic        access_start;
  logic        access_pending;
  logic        access_perform;
  logic        access_finish;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic [31:0] read_value;
  logic        read_carry;
  logic [31:0] read_stored;
  logic        read_stored_carry;

  // HANDSHAKE
  rseq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // An access takes three cycles after the capture: decode, write and read, then the read's carry fix-up.
  assign access_start = request_synchronized && !ack && !access_pending && !access_perform && !access_finish;
  assign write_strobe = access_perform && access_write;

  // Held data is sampled only after the synchronized request, so it has been stable for two cycles.
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ack <= 1'b0;
      access_pending <= 1'b0;
      access_perform <= 1'b0;
      access_finish <= 1'b0;
    end else begin
      ready <= 1'b1;
      access_pending <= access_start;
      access_perform <= access_pending;
      access_finish <= access_perform;
      if (access_finish) begin
        ack <= 1'b1;
      end else if (!request_synchronized) begin
        ack <= 1'b0;
      end
    end
  end

  // A counter's carry still owed to its upper half is added here, so a read returns the exact count.
  // Read data keeps its value through a core reset, so an acknowledge already on its way reads it intact.
  always_ff @(posedge clk) begin
    if (access_perform) begin
      read_stored <= read_value;
      read_stored_carry <= read_carry;
    end
    if (access_finish) begin
      read_data <= access_write ? '0 : {read_stored[31:16] + 16'(read_stored_carry), read_stored[15:0]};
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_shift <= TICK_SHIFT_RESET;
      timeout_ticks <= TICKS_RESET;
      plane_force <= '0;
      watchdog_limit <= WATCHDOG_RESET;
      holdoff <= HOLDOFF_RESET;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_TIMEOUT: begin
          tick_shift <= access_wdata[3:0];
          timeout_ticks <= access_wdata[13:8];
        end
        ADDRESS_PLANE_FORCE: plane_force <= access_wdata[PLANES-1:0];
        ADDRESS_WATCHDOG: watchdog_limit <= access_wdata[WATCHDOG_WIDTH-1:0];
        ADDRESS_HOLDOFF: holdoff <= access_wdata[HOLDOFF_WIDTH-1:0];
        default: ;
      endcase
    end
  end

  // EVENT REGISTERS
  logic [PORTS-1:0][SLICE_COUNTERS-1:0][11:0] slice_event;
  logic [PLANES-1:0][PLANE_COUNTERS-1:0]      plane_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_event <= '0;
      plane_event <= '0;
    end else begin
      for (int slice = 0; slice < PORTS; slice++) begin
        slice_event[slice][0] <= 12'(stat_release[slice]);
        slice_event[slice][1] <= 12'(stat_drop_duplicate[slice]);
        slice_event[slice][2] <= 12'(stat_drop_late[slice]);
        slice_event[slice][3] <= 12'(stat_drop_range[slice]);
        slice_event[slice][4] <= 12'(stat_skip[slice]);
        slice_event[slice][5] <= stat_skip[slice] ? stat_skip_count[slice] : '0;
        slice_event[slice][6] <= 12'(stat_park_full[slice]);
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        plane_event[plane][0] <= cell_accepted[plane];
        plane_event[plane][1] <= link_drop[plane];
        plane_event[plane][2] <= watchdog_removal[plane];
      end
    end
  end

  // COUNTERS
  // A write and an event in one cycle leave the written value plus the event.
  logic [31:0] slice_counter [PORTS][SLICE_COUNTERS];
  logic        slice_carry [PORTS][SLICE_COUNTERS];
  logic [31:0] plane_counter [PLANES][PLANE_COUNTERS];
  logic        plane_carry [PLANES][PLANE_COUNTERS];

  for (genvar slice = 0; slice < PORTS; slice++) begin : g_slice
    for (genvar kind = 0; kind < SLICE_COUNTERS; kind++) begin : g_kind
      localparam logic [9:0] ADDRESS = ADDRESS_SLICE_COUNTERS + 10'(SLICE_COUNTER_STRIDE * slice + kind);
      logic hit;

      // Address decode one cycle ahead, so the write enable comes straight from a flip-flop
      always_ff @(posedge clk) begin
        hit <= access_pending && access_write && (access_address == ADDRESS);
      end

      rseq_event_counter #(
        .AMOUNT_WIDTH (12)
      ) u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .write       (hit),
        .write_value (access_wdata),
        .amount      (slice_event[slice][kind]),
        .stored      (slice_counter[slice][kind]),
        .carry       (slice_carry[slice][kind])
      );
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    for (genvar kind = 0; kind < PLANE_COUNTERS; kind++) begin : g_kind
      localparam logic [9:0] ADDRESS = ADDRESS_PLANE_COUNTERS + 10'(PLANE_COUNTER_STRIDE * plane + kind);
      logic hit;

      always_ff @(posedge clk) begin
        hit <= access_pending && access_write && (access_address == ADDRESS);
      end

      rseq_event_counter #(
        .AMOUNT_WIDTH (1)
      ) u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .write       (hit),
        .write_value (access_wdata),
        .amount      (plane_event[plane][kind]),
        .stored      (plane_counter[plane][kind]),
        .carry       (plane_carry[plane][kind])
      );
    end
  end

  // READ MULTIPLEXER
  // Every address decodes to at most one source, so the compares form a flat AND-OR.
  always_comb begin
    read_value = '0;
    read_carry = 1'b0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_PARAMS: read_value = {16'd0, 4'(PLANES), 4'(PORTS), 8'(NUM_SOURCES)};
      ADDRESS_TIMEOUT: read_value = {18'd0, timeout_ticks, 4'd0, tick_shift};
      ADDRESS_PLANE_FORCE: read_value = 32'(plane_force);
      ADDRESS_WATCHDOG: read_value = 32'(watchdog_limit);
      ADDRESS_HOLDOFF: read_value = 32'(holdoff);
      ADDRESS_PLANE_STATUS: read_value = {16'd0, removed, spray_mask, plane_ready, link_up};
      default: ;
    endcase
    for (int slice = 0; slice < PORTS; slice++) begin
      for (int kind = 0; kind < SLICE_COUNTERS; kind++) begin
        if (access_address == ADDRESS_SLICE_COUNTERS + 10'(SLICE_COUNTER_STRIDE * slice + kind)) begin
          read_value = read_value | slice_counter[slice][kind];
          read_carry = read_carry | slice_carry[slice][kind];
        end
      end
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int kind = 0; kind < PLANE_COUNTERS; kind++) begin
        if (access_address == ADDRESS_PLANE_COUNTERS + 10'(PLANE_COUNTER_STRIDE * plane + kind)) begin
          read_value = read_value | plane_counter[plane][kind];
          read_carry = read_carry | plane_carry[plane][kind];
        end
      end
    end
  end

endmodule
