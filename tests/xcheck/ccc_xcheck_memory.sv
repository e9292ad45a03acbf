`timescale 1ps/1ps
module ccc_xcheck_memory
  import ccc_pkg::*;
#(
  parameter int unsigned SEED = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [7:0]  id;
    logic [63:0] address;
    logic [7:0]  length;
  } read_t;

  logic [31:0] lfsr = SEED;
  logic [7:0]  write_ids [$];
  logic [7:0]  responses [$];
  read_t       reads [$];
  int          writes_done = 0;
  int          beat = 0;

  // table reads return empty entries and stack refills return aligned slot addresses
  function automatic logic [511:0] line_data(read_t read, int index);
    logic [511:0] data = '0;
    if (read.id[7:6] == ID_STACK) begin
      for (int word = 0; word < 16; word++) data[32*word +: 32] = read.address[36:5] + 32'(8 * (16 * index + word));
    end else if (read.id[7:6] != ID_TABLE) begin
      for (int word = 0; word < 16; word++) data[32*word +: 32] = {read.id, 8'(index), 16'(word)} ^ read.address[31:0];
    end
    return data;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = RESP_OKAY;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = RESP_OKAY;
    rlast = 1'b0;
  end

  // handshakes are taken from the values before the edge and the outputs follow after it
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ids.delete();
      responses.delete();
      reads.delete();
      writes_done = 0;
      beat = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      if (awvalid && awready) write_ids.push_back(awid);
      if (wvalid && wready && wlast) writes_done++;
      while (writes_done > 0 && write_ids.size() > 0) begin
        responses.push_back(write_ids.pop_front());
        writes_done--;
      end
      if (bvalid && bready) void'(responses.pop_front());
      if (arvalid && arready) reads.push_back('{arid, araddr, arlen});
      if (rvalid && rready) begin
        beat++;
        if (beat > reads[0].length) begin
          void'(reads.pop_front());
          beat = 0;
        end
      end

      // ready three cycles in four on average
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      awready <= lfsr[0] | lfsr[3];
      wready <= lfsr[1] | lfsr[4];
      arready <= lfsr[2] | lfsr[5];

      bvalid <= responses.size() > 0;
      bid <= responses.size() > 0 ? responses[0] : 8'd0;
      bresp <= RESP_OKAY;
      rvalid <= reads.size() > 0;
      if (reads.size() > 0) begin
        rid <= reads[0].id;
        rdata <= line_data(reads[0], beat);
        rlast <= beat == int'(reads[0].length);
      end else begin
        rlast <= 1'b0;
      end
      rresp <= RESP_OKAY;
    end
  end

endmodule
