package pfr_pkg;

  // sizing parameter: 16 planned, 8 legal (8 banks use 256x128 macros)
  localparam int NUM_BANKS = 16;

  localparam int NUM_LANES = 8;
  localparam int NUM_PARTS = 4;
  localparam int NUM_PATHS = 64;
  localparam int LOCAL_SOURCES = 128;
  localparam int LIST_ENTRIES = 8;

  // counter word layout
  localparam int ENTRIES_PER_WORD = 32 / NUM_BANKS;
  localparam int WORD_BITS = 32 * ENTRIES_PER_WORD;
  localparam int SLOT_BITS = $clog2(ENTRIES_PER_WORD);
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int WINDOW_CYCLES = 256 / NUM_BANKS;

  // Bank controllers in one half of a macro channel share a copy of the merge
  // output. The grouping follows the floorplan's four columns of banks, taken in
  // bank order, with each pair of columns facing one channel.
  localparam int STEER_COPIES = 4;
  localparam int COLUMN_BANKS = NUM_BANKS / 4;

  function automatic int steer_copy(int bank);
    return 2 * (bank / (2 * COLUMN_BANKS)) + (bank % COLUMN_BANKS) / (COLUMN_BANKS / 2);
  endfunction

  localparam int SWEEP_WORDS = 256;
  localparam int LANE_DEPTH = 8;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int BACK_QUEUE_DEPTH = 128 / NUM_BANKS;
  localparam int INPUT_BUFFER_BEATS = 8;

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_THRESH = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_MSG_COUNT = 8'h10;

endpackage
