module ccc_zero_count #(
  parameter int WIDTH = 64,
  parameter int SHIFT_BITS = 6
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             enable,
  input  logic [WIDTH-1:0]                 mask,
  output logic [WIDTH-1:0][SHIFT_BITS-1:0] shift,
  output logic [SHIFT_BITS:0]              zeros
);

  localparam int QUADS = WIDTH / 4;
  localparam int GROUPS = WIDTH / 16;

  logic [QUADS-1:0][2:0]  quad_zeros;
  logic [WIDTH-1:0][3:0]  group_prefix;
  logic [GROUPS-1:0][4:0] group_zeros;

  logic                   gated_clk;
  logic [WIDTH-1:0]       mask_held;
  logic [WIDTH-1:0][3:0]  group_prefix_held;
  logic [GROUPS-1:0][4:0] group_zeros_held;

  // zeros below each bit within its group of 16
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_zeros[q] = 3'(!mask[4*q]) + 3'(!mask[4*q+1]) + 3'(!mask[4*q+2]) + 3'(!mask[4*q+3]);
    end

    for (int i = 0; i < WIDTH; i++) begin
      group_prefix[i] = '0;
      for (int q = 4 * (i / 16); q < i / 4; q++) begin
        group_prefix[i] = group_prefix[i] + 4'(quad_zeros[q]);
      end
      for (int j = 4 * (i / 4); j < i; j++) begin
        group_prefix[i] = group_prefix[i] + 4'(!mask[j]);
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      group_zeros[g] = 5'(quad_zeros[4*g]) + 5'(quad_zeros[4*g+1]) + 5'(quad_zeros[4*g+2]) + 5'(quad_zeros[4*g+3]);
    end
  end

  ccc_icg u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    mask_held <= mask;
    group_prefix_held <= group_prefix;
    group_zeros_held <= group_zeros;
  end

  // add the groups below, and give zero shift to empty positions
  always_comb begin
    logic [SHIFT_BITS-1:0] below;

    for (int i = 0; i < WIDTH; i++) begin
      below = '0;
      for (int g = 0; g < i / 16; g++) begin
        below = below + SHIFT_BITS'(group_zeros_held[g]);
      end
      shift[i] = mask_held[i] ? below + SHIFT_BITS'(group_prefix_held[i]) : '0;
    end

    zeros = '0;
    for (int g = 0; g < GROUPS; g++) begin
      zeros = zeros + (SHIFT_BITS + 1)'(group_zeros_held[g]);
    end
  end

endmodule
