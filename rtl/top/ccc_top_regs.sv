module ccc_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the AXI4-Lite bridge, held until acknowledged
  input  logic        lite_ready,
  input  logic        lite_request,
  input  logic        lite_write,
  input  logic [13:0] lite_address,
  input  logic [31:0] lite_wdata,
  output logic        lite_idle,
  output logic        lite_ack,
  output logic        lite_error,
  output logic [31:0] lite_rdata,

  // configuration bus master
  output logic        bus_start,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,

  // partition and port state
  input  logic [3:0]  lane_idle,
  input  logic        alloc_idle,
  input  logic        alloc_drained,
  input  logic [3:0]  alloc_error,
  input  logic [1:0]  port_idle,
  output logic        drain,
  output logic        irq_level
);

  localparam logic [31:0] VERSION = 32'h4343_0100;

  localparam logic [5:0] WORD_VERSION = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h03;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] WORD_IMAGE_BASE = 6'h05;
  localparam logic [5:0] WORD_TABLE_BASE_LO = 6'h06;
  localparam logic [5:0] WORD_TABLE_BASE_HI = 6'h07;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    BUS,
    ACK
  } state_t;

  state_t      state;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;

  // request taken whole in one cycle, loaded while idle
  // idle has a copy of its own so that lite_idle, which crosses to lite_clk, keeps a light load
  logic idle;

  always_ff @(posedge clk) begin
    if (idle) begin
      request_write <= lite_write;
      request_address <= lite_address;
      request_wdata <= lite_wdata;
    end
  end

  // windows
  logic       top_window;
  logic       bus_window;
  logic [5:0] word;
  logic       base_word;

  // request_address holds byte address bits 15:2
  assign top_window = request_address[13:6] == 8'h00;
  assign bus_window = request_address[13:6] == 8'h01 || request_address[13:6] == 8'h02
                      || request_address[13:10] == 4'h1;
  assign word = request_address[5:0];
  assign base_word = word == WORD_IMAGE_BASE || word == WORD_TABLE_BASE_LO
                     || word == WORD_TABLE_BASE_HI;

  // partition state, registered at the top's side of the wires
  logic [3:0] lane_idle_q;
  logic       alloc_idle_q;
  logic       alloc_drained_q;
  logic [3:0] alloc_error_q;
  logic       status_idle;
  logic       status_drained;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle_q <= '0;
      alloc_idle_q <= 1'b0;
      alloc_drained_q <= 1'b0;
      alloc_error_q <= '0;
      status_idle <= 1'b0;
      status_drained <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      lane_idle_q <= lane_idle;
      alloc_idle_q <= alloc_idle;
      alloc_drained_q <= alloc_drained;
      alloc_error_q <= alloc_error;
      status_idle <= &lane_idle_q && alloc_idle_q && &port_idle;
      status_drained <= drain && status_idle && alloc_drained_q;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // registers
  logic [26:0] image_base;
  logic [25:0] table_base_low;
  logic [31:0] table_base_high;
  logic        top_write;
  logic [3:0]  irq_clear;

  assign top_write = state == DECODE && request_write && top_window;
  assign irq_clear = (top_write && word == WORD_IRQ_STATUS) ? request_wdata[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      image_base <= '0;
      table_base_low <= '0;
      table_base_high <= '0;
    end else begin
      if (top_write && word == WORD_CONTROL) begin
        drain <= request_wdata[0];
      end
      if (top_write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= request_wdata[3:0];
      end
      if (top_write && word == WORD_IMAGE_BASE) begin
        image_base <= request_wdata[26:0];
      end
      if (top_write && word == WORD_TABLE_BASE_LO) begin
        table_base_low <= request_wdata[31:6];
      end
      if (top_write && word == WORD_TABLE_BASE_HI) begin
        table_base_high <= request_wdata;
      end
      irq_status <= (irq_status & ~irq_clear) | alloc_error_q;
    end
  end

  // read data of the top window
  logic [31:0] top_rdata;

  always_comb begin
    case (word)
      WORD_VERSION: top_rdata = VERSION;
      WORD_CONTROL: top_rdata = {31'b0, drain};
      WORD_STATUS: top_rdata = {30'b0, status_drained, status_idle};
      WORD_IRQ_STATUS: top_rdata = {28'b0, irq_status};
      WORD_IRQ_ENABLE: top_rdata = {28'b0, irq_enable};
      WORD_IMAGE_BASE: top_rdata = {5'b0, image_base};
      WORD_TABLE_BASE_LO: top_rdata = {table_base_low, 6'b0};
      WORD_TABLE_BASE_HI: top_rdata = table_base_high;
      default: top_rdata = '0;
    endcase
  end

  // access sequence
  // writes of the base registers also go on the bus, because every partition keeps a copy.
  // a request is taken only with lite_ready high, since until then the bridge may not have
  // been reset and could still hold a request from before the core reset or from power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bus_start <= 1'b0;
      idle <= 1'b1;
      lite_idle <= 1'b1;
      lite_ack <= 1'b0;
    end else begin
      bus_start <= 1'b0;
      case (state)
        IDLE: begin
          if (lite_request && lite_ready) begin
            state <= DECODE;
            idle <= 1'b0;
            lite_idle <= 1'b0;
          end
        end

        DECODE: begin
          if (bus_window || (top_window && request_write && base_word)) begin
            state <= BUS;
            bus_start <= 1'b1;
          end else begin
            state <= ACK;
            lite_ack <= 1'b1;
          end
        end

        BUS: begin
          if (bus_done) begin
            state <= ACK;
            lite_ack <= 1'b1;
          end
        end

        default: begin
          if (!lite_request) begin
            state <= IDLE;
            idle <= 1'b1;
            lite_idle <= 1'b1;
            lite_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held while lite_ack is high
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      lite_error <= !top_window && !bus_window;
      lite_rdata <= (top_window && !request_write) ? top_rdata : 32'b0;
    end
    if (state == BUS && bus_done) begin
      lite_rdata <= request_write ? 32'b0 : bus_rdata;
    end
  end

  assign bus_write = request_write;
  assign bus_address = request_address;
  assign bus_wdata = request_wdata;

endmodule
