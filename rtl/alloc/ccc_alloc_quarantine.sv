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
  // Only the low slot bits are kept. Images are 64-byte aligned, so slot bit
  // 0 is left out, and a free that matches another image on these bits only
  // waits a little longer.
  logic [63:0][MATCH_BITS-1:0]      reading_slot;
  logic [63:0]                      read_done;
  logic [1:0]                       read_start;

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

  assign release_ok = queue_free > {2'b00, update_in_compare};

  logic        head_valid;
  logic [31:0] head_slot;
  logic [2:0]  head_class;
  logic [63:0] head_match;

  assign head_valid = queue_valid[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign head_class = queue_class[queue_head];

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      head_match[r] = reading[r] && reading_slot[r] == head_slot[MATCH_BITS:1];
    end
  end

  // frees held until their reads are done
  logic [FREE_HOLDS-1:0]        hold_valid;
  logic [FREE_HOLDS-1:0][31:0]  hold_slot;
  logic [FREE_HOLDS-1:0][2:0]   hold_class;
  logic [FREE_HOLDS-1:0][63:0]  hold_on;

  logic [FREE_HOLDS-1:0] hold_clear;
  logic [FREE_HOLDS-1:0] release_pick;
  logic [FREE_HOLDS-1:0] hold_empty;
  logic [FREE_HOLDS-1:0] hold_at;
  logic [1:0]            release_index;

  always_comb begin
    release_index = 2'd0;
    hold_at = '0;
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

  logic out_open;
  logic take_hold;
  logic take_head;
  logic park_head;

  assign out_open = !free_valid || free_ready;
  assign take_hold = out_open && hold_clear != '0;
  assign take_head = out_open && !take_hold && head_valid && head_match == '0;
  assign park_head = head_valid && head_match != '0 && hold_empty != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      hold_valid <= '0;
      free_valid <= 1'b0;
    end else begin
      if (take_head || park_head) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (release_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
      for (int h = 0; h < FREE_HOLDS; h++) begin
        if (take_hold && release_pick[h]) begin
          hold_valid[h] <= 1'b0;
        end
        if (park_head && hold_at[h]) begin
          hold_valid[h] <= 1'b1;
        end
      end
      if (take_hold || take_head) begin
        free_valid <= 1'b1;
      end else if (free_ready) begin
        free_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      queue_slot[queue_tail] <= release_slot;
      queue_class[queue_tail] <= release_class;
    end
    for (int h = 0; h < FREE_HOLDS; h++) begin
      if (park_head && hold_at[h]) begin
        hold_slot[h] <= head_slot;
        hold_class[h] <= head_class;
        hold_on[h] <= head_match & ~read_done;
      end else begin
        hold_on[h] <= hold_on[h] & ~read_done;
      end
    end
    if (take_hold) begin
      free_slot <= hold_slot[release_index];
      free_class <= hold_class[release_index];
    end else if (take_head) begin
      free_slot <= head_slot;
      free_class <= head_class;
    end
  end

  assign busy = queue_valid != '0 || hold_valid != '0 || free_valid;

endmodule
