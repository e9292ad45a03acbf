module ccc_alloc_stack_return (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        r_valid,
  input  logic [1:0][5:0]   r_tag,
  input  logic [1:0][511:0] r_data,
  input  logic [1:0][1:0]   r_resp,
  input  logic [1:0]        b_valid,
  input  logic [1:0][5:0]   b_tag,
  input  logic [1:0][1:0]   b_resp,

  input  logic [1:0]        read_issued,
  input  logic [1:0]        write_issued,
  output logic [1:0]        read_ok,
  output logic [1:0]        write_ok,

  output logic              rd_resp_valid,
  output logic [5:0]        rd_resp_tag,
  output logic [511:0]      rd_resp_data,
  output logic [1:0]        rd_resp_resp,
  output logic              wr_resp_valid,
  output logic [5:0]        wr_resp_tag,
  output logic [1:0]        wr_resp_resp,

  output logic              busy
);

  // the stacks take one response a cycle. stack reads, and likewise stack
  // writes, are kept outstanding on one port at a time, so that two ports
  // never return them in the same cycle and nothing needs a skid buffer.
  logic [1:0][2:0] read_count;
  logic [1:0][2:0] write_count;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign read_ok[p] = read_count[1-p] == 3'd0 && read_count[p] != 3'd7;
    assign write_ok[p] = write_count[1-p] == 3'd0 && write_count[p] != 3'd7;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_count[p] <= 3'd0;
        write_count[p] <= 3'd0;
      end else begin
        read_count[p] <= read_count[p] + {2'b00, read_issued[p]} - {2'b00, r_valid[p]};
        write_count[p] <= write_count[p] + {2'b00, write_issued[p]} - {2'b00, b_valid[p]};
      end
    end
  end

  assign rd_resp_valid = r_valid != 2'b00;
  assign rd_resp_tag = r_valid[1] ? r_tag[1] : r_tag[0];
  assign rd_resp_data = r_valid[1] ? r_data[1] : r_data[0];
  assign rd_resp_resp = r_valid[1] ? r_resp[1] : r_resp[0];
  assign wr_resp_valid = b_valid != 2'b00;
  assign wr_resp_tag = b_valid[1] ? b_tag[1] : b_tag[0];
  assign wr_resp_resp = b_valid[1] ? b_resp[1] : b_resp[0];

  assign busy = read_count != '0 || write_count != '0;

endmodule
