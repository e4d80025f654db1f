package cbc_pkg;

  // Block organisation
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 8;
  localparam int NUM_PAGES = 16;
  localparam int NUM_TAGS = 4;
  localparam int NUM_RANGES = 4;

  // Field widths
  localparam int SLOT_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int DRAW_W = 2;
  localparam int RANGE_W = 2;
  localparam int SLOT_W = 8;
  localparam int TAG_W = 4;
  localparam int PAGE_W = 4;
  localparam int BEAT_W = 7;
  localparam int FILL_ID_W = PAGE_W + BEAT_W;
  localparam int ADDR_W = 43;
  localparam int INDEX_W = PAGE_W + SLOT_W - 3;
  localparam int SRAM_ADDR_W = 8;

  // Queue and buffer depths
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int PWB_DEPTH = 14;
  localparam int RET_QUEUE_DEPTH = 4;
  localparam int SKID_DEPTH = 4;
  localparam int FILL_FIFO_DEPTH = 6;
  localparam int CMD_QUEUE_DEPTH = 4;
  localparam int BEATS_PER_RANGE = 128;

  // Configuration packet fields in fill_data
  localparam int CFG_KIND_BIT = 0;
  localparam int CFG_TAG_LSB = 1;
  localparam int CFG_MASK_LSB = 3;
  localparam int CFG_BASE_LSB = 8;
  localparam int CFG_BASE_STRIDE = 48;
  localparam bit CFG_DRAW_BEGIN = 1'b0;
  localparam bit CFG_DRAW_END = 1'b1;

endpackage
