module ccc_compact #(
  parameter int WIDTH = 64,
  parameter int SHIFT_BITS = 6
) (
  input  logic [WIDTH-1:0][7:0]            data_in,
  input  logic [WIDTH-1:0][SHIFT_BITS-1:0] shift,
  output logic [WIDTH-1:0][7:0]            data_out
);

  // each byte moves down by the zeros below it, one bit of that count a stage,
  // lowest bit first. bytes keep their order at every stage, so no two meet.
  logic [WIDTH-1:0][7:0]            data_stage  [SHIFT_BITS+1];
  logic [WIDTH-1:0][SHIFT_BITS-1:0] shift_stage [SHIFT_BITS+1];

  always_comb begin
    data_stage[0] = data_in;
    shift_stage[0] = shift;

    for (int k = 0; k < SHIFT_BITS; k++) begin
      for (int p = 0; p < WIDTH; p++) begin
        logic arrive;
        logic stay;

        arrive = 1'b0;
        if (p + (1 << k) < WIDTH) begin
          arrive = shift_stage[k][p + (1 << k)][k];
        end
        stay = !shift_stage[k][p][k];

        data_stage[k+1][p] = {8{stay}} & data_stage[k][p];
        shift_stage[k+1][p] = {SHIFT_BITS{stay}} & shift_stage[k][p];
        if (p + (1 << k) < WIDTH) begin
          data_stage[k+1][p] = data_stage[k+1][p] | ({8{arrive}} & data_stage[k][p + (1 << k)]);
          shift_stage[k+1][p] = shift_stage[k+1][p] | ({SHIFT_BITS{arrive}} & shift_stage[k][p + (1 << k)]);
        end
      end
    end

    data_out = data_stage[SHIFT_BITS];
  end

endmodule
