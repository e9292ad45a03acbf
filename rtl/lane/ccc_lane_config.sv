module ccc_lane_config
  import ccc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_busy,

  input  logic         count_spill,
  input  logic         count_fill,
  input  logic         count_hit,
  input  logic         count_raw,

  output logic [767:0] field_masks,
  output logic [26:0]  image_base,

  output logic         tmpl_spill_valid,
  input  logic         tmpl_spill_done,
  output logic         tmpl_fill_valid,
  input  logic         tmpl_fill_done,
  output logic [5:0]   tmpl_addr,
  output logic [511:0] tmpl_data,
  output logic         tmpl_ready
);

  localparam logic [13:0] ADDR_IMAGE_BASE = 14'h0005;

  logic [1:0]  lane_id_q;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;

  logic        hit_image_base;
  logic        hit_lane_window;
  logic        hit_template_window;
  logic        hit_template_data;
  logic        hit_template_write;
  logic        hit_field_mask;
  logic [3:0]  mask_type;
  logic        template_type_ok;
  logic        read_answer;
  logic [31:0] read_value;

  logic [31:0] spills;
  logic [31:0] fills;
  logic [31:0] fill_hits;
  logic [31:0] raw_spills;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_id_q <= lane_id;
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // decode
  assign hit_image_base = request_addr == ADDR_IMAGE_BASE;
  assign hit_lane_window = request_addr[13:6] == 8'h02 && request_addr[5:4] == lane_id_q;
  assign hit_template_window = request_addr[13:10] == 4'h1;
  assign hit_template_data = hit_template_window && request_addr[9:4] == 6'h00;
  assign hit_template_write = hit_template_window && request_addr[9:0] == 10'h010;
  assign mask_type = request_addr[4:1];
  assign hit_field_mask = hit_template_window && request_addr[9:5] == 5'h01 && mask_type < 4'(TYPES);
  assign template_type_ok = request_wdata[3:0] < 4'(TYPES);

  // read data
  always_comb begin
    read_answer = 1'b0;
    read_value = '0;
    if (hit_lane_window) begin
      read_answer = 1'b1;
      case (request_addr[3:0])
        4'h0: read_value = spills;
        4'h1: read_value = fills;
        4'h2: read_value = fill_hits;
        4'h3: read_value = raw_spills;
        default: read_value = '0;
      endcase
    end else if (hit_template_window && lane_id_q == 2'd0) begin
      read_answer = 1'b1;
      for (int w = 0; w < 2 * TYPES; w++) begin
        if (hit_field_mask && request_addr[4:0] == 5'(w)) begin
          read_value = field_masks[32*w +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= request_valid && !request_write && read_answer;
      cfg_rdata <= (request_valid && !request_write && read_answer) ? read_value : '0;
    end
  end

  // writes take effect a cycle after the decode, still ahead of the next request. a template
  // write that arrives while the templates are cleared after reset is held until the clear ends
  logic        write_field_mask;
  logic        write_image_base;
  logic        write_template_data;
  logic        write_template;
  logic [4:0]  write_index;
  logic [31:0] write_data;
  logic        write_held;

  assign write_held = (write_template_data || write_template) && !tmpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_field_mask <= 1'b0;
      write_image_base <= 1'b0;
      write_template_data <= 1'b0;
      write_template <= 1'b0;
    end else begin
      write_field_mask <= request_valid && request_write && hit_field_mask;
      write_image_base <= request_valid && request_write && hit_image_base;
      write_template_data <= (request_valid && request_write && hit_template_data) || (write_template_data && !tmpl_ready);
      write_template <= (request_valid && request_write && hit_template_write && template_type_ok)
        || (write_template && !tmpl_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!write_held) begin
      write_index <= request_addr[4:0];
      write_data <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_masks <= '0;
      image_base <= '0;
    end else begin
      for (int w = 0; w < 2 * TYPES; w++) begin
        if (write_field_mask && write_index == 5'(w)) begin
          field_masks[32*w +: 32] <= write_data;
        end
      end
      if (write_image_base) begin
        image_base <= write_data[26:0];
      end
    end
  end

  // the staging register is held at zero during the clear
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (!tmpl_ready || (write_template_data && write_index[3:0] == 4'(j))) begin
        tmpl_data[32*j +: 32] <= write_data & {32{tmpl_ready}};
      end
    end
  end

  // template clear after reset, one word of both copies every two cycles. the address
  // starts at 63 so that the first step wraps to word 0, and the last word is 47.
  logic template_start;
  logic copies_free;
  logic clear_step;
  logic clear_issue;

  assign template_start = write_template && tmpl_ready;
  assign copies_free = (!tmpl_spill_valid || tmpl_spill_done) && (!tmpl_fill_valid || tmpl_fill_done);
  assign clear_step = !tmpl_ready && copies_free;
  assign clear_issue = clear_step && tmpl_addr != 6'd47;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmpl_ready <= 1'b0;
      tmpl_addr <= 6'd63;
    end else begin
      if (clear_step && tmpl_addr == 6'd47) begin
        tmpl_ready <= 1'b1;
      end
      if (clear_issue) begin
        tmpl_addr <= tmpl_addr + 6'd1;
      end else if (template_start) begin
        tmpl_addr <= {write_data[3:0], write_data[5:4]};
      end
    end
  end

  // template write to both copies, busy from the second cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmpl_spill_valid <= 1'b0;
      tmpl_fill_valid <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      tmpl_spill_valid <= template_start || clear_issue || (tmpl_spill_valid && !tmpl_spill_done);
      tmpl_fill_valid <= template_start || clear_issue || (tmpl_fill_valid && !tmpl_fill_done);
      cfg_busy <= (request_valid && request_write && hit_template_write && template_type_ok) || write_template
        || !tmpl_ready || (tmpl_spill_valid && !tmpl_spill_done) || (tmpl_fill_valid && !tmpl_fill_done);
    end
  end

  // counters, a cycle behind their events
  logic [3:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      spills <= '0;
      fills <= '0;
      fill_hits <= '0;
      raw_spills <= '0;
    end else begin
      count_q <= {count_raw, count_hit, count_fill, count_spill};
      if (count_q[0]) begin
        spills <= spills + 1'b1;
      end
      if (count_q[1]) begin
        fills <= fills + 1'b1;
      end
      if (count_q[2]) begin
        fill_hits <= fill_hits + 1'b1;
      end
      if (count_q[3]) begin
        raw_spills <= raw_spills + 1'b1;
      end
    end
  end

endmodule
