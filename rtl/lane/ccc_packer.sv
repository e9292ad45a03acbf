module ccc_packer #(
  parameter int LANE_BYTES = 64,
  parameter int SHIFT_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic                          in_valid,
  input  logic [LANE_BYTES-1:0][7:0]    in_data,
  input  logic [SHIFT_BITS:0]           in_count,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_raw,
  input  logic [2:0]                    in_class,
  input  logic [3:0]                    in_line,
  input  logic [255:0]                  header,
  output logic [1:0]                    push_count,
  output logic [511:0]                  first_data,
  output logic [1:0]                    first_word,
  output logic                          first_last,
  output logic [511:0]                  second_data,
  output logic [1:0]                    second_word,
  output logic                          second_last,
  output logic [3:0]                    push_line,
  output logic [2:0]                    push_class,
  output logic                          busy
);

  logic                         place_valid;
  logic [LANE_BYTES-1:0][7:0]   place_data;
  logic [7:0]                   place_position;
  logic [SHIFT_BITS:0]          place_count;
  logic                         place_first;
  logic                         place_last;
  logic                         place_raw;
  logic [2:0]                   place_class;
  logic [3:0]                   place_line;
  logic [7:0]                   next_position;
  logic [7:0]                   start_position;
  logic                         place_gated_clk;

  logic [63:0][7:0]             rotate_stage [7];
  logic [6:0]                   end_offset;
  logic                         complete;
  logic                         overflow;
  logic [1:0]                   words;

  logic                         merge_valid;
  logic [63:0][7:0]             merge_rotated;
  logic [5:0]                   merge_offset;
  logic [1:0]                   merge_word;
  logic                         merge_complete;
  logic [1:0]                   merge_words;
  logic                         merge_first;
  logic                         merge_raw;
  logic [2:0]                   merge_class;
  logic [3:0]                   merge_line;
  logic                         merge_gated_clk;

  logic [511:0]                 accumulator;
  logic [511:0]                 base;
  logic [511:0]                 lower;
  logic [511:0]                 current;
  logic [511:0]                 upper;
  logic                         accumulator_gated_clk;

  // running byte offset, the only loop of the packer
  assign start_position = in_first ? (in_raw ? 8'd0 : 8'd32) : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      next_position <= start_position + 8'(in_count);
      place_position <= start_position;
      place_count <= in_count;
      place_first <= in_first;
      place_last <= in_last;
      place_raw <= in_raw;
      place_class <= in_class;
      place_line <= in_line;
    end
  end

  ccc_icg u_place_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (place_gated_clk)
  );

  always_ff @(posedge place_gated_clk) begin
    place_data <= in_data;
  end

  // rotate into the word, lowest stage first so that the narrow input stays narrow
  always_comb begin
    rotate_stage[0] = '0;
    rotate_stage[0][LANE_BYTES-1:0] = place_data;
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 64; p++) begin
        rotate_stage[k+1][p] = place_position[k] ? rotate_stage[k][(p + 64 - (1 << k)) % 64] : rotate_stage[k][p];
      end
    end
  end

  // words that this chunk completes, and the partial word at the last chunk
  assign end_offset = {1'b0, place_position[5:0]} + 7'(place_count);
  assign complete = end_offset[6];
  assign overflow = end_offset[6] && (end_offset[5:0] != 6'd0);

  always_comb begin
    if (place_last) begin
      if (complete) begin
        words = overflow ? 2'd2 : 2'd1;
      end else begin
        words = (end_offset != 7'd0) ? 2'd1 : 2'd0;
      end
    end else begin
      words = complete ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && place_valid) begin
      merge_offset <= place_position[5:0];
      merge_word <= place_position[7:6];
      merge_complete <= complete;
      merge_words <= words;
      merge_first <= place_first;
      merge_raw <= place_raw;
      merge_class <= place_class;
      merge_line <= place_line;
    end
  end

  ccc_icg u_merge_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (merge_gated_clk)
  );

  always_ff @(posedge merge_gated_clk) begin
    merge_rotated <= rotate_stage[6];
  end

  // merge with the partial word, or with the header slot at the first chunk
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      lower[8*p +: 8] = {8{6'(p) >= merge_offset}};
    end
  end

  always_comb begin
    if (merge_first) begin
      base = merge_raw ? 512'd0 : {256'd0, header};
    end else begin
      base = accumulator;
    end
  end

  assign current = base | (merge_rotated & lower);
  assign upper = merge_rotated & ~lower;

  ccc_icg u_accumulator_gate (
    .clk     (clk),
    .en      (advance && merge_valid),
    .test_en (scan_en),
    .gclk    (accumulator_gated_clk)
  );

  always_ff @(posedge accumulator_gated_clk) begin
    accumulator <= merge_complete ? upper : current;
  end

  assign push_count = merge_valid ? merge_words : 2'd0;
  assign first_data = current;
  assign first_word = merge_word;
  assign first_last = merge_word == merge_class[2:1];
  assign second_data = upper;
  assign second_word = merge_word + 2'd1;
  assign second_last = second_word == merge_class[2:1];
  assign push_line = merge_line;
  assign push_class = merge_class;
  assign busy = place_valid || merge_valid;

endmodule
