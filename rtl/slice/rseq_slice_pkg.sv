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

  // STALE STAMPS
  // A tick stamp goes stale when the tick enters the stamp's own half of its range again, two
  // half turns after the stamp was taken. Its age is then at least 65 ticks, past every timeout, and
  // its remainder modulo 128 no longer counts. A fresh stamp of the current tick is never stale.
  function automatic logic stale_after(input logic stale, input logic stamp_half, input logic half_start,
                                       input logic tick_half);
    return stale || (half_start && (stamp_half == tick_half));
  endfunction

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

endpackage
