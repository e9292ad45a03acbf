`timescale 1ps/1ps
module ccc_xcheck_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAMES = "",
  parameter int    SETTLE = 16,
  parameter int    SAMPLE_DELAY = 100
) (
  input logic             clk,
  input logic             released,
  input logic [WIDTH-1:0] signals
);

  int released_cycles = 0;
  bit armed = 0;
  int samples = 0;
  int unknowns = 0;
  int unknown_samples [WIDTH];

  // NAMES lists the signals from the most significant bit down
  function automatic string name_of(int bit_index);
    string word = "";
    int index = 0;
    int wanted = WIDTH - 1 - bit_index;
    for (int i = 0; i < NAMES.len(); i++) begin
      if (NAMES[i] == " ") begin
        if (word.len() > 0) begin
          if (index == wanted) return word;
          index++;
          word = "";
        end
      end else begin
        word = {word, NAMES.substr(i, i)};
      end
    end
    if (index == wanted && word.len() > 0) return word;
    return $sformatf("bit %0d", bit_index);
  endfunction

  // armed at the SETTLE-th edge with the resets released, and never disarmed
  always @(posedge clk) begin
    if (!armed) begin
      released_cycles = (released === 1'b1) ? released_cycles + 1 : 0;
      armed = released_cycles >= SETTLE;
    end
  end

  // sampled in both clock phases, so that a forwarded clock is seen high as well as low
  always @(clk) begin
    #(SAMPLE_DELAY);
    if (armed) begin
      samples++;
      for (int i = 0; i < WIDTH; i++) begin
        if ($isunknown(signals[i])) begin
          if (unknown_samples[i] == 0) $error("%m: %s is %b at %0t ps", name_of(i), signals[i], $time);
          unknown_samples[i]++;
          unknowns++;
        end
      end
    end
  end

  final begin
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (unknown_samples[i] > 0) $display("xcheck %m: %s unknown in %0d samples", name_of(i), unknown_samples[i]);
    end
    $display("xcheck %m: %0d samples of %0d outputs, %0d unknown", samples, WIDTH, unknowns);
  end

endmodule
