module ccc_lane_32_tb;
  ccc_lane_tb #(.LANE_BYTES(32)) bench ();
endmodule

module ccc_lane_64_tb;
  ccc_lane_tb #(.LANE_BYTES(64)) bench ();
endmodule
