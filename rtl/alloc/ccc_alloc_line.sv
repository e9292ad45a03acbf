module ccc_alloc_line (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [2:0]   start_class,
  input  logic [27:0]  start_line,
  input  logic [4:0]   start_entries,
  input  logic         start_odd,

  input  logic         response_valid,
  input  logic         response_error,
  input  logic [511:0] response_data,

  input  logic [7:0]   access_words,
  input  logic         complete,
  input  logic         discard,

  output logic         busy,
  output logic [7:0]   drain_words,
  output logic         done,
  output logic         failed,
  output logic [2:0]   line_class,
  output logic [27:0]  line_index,
  output logic [4:0]   entries,
  output logic         odd,
  output logic         discarded,
  output logic [511:0] data
);

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    DRAIN,
    DONE,
    ERROR
  } state_t;

  state_t     state;
  logic [7:0] remaining;
  logic [7:0] start_words;

  // words holding entries 0 to start_entries - 1
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      start_words[j] = 5'(2 * j) < start_entries;
    end
  end

  assign busy = state != FREE;
  assign drain_words = state == DRAIN ? remaining : 8'd0;
  assign done = state == DONE;
  assign failed = state == ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
      remaining <= '0;
      discarded <= 1'b0;
    end else begin
      if (discard) begin
        discarded <= 1'b1;
      end

      unique case (state)
        FREE: begin
          if (start) begin
            state <= WAIT;
            remaining <= start_words;
            discarded <= 1'b0;
          end
        end
        WAIT: begin
          if (response_valid) begin
            if (response_error) begin
              state <= ERROR;
            end else if (discarded || discard) begin
              state <= DONE;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          remaining <= remaining & ~access_words;
          if ((remaining & ~access_words) == 8'd0 || discarded || discard) begin
            state <= DONE;
          end
        end
        DONE, ERROR: begin
          if (complete) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FREE && start) begin
      line_class <= start_class;
      line_index <= start_line;
      entries <= start_entries;
      odd <= start_odd;
    end
    if (state == WAIT && response_valid) begin
      data <= response_data;
    end
  end

endmodule
