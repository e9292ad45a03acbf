module ccc_top_cfgbus #(
  parameter int PARTITIONS = 5
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // access from the register block, held until done
  input  logic                           start,
  input  logic                           write,
  input  logic [13:0]                    address,
  input  logic [31:0]                    wdata,
  output logic                           done,
  output logic [31:0]                    rdata,

  // broadcast to the partitions
  output logic                           cfg_valid,
  output logic                           cfg_write,
  output logic [13:0]                    cfg_addr,
  output logic [31:0]                    cfg_wdata,
  input  logic [PARTITIONS-1:0]          cfg_rvalid,
  input  logic [PARTITIONS-1:0][31:0]    cfg_rdata,
  input  logic [PARTITIONS-1:0]          cfg_busy
);

  // request fields, qualified by cfg_valid
  always_ff @(posedge clk) begin
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
  end

  // answers, registered at the top's side of the wires
  logic [PARTITIONS-1:0]       rvalid_q;
  logic [PARTITIONS-1:0][31:0] rdata_q;
  logic [PARTITIONS-1:0]       busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= '0;
      busy_q <= '0;
    end else begin
      rvalid_q <= cfg_rvalid;
      busy_q <= cfg_busy;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= cfg_rdata;
  end

  logic [31:0] collected;

  always_comb begin
    collected = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      collected = collected | (rdata_q[p] & {32{rvalid_q[p]}});
    end
  end

  // phase counts cycles from the one in which the request is at the partition ports. read data
  // sits in rdata_q in phase 3, and busy_q first shows a write's cfg_busy in phase 3 as well.
  logic       active;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      active <= 1'b0;
      phase <= 2'd0;
      done <= 1'b0;
    end else begin
      cfg_valid <= start;
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        phase <= 2'd0;
      end else if (active) begin
        if (phase != 2'd3) begin
          phase <= phase + 2'd1;
        end else if (!cfg_write || busy_q == '0) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && phase == 2'd3) begin
      rdata <= collected;
    end
  end

endmodule
