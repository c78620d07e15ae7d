// Free buffer slots of the two banks, each with a prefetched next free slot.
module rseq_free_slots
  import rseq_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ALLOCATION
  input  logic                         allocate,
  input  logic                         allocate_bank,
  output logic [1:0]                   prefetch_valid,
  output logic [ADDRESS_BITS-1:0]      prefetch_address [2],

  // FREES
  input  logic                         release_free,
  input  logic [SLOT_BITS-1:0]         release_slot,
  input  logic                         drop_free,
  input  logic [SLOT_BITS-1:0]         drop_slot
);

  // The bitmap is searched as 16 groups of 16 slots
  localparam int GROUP = 16;
  localparam int GROUP_BITS = 4;

  function automatic logic [GROUP-1:0] lowest(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] below;
    below = bits;
    for (int shift = 1; shift < GROUP; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~(below << 1);
  endfunction

  function automatic logic [GROUP_BITS-1:0] encode(input logic [GROUP-1:0] one_hot);
    logic [GROUP_BITS-1:0] index;
    for (int k = 0; k < GROUP_BITS; k++) begin
      index[k] = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        if (((i >> k) & 1) == 1) begin
          index[k] = index[k] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  function automatic logic [GROUP-1:0] decode(input logic [GROUP_BITS-1:0] index);
    logic [GROUP-1:0] one_hot;
    for (int i = 0; i < GROUP; i++) begin
      one_hot[i] = index == GROUP_BITS'(i);
    end
    return one_hot;
  endfunction

  // FREED SLOTS, PREDECODED
  logic [GROUP-1:0] release_group;
  logic [GROUP-1:0] release_member;
  logic [GROUP-1:0] drop_group;
  logic [GROUP-1:0] drop_member;

  always_comb begin
    release_group = decode(release_slot[ADDRESS_BITS-1:GROUP_BITS]);
    release_member = decode(release_slot[GROUP_BITS-1:0]);
    drop_group = decode(drop_slot[ADDRESS_BITS-1:GROUP_BITS]);
    drop_member = decode(drop_slot[GROUP_BITS-1:0]);
  end

  // A prefetched slot is already out of its bitmap, so the search never returns it twice
  logic [BANK_SLOTS-1:0] bitmap [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [GROUP-1:0]        group_any;
    logic [GROUP-1:0]        group_first;
    logic [GROUP-1:0]        group_bits;
    logic [GROUP-1:0]        member_first;
    logic                    found;
    logic [ADDRESS_BITS-1:0] first_address;
    logic                    refill;
    logic                    release_here;
    logic                    drop_here;
    logic [BANK_SLOTS-1:0]   taken;
    logic [BANK_SLOTS-1:0]   returned;

    // LOWEST FREE SLOT
    always_comb begin
      for (int g = 0; g < GROUP; g++) begin
        group_any[g] = bitmap[b][g*GROUP +: GROUP] != '0;
      end
      group_first = lowest(group_any);
      group_bits = '0;
      for (int g = 0; g < GROUP; g++) begin
        group_bits = group_bits | (bitmap[b][g*GROUP +: GROUP] & {GROUP{group_first[g]}});
      end
      member_first = lowest(group_bits);
      found = group_any != '0;
      first_address = {encode(group_first), encode(member_first)};
    end

    // BITMAP UPDATE
    always_comb begin
      refill = (allocate && (allocate_bank == 1'(b))) || !prefetch_valid[b];
      release_here = release_free && (release_slot[SLOT_BITS-1] == 1'(b));
      drop_here = drop_free && (drop_slot[SLOT_BITS-1] == 1'(b));
      for (int g = 0; g < GROUP; g++) begin
        for (int k = 0; k < GROUP; k++) begin
          taken[g*GROUP + k] = refill && group_first[g] && member_first[k];
          returned[g*GROUP + k] = (release_here && release_group[g] && release_member[k])
                                  || (drop_here && drop_group[g] && drop_member[k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bitmap[b] <= '1;
        prefetch_valid[b] <= 1'b0;
        prefetch_address[b] <= '0;
      end else begin
        bitmap[b] <= (bitmap[b] & ~taken) | returned;
        if (refill) begin
          prefetch_valid[b] <= found;
          prefetch_address[b] <= first_address;
        end
      end
    end

    // INVARIANTS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!((bitmap[b] & returned) != '0))
          else $error("slot freed twice in bank %0d", b);
        assert (!(prefetch_valid[b] && returned[prefetch_address[b]]))
          else $error("prefetched slot freed in bank %0d", b);
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !prefetch_valid[allocate_bank]))
        else $error("allocation from a bank without a free slot");
      assert (!(release_free && drop_free && (release_slot == drop_slot)))
        else $error("one slot freed by a release and a drop");
    end
  end

endmodule
