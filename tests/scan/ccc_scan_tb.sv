`timescale 1ps/1ps
module ccc_scan_tb;
  import ccc_scan_chains_pkg::*;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  // shift at 200 MHz
  always #2500 clk = ~clk;

  ccc_scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit          shifted [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          first_known [CHAINS];
  int          matched [CHAINS];
  int          faults = 0;

  // every flop starts unknown, so a chain's output must stay unknown until its first bit arrives
  // after exactly LENGTH shifts, and then repeat the bits shifted in, inverted when LENGTH is odd
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d87_2b41 ^ (32'(chain) * 32'h9e37_79b9);
      first_known[chain] = -1;
      matched[chain] = 0;
    end

    for (int shift = 0; shift < CYCLES; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;
        if (shift >= LENGTH[chain]) begin
          if (scan_out[chain] === (shifted[chain][shift - LENGTH[chain]] ^ LENGTH[chain][0])) matched[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        shifted[chain][shift] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int compared = CYCLES - LENGTH[chain];
      automatic string polarity = LENGTH[chain][0] ? "inverted" : "true";
      if (first_known[chain] == LENGTH[chain] && matched[chain] == compared) begin
        $display("scan chain %0d: %0d flops, first bit out after %0d shifts, %0d of %0d bits %s",
                 chain, LENGTH[chain], first_known[chain], matched[chain], compared, polarity);
      end else begin
        faults++;
        $error("scan chain %0d: %0d flops reported, first bit out after %0d shifts, %0d of %0d bits %s",
               chain, LENGTH[chain], first_known[chain], matched[chain], compared, polarity);
      end
    end
    $display("scan shift: %0d chains, %0d shifts, %0d faults", CHAINS, CYCLES, faults);
    $finish;
  end

endmodule
