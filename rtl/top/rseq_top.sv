// Top level of the cell resequencer: plane queues, crossbar, four slices and egress FIFOs.
module rseq_top
  import rseq_top_pkg::*;
(
  // PLANE LINKS
  input  logic                  plane0_valid,
  input  logic [CELL_WIDTH-1:0] plane0_cell,
  input  logic                  plane0_link_up,
  output logic                  plane0_ready,
  output logic                  plane0_credit_valid,
  output logic [1:0]            plane0_credit_voq,
  input  logic                  plane1_valid,
  input  logic [CELL_WIDTH-1:0] plane1_cell,
  input  logic                  plane1_link_up,
  output logic                  plane1_ready,
  output logic                  plane1_credit_valid,
  output logic [1:0]            plane1_credit_voq,
  input  logic                  plane2_valid,
  input  logic [CELL_WIDTH-1:0] plane2_cell,
  input  logic                  plane2_link_up,
  output logic                  plane2_ready,
  output logic                  plane2_credit_valid,
  output logic [1:0]            plane2_credit_voq,
  input  logic                  plane3_valid,
  input  logic [CELL_WIDTH-1:0] plane3_cell,
  input  logic                  plane3_link_up,
  output logic                  plane3_ready,
  output logic                  plane3_credit_valid,
  output logic [1:0]            plane3_credit_voq,
  output logic [PLANES-1:0]      plane_spray_mask,

  // EGRESS PORTS
  output logic                  egress0_valid,
  output logic [CELL_WIDTH-1:0] egress0_cell,
  input  logic                  egress0_ready,
  output logic                  egress1_valid,
  output logic [CELL_WIDTH-1:0] egress1_cell,
  input  logic                  egress1_ready,
  output logic                  egress2_valid,
  output logic [CELL_WIDTH-1:0] egress2_cell,
  input  logic                  egress2_ready,
  output logic                  egress3_valid,
  output logic [CELL_WIDTH-1:0] egress3_cell,
  input  logic                  egress3_ready,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // CLOCKS, RESETS AND TEST
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]           scan_in,   // 32 to 47 are stitched by the scan flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0]           scan_out
);

  // PORT ARRAYS
  logic [PLANES-1:0]                  plane_valid;
  logic [PLANES-1:0][CELL_WIDTH-1:0]  plane_cell;
  logic [PLANES-1:0]                  plane_link_up;
  logic [PLANES-1:0]                  plane_ready;
  logic [PLANES-1:0]                  plane_credit_valid;
  logic [PLANES-1:0][1:0]             plane_credit_voq;
  logic [PORTS-1:0]                   egress_valid;
  logic [PORTS-1:0][CELL_WIDTH-1:0]   egress_cell;
  logic [PORTS-1:0]                   egress_ready;

  assign plane_valid = {plane3_valid, plane2_valid, plane1_valid, plane0_valid};
  assign plane_cell = {plane3_cell, plane2_cell, plane1_cell, plane0_cell};
  assign plane_link_up = {plane3_link_up, plane2_link_up, plane1_link_up, plane0_link_up};
  assign egress_ready = {egress3_ready, egress2_ready, egress1_ready, egress0_ready};

  assign plane0_ready = plane_ready[0];
  assign plane0_credit_valid = plane_credit_valid[0];
  assign plane0_credit_voq = plane_credit_voq[0];
  assign plane1_ready = plane_ready[1];
  assign plane1_credit_valid = plane_credit_valid[1];
  assign plane1_credit_voq = plane_credit_voq[1];
  assign plane2_ready = plane_ready[2];
  assign plane2_credit_valid = plane_credit_valid[2];
  assign plane2_credit_voq = plane_credit_voq[2];
  assign plane3_ready = plane_ready[3];
  assign plane3_credit_valid = plane_credit_valid[3];
  assign plane3_credit_voq = plane_credit_voq[3];

  assign egress0_valid = egress_valid[0];
  assign egress0_cell = egress_cell[0];
  assign egress1_valid = egress_valid[1];
  assign egress1_cell = egress_cell[1];
  assign egress2_valid = egress_valid[2];
  assign egress2_cell = egress_cell[2];
  assign egress3_valid = egress_valid[3];
  assign egress3_cell = egress_cell[3];

  // RESETS
  logic             core_reset_n;
  logic             register_reset_n;
  logic             reset_register_port_n;
  logic             reset_spine_n;
  logic             reset_west_n;
  logic             reset_centre_n;
  logic             reset_east_n;
  logic             reset_south_n;
  logic [PORTS-1:0] reset_slice_n;

  rseq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  rseq_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (register_reset_n)
  );

  // Two stages: one at the spine, then one copy for each region of the top and each slice,
  // so every clk register leaves reset on the same edge.
  always_ff @(posedge clk) begin
    reset_spine_n <= core_reset_n;
    reset_west_n <= reset_spine_n;
    reset_centre_n <= reset_spine_n;
    reset_east_n <= reset_spine_n;
    reset_south_n <= reset_spine_n;
    reset_slice_n <= {PORTS{reset_spine_n}};
  end

  // The synchronizer's output falls at any point of a cycle, so the register port takes it through one
  // register, and all of its flops enter reset on the same edge.
  always_ff @(posedge reg_clk) begin
    reset_register_port_n <= register_reset_n;
  end

  // PLANE INGRESS AND QUEUES
  logic [PLANES-1:0]                  link_up;
  logic [PLANES-1:0]                  ready;
  logic [PLANES-1:0]                  ready_next;
  logic [PLANES-1:0]                  write_enable;
  logic [PLANES-1:0][1:0]             write_voq;
  logic [PLANES-1:0][CELL_WIDTH-1:0]  write_cell;
  logic [PLANES-1:0][PORTS-1:0]       request;
  logic [PLANES-1:0][PORTS-1:0]       read_done;
  logic [PLANES-1:0][PORTS-1:0][4:0]  occupancy;
  logic [PLANES-1:0]                  grant_valid;
  logic [PLANES-1:0][1:0]             grant_port;
  logic [PLANES-1:0][CELL_WIDTH-1:0]  read_cell;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    rseq_ingress u_ingress (
      .clk                (clk),
      .rst_n              (reset_west_n),
      .scan_en            (scan_en),
      .plane_valid        (plane_valid[plane]),
      .plane_cell         (plane_cell[plane]),
      .plane_link_up      (plane_link_up[plane]),
      .plane_credit_valid (plane_credit_valid[plane]),
      .plane_credit_voq   (plane_credit_voq[plane]),
      .link_up            (link_up[plane]),
      .ready              (ready[plane]),
      .ready_next         (ready_next[plane]),
      .write_enable       (write_enable[plane]),
      .write_voq          (write_voq[plane]),
      .write_cell         (write_cell[plane]),
      .read_done          (read_done[plane]),
      .occupancy          (occupancy[plane])
    );

    rseq_voq u_voq (
      .clk           (clk),
      .rst_n         (reset_west_n),
      .write_enable  (write_enable[plane]),
      .write_voq     (write_voq[plane]),
      .write_cell    (write_cell[plane]),
      .read_enable   (grant_valid[plane]),
      .read_voq      (grant_port[plane]),
      .read_cell     (read_cell[plane]),
      .request       (request[plane]),
      .read_done     (read_done[plane]),
      .occupancy     (occupancy[plane])
    );
  end

  // PLANE MONITOR
  logic [PLANES-1:0]                  plane_force;
  logic [WATCHDOG_WIDTH-1:0]          watchdog_limit;
  logic [HOLDOFF_WIDTH-1:0]           holdoff;
  logic [PLANES-1:0]                  removed;
  logic [PLANES-1:0]                  link_drop;
  logic [PLANES-1:0]                  watchdog_removal;

  rseq_plane_monitor u_plane_monitor (
    .clk              (clk),
    .rst_n            (reset_west_n),
    .link_up          (link_up),
    .delivered        (write_enable),
    .force_out        (plane_force),
    .watchdog_limit   (watchdog_limit),
    .holdoff          (holdoff),
    .ready            (ready),
    .ready_port       (plane_ready),
    .ready_next       (ready_next),
    .spray_mask       (plane_spray_mask),
    .removed          (removed),
    .link_drop        (link_drop),
    .watchdog_removal (watchdog_removal)
  );

  // ALLOCATOR AND CROSSBAR
  logic [PORTS-1:0]                   xbar_valid;
  logic [PORTS-1:0][CELL_WIDTH-1:0]   xbar_cell;
  logic [PORTS-1:0]                   xbar_credit;

  rseq_alloc u_alloc (
    .clk         (clk),
    .rst_n       (reset_centre_n),
    .request     (request),
    .xbar_credit (xbar_credit),
    .grant_valid (grant_valid),
    .grant_port  (grant_port)
  );

  rseq_xbar u_xbar (
    .clk         (clk),
    .rst_n       (reset_centre_n),
    .scan_en     (scan_en),
    .grant_valid (grant_valid),
    .grant_port  (grant_port),
    .plane_cell  (read_cell),
    .slice_valid (xbar_valid),
    .slice_cell  (xbar_cell)
  );

  // SLICE SETTINGS
  logic [3:0]                         tick_shift;
  logic [5:0]                         timeout_ticks;
  logic [PORTS-1:0][3:0]              slice_tick_shift;
  logic [PORTS-1:0][5:0]              slice_timeout;

  always_ff @(posedge clk) begin
    slice_tick_shift <= {PORTS{tick_shift}};
    slice_timeout <= {PORTS{timeout_ticks}};
  end

  // SLICES
  logic [PORTS-1:0]                   slice_valid;
  logic [PORTS-1:0][CELL_WIDTH-1:0]   slice_cell;
  logic [PORTS-1:0]                   slice_credit;
  logic [PORTS-1:0]                   stat_release;
  logic [PORTS-1:0]                   stat_drop_duplicate;
  logic [PORTS-1:0]                   stat_drop_late;
  logic [PORTS-1:0]                   stat_drop_range;
  logic [PORTS-1:0]                   stat_skip;
  logic [PORTS-1:0][11:0]             stat_skip_count;
  logic [PORTS-1:0]                   stat_park_full;

  rseq_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (reset_slice_n[0]),
    .xbar_valid          (xbar_valid[0]),
    .xbar_cell           (xbar_cell[0]),
    .xbar_credit         (xbar_credit[0]),
    .egress_valid        (slice_valid[0]),
    .egress_cell         (slice_cell[0]),
    .egress_credit       (slice_credit[0]),
    .cfg_tick_shift      (slice_tick_shift[0]),
    .cfg_timeout         (slice_timeout[0]),
    .stat_release        (stat_release[0]),
    .stat_drop_duplicate (stat_drop_duplicate[0]),
    .stat_drop_late      (stat_drop_late[0]),
    .stat_drop_range     (stat_drop_range[0]),
    .stat_skip           (stat_skip[0]),
    .stat_skip_count     (stat_skip_count[0]),
    .stat_park_full      (stat_park_full[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  rseq_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (reset_slice_n[1]),
    .xbar_valid          (xbar_valid[1]),
    .xbar_cell           (xbar_cell[1]),
    .xbar_credit         (xbar_credit[1]),
    .egress_valid        (slice_valid[1]),
    .egress_cell         (slice_cell[1]),
    .egress_credit       (slice_credit[1]),
    .cfg_tick_shift      (slice_tick_shift[1]),
    .cfg_timeout         (slice_timeout[1]),
    .stat_release        (stat_release[1]),
    .stat_drop_duplicate (stat_drop_duplicate[1]),
    .stat_drop_late      (stat_drop_late[1]),
    .stat_drop_range     (stat_drop_range[1]),
    .stat_skip           (stat_skip[1]),
    .stat_skip_count     (stat_skip_count[1]),
    .stat_park_full      (stat_park_full[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  rseq_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (reset_slice_n[2]),
    .xbar_valid          (xbar_valid[2]),
    .xbar_cell           (xbar_cell[2]),
    .xbar_credit         (xbar_credit[2]),
    .egress_valid        (slice_valid[2]),
    .egress_cell         (slice_cell[2]),
    .egress_credit       (slice_credit[2]),
    .cfg_tick_shift      (slice_tick_shift[2]),
    .cfg_timeout         (slice_timeout[2]),
    .stat_release        (stat_release[2]),
    .stat_drop_duplicate (stat_drop_duplicate[2]),
    .stat_drop_late      (stat_drop_late[2]),
    .stat_drop_range     (stat_drop_range[2]),
    .stat_skip           (stat_skip[2]),
    .stat_skip_count     (stat_skip_count[2]),
    .stat_park_full      (stat_park_full[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  rseq_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (reset_slice_n[3]),
    .xbar_valid          (xbar_valid[3]),
    .xbar_cell           (xbar_cell[3]),
    .xbar_credit         (xbar_credit[3]),
    .egress_valid        (slice_valid[3]),
    .egress_cell         (slice_cell[3]),
    .egress_credit       (slice_credit[3]),
    .cfg_tick_shift      (slice_tick_shift[3]),
    .cfg_timeout         (slice_timeout[3]),
    .stat_release        (stat_release[3]),
    .stat_drop_duplicate (stat_drop_duplicate[3]),
    .stat_drop_late      (stat_drop_late[3]),
    .stat_drop_range     (stat_drop_range[3]),
    .stat_skip           (stat_skip[3]),
    .stat_skip_count     (stat_skip_count[3]),
    .stat_park_full      (stat_park_full[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // The flow inserts the top's own chains behind these outputs.
  assign scan_out[47:32] = '0;

  // EGRESS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    rseq_egress u_egress (
      .clk          (clk),
      .rst_n        (reset_east_n),
      .scan_en      (scan_en),
      .slice_valid  (slice_valid[port]),
      .slice_cell   (slice_cell[port]),
      .slice_credit (slice_credit[port]),
      .egress_valid (egress_valid[port]),
      .egress_cell  (egress_cell[port]),
      .egress_ready (egress_ready[port])
    );
  end

  // REGISTER PORT
  logic        register_request;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic        core_ready;
  logic [31:0] core_rdata;

  rseq_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reset_register_port_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (register_request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .core_ack     (core_ack),
    .core_ready   (core_ready),
    .core_rdata   (core_rdata)
  );

  rseq_reg_file #(
    .NUM_SOURCES (rseq_slice_pkg::TRACKED_SOURCES)
  ) u_reg_file (
    .clk                 (clk),
    .rst_n               (reset_south_n),
    .request             (register_request),
    .held_write          (held_write),
    .held_address        (held_address),
    .held_wdata          (held_wdata),
    .ack                 (core_ack),
    .ready               (core_ready),
    .read_data           (core_rdata),
    .tick_shift          (tick_shift),
    .timeout_ticks       (timeout_ticks),
    .plane_force         (plane_force),
    .watchdog_limit      (watchdog_limit),
    .holdoff             (holdoff),
    .link_up             (link_up),
    .plane_ready         (ready),
    .spray_mask          (plane_spray_mask),
    .removed             (removed),
    .cell_accepted       (write_enable),
    .link_drop           (link_drop),
    .watchdog_removal    (watchdog_removal),
    .stat_release        (stat_release),
    .stat_drop_duplicate (stat_drop_duplicate),
    .stat_drop_late      (stat_drop_late),
    .stat_drop_range     (stat_drop_range),
    .stat_skip           (stat_skip),
    .stat_skip_count     (stat_skip_count),
    .stat_park_full      (stat_park_full)
  );

endmodule
