module ccc_alloc_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        pop,
  input  logic        free_valid,
  input  logic [31:0] free_slot,
  input  logic [1:0]  land_count,
  input  logic [31:0] land_first,
  input  logic [31:0] land_second,
  output logic [3:0]  count,
  output logic [31:0] top_entry
);

  // new entries go where the popped one was; the pop comes late in the
  // cycle, so both placements are formed and the pop chooses
  logic [31:0] entry [8];
  logic [3:0]  added;
  logic [3:0]  below;

  assign added = {3'd0, free_valid} + {2'd0, land_count};
  assign below = count - 4'd1;
  assign top_entry = entry[below[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= pop ? below + added : count + added;
    end
  end

  logic [7:0][1:0] source_kept;
  logic [7:0][1:0] source_popped;

  // source per entry: 0 none, 1 the free, 2 the first fetched, 3 the second
  function automatic logic [1:0] source(logic [3:0] offset, logic free, logic [1:0] land);
    if (free && offset == 4'd0) begin
      return 2'd1;
    end else if (land != 2'd0 && offset == {3'd0, free}) begin
      return 2'd2;
    end else if (land == 2'd2 && offset == {3'd0, free} + 4'd1) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source_kept[i] = source(4'(i) - count, free_valid, land_count);
      source_popped[i] = source(4'(i) - below, free_valid, land_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      unique case (pop ? source_popped[i] : source_kept[i])
        2'd1: entry[i] <= free_slot;
        2'd2: entry[i] <= land_first;
        2'd3: entry[i] <= land_second;
        default: ;
      endcase
    end
  end

endmodule
