module ccc_lane_lines
  import ccc_pkg::*;
#(
  parameter int LANE_BYTES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // spill path
  output logic                    line_avail,
  output logic                    line_soon,
  output logic [3:0]              line_id,
  input  logic                    line_take,
  input  logic [23:0]             take_qp,
  input  logic [3:0]              take_type,
  input  logic                    img_done,
  input  logic [3:0]              img_line,
  input  logic [2:0]              img_class,

  // fill search and reservation
  input  logic [23:0]             search_qp,
  output logic                    search_hit,
  output logic [3:0]              search_line,
  output logic                    fill_line_valid,
  output logic [3:0]              fill_line,
  output logic                    fill_room,

  // a line reserved for a miss, as sent in the lookup
  input  logic                    reserve,
  input  logic [3:0]              reserve_line,
  input  logic [23:0]             reserve_qp,
  input  logic [3:0]              reserve_type,

  // release
  input  logic                    ack_valid,
  input  logic [3:0]              ack_line,
  input  logic                    pin_valid,
  input  logic [3:0]              pin_line,
  input  logic                    request_pin,
  input  logic                    hit_spare_valid,
  input  logic [3:0]              hit_spare_line,
  input  logic [3:0]              request_line,
  input  logic                    copy_valid,
  input  logic [3:0]              copy_line,
  input  logic                    copy_hit,
  input  logic                    request_held,
  input  logic                    free_a_valid,
  input  logic [3:0]              free_a_line,
  input  logic                    free_b_valid,
  input  logic [3:0]              free_b_line,
  input  logic                    writeback_busy,

  output logic [LINES-1:0][23:0]  line_qp,
  output logic [LINES-1:0][3:0]   line_type,
  output logic [LINES-1:0][2:0]   line_class,
  output logic [LINES-1:0]        line_complete,
  output logic                    idle
);

  // at 64 the compressor cannot make up a cycle lost waiting for a line. it may take a line
  // beside a reserved one, its ready follows the hold at once, fills hold fewer lines while
  // spills are in flight, and an acknowledged line is freed in the cycle of its acknowledgement
  // unless a fill of its queue pair is in the request register
  localparam bit WIDE_LANE = LANE_BYTES >= 64;
  localparam int FILL_LINES_SPILLING = WIDE_LANE ? 8 : FILL_LINES_MAX;

  logic [LINES-1:0] free;
  logic [LINES-1:0] live;
  logic [LINES-1:0] acked;
  logic [4:0]       fill_count;

  logic [3:0]       lowest_free;
  logic [3:0]       highest_free;
  logic [LINES-1:0] match;
  logic [LINES-1:0] take_same_qp;
  logic             take_match;
  logic [3:0]       match_line;
  logic [LINES-1:0] release_line;
  logic [LINES-1:0] reserved_onehot;
  logic             reserve_spill;
  logic             request_open;
  logic             single_free;

  // free lines for the next spill and the next fill. a miss takes its line a cycle
  // after the search, and the spill side waits out that cycle
  always_comb begin
    lowest_free = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (free[l]) begin
        lowest_free = 4'(l);
      end
    end
  end

  always_comb begin
    highest_free = '0;
    for (int l = 0; l < LINES; l++) begin
      if (free[l]) begin
        highest_free = 4'(l);
      end
    end
  end

  // a waiting fill request gets the last free line ahead of the compressor, because the
  // writeback holds back the updates of its queue pair and of every spill after them
  assign request_open = request_held && !request_pin;
  assign single_free = lowest_free == highest_free;
  assign reserve_spill = !line_avail && (!reserve || (WIDE_LANE && lowest_free != reserve_line)) && |free
                         && !(request_open && single_free);
  assign line_soon = WIDE_LANE && reserve_spill;
  assign fill_line_valid = !reserve && |free;
  assign fill_line = highest_free;
  // a request in the register counts, whether it turns out a miss or a hit, and so does a hit
  // waiting for the copy engine. the sum is a cycle old, which only delays a line that was just
  // freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_room <= 1'b0;
    end else begin
      fill_room <= fill_count + 5'(copy_hit) + 5'(request_held) + 5'(pin_valid) + 5'(hit_spare_valid) + 5'(reserve)
                   < ((WIDE_LANE && writeback_busy) ? 5'(FILL_LINES_SPILLING) : 5'(FILL_LINES_MAX));
    end
  end

  // search, with the line being taken this cycle as the newest
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      match[l] = live[l] && line_qp[l] == search_qp;
      take_same_qp[l] = live[l] && line_qp[l] == take_qp;
    end
  end

  always_comb begin
    match_line = '0;
    for (int l = 0; l < LINES; l++) begin
      if (match[l]) begin
        match_line = match_line | 4'(l);
      end
    end
  end

  assign take_match = line_take && take_qp == search_qp;
  assign search_hit = take_match || |match;
  assign search_line = take_match ? line_id : match_line;

  // an acknowledged line is freed once no fill holds it
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      release_line[l] = (acked[l] || (WIDE_LANE && ack_valid && ack_line == 4'(l) && !(request_held && match[l])))
                        && !(pin_valid && pin_line == 4'(l)) && !(request_pin && request_line == 4'(l))
                        && !(hit_spare_valid && hit_spare_line == 4'(l)) && !(copy_valid && copy_line == 4'(l));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_avail <= 1'b0;
    end else if (reserve_spill) begin
      line_avail <= 1'b1;
    end else if (line_take) begin
      line_avail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_spill) begin
      line_id <= lowest_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      live <= '0;
      acked <= '0;
      line_complete <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (release_line[l]) begin
          free[l] <= 1'b1;
          acked[l] <= 1'b0;
          line_complete[l] <= 1'b0;
        end
        if ((free_a_valid && free_a_line == 4'(l)) || (free_b_valid && free_b_line == 4'(l))) begin
          free[l] <= 1'b1;
        end
        if (reserve_spill && lowest_free == 4'(l)) begin
          free[l] <= 1'b0;
        end
        if (reserve && reserve_line == 4'(l)) begin
          free[l] <= 1'b0;
        end
        if (line_take && take_same_qp[l]) begin
          live[l] <= 1'b0;
        end
        if (ack_valid && ack_line == 4'(l)) begin
          live[l] <= 1'b0;
          acked[l] <= !(WIDE_LANE && release_line[l]);
        end
        if (line_take && line_id == 4'(l)) begin
          live[l] <= 1'b1;
          line_complete[l] <= 1'b0;
        end
        if (img_done && img_line == 4'(l)) begin
          line_complete[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (line_take && line_id == 4'(l)) begin
        line_qp[l] <= take_qp;
        line_type[l] <= take_type;
      end
      if (reserve && reserve_line == 4'(l)) begin
        line_qp[l] <= reserve_qp;
        line_type[l] <= reserve_type;
      end
      if (img_done && img_line == 4'(l)) begin
        line_class[l] <= img_class;
      end
    end
  end

  // lines held by fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_count + 5'(reserve) - 5'(free_a_valid) - 5'(free_b_valid);
    end
  end

  always_comb begin
    reserved_onehot = '0;
    if (line_avail) begin
      reserved_onehot[line_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= &(free | reserved_onehot);
    end
  end

endmodule
