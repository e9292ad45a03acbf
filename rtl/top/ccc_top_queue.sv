module ccc_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             store,
  input  logic             push,
  input  logic [WIDTH-1:0] store_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // pointers and occupancy
  // the sender's credits keep the entry at write_pointer free, so store needs no full check.
  // pop can arrive late from a memory ready input, so it only selects between two next states.
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0]   count_kept;
  logic [COUNT_BITS-1:0]   count_popped;
  logic                    not_empty_kept;
  logic                    not_empty_popped;

  assign read_pointer_next = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
  assign count_kept = push ? count + 1'b1 : count;
  assign count_popped = push ? count : count - 1'b1;
  assign not_empty_kept = push || not_empty;
  assign not_empty_popped = push || count != COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= pop ? read_pointer_next : read_pointer;
      count <= pop ? count_popped : count_kept;
      not_empty <= pop ? not_empty_popped : not_empty_kept;
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ccc_icg u_icg (
      .clk     (clk),
      .en      (store && write_pointer == POINTER_BITS'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= store_data;
    end

    assign entry[i] = stored;
  end

  // head, selected so that an unused pointer value of a depth that is no power of two reads zero
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

  // a push into a full queue means the sender overran its credits. the check
  // waits for the first reset, because a simulation of the gates powers up at random.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && push && !pop) begin
      assert (count != COUNT_BITS'(DEPTH));
    end
  end
`endif

endmodule
