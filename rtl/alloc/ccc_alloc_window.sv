module ccc_alloc_window
  import ccc_alloc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fetch_claim,
  input  logic              fetch_valid,
  input  logic [2:0]        fetch_class,
  input  logic [6:0]        fetch_word,
  input  logic [1:0]        fetch_count,
  input  logic              fetch_high,
  input  logic              fetch_urgent,
  input  logic              push_claim,
  input  logic              push_valid,
  input  logic [2:0]        push_class,
  input  logic [6:0]        push_word,
  input  logic [63:0]       push_data,
  output logic              fetch_grant,
  output logic              push_grant,

  input  logic [LINE_REGISTERS-1:0][7:0]   drain_words,
  input  logic [LINE_REGISTERS-1:0][2:0]   line_class,
  input  logic [LINE_REGISTERS-1:0][3:0]   line_slot,
  input  logic [LINE_REGISTERS-1:0][511:0] line_data,
  output logic [LINE_REGISTERS-1:0][7:0]   drain_access,

  input  logic [7:0]        gather_words,
  input  logic [2:0]        gather_class,
  input  logic [3:0]        gather_slot,
  output logic [7:0]        gather_access,
  output logic [7:0]        gather_land,

  output logic              land_valid,
  output logic [2:0]        land_class,
  output logic [1:0]        land_count,
  output logic              land_high,
  output logic [63:0]       land_word,
  output logic [255:0]      macro_rdata
);

  // a fetch and a push meet on one macro, or on one class, whose top both
  // would move; an urgent fetch goes first, otherwise they take turns
  logic conflict;
  logic prefer_push;
  logic push_first;

  assign conflict = fetch_valid && push_valid && (fetch_word[1:0] == push_word[1:0] || fetch_class == push_class);
  assign push_first = !fetch_urgent && prefer_push;
  assign fetch_grant = fetch_valid && !(conflict && push_first);
  assign push_grant = push_valid && !(conflict && !push_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_push <= 1'b0;
    end else if (conflict) begin
      prefer_push <= !push_first;
    end
  end

  // line words take the macros that no head access claims, granted or not,
  // which keeps the grant off this path; word j of a line lies in macro
  // j mod 4, so each macro chooses among two words of the spill register
  // and two of each line register
  logic [3:0]       head_busy;
  logic [3:0][2*LINE_REGISTERS+1:0] request;
  logic [3:0][2*LINE_REGISTERS+1:0] chosen;
  logic [3:0]       line_grant;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      head_busy[m] = (fetch_claim && fetch_word[1:0] == 2'(m)) || (push_claim && push_word[1:0] == 2'(m));
      request[m][0] = gather_words[m];
      request[m][1] = gather_words[m+4];
      for (int b = 0; b < LINE_REGISTERS; b++) begin
        request[m][2*b+2] = drain_words[b][m];
        request[m][2*b+3] = drain_words[b][m+4];
      end
      chosen[m] = request[m] & (~request[m] + 1'b1);
      line_grant[m] = request[m] != '0 && !head_busy[m];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      gather_access[j] = line_grant[j%4] && chosen[j%4][j/4];
      for (int b = 0; b < LINE_REGISTERS; b++) begin
        drain_access[b][j] = line_grant[j%4] && chosen[j%4][2*b + 2 + j/4];
      end
    end
  end

  // macro inputs, registered
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][63:0] macro_wdata;
  logic [3:0]       read_gather;
  logic [3:0]       read_high;

  logic [3:0]       next_enable;
  logic [3:0]       next_write;
  logic [3:0][7:0]  next_address;
  logic [3:0][63:0] next_wdata;
  logic [3:0]       next_gather;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_enable[m] = 1'b0;
      next_write[m] = 1'b0;
      next_address[m] = '0;
      next_wdata[m] = '0;
      next_gather[m] = 1'b0;
      if (fetch_grant && fetch_word[1:0] == 2'(m)) begin
        next_enable[m] = 1'b1;
        next_address[m] = {fetch_class, fetch_word[6:2]};
      end else if (push_grant && push_word[1:0] == 2'(m)) begin
        next_enable[m] = 1'b1;
        next_write[m] = 1'b1;
        next_address[m] = {push_class, push_word[6:2]};
        next_wdata[m] = push_data;
      end else if (line_grant[m]) begin
        next_enable[m] = 1'b1;
        next_write[m] = chosen[m][1:0] == 2'b00;
        next_gather[m] = chosen[m][1:0] != 2'b00;
        if (chosen[m][1:0] != 2'b00) begin
          next_address[m] = {gather_class, gather_slot, chosen[m][1]};
        end
        for (int b = 0; b < LINE_REGISTERS; b++) begin
          if (chosen[m][2*b+2] || chosen[m][2*b+3]) begin
            next_address[m] = {line_class[b], line_slot[b], chosen[m][2*b+3]};
          end
          next_wdata[m] = next_wdata[m]
                          | ({64{chosen[m][2*b+2]}} & line_data[b][64*m +: 64])
                          | ({64{chosen[m][2*b+3]}} & line_data[b][64*(m+4) +: 64]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      read_gather <= '0;
    end else begin
      macro_enable <= next_enable;
      read_gather <= next_gather;
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= next_write;
    macro_address <= next_address;
    macro_wdata <= next_wdata;
    for (int m = 0; m < 4; m++) begin
      read_high[m] <= chosen[m][1];
    end
  end

  // fetch tag, one a cycle
  logic       fetch_issued;
  logic [1:0] fetch_macro;
  logic [2:0] fetch_issued_class;
  logic [1:0] fetch_issued_count;
  logic       fetch_issued_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
    end else begin
      fetch_issued <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro <= fetch_word[1:0];
    fetch_issued_class <= fetch_class;
    fetch_issued_count <= fetch_count;
    fetch_issued_high <= fetch_high;
  end

  // macros
  logic [3:0][63:0] rdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    ccc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (macro_write[m]),
      .addr  (macro_address[m]),
      .wdata (macro_wdata[m]),
      .rdata (rdata[m])
    );
  end

  // read data, one cycle after the access
  logic       return_fetch;
  logic [1:0] return_macro;
  logic [2:0] return_class;
  logic [1:0] return_count;
  logic       return_high;
  logic [3:0] return_gather;
  logic [3:0] return_word_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_fetch <= 1'b0;
      return_gather <= '0;
    end else begin
      return_fetch <= fetch_issued;
      return_gather <= read_gather;
    end
  end

  always_ff @(posedge clk) begin
    return_macro <= fetch_macro;
    return_class <= fetch_issued_class;
    return_count <= fetch_issued_count;
    return_high <= fetch_issued_high;
    return_word_high <= read_high;
  end

  assign land_valid = return_fetch;
  assign land_class = return_class;
  assign land_count = return_count;
  assign land_high = return_high;
  assign land_word = rdata[return_macro];
  assign macro_rdata = rdata;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      gather_land[j] = return_gather[j%4] && return_word_high[j%4] == 1'(j/4);
    end
  end

endmodule
