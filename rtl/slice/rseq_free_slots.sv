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
    logic [BANK_SLOTS-1:0]   next_bitmap;
    logic [GROUP-1:0]        group_first;
    logic [GROUP-1:0]        member_first [GROUP];
    logic [GROUP_BITS-1:0]   member_index [GROUP];
    logic [GROUP_BITS-1:0]   first_member;
    logic                    found;
    logic [ADDRESS_BITS-1:0] first_address;
    logic                    refill;
    logic                    release_here;
    logic                    drop_here;
    logic [BANK_SLOTS-1:0]   taken;
    logic [BANK_SLOTS-1:0]   returned;

    // LOWEST FREE SLOT
    // Every group finds its own lowest free member while the lowest group with a free slot is
    // found from registered group flags, so the two searches run side by side
    always_comb begin
      for (int g = 0; g < GROUP; g++) begin
        member_first[g] = lowest(bitmap[b][g*GROUP +: GROUP]);
        member_index[g] = encode(member_first[g]);
      end
      group_first = lowest(group_any);
      first_member = '0;
      for (int g = 0; g < GROUP; g++) begin
        first_member = first_member | (member_index[g] & {GROUP_BITS{group_first[g]}});
      end
      found = group_any != '0;
      first_address = {encode(group_first), first_member};
    end

    // BITMAP UPDATE
    always_comb begin
      refill = (allocate && (allocate_bank == 1'(b))) || !prefetch_valid[b];
      release_here = release_free && (release_slot[SLOT_BITS-1] == 1'(b));
      drop_here = drop_free && (drop_slot[SLOT_BITS-1] == 1'(b));
      for (int g = 0; g < GROUP; g++) begin
        for (int k = 0; k < GROUP; k++) begin
          taken[g*GROUP + k] = refill && group_first[g] && member_first[g][k];
          returned[g*GROUP + k] = (release_here && release_group[g] && release_member[k])
                                  || (drop_here && drop_group[g] && drop_member[k]);
        end
      end
    end

    always_comb begin
      next_bitmap = (bitmap[b] & ~taken) | returned;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bitmap[b] <= '1;
        group_any <= '1;
        prefetch_valid[b] <= 1'b0;
        prefetch_address[b] <= '0;
      end else begin
        bitmap[b] <= next_bitmap;
        for (int g = 0; g < GROUP; g++) begin
          group_any[g] <= next_bitmap[g*GROUP +: GROUP] != '0;
        end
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
        for (int g = 0; g < GROUP; g++) begin
          assert (group_any[g] == (bitmap[b][g*GROUP +: GROUP] != '0))
            else $error("group flag %0d of bank %0d differs from the bitmap", g, b);
        end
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
