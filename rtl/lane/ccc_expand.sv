module ccc_expand #(
  parameter int WIDTH = 64,
  parameter int SHIFT_BITS = 6
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             enable,
  input  logic [WIDTH-1:0][SHIFT_BITS-1:0] shift,
  input  logic [WIDTH-1:0][7:0]            data_in,
  output logic [WIDTH-1:0][7:0]            data_out
);

  // the control pass runs the compaction of the byte mask and records which
  // positions move at each stage. the data pass undoes those stages from the
  // highest down, which scatters the packed bytes to their places.
  logic [WIDTH-1:0][SHIFT_BITS-1:0] shift_stage [SHIFT_BITS+1];
  logic [SHIFT_BITS-1:0][WIDTH-1:0] move;

  logic                             gated_clk;
  logic [SHIFT_BITS-1:0][WIDTH-1:0] move_held;
  logic [WIDTH-1:0][7:0]            data_held;
  logic [WIDTH-1:0][7:0]            data_stage [SHIFT_BITS+1];

  // control pass
  always_comb begin
    shift_stage[0] = shift;

    for (int k = 0; k < SHIFT_BITS; k++) begin
      for (int p = 0; p < WIDTH; p++) begin
        move[k][p] = shift_stage[k][p][k];
      end
      for (int p = 0; p < WIDTH; p++) begin
        shift_stage[k+1][p] = {SHIFT_BITS{!move[k][p]}} & shift_stage[k][p];
        if (p + (1 << k) < WIDTH) begin
          shift_stage[k+1][p] = shift_stage[k+1][p] | ({SHIFT_BITS{move[k][p + (1 << k)]}} & shift_stage[k][p + (1 << k)]);
        end
      end
    end
  end

  ccc_icg u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    move_held <= move;
    data_held <= data_in;
  end

  // data pass
  always_comb begin
    data_stage[SHIFT_BITS] = data_held;

    for (int k = SHIFT_BITS - 1; k >= 0; k--) begin
      for (int q = 0; q < WIDTH; q++) begin
        logic vacated;

        vacated = move_held[k][q];
        if (q + (1 << k) < WIDTH) begin
          vacated = vacated | move_held[k][q + (1 << k)];
        end

        data_stage[k][q] = {8{!vacated}} & data_stage[k+1][q];
        if (q >= (1 << k)) begin
          data_stage[k][q] = data_stage[k][q] | ({8{move_held[k][q]}} & data_stage[k+1][q - (1 << k)]);
        end
      end
    end

    data_out = data_stage[0];
  end

endmodule
