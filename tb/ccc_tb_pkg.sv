package ccc_tb_pkg;

  // a lane moves LANE_BYTES a cycle, so a context takes CONTEXT_CYCLES and a beat BEAT_CYCLES
  localparam int LANE_BYTES = 16;
  localparam int CONTEXT_CYCLES = 256 / LANE_BYTES;
  localparam int BEAT_CYCLES = 64 / LANE_BYTES;
  // rst_n reaches the port registers through the synchronizer and two reset registers
  localparam int RESET_ENTRY_EDGES = 6;

  typedef logic [511:0] beat_t;
  typedef logic [2047:0] context_t;
  typedef logic [23:0] qp_t;
  typedef logic [31:0] slot_t;

  // register map
  localparam logic [15:0] REG_VERSION = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_IMAGE_BASE = 16'h0014;
  localparam logic [15:0] REG_TABLE_BASE_LO = 16'h0018;
  localparam logic [15:0] REG_TABLE_BASE_HI = 16'h001C;
  localparam logic [15:0] REG_STACK = 16'h0100;
  localparam logic [15:0] REG_ERROR_ADDR = 16'h0180;
  localparam logic [15:0] REG_ERROR_INFO = 16'h0184;
  localparam logic [15:0] REG_STACK_ERROR = 16'h0188;
  localparam logic [15:0] REG_LANE = 16'h0200;
  localparam logic [15:0] REG_TEMPLATE_DATA = 16'h1000;
  localparam logic [15:0] REG_TEMPLATE_WRITE = 16'h1040;
  localparam logic [15:0] REG_FIELD_MASK = 16'h1080;

  localparam logic [31:0] VERSION_VALUE = 32'h4343_0100;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_TYPE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [1:0] KIND_FILL = 2'b00;
  localparam logic [1:0] KIND_IMAGE = 2'b01;
  localparam logic [1:0] KIND_TABLE = 2'b10;
  localparam logic [1:0] KIND_STACK = 2'b11;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // run state
  longint unsigned edge_count;
  bit judging;
  int unsigned failures;
  int unsigned messages;
  realtime drive_delay;

  function automatic void fail(string text);
    failures++;
    if (messages < 60) begin
      $display("BENCH FAIL edge %0d: %s", edge_count, text);
      messages++;
    end
  endfunction

  function automatic void note(string text);
    $display("edge %0d: %s", edge_count, text);
  endfunction

  // xorshift generator, the same stream in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // software's copy of the configuration
  beat_t template_beat [16][4];
  logic [63:0] field_mask [16];
  logic [26:0] image_base;
  logic [63:0] table_base;
  logic [63:0] stack_base [1:8];
  int unsigned stack_capacity [1:8];

  function automatic void clear_configuration();
    for (int t = 0; t < 16; t++) begin
      field_mask[t] = '0;
      for (int b = 0; b < 4; b++) template_beat[t][b] = '0;
    end
    image_base = '0;
    table_base = '0;
    for (int c = 1; c <= 8; c++) begin
      stack_base[c] = '0;
      stack_capacity[c] = 0;
    end
  endfunction

  function automatic logic [63:0] used_fields(logic [3:0] context_type);
    if (context_type >= 12) return '1;
    return field_mask[context_type];
  endfunction

  function automatic context_t field_bytes(logic [63:0] fields);
    context_t bytes;
    for (int f = 0; f < 64; f++) bytes[32*f +: 32] = {32{fields[f]}};
    return bytes;
  endfunction

  function automatic context_t template_context(logic [3:0] context_type);
    context_t value;
    for (int b = 0; b < 4; b++) value[512*b +: 512] = context_type >= 12 ? '0 : template_beat[context_type][b];
    return value;
  endfunction

  // image of a context
  function automatic void compress(input context_t data, input context_t template_value, input logic [63:0] fields,
                                   input bit reserved_type, output context_t image, output int image_class);
    context_t masked;
    logic [255:0] nonzero;
    int count;
    int position;

    if (reserved_type) begin
      image = data;
      image_class = 8;
      return;
    end

    masked = (data ^ template_value) & field_bytes(fields);
    count = 0;
    for (int k = 0; k < 256; k++) begin
      nonzero[k] = masked[8*k +: 8] != 0;
      count += nonzero[k];
    end

    if (count > 192) begin
      image = data;
      image_class = 8;
      return;
    end

    image = '0;
    image[255:0] = nonzero;
    position = 32;
    for (int k = 0; k < 256; k++) begin
      if (nonzero[k]) begin
        image[8*position +: 8] = masked[8*k +: 8];
        position++;
      end
    end
    image_class = 1 + (count + 31) / 32;
  endfunction

  function automatic void expected_image(input context_t data, input logic [3:0] context_type,
                                         output context_t image, output int image_class);
    compress(data, template_context(context_type), used_fields(context_type), context_type >= 12, image, image_class);
  endfunction

  function automatic context_t expected_fill(context_t data, logic [3:0] context_type);
    return data & field_bytes(used_fields(context_type));
  endfunction

  function automatic int image_beats(int image_class);
    return (image_class + 1) / 2;
  endfunction

  // slot alignment in 32-byte units: 64, 128 or 256 bytes
  function automatic int slot_alignment(int image_class);
    if (image_class <= 2) return 2;
    if (image_class <= 4) return 4;
    return 8;
  endfunction

  // a context whose image has the given class, with garbage in its unused fields
  function automatic context_t make_context(logic [3:0] context_type, int image_class);
    context_t difference;
    context_t garbage;
    logic [63:0] fields;
    int used_bytes [$];
    int wanted;
    int low;
    int high;

    fields = used_fields(context_type);
    for (int k = 0; k < 256; k++) begin
      if (fields[k/4]) used_bytes.push_back(k);
    end

    if (image_class == 1) begin
      low = 0;
      high = 0;
    end else if (image_class == 8) begin
      low = 193;
      high = 256;
    end else begin
      low = 32 * (image_class - 2) + 1;
      high = 32 * (image_class - 1);
    end
    if (high > used_bytes.size()) high = used_bytes.size();
    if (low > high) low = high;
    wanted = low + random_below(high - low + 1);

    for (int k = used_bytes.size() - 1; k > 0; k--) begin
      int other;
      int keep;
      other = random_below(k + 1);
      keep = used_bytes[k];
      used_bytes[k] = used_bytes[other];
      used_bytes[other] = keep;
    end

    difference = '0;
    for (int i = 0; i < wanted; i++) difference[8*used_bytes[i] +: 8] = 8'(1 + random_below(255));
    for (int b = 0; b < 4; b++) garbage[512*b +: 512] = random_beat();
    garbage = garbage & ~field_bytes(fields);
    return (difference ^ template_context(context_type)) & field_bytes(fields) | garbage;
  endfunction

  // host memory, 64-byte lines keyed by address bits 63:6
  beat_t host_line [longint unsigned];

  function automatic beat_t host_read(longint unsigned line);
    if (host_line.exists(line)) return host_line[line];
    return '0;
  endfunction

  function automatic void host_write(longint unsigned line, beat_t data, logic [63:0] strobe);
    beat_t value;
    value = host_read(line);
    for (int k = 0; k < 64; k++) begin
      if (strobe[k]) value[8*k +: 8] = data[8*k +: 8];
    end
    host_line[line] = value;
  endfunction

  function automatic logic [31:0] host_word(longint unsigned address);
    beat_t value;
    value = host_read(address >> 6);
    return value[32*int'((address >> 2) & 15) +: 32];
  endfunction

  function automatic void host_write_word(longint unsigned address, logic [31:0] data);
    beat_t value;
    value = '0;
    value[32*int'((address >> 2) & 15) +: 32] = data;
    host_write(address >> 6, value, 64'hF << (4 * ((address >> 2) & 15)));
  endfunction

  // memory model settings, one set for each port
  int read_latency [2];
  int write_latency [2];
  int latency_jitter [2];
  int aw_stall_pct [2];
  int w_stall_pct [2];
  int ar_stall_pct [2];
  bit reorder [2];
  bit interleave [2];
  bit w_before_aw [2];
  int lane_write_delay [4];
  bit hold_image_b [4];
  bit hold_table_b;
  bit hold_stack_b;
  bit hold_reads;

  // lines with a write or a fill read outstanding, over both ports
  localparam int OPEN_IMAGE_WRITE = 0;
  localparam int OPEN_STACK_WRITE = 1;
  localparam int OPEN_FILL_READ = 2;

  int open_lines [longint unsigned];

  function automatic void open_line(int what, longint unsigned line, int step);
    longint unsigned key;
    int value;
    key = (line << 2) | 64'(what);
    value = (open_lines.exists(key) ? open_lines[key] : 0) + step;
    if (value <= 0) open_lines.delete(key);
    else open_lines[key] = value;
  endfunction

  function automatic bit line_open(int what, longint unsigned line);
    return open_lines.exists((line << 2) | 64'(what));
  endfunction

  // table entries with a write outstanding, keyed by line and entry
  bit table_entry_open [longint unsigned];

  // memory model state that tests wait on
  int writes_open [2];
  int reads_open [2];
  bit partial_w [2];
  int held_stack_writes [2];
  int held_table_writes [2];
  int interleaved_beats;

  typedef struct {
    int port;
    logic [1:0] kind;
    bit write;
    longint unsigned line_low;
    longint unsigned line_high;
    int beat;
    logic [1:0] response;
    int remaining;
  } error_rule_t;

  error_rule_t error_rules [$];

  function automatic void add_error(int port, logic [1:0] kind, bit write, longint unsigned line_low,
                                    longint unsigned line_high, int beat, logic [1:0] response, int count);
    error_rule_t rule;
    rule.port = port;
    rule.kind = kind;
    rule.write = write;
    rule.line_low = line_low;
    rule.line_high = line_high;
    rule.beat = beat;
    rule.response = response;
    rule.remaining = count;
    error_rules.push_back(rule);
  endfunction

  // the response of one beat, and whether a rule fired on it
  function automatic logic [1:0] error_response(int port, logic [1:0] kind, bit write, longint unsigned line, int beat);
    for (int i = 0; i < error_rules.size(); i++) begin
      if (error_rules[i].remaining > 0 && (error_rules[i].port < 0 || error_rules[i].port == port) &&
          error_rules[i].kind == kind && error_rules[i].write == write &&
          line >= error_rules[i].line_low && line <= error_rules[i].line_high &&
          (write || error_rules[i].beat < 0 || error_rules[i].beat == beat)) begin
        error_rules[i].remaining--;
        return error_rules[i].response;
      end
    end
    return RESP_OKAY;
  endfunction

  function automatic int errors_armed();
    int count;
    count = 0;
    foreach (error_rules[i]) count += error_rules[i].remaining;
    return count;
  endfunction

  // register accesses, taken in order by the AXI4-Lite master
  typedef struct packed {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } lite_request_t;

  typedef struct packed {
    bit done;
    logic [31:0] data;
    logic [1:0] response;
  } lite_result_t;

  lite_request_t lite_queue [$];
  lite_result_t lite_results [int unsigned];
  int unsigned lite_issued;
  int unsigned lite_completed;
  int lite_ready_pct = 100;

  // context-cache model settings, one set for each lane
  typedef struct packed {
    logic [23:0] qp;
    logic [3:0] context_type;
    context_t data;
  } spill_request_t;

  typedef struct packed {
    logic [23:0] qp;
    logic [3:0] context_type;
  } fill_request_t;

  spill_request_t spill_queue [4][$];
  fill_request_t fill_queue [4][$];
  int spill_gap_pct [4];
  int fillreq_gap_pct [4];
  int fill_ready_pct [4];
  bit fill_hold [4];
  bit offer_in_reset [4];
  bit fill_with_last_beat [4];

  // north-edge events that tests and figures read
  int unsigned spill_starts [4];
  int unsigned fill_requests [4];
  longint unsigned spill_start_edge [4];
  longint unsigned fillreq_edge [4];
  int spill_beat_now [4];
  int fill_beat_now [4];
  int unsigned fast_spill_beats [4];
  int unsigned fast_fill_beats [4];
  bit measure_fill_hit;
  int fill_hit_max;
  int fill_hit_count;

  function automatic void quiet_models();
    for (int p = 0; p < 2; p++) begin
      read_latency[p] = 10;
      write_latency[p] = 10;
      latency_jitter[p] = 0;
      aw_stall_pct[p] = 0;
      w_stall_pct[p] = 0;
      ar_stall_pct[p] = 0;
      reorder[p] = 0;
      interleave[p] = 0;
      w_before_aw[p] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      lane_write_delay[n] = 0;
      hold_image_b[n] = 0;
      spill_gap_pct[n] = 0;
      fillreq_gap_pct[n] = 0;
      fill_ready_pct[n] = 100;
      fill_hold[n] = 0;
      offer_in_reset[n] = 0;
      fill_with_last_beat[n] = 0;
    end
    hold_table_b = 0;
    hold_stack_b = 0;
    hold_reads = 0;
  endfunction

endpackage
