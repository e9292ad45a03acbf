module ccc_unpacker #(
  parameter int LANE_BYTES = 64,
  parameter int SHIFT_BITS = 6
) (
  input  logic [1:0][3:0][511:0]        image,
  input  logic                          buffer,
  input  logic [7:0]                    position,
  input  logic [SHIFT_BITS:0]           count,
  output logic [LANE_BYTES-1:0][7:0]    window
);

  logic [5:0]            offset;
  logic [1:0]            word;
  logic [63:0][7:0]      mixed;
  logic [63:0][7:0]      rotated [7];

  assign offset = position[5:0];
  assign word = position[7:6];

  // byte p of the mix comes from the word that holds image byte 64*word + p
  // when p is at or above the offset, else from the next word. rotating the
  // mix right by the offset gives the window in order with one word select.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      logic [2:0] source;

      source = {1'b0, word} + ((6'(p) < offset) ? 3'd1 : 3'd0);
      mixed[p] = source[2] ? 8'h00 : image[buffer][source[1:0]][8*p +: 8];
    end

    rotated[6] = mixed;
    for (int k = 5; k >= 0; k--) begin
      for (int p = 0; p < 64; p++) begin
        rotated[k][p] = offset[k] ? rotated[k+1][(p + (1 << k)) % 64] : rotated[k+1][p];
      end
    end

    for (int j = 0; j < LANE_BYTES; j++) begin
      window[j] = ((SHIFT_BITS + 1)'(j) < count) ? rotated[0][j] : 8'h00;
    end
  end

endmodule
