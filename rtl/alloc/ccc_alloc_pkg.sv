package ccc_alloc_pkg;

  // pointer cache geometry
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int ROW_BITS = 7;

  // per-bank miss entries, victim buffer, free path
  localparam int MISS_ENTRIES = 4;
  localparam int VICTIMS = 4;
  localparam int LOST_ENTRIES = 4;
  localparam int FREE_QUEUE = 4;
  localparam int FREE_HOLDS = 4;
  localparam int MATCH_BITS = 12;

  // free stacks' refill line registers
  localparam int LINE_REGISTERS = 4;

  // pointer-cache entry, the same layout as the pointer table
  typedef struct packed {
    logic [6:0]  zero;
    logic [31:0] slot;
    logic [2:0]  size_class;
    logic [3:0]  ctx_type;
    logic [14:0] tag;
    logic        failed;
    logic        dirty;
    logic        valid;
  } entry_t;

  // bank operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_INSTALL_LOOKUP = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;
  localparam logic [2:0] OP_ANSWER = 3'd4;
  localparam logic [2:0] OP_DRAIN = 3'd5;

  typedef struct packed {
    logic [2:0]  kind;
    logic        from_miss;
    logic [1:0]  miss_index;
    logic [1:0]  lane;
    logic [23:0] qp;
    logic [3:0]  line;
    logic [3:0]  ctx_type;
    logic [31:0] slot;
    logic [2:0]  size_class;
    logic        error;
    logic [1:0]  seq;
    logic [1:0]  status;
  } op_t;

  // lookup-class operations answer a lane and may issue a fill read
  function automatic logic is_lookup_class(logic [2:0] kind);
    return kind == OP_LOOKUP || kind == OP_INSTALL_LOOKUP || kind == OP_ANSWER;
  endfunction

  // update-class operations may free a slot
  function automatic logic is_update_class(logic [2:0] kind);
    return kind == OP_UPDATE || kind == OP_RELEASE;
  endfunction

  function automatic logic needs_victim(logic [2:0] kind);
    return kind == OP_INSTALL_LOOKUP || kind == OP_UPDATE || kind == OP_DRAIN;
  endfunction

  function automatic logic reads_ways(logic [2:0] kind);
    return kind != OP_ANSWER && kind != OP_RELEASE;
  endfunction

endpackage
