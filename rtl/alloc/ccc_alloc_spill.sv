module ccc_alloc_spill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [2:0]   start_class,
  input  logic [3:0]   start_slot,
  input  logic [3:0]   start_first,
  input  logic [4:0]   start_entries,
  input  logic         set_address,
  input  logic [57:0]  address_in,

  input  logic [7:0]   access_words,
  input  logic [7:0]   land_words,
  input  logic [255:0] macro_rdata,

  output logic         busy,
  output logic [2:0]   spill_class,
  output logic [3:0]   slot,
  output logic [7:0]   gather_words,
  output logic         release_valid,
  output logic [4:0]   release_entries,

  output logic         wr_valid,
  output logic         wr_port,
  output logic [57:0]  wr_addr,
  output logic [5:0]   wr_tag,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,
  input  logic         wr_ready
);

  typedef enum logic [1:0] {
    IDLE,
    GATHER,
    WRITE
  } state_t;

  state_t     state;
  logic [7:0] remaining;
  logic [7:0] needed;
  logic [7:0] landed;
  logic [4:0] entries_held;

  // entries first to first + entries - 1, and the words that hold them
  logic [15:0] start_mask;
  logic [7:0]  start_words;

  assign start_mask = 16'(((17'd1 << start_entries) - 17'd1) << start_first);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      start_words[j] = start_mask[2*j] || start_mask[2*j+1];
    end
  end

  assign busy = state != IDLE;
  assign gather_words = state == GATHER ? remaining : 8'd0;
  assign release_valid = state == GATHER && (landed | land_words) == needed;
  assign release_entries = entries_held;
  assign wr_valid = state == WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      landed <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= GATHER;
            remaining <= start_words;
            landed <= '0;
          end
        end
        GATHER: begin
          remaining <= remaining & ~access_words;
          landed <= landed | land_words;
          if (release_valid) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (wr_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      spill_class <= start_class;
      wr_port <= !start_class[0];
      wr_tag <= {3'b000, start_class};
      slot <= start_slot;
      needed <= start_words;
      entries_held <= start_entries;
      for (int e = 0; e < 16; e++) begin
        wr_strb[4*e +: 4] <= {4{start_mask[e]}};
      end
    end
    if (set_address) begin
      wr_addr <= address_in;
    end
    for (int j = 0; j < 8; j++) begin
      if (land_words[j]) begin
        wr_data[64*j +: 64] <= macro_rdata[64*(j%4) +: 64];
      end
    end
  end

endmodule
