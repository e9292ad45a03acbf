`timescale 1ps/1ps
module ccc_xcheck_reset_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAMES = "",
  parameter int    QUIET_EDGE = 6,
  parameter int    SAMPLE_DELAY = 100
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] signals
);

  int reset_edges = 0;
  int samples = 0;
  int faults = 0;
  int fault_samples [WIDTH];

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

  // rising edges of clk since rst_n fell, counted from the start of the run at power-up
  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b1) ? 0 : reset_edges + 1;
  end

  // sampled in both clock phases while rst_n is still low
  always @(clk) begin
    #(SAMPLE_DELAY);
    if (rst_n !== 1'b1 && reset_edges >= QUIET_EDGE) begin
      samples++;
      for (int i = 0; i < WIDTH; i++) begin
        if (signals[i] !== 1'b0) begin
          if (fault_samples[i] == 0) begin
            $error("%m: %s is %b at %0t ps, rising edge %0d of the reset", name_of(i), signals[i], $time, reset_edges);
          end
          fault_samples[i]++;
          faults++;
        end
      end
    end
  end

  final begin
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (fault_samples[i] > 0) $display("xcheck %m: %s not low in %0d samples of reset", name_of(i), fault_samples[i]);
    end
    $display("xcheck %m: %0d samples of %0d outputs in reset, %0d not low", samples, WIDTH, faults);
  end

endmodule
