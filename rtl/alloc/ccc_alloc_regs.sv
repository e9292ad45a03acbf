module ccc_alloc_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [13:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_rvalid,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_busy,

  output logic             bus_valid,
  output logic             bus_write,
  output logic [13:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic             stack_rvalid,
  input  logic [31:0]      stack_rdata,
  input  logic             stack_busy,

  output logic [26:0]      image_base,
  output logic [57:0]      table_base,

  input  logic             write_error,
  input  logic [1:0]       write_error_lane,
  input  logic [31:0]      write_error_slot,
  input  logic [2:0]       write_error_class,
  input  logic [1:0]       table_write_failed,
  input  logic [1:0][23:0] table_write_failed_qp,
  input  logic [1:0]       table_read_failed,
  input  logic [1:0][1:0]  table_read_failed_lane,
  input  logic [1:0][23:0] table_read_failed_qp,
  input  logic             stack_misaligned,
  input  logic             stack_read_error,
  input  logic             stack_empty,
  input  logic [31:0]      stack_error_addr,
  input  logic [2:0]       stack_error_class,

  output logic             err_write,
  output logic             err_read,
  output logic             err_misaligned,
  output logic             err_stack_empty,

  input  logic             drain,
  output logic             drain_request,
  input  logic             own_idle,
  input  logic             own_drained,
  input  logic             stack_idle,
  input  logic             stack_drained,
  output logic             idle,
  output logic             drained
);

  // word addresses
  localparam logic [13:0] IMAGE_BASE = 14'h005;
  localparam logic [13:0] TABLE_BASE_LO = 14'h006;
  localparam logic [13:0] TABLE_BASE_HI = 14'h007;
  localparam logic [13:0] ERROR_ADDR = 14'h060;
  localparam logic [13:0] ERROR_INFO = 14'h061;
  localparam logic [13:0] STACK_ERROR = 14'h062;

  // port registers, shared with the stacks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
      drain_request <= drain;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= cfg_write;
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata;
  end

  // base address copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_base <= '0;
      table_base <= '0;
    end else if (bus_valid && bus_write) begin
      if (bus_addr == IMAGE_BASE) begin
        image_base <= bus_wdata[26:0];
      end
      if (bus_addr == TABLE_BASE_LO) begin
        table_base[25:0] <= bus_wdata[31:6];
      end
      if (bus_addr == TABLE_BASE_HI) begin
        table_base[57:26] <= bus_wdata;
      end
    end
  end

  // the write error comes late in the cycle from the tag compare, so it is
  // registered before it joins the log.
  logic        write_error_held;
  logic [1:0]  write_error_lane_held;
  logic [31:0] write_error_slot_held;
  logic [2:0]  write_error_class_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_held <= 1'b0;
    end else begin
      write_error_held <= write_error;
    end
  end

  always_ff @(posedge clk) begin
    write_error_lane_held <= write_error_lane;
    write_error_slot_held <= write_error_slot;
    write_error_class_held <= write_error_class;
  end

  // error log, the first event of a cycle in this order
  logic [6:0]       event_valid;
  logic [6:0][1:0]  event_kind;
  logic [6:0][1:0]  event_lane;
  logic [6:0][31:0] event_addr;
  logic [6:0][2:0]  event_class;

  always_comb begin
    event_valid[0] = write_error_held;
    event_kind[0] = 2'd1;
    event_lane[0] = write_error_lane_held;
    event_addr[0] = write_error_slot_held;
    event_class[0] = write_error_class_held;
    for (int p = 0; p < 2; p++) begin
      event_valid[1+p] = table_write_failed[p];
      event_kind[1+p] = 2'd1;
      event_lane[1+p] = 2'd0;
      event_addr[1+p] = {8'd0, table_write_failed_qp[p]};
      event_class[1+p] = 3'd0;
      event_valid[3+p] = table_read_failed[p];
      event_kind[3+p] = 2'd2;
      event_lane[3+p] = table_read_failed_lane[p];
      event_addr[3+p] = {8'd0, table_read_failed_qp[p]};
      event_class[3+p] = 3'd0;
    end
    event_valid[5] = stack_read_error;
    event_kind[5] = 2'd2;
    event_lane[5] = 2'd0;
    event_addr[5] = stack_error_addr;
    event_class[5] = stack_error_class;
    event_valid[6] = stack_misaligned;
    event_kind[6] = 2'd3;
    event_lane[6] = 2'd0;
    event_addr[6] = stack_error_addr;
    event_class[6] = stack_error_class;
  end

  logic [2:0] event_count;
  logic [2:0] first;

  always_comb begin
    event_count = 3'd0;
    first = 3'd0;
    for (int e = 6; e >= 0; e--) begin
      event_count = event_count + {2'b00, event_valid[e]};
      if (event_valid[e]) begin
        first = 3'(e);
      end
    end
  end

  logic [31:0] error_addr;
  logic [1:0]  error_kind;
  logic [1:0]  error_lane;
  logic [2:0]  error_class;
  logic [15:0] error_count;
  logic [16:0] error_sum;

  assign error_sum = {1'b0, error_count} + {14'd0, event_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_addr <= '0;
      error_kind <= '0;
      error_lane <= '0;
      error_class <= '0;
      error_count <= '0;
    end else if (event_valid != '0) begin
      error_addr <= event_addr[first];
      error_kind <= event_kind[first];
      error_lane <= event_lane[first];
      error_class <= event_class[first];
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // reads of the allocator window above the stacks' registers
  logic        own_rvalid;
  logic [31:0] own_rdata;
  logic        own_window;

  assign own_window = bus_addr[13:5] == 9'h003 && bus_addr != STACK_ERROR;

  // the data register holds zero unless it answers a read, so that the read
  // data port is an OR of two flops
  logic own_read;

  assign own_read = bus_valid && !bus_write && own_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_rvalid <= 1'b0;
    end else begin
      own_rvalid <= own_read;
    end
  end

  always_ff @(posedge clk) begin
    if (own_read && bus_addr == ERROR_ADDR) begin
      own_rdata <= error_addr;
    end else if (own_read && bus_addr == ERROR_INFO) begin
      own_rdata <= {error_count, 5'd0, error_class, 2'd0, error_lane, 2'd0, error_kind};
    end else begin
      own_rdata <= '0;
    end
  end

  // both answers come from flops in the same cycle and the idle one is zero.
  assign cfg_rvalid = own_rvalid || stack_rvalid;
  assign cfg_rdata = own_rdata | stack_rdata;
  assign cfg_busy = stack_busy;

  // events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_write <= 1'b0;
      err_read <= 1'b0;
      err_misaligned <= 1'b0;
      err_stack_empty <= 1'b0;
      idle <= 1'b0;
      drained <= 1'b0;
    end else begin
      err_write <= write_error_held || table_write_failed != 2'b00;
      err_read <= table_read_failed != 2'b00 || stack_read_error;
      err_misaligned <= stack_misaligned;
      err_stack_empty <= stack_empty;
      idle <= own_idle && stack_idle;
      drained <= drain_request && own_drained && stack_drained;
    end
  end

endmodule
