// Slice input with its cell register, slot allocation, header queue and credits to the top.
module rseq_slice_in
  import rseq_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // CROSSBAR
  input  logic                         xbar_valid,
  input  logic [CELL_BITS-1:0]         xbar_cell,
  output logic                         xbar_credit,

  // BUFFER WRITE
  output logic                         write_valid,
  output logic [SLOT_BITS-1:0]         write_slot,
  output logic [CELL_BITS-1:0]         write_data,

  // FREE SLOTS
  input  logic [1:0]                   prefetch_valid,
  input  logic [ADDRESS_BITS-1:0]      prefetch_address [2],
  output logic                         allocate,
  output logic                         allocate_bank,

  // BUFFER READ
  input  logic                         read_request,
  input  logic                         read_bank,
  output logic                         read_stall,

  // HEADER QUEUE
  output logic                         queue_valid,
  output header_t                      queue_head,
  input  logic                         queue_pop,

  // CREDIT ACCOUNTING
  input  logic                         header_accept,
  input  logic                         release_free,
  input  logic                         drop_free,
  output logic                         credit_available
);

  // INPUT REGISTER
  logic                 input_valid;
  logic [CELL_BITS-1:0] input_cell;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xbar_valid;
    end
  end

  rseq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (xbar_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_cell <= xbar_cell;
  end

  // HEADER REGISTER
  // The header fields are registered a second time behind a gate of their own, so that synthesis
  // keeps the copy apart. The cell register is placed by the payload banks' write pins, and the
  // check, which reads the header in the same cycle, sits far from them.
  logic                   header_clk;
  logic [SOURCE_BITS-1:0] header_source;
  logic [SEQ_BITS-1:0]    header_seq;

  rseq_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (xbar_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_source <= xbar_cell[SOURCE_TOP -: SOURCE_BITS];
    header_seq <= xbar_cell[SEQ_TOP -: SEQ_BITS];
  end

  // SLOT ALLOCATION
  // The read waits when its bank is the only one with a free slot, so a waiting write always gets a bank
  logic prefer_bank;
  logic other_free;
  logic bank;

  always_comb begin
    other_free = prefetch_valid[!read_bank];
    read_stall = input_valid && read_request && !other_free;
    if (read_request) begin
      bank = other_free ? !read_bank : read_bank;
    end else begin
      bank = prefetch_valid[prefer_bank] ? prefer_bank : !prefer_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank <= 1'b0;
    end else if (input_valid) begin
      prefer_bank <= !bank;
    end
  end

  assign allocate = input_valid;
  assign allocate_bank = bank;
  assign write_valid = input_valid;
  assign write_slot = {bank, prefetch_address[bank]};
  assign write_data = input_cell;

  // HEADER QUEUE
  // Every header is written, and one that the check takes at once is passed by the read pointer
  header_t                    input_header;
  header_t                    queue [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0]    write_select;  // one-hot write pointer
  logic [QUEUE_ENTRIES-1:0]    read_select;   // one-hot read pointer
  logic [QUEUE_INDEX_BITS:0]   queue_count;
  header_t                     head;          // copy of the entry at the read pointer

  always_comb begin
    input_header.source = header_source;
    input_header.seq = header_seq;
    input_header.slot = write_slot;
  end

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic    entry_clk;
    header_t entry;

    rseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_header;
    end

    assign queue[i] = entry;
  end

  // HEAD REGISTER
  // The entry after the read pointer is selected a cycle ahead, so a pop only chooses between it
  // and the current head
  logic [QUEUE_ENTRIES-1:0] next_read_select;
  header_t                  following;

  always_comb begin
    next_read_select = {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
    following = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      following = following | (queue[i] & {$bits(header_t){next_read_select[i]}});
    end
    if (input_valid && ((write_select & next_read_select) != '0)) begin
      following = input_header;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head <= following;
    end else if ((queue_count == '0) && input_valid) begin
      head <= input_header;
    end
  end

  assign queue_valid = (queue_count != '0) || input_valid;
  assign queue_head = (queue_count != '0) ? head : input_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_ENTRIES'(1);
      read_select <= QUEUE_ENTRIES'(1);
      queue_count <= '0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (queue_pop) begin
        read_select <= next_read_select;
      end
      queue_count <= queue_count + (QUEUE_INDEX_BITS+1)'(input_valid) - (QUEUE_INDEX_BITS+1)'(queue_pop);
    end
  end

  // CREDITS TO THE TOP
  // Unchecked headers plus credits stay within 16, and cells holding or owed a slot within 512
  logic [4:0] header_room;
  logic [9:0] slot_room;
  logic [4:0] credits_out;
  logic       issue;

  assign issue = (header_room != '0) && (slot_room != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_credit <= 1'b0;
      header_room <= 5'(INPUT_CREDITS);
      slot_room <= 10'(SLOTS);
      credits_out <= '0;
    end else begin
      xbar_credit <= issue;
      header_room <= header_room - 5'(issue) + 5'(header_accept);
      slot_room <= slot_room - 10'(issue) + 10'(release_free) + 10'(drop_free);
      credits_out <= credits_out + 5'(issue) - 5'(input_valid);
    end
  end

  assign credit_available = (credits_out != '0) || xbar_credit;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(input_valid && (credits_out == '0)))
        else $error("cell arrived without a credit");
      assert (!(input_valid && (prefetch_valid == '0)))
        else $error("cell arrived with no free slot prefetched");
      assert (queue_count <= (QUEUE_INDEX_BITS+1)'(QUEUE_ENTRIES))
        else $error("header queue overflow");
      assert (!(queue_pop && !queue_valid))
        else $error("pop of an empty header queue");
      assert ((read_select != '0) && ((read_select & (read_select - 1'b1)) == '0))
        else $error("header queue read pointer not one-hot");
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        assert (!((queue_count != '0) && read_select[i] && (head != queue[i])))
          else $error("header queue head register differs from its entry");
      end
    end
  end

endmodule
