package jmx_pkg;

  // sizing
  localparam int NBUS = 2;
  localparam int BUS_W = (NBUS > 1) ? $clog2(NBUS) : 1;

  // positions and history
  localparam int POS_W = 17;
  localparam int LINE_W = 11;
  localparam int ROW_W = 8;
  localparam int BANK_W = 3;
  localparam int NBANK = 8;
  localparam int LINE_BYTES = 64;
  localparam int BEAT_BYTES = 32;
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int LEN_W = 11;
  localparam int RUN_W = 7;
  localparam int BYTE_W = 6;

  // the guard keeps arrivals during one step inside the window
  localparam int GUARD_LINES = 8;
  localparam int WINDOW_BYTES = (1 << POS_W) - GUARD_LINES * LINE_BYTES;
  localparam int EXPIRY_LINE_AGE = (1 << LINE_W) - GUARD_LINES - 2;

  // contexts
  localparam int NSLOT = 2;
  localparam int SLOT_CONTEXTS = 32;
  localparam int CTX_IDX_W = 5;
  localparam int CTX_W = 46;

  // match queue and north credits
  localparam int QUEUE_DEPTH = 32;
  localparam int NORTH_DEPTH = 4;

  // candidate input
  localparam int CAND_FIFO_DEPTH = 12;

  // pipeline timing, in cycles
  localparam int BEAT_TO_ALLOCATOR = 2;
  localparam int BEAT_TO_WRITE = BEAT_TO_ALLOCATOR + 8;
  localparam int GRANT_TO_HEAD_READ = 4;
  localparam int GRANT_TO_CAND_READ = 7;

  // configuration reset values
  localparam logic [LEN_W-1:0] MIN_LEN_RESET = 11'd4;
  localparam logic [LEN_W-1:0] MAX_LEN_RESET = 11'd2047;

  typedef struct packed {
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] offset;
    logic [LEN_W-1:0] length;
    logic             forward;
  } context_t;

  typedef struct packed {
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] offset;
    logic [LEN_W-1:0] length;
  } match_t;

endpackage
