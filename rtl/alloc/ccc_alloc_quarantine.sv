module ccc_alloc_quarantine
  import ccc_alloc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       ar_valid,
  input  logic [1:0][7:0]  ar_id,
  input  logic [1:0][57:0] ar_addr,
  input  logic [1:0]       done_valid,
  input  logic [1:0][5:0]  done_id,
  output logic [63:0]      reading,

  input  logic             release_valid,
  input  logic [1:0]       release_lane,
  input  logic [31:0]      release_slot,
  input  logic [2:0]       release_class,
  input  logic             update_in_compare,
  output logic             release_ok,

  output logic             free_valid,
  output logic [31:0]      free_slot,
  output logic [2:0]       free_class,
  input  logic             free_ready,

  output logic             busy
);

  import ccc_pkg::*;

  // outstanding fill reads by lane and line
  // only the low slot bits are kept. images are 64-byte aligned, so slot bit
  // 0 is left out, and a free that matches another image on these bits only
  // waits a little longer.
  logic [63:0][MATCH_BITS-1:0] reading_slot;
  logic [63:0]                 read_done;
  logic [1:0]                  read_start;

  always_comb begin
    read_done = '0;
    for (int p = 0; p < 2; p++) begin
      read_start[p] = ar_valid[p] && ar_id[p][7:6] == ID_FILL;
      if (done_valid[p]) begin
        read_done[done_id[p]] = 1'b1;
      end
    end
  end

  // port 0 carries lanes 0 and 1, whose reads are entries 0 to 31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if (read_start[r/32] && ar_id[r/32][5:0] == 6'(r)) begin
          reading[r] <= 1'b1;
        end else if (read_done[r]) begin
          reading[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (read_start[r/32] && ar_id[r/32][5:0] == 6'(r)) begin
        reading_slot[r] <= ar_addr[r/32][MATCH_BITS-1:0];
      end
    end
  end

  // freed slots in order
  logic [FREE_QUEUE-1:0]       queue_valid;
  logic [FREE_QUEUE-1:0][1:0]  queue_lane;
  logic [FREE_QUEUE-1:0][31:0] queue_slot;
  logic [FREE_QUEUE-1:0][2:0]  queue_class;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [2:0]                  queue_free;

  always_comb begin
    queue_free = 3'd0;
    for (int i = 0; i < FREE_QUEUE; i++) begin
      queue_free = queue_free + {2'b00, !queue_valid[i]};
    end
  end

  // frees enter through a staging register, away from the late end of the
  // tag compare
  logic        staged;
  logic [1:0]  staged_lane;
  logic [31:0] staged_slot;
  logic [2:0]  staged_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_lane <= release_lane;
    staged_slot <= release_slot;
    staged_class <= release_class;
  end

  assign release_ok = queue_free > {1'b0, {1'b0, update_in_compare} + {1'b0, staged}};

  // the oldest free is compared in a check register of its own
  // a queue pair is served by one lane only, so a free is compared with the
  // sixteen reads of the lane whose update freed it.
  logic        head_valid;
  logic [1:0]  head_lane;
  logic [31:0] head_slot;
  logic        check_valid;
  logic [1:0]  check_lane;
  logic [31:0] check_slot;
  logic [2:0]  check_class;
  logic [15:0] check_match;
  logic [15:0] check_on;
  logic [15:0] lane_reading;
  logic [15:0] lane_done;
  logic        check_load;

  assign head_valid = queue_valid[queue_head];
  assign head_lane = queue_lane[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign lane_reading = reading[16*check_lane +: 16];
  assign lane_done = read_done[16*check_lane +: 16];

  // frees held until their reads are done
  logic [FREE_HOLDS-1:0]        hold_valid;
  logic [FREE_HOLDS-1:0][1:0]   hold_lane;
  logic [FREE_HOLDS-1:0][31:0]  hold_slot;
  logic [FREE_HOLDS-1:0][2:0]   hold_class;
  logic [FREE_HOLDS-1:0][15:0]  hold_on;

  logic [FREE_HOLDS-1:0] hold_clear;
  logic [FREE_HOLDS-1:0] release_pick;
  logic [FREE_HOLDS-1:0] hold_empty;
  logic [FREE_HOLDS-1:0] hold_at;
  logic [1:0]            release_index;

  always_comb begin
    release_index = 2'd0;
    for (int h = 0; h < FREE_HOLDS; h++) begin
      hold_clear[h] = hold_valid[h] && hold_on[h] == '0;
      hold_empty[h] = !hold_valid[h];
    end
    release_pick = hold_clear & (~hold_clear + 1'b1);
    hold_at = hold_empty & (~hold_empty + 1'b1);
    for (int h = 0; h < FREE_HOLDS; h++) begin
      if (release_pick[h]) begin
        release_index = 2'(h);
      end
    end
  end

  // a read that started after the compare cannot be of the freed slot, so
  // the stored match only loses the reads that are done since.
  logic out_open;
  logic take_hold;
  logic take_check;
  logic park_check;

  assign check_on = check_match & lane_reading;
  assign out_open = !free_valid || free_ready;
  assign take_hold = out_open && hold_clear != '0;
  assign take_check = out_open && !take_hold && check_valid && check_on == '0;
  assign park_check = check_valid && check_on != '0 && hold_empty != '0;
  assign check_load = head_valid && (!check_valid || take_check || park_check);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      check_valid <= 1'b0;
      hold_valid <= '0;
      free_valid <= 1'b0;
    end else begin
      if (check_load) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (staged) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (check_load) begin
        check_valid <= 1'b1;
      end else if (take_check || park_check) begin
        check_valid <= 1'b0;
      end
      for (int h = 0; h < FREE_HOLDS; h++) begin
        if (take_hold && release_pick[h]) begin
          hold_valid[h] <= 1'b0;
        end
        if (park_check && hold_at[h]) begin
          hold_valid[h] <= 1'b1;
        end
      end
      if (take_hold || take_check) begin
        free_valid <= 1'b1;
      end else if (free_ready) begin
        free_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged) begin
      queue_lane[queue_tail] <= staged_lane;
      queue_slot[queue_tail] <= staged_slot;
      queue_class[queue_tail] <= staged_class;
    end
    if (check_load) begin
      check_lane <= head_lane;
      check_slot <= head_slot;
      check_class <= queue_class[queue_head];
      for (int r = 0; r < 16; r++) begin
        check_match[r] <= reading_slot[16*head_lane + r] == head_slot[MATCH_BITS:1];
      end
    end
    for (int h = 0; h < FREE_HOLDS; h++) begin
      if (park_check && hold_at[h]) begin
        hold_lane[h] <= check_lane;
        hold_slot[h] <= check_slot;
        hold_class[h] <= check_class;
        hold_on[h] <= check_on & ~lane_done;
      end else begin
        hold_on[h] <= hold_on[h] & ~read_done[16*hold_lane[h] +: 16];
      end
    end
    if (take_hold) begin
      free_slot <= hold_slot[release_index];
      free_class <= hold_class[release_index];
    end else if (take_check) begin
      free_slot <= check_slot;
      free_class <= check_class;
    end
  end

  assign busy = staged || queue_valid != '0 || check_valid || hold_valid != '0 || free_valid;

endmodule
