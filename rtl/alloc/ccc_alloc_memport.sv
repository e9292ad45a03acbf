module ccc_alloc_memport (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_in_compare,
  output logic         fill_ok,
  input  logic         fill_valid,
  input  logic [57:0]  fill_addr,
  input  logic [1:0]   fill_len,
  input  logic [7:0]   fill_id,

  input  logic         table_read_valid,
  input  logic [57:0]  table_read_addr,
  input  logic [5:0]   table_read_tag,
  output logic         table_read_accept,

  input  logic         stack_read_valid,
  input  logic [57:0]  stack_read_addr,
  input  logic [5:0]   stack_read_tag,
  output logic         stack_read_accept,

  input  logic         table_write_valid,
  input  logic [57:0]  table_write_addr,
  input  logic [5:0]   table_write_tag,
  input  logic [511:0] table_write_data,
  input  logic [63:0]  table_write_strb,
  output logic         table_write_accept,

  input  logic         stack_write_valid,
  input  logic [57:0]  stack_write_addr,
  input  logic [5:0]   stack_write_tag,
  input  logic [511:0] stack_write_data,
  input  logic [63:0]  stack_write_strb,
  output logic         stack_write_accept,

  output logic         ar_valid,
  output logic [57:0]  ar_addr,
  output logic [1:0]   ar_len,
  output logic [7:0]   ar_id,
  input  logic         ar_credit,

  output logic         wr_valid,
  output logic [57:0]  wr_addr,
  output logic [7:0]   wr_id,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,
  input  logic         wr_credit,

  input  logic         b_valid,
  input  logic [5:0]   b_id,
  input  logic         b_kind,
  input  logic [1:0]   b_resp,
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic         r_kind,
  input  logic [511:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         done_valid,
  input  logic [5:0]   done_id,

  output logic         table_b_valid,
  output logic         stack_b_valid,
  output logic [5:0]   port_b_id,
  output logic [1:0]   port_b_resp,
  output logic         table_r_valid,
  output logic         stack_r_valid,
  output logic [5:0]   port_r_id,
  output logic [511:0] port_r_data,
  output logic [1:0]   port_r_resp,
  output logic         port_done_valid,
  output logic [5:0]   port_done_id,

  output logic         busy
);

  import ccc_pkg::*;

  // input registers
  logic ar_credit_in;
  logic wr_credit_in;
  logic b_valid_in;
  logic b_kind_in;
  logic r_valid_in;
  logic r_kind_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
      b_valid_in <= 1'b0;
      r_valid_in <= 1'b0;
      port_done_valid <= 1'b0;
    end else begin
      ar_credit_in <= ar_credit;
      wr_credit_in <= wr_credit;
      b_valid_in <= b_valid;
      r_valid_in <= r_valid;
      port_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_kind_in <= b_kind;
    port_b_id <= b_id;
    port_b_resp <= b_resp;
    r_kind_in <= r_kind;
    port_r_id <= r_id;
    port_r_data <= r_data;
    port_r_resp <= r_resp;
    port_done_id <= done_id;
  end

  assign table_b_valid = b_valid_in && !b_kind_in;
  assign stack_b_valid = b_valid_in && b_kind_in;
  assign table_r_valid = r_valid_in && !r_kind_in;
  assign stack_r_valid = r_valid_in && r_kind_in;

  // read addresses
  // a lookup's credit is taken in its compare cycle and given back a cycle
  // later if it missed, which keeps the late hit out of the count. table and
  // stack reads leave one credit for a lookup granted in the same cycle.
  logic [2:0] ar_credits;
  logic       ar_refund;
  logic       read_turn;
  logic       read_open;
  logic       take_table;
  logic       take_stack;
  logic       ar_next;

  assign fill_ok = ar_credits > {2'b00, fill_in_compare};
  assign read_open = !fill_in_compare && ar_credits >= 3'd2;
  assign take_table = read_open && table_read_valid && (!stack_read_valid || !read_turn);
  assign take_stack = read_open && stack_read_valid && (!table_read_valid || read_turn);
  assign ar_next = fill_valid || take_table || take_stack;

  assign table_read_accept = take_table;
  assign stack_read_accept = take_stack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credits <= 3'(CREDITS_AR);
      ar_refund <= 1'b0;
      ar_valid <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      ar_credits <= ar_credits - {2'b00, fill_in_compare} - {2'b00, take_table || take_stack} + {2'b00, ar_credit_in} + {2'b00, ar_refund};
      ar_refund <= fill_in_compare && !fill_valid;
      ar_valid <= ar_next;
      if (take_table) begin
        read_turn <= 1'b1;
      end else if (take_stack) begin
        read_turn <= 1'b0;
      end
    end
  end

  // a lookup in the compare stage owns the address register
  always_ff @(posedge clk) begin
    if (fill_in_compare) begin
      ar_addr <= fill_addr;
      ar_len <= fill_len;
      ar_id <= fill_id;
    end else if (table_read_valid && !take_stack) begin
      ar_addr <= table_read_addr;
      ar_len <= 2'd0;
      ar_id <= {ID_TABLE, table_read_tag};
    end else begin
      ar_addr <= stack_read_addr;
      ar_len <= 2'd0;
      ar_id <= {ID_STACK, stack_read_tag};
    end
  end

  // one-beat writes
  logic [1:0] wr_credits;
  logic       write_turn;
  logic       take_table_write;
  logic       take_stack_write;
  logic       wr_next;

  assign take_table_write = wr_credits != 2'd0 && table_write_valid && (!stack_write_valid || !write_turn);
  assign take_stack_write = wr_credits != 2'd0 && stack_write_valid && (!table_write_valid || write_turn);
  assign wr_next = take_table_write || take_stack_write;

  assign table_write_accept = take_table_write;
  assign stack_write_accept = take_stack_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credits <= 2'(CREDITS_WR);
      wr_valid <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      wr_credits <= wr_credits - {1'b0, wr_next} + {1'b0, wr_credit_in};
      wr_valid <= wr_next;
      if (take_table_write) begin
        write_turn <= 1'b1;
      end else if (take_stack_write) begin
        write_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write_valid && !take_stack_write) begin
      wr_addr <= table_write_addr;
      wr_id <= {ID_TABLE, table_write_tag};
      wr_data <= table_write_data;
      wr_strb <= table_write_strb;
    end else begin
      wr_addr <= stack_write_addr;
      wr_id <= {ID_STACK, stack_write_tag};
      wr_data <= stack_write_data;
      wr_strb <= stack_write_strb;
    end
  end

  assign busy = ar_valid || wr_valid;

endmodule
