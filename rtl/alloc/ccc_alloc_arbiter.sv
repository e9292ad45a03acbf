module ccc_alloc_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        alloc_valid,
  input  logic [3:0][2:0]   alloc_class,
  output logic [3:0]        alloc_credit,
  output logic [3:0]        grant_valid,
  output logic [3:0][31:0]  grant_slot,

  input  logic [7:0]        class_nonempty,
  input  logic [7:0]        class_plenty,
  input  logic [7:0][31:0]  class_top_entry,
  output logic [7:0]        pop,
  output logic [7:0]        lane_wants,

  output logic              misaligned_valid,
  output logic [31:0]       misaligned_slot,
  output logic [2:0]        misaligned_class,
  output logic              idle
);

  // port registers
  logic [3:0]      request_valid;
  logic [3:0][2:0] request_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_class <= alloc_class;
  end

  // two requests a lane, matching its credits
  logic [3:0][1:0] queue_count;
  logic [3:0][2:0] queue_head;
  logic [3:0][2:0] queue_tail;
  logic [3:0]      queue_busy;
  logic [3:0]      dequeue;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
      end else begin
        queue_count[l] <= queue_count[l] + {1'b0, request_valid[l]} - {1'b0, dequeue[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (dequeue[l]) begin
        queue_head[l] <= queue_count[l] == 2'd2 ? queue_tail[l] : request_class[l];
      end else if (queue_count[l] == 2'd0) begin
        queue_head[l] <= request_class[l];
      end
      if (request_valid[l]) begin
        queue_tail[l] <= request_class[l];
      end
    end
  end

  logic [3:0][7:0] lane_class;

  // a lane waits until its class's head is popped for it, and the pop
  // cycle still counts so that the drain never takes the entry granted
  always_comb begin
    lane_wants = pop;
    for (int l = 0; l < 4; l++) begin
      lane_class[l] = 8'd1 << queue_head[l];
      if (queue_count[l] != 2'd0 && !queue_busy[l]) begin
        lane_wants = lane_wants | lane_class[l];
      end
    end
  end

  // a lane is chosen, its class's head popped in the next cycle and the
  // grant sent in the one after; a class being popped counts one entry less
  logic [7:0] available;
  logic [3:0] eligible;
  logic [3:0] chosen;
  logic [7:0] chosen_class;
  logic [1:0] last_lane;
  logic [1:0] chosen_lane;

  assign available = class_plenty | (class_nonempty & ~pop);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      eligible[l] = queue_count[l] != 2'd0 && !queue_busy[l] && (lane_class[l] & available) != 8'd0;
    end
    chosen = '0;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(last_lane + 2'(i))]) begin
        chosen = 4'd1 << 2'(last_lane + 2'(i));
      end
    end
    chosen_class = '0;
    for (int l = 0; l < 4; l++) begin
      if (chosen[l]) begin
        chosen_class = chosen_class | lane_class[l];
      end
    end
    chosen_lane = {chosen[3] || chosen[2], chosen[3] || chosen[1]};
  end

  logic       pop_valid;
  logic [1:0] pop_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
      pop <= '0;
      pop_valid <= 1'b0;
    end else begin
      pop <= chosen_class;
      pop_valid <= chosen != 4'd0;
      if (chosen != 4'd0) begin
        last_lane <= chosen_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    pop_lane <= chosen_lane;
  end

  // class alignment: 64 bytes for classes 1 and 2, 128 for 3 and 4, 256 above
  logic [31:0] popped_slot;
  logic [2:0]  popped_class;
  logic        popped_misaligned;

  always_comb begin
    popped_slot = '0;
    popped_class = '0;
    for (int c = 0; c < 8; c++) begin
      if (pop[c]) begin
        popped_slot = popped_slot | class_top_entry[c];
        popped_class = popped_class | 3'(c);
      end
    end
    unique case (popped_class[2:1])
      2'd0: popped_misaligned = popped_slot[0];
      2'd1: popped_misaligned = popped_slot[1:0] != 2'd0;
      default: popped_misaligned = popped_slot[2:0] != 3'd0;
    endcase
  end

  logic        stage_valid;
  logic        stage_misaligned;
  logic [1:0]  stage_lane;
  logic [2:0]  stage_class;
  logic [31:0] stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= pop_lane;
    stage_class <= popped_class;
    stage_slot <= popped_slot;
    stage_misaligned <= popped_misaligned;
  end

  // a lane waits while its request is in the two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_busy <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (chosen[l]) begin
          queue_busy[l] <= 1'b1;
        end else if (stage_valid && stage_lane == 2'(l)) begin
          queue_busy[l] <= 1'b0;
        end
      end
    end
  end

  // grant, or drop a misaligned address and let the lane try again
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      dequeue[l] = stage_valid && !stage_misaligned && stage_lane == 2'(l);
    end
  end

  assign misaligned_valid = stage_valid && stage_misaligned;
  assign misaligned_slot = stage_slot;
  assign misaligned_class = stage_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit <= '0;
      grant_valid <= '0;
    end else begin
      alloc_credit <= dequeue;
      grant_valid <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (dequeue[l]) begin
        grant_slot[l] <= stage_slot;
      end
    end
  end

  assign idle = request_valid == 4'd0 && queue_count == '0;

endmodule
