module ccc_top_lite
  import ccc_pkg::*;
(
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // AXI4-Lite slave
  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // word request to the register block on clk, held until acknowledged
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_idle,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,

  input  logic        irq_level,
  output logic        irq,

  // a ready, valid, request or interrupt still high
  output logic        busy
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic       read_first;
  logic [1:0] response;

  // a core reset clears the bridge at the first lite_clk edge after core_ready falls, without
  // waiting for the synchronizer, so that the port is quiet early in the reset even at power-up
  logic reset;

  assign reset = !rst_n || !core_ready;

  // one transaction at a time
  // a write is taken only when address and data are both offered, so the request that crosses
  // to clk is always complete. a new request waits for the clk side to be idle, because after a
  // lite reset it may still be finishing the abandoned request.
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      state <= IDLE;
      read_first <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_idle) begin
            if (awvalid && wvalid && !(arvalid && read_first)) begin
              state <= TAKE_WRITE;
              awready <= 1'b1;
              wready <= 1'b1;
            end else if (arvalid) begin
              state <= TAKE_READ;
              arready <= 1'b1;
            end
          end
        end

        TAKE_WRITE: begin
          state <= WAIT;
          awready <= 1'b0;
          wready <= 1'b0;
          read_first <= 1'b1;
          request <= 1'b1;
        end

        TAKE_READ: begin
          state <= WAIT;
          arready <= 1'b0;
          read_first <= 1'b0;
          request <= 1'b1;
        end

        WAIT: begin
          if (ack) begin
            request <= 1'b0;
            if (request_write) begin
              state <= WRITE_RESPONSE;
              bvalid <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              rvalid <= 1'b1;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (bready) begin
            state <= IDLE;
            bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (rready) begin
            state <= IDLE;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request and response fields, qualified by request, bvalid and rvalid
  always_ff @(posedge lite_clk) begin
    if (state == TAKE_WRITE) begin
      request_write <= 1'b1;
      request_address <= awaddr[15:2];
      request_wdata <= wdata;
    end
    if (state == TAKE_READ) begin
      request_write <= 1'b0;
      request_address <= araddr[15:2];
    end
    if (state == WAIT && ack) begin
      response <= ack_error ? RESP_SLVERR : RESP_OKAY;
      rdata <= ack_rdata;
    end
  end

  assign bresp = response;
  assign rresp = response;

  // interrupt output, retimed to lite_clk for the port's timing
  always_ff @(posedge lite_clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  assign busy = awready || wready || arready || bvalid || rvalid || request || irq;

endmodule
