module ccc_lane_fillreq
  import ccc_pkg::*;
#(
  parameter int LANE_BYTES = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    drain,

  input  logic                    fillreq_valid,
  output logic                    fillreq_ready,
  input  logic [23:0]             fillreq_qp,
  input  logic [3:0]              fillreq_type,

  // search in the cycle after acceptance
  output logic [23:0]             search_qp,
  output logic [23:0]             request_qp,
  output logic [3:0]              request_type,
  input  logic                    search_hit,
  input  logic [3:0]              search_line,
  input  logic                    fill_line_valid,
  input  logic [3:0]              fill_line,
  input  logic                    fill_room,
  input  logic [LINES-1:0][3:0]   line_type,
  input  logic [LINES-1:0][2:0]   line_class,
  input  logic [LINES-1:0]        line_complete,

  output logic                    alc_lookup_valid,
  output logic [23:0]             alc_lookup_qp,
  output logic [3:0]              alc_lookup_type,
  output logic [3:0]              alc_lookup_line,
  input  logic                    alc_lookup_credit,

  // hit handed to the copy engine
  output logic                    hit_valid,
  output logic [3:0]              hit_line,
  output logic [23:0]             hit_qp,
  output logic [3:0]              hit_type,
  output logic [1:0]              hit_status,
  output logic [2:0]              hit_class,
  input  logic                    hit_accept,

  output logic                    pin_valid,
  output logic                    request_pin,
  output logic                    hit_spare_valid,
  output logic [3:0]              hit_spare_line,
  output logic [3:0]              request_line,
  output logic                    request_open,
  output logic                    request_held,
  output logic                    busy
);

  localparam int GAP = 256 / LANE_BYTES;
  localparam int GAP_BITS = $clog2(GAP);
  // a lookup answered within 10 cycles must leave every 256/LANE_BYTES cycles, which
  // takes 4 credits at 64
  localparam int LOOKUP_CREDITS = (LANE_BYTES / 16 > CREDITS_LOOKUP) ? LANE_BYTES / 16 : CREDITS_LOOKUP;
  // at 64 a request is due every 4 cycles, so a late miss or a second hit costs the rate
  // at once. the register then gives its ready a cycle earlier, and a second hit can wait
  localparam bit WIDE_LANE = LANE_BYTES >= 64;

  logic                request_valid;
  logic                request_searched;
  logic                request_hit;
  logic                hit_move;
  logic [GAP_BITS-1:0] gap;
  logic [GAP_BITS-1:0] gap_next;
  logic                accept;
  logic                request_valid_next;
  logic                credit_q;
  logic                lookup_available;
  logic                lookup_credit;
  logic                miss;
  logic                reserve;
  logic                type_ok;
  logic                hit_spare_move;
  logic                hit_spare_up;
  logic [23:0]         hit_spare_qp;
  logic [3:0]          hit_spare_type;

  // request register
  assign accept = fillreq_valid && fillreq_ready;

  // the search has a copy of the queue pair of its own, for the fanout of sixteen compares
  always_ff @(posedge clk) begin
    if (accept) begin
      search_qp <= fillreq_qp;
      request_qp <= fillreq_qp;
      request_type <= fillreq_type;
    end
  end

  // the first search decides, so spills accepted later stay unseen
  always_ff @(posedge clk) begin
    if (!request_searched) begin
      request_hit <= search_hit;
      request_line <= search_line;
    end
  end

  assign miss = request_searched ? !request_hit : !search_hit;
  // a miss leaves the register a cycle after its lookup, which keeps the search out of the
  // register's own path. the lookup register blocks a second lookup in that cycle
  assign reserve = request_valid && miss && fill_line_valid && lookup_credit && !alc_lookup_valid;
  assign request_valid_next = accept || (request_valid && !hit_move && !hit_spare_move && !alc_lookup_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_searched <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      request_searched <= request_valid;
    end
  end

  // one request every 256/LANE_BYTES cycles
  always_comb begin
    if (accept) begin
      gap_next = GAP_BITS'(GAP - 1);
    end else if (gap != '0) begin
      gap_next = gap - 1'b1;
    end else begin
      gap_next = '0;
    end
  end

  // ready waits a cycle after the register empties, which keeps the search out of its path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      fillreq_ready <= 1'b0;
    end else begin
      gap <= gap_next;
      fillreq_ready <= !accept && !drain && gap_next == '0 && !(WIDE_LANE ? request_valid_next : request_valid) && fill_room;
    end
  end

  // lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= alc_lookup_credit;
    end
  end

  ccc_credit #(.CREDITS(LOOKUP_CREDITS)) u_lookup_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (credit_q),
    .take      (alc_lookup_valid),
    .available (lookup_available)
  );

  // a returned credit is used in the cycle it reaches the counter
  assign lookup_credit = lookup_available || credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc_lookup_valid <= 1'b0;
    end else begin
      alc_lookup_valid <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    alc_lookup_qp <= request_qp;
    alc_lookup_type <= request_type;
    alc_lookup_line <= fill_line;
  end

  // a hit moves to a register of its own once that is empty, so that the next request need not
  // wait for the spill image. both registers keep their lines until the copy ends
  logic       hit_checked;
  logic       hit_complete;
  logic [3:0] check_line;
  logic [3:0] check_type;

  assign request_pin = request_valid && request_searched && request_hit;
  assign hit_move = request_pin && !pin_valid && !hit_spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= hit_move || (pin_valid && !hit_accept) || hit_spare_up;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_move) begin
      hit_line <= request_line;
      hit_qp <= request_qp;
      hit_type <= request_type;
    end else if (hit_spare_up) begin
      hit_line <= hit_spare_line;
      hit_qp <= hit_spare_qp;
      hit_type <= hit_spare_type;
    end
  end

  // a second hit waits behind the first at 64
  if (WIDE_LANE) begin : g_spare
    assign hit_spare_up = hit_spare_valid && (!pin_valid || hit_accept);
    assign hit_spare_move = request_pin && !hit_move && (!hit_spare_valid || hit_spare_up);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_spare_valid <= 1'b0;
      end else begin
        hit_spare_valid <= hit_spare_move || (hit_spare_valid && !hit_spare_up);
      end
    end

    always_ff @(posedge clk) begin
      if (hit_spare_move) begin
        hit_spare_line <= request_line;
        hit_spare_qp <= request_qp;
        hit_spare_type <= request_type;
      end
    end
  end else begin : g_single
    assign hit_spare_up = 1'b0;
    assign hit_spare_move = 1'b0;
    assign hit_spare_valid = 1'b0;
    assign hit_spare_line = '0;
    assign hit_spare_qp = '0;
    assign hit_spare_type = '0;
  end

  // the line is looked at from the cycle of the move on
  assign check_line = pin_valid ? hit_line : request_line;
  assign check_type = pin_valid ? hit_type : request_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_checked <= 1'b0;
    end else begin
      hit_checked <= hit_move || (pin_valid && !hit_accept);
    end
  end

  always_ff @(posedge clk) begin
    type_ok <= line_type[check_line] == check_type;
    hit_complete <= line_complete[check_line];
    hit_class <= line_class[check_line];
  end

  assign hit_status = type_ok ? FILL_OK : FILL_TYPE;
  assign hit_valid = pin_valid && hit_checked && (!type_ok || hit_complete);

  assign request_open = request_valid && !request_pin;
  assign request_held = request_valid;
  assign busy = request_valid || pin_valid || hit_spare_valid;

endmodule
