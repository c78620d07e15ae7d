// Widths, sizes and the header record shared by the slice units.
package rseq_slice_pkg;

  // CELL FORMAT
  localparam int CELL_BITS = 256;
  localparam int SOURCE_BITS = 7;
  localparam int SEQ_BITS = 12;
  localparam int SOURCE_TOP = 255;
  localparam int SEQ_TOP = 248;

  // SIZES
  localparam int TRACKED_SOURCES = 48;  // NUM_SOURCES of every slice; 48 to 96 accepted
  localparam int WINDOW = 8;
  localparam int POSITION_BITS = 3;
  localparam int SLOT_BITS = 9;
  localparam int ADDRESS_BITS = 8;
  localparam int SLOTS = 512;
  localparam int BANK_SLOTS = 256;
  localparam int TICK_BITS = 7;
  localparam int PRESCALE_BITS = 15;
  localparam int PARK_ENTRIES = 8;
  localparam int PARK_INDEX_BITS = 3;
  localparam int QUEUE_ENTRIES = 16;
  localparam int QUEUE_INDEX_BITS = 4;
  localparam int INPUT_CREDITS = 16;
  localparam int EGRESS_CREDITS = 7;
  localparam int ENTRY_BITS = TICK_BITS + SLOT_BITS;

  typedef struct packed {
    logic [SOURCE_BITS-1:0] source;
    logic [SEQ_BITS-1:0]    seq;
    logic [SLOT_BITS-1:0]   slot;
  } header_t;

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

endpackage
