module ccc_lane_buffer #(
  parameter int LANE_BYTES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // compressor writes
  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [5:0]   spill_addr,
  input  logic [511:0] spill_data,
  input  logic [63:0]  spill_mask,

  // read data landing in its line
  input  logic         land_valid,
  input  logic [5:0]   land_addr,
  input  logic [511:0] land_data,

  // reads for the write channel and for image copies
  input  logic         wb_read_valid,
  input  logic [5:0]   wb_read_addr,
  output logic         wb_read_grant,
  input  logic         copy_read_valid,
  input  logic         copy_read_hold,
  input  logic [5:0]   copy_read_addr,
  output logic         copy_read_grant,
  output logic [511:0] read_data
);

  logic         write_enable;
  logic [5:0]   write_addr;
  logic [511:0] write_data;
  logic [511:0] write_mask;
  logic         read_enable;
  logic [5:0]   read_addr;
  logic         wb_last;

  // write port, landing read data first
  assign spill_ready = !land_valid;
  assign write_enable = land_valid || spill_valid;
  assign write_addr = land_valid ? land_addr : spill_addr;
  assign write_data = land_valid ? land_data : spill_data;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      write_mask[8*b +: 8] = {8{land_valid || spill_mask[b]}};
    end
  end

  // read port, alternating when both ask. a held copy keeps its turn and leaves the cycle to
  // the write channel. at 64 copies go first, because a late copy stalls the decompressor
  // while a late write beat only delays its write response
  localparam bit WIDE_LANE = LANE_BYTES >= 64;

  logic copy_turn;

  assign copy_turn = copy_read_valid && (WIDE_LANE || !wb_read_valid || wb_last);
  assign copy_read_grant = copy_turn && !copy_read_hold;
  assign wb_read_grant = wb_read_valid && !copy_read_grant;
  assign read_enable = wb_read_grant || copy_read_grant;
  assign read_addr = copy_read_grant ? copy_read_addr : wb_read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_last <= 1'b0;
    end else if (wb_read_valid && copy_read_valid && !copy_read_hold) begin
      wb_last <= wb_read_grant;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    ccc_rf_64x64 u_rf (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_addr),
      .wdata (write_data[64*m +: 64]),
      .wmask (write_mask[64*m +: 64]),
      .ren   (read_enable),
      .raddr (read_addr),
      .rdata (read_data[64*m +: 64])
    );
  end

endmodule
