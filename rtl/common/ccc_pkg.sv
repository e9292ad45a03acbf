package ccc_pkg;

  // context and beat
  localparam int CONTEXT_BYTES = 256;
  localparam int BEAT_BYTES = 64;
  localparam int BEATS = 4;
  localparam int SLOT_BYTES = 32;
  localparam int TYPES = 12;
  localparam int QP_BITS = 24;
  localparam int TYPE_BITS = 4;

  // size classes, coded as slots - 1 (class 8 is raw)
  localparam int CLASS_BITS = 3;
  localparam logic [2:0] CLASS_RAW = 3'd7;

  // addresses: slot addresses in 32-byte units, memory addresses in 64-byte lines
  localparam int SLOT_ADDR_BITS = 32;
  localparam int LINE_ADDR_BITS = 58;

  // in-flight buffer
  localparam int LINES = 16;
  localparam int LINE_BITS = 4;
  localparam int FILL_LINES_MAX = 14;

  // fill status
  localparam logic [1:0] FILL_OK = 2'd0;
  localparam logic [1:0] FILL_MISS = 2'd1;
  localparam logic [1:0] FILL_TYPE = 2'd2;
  localparam logic [1:0] FILL_ERROR = 2'd3;

  // axi id kinds, id[7:6]
  localparam logic [1:0] ID_FILL = 2'b00;
  localparam logic [1:0] ID_SPILL = 2'b01;
  localparam logic [1:0] ID_TABLE = 2'b10;
  localparam logic [1:0] ID_STACK = 2'b11;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // configuration bus, word addresses (byte address / 4)
  localparam int CFG_ADDR_BITS = 14;

  // credits a partition grants at reset for each request channel
  localparam int CREDITS_LOOKUP = 2;
  localparam int CREDITS_ALLOC = 2;
  localparam int CREDITS_UPDATE = 4;
  localparam int CREDITS_AW = 2;
  localparam int CREDITS_W = 4;
  localparam int CREDITS_AR = 4;
  localparam int CREDITS_WR = 2;

  // scan chains per partition
  localparam int SCAN_CHAINS = 8;

endpackage
