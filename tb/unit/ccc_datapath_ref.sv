package ccc_datapath_ref;

  typedef logic [7:0] bytes_t [256];

  function automatic logic [63:0] used_fields(input logic [3:0] type_code, input logic [63:0] mask);
    return (type_code >= 4'd12) ? '1 : mask;
  endfunction

  function automatic int nonzero_after_xor(input bytes_t context_bytes, input bytes_t template_bytes,
                                           input logic [63:0] used);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (used[i/4] && (context_bytes[i] ^ template_bytes[i]) != 8'h00) count++;
    end
    return count;
  endfunction

  // image bytes and size class (slots - 1) of a context
  function automatic void compress(input bytes_t context_bytes, input bytes_t template_bytes,
                                   input logic [3:0] type_code, input logic [63:0] mask,
                                   output bytes_t image, output int class_code);
    logic [63:0] used;
    logic [7:0]  xored [256];
    logic [63:0] beat_mask [4];
    int          nonzero;
    int          position;

    used = used_fields(type_code, mask);
    nonzero = 0;
    for (int i = 0; i < 256; i++) begin
      xored[i] = used[i/4] ? (context_bytes[i] ^ template_bytes[i]) : 8'h00;
      beat_mask[i/64][i%64] = xored[i] != 8'h00;
      if (xored[i] != 8'h00) nonzero++;
    end

    for (int i = 0; i < 256; i++) image[i] = 8'h00;

    if (type_code >= 4'd12 || nonzero > 192) begin
      for (int i = 0; i < 256; i++) image[i] = context_bytes[i];
      class_code = 7;
      return;
    end

    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 8; j++) image[8*b + j] = beat_mask[b][8*j +: 8];
    end
    position = 32;
    for (int i = 0; i < 256; i++) begin
      if (xored[i] != 8'h00) begin
        image[position] = xored[i];
        position++;
      end
    end
    class_code = (nonzero + 31) / 32;
  endfunction

  // context restored from an image, unused fields zero
  function automatic void expand(input bytes_t image, input int class_code, input bytes_t template_bytes,
                                 input logic [3:0] type_code, input logic [63:0] mask,
                                 output bytes_t context_bytes);
    logic [63:0] used;
    int          position;

    used = used_fields(type_code, mask);
    if (class_code == 7) begin
      for (int i = 0; i < 256; i++) context_bytes[i] = used[i/4] ? image[i] : 8'h00;
      return;
    end

    position = 32;
    for (int i = 0; i < 256; i++) begin
      logic [7:0] packed_byte;
      packed_byte = 8'h00;
      if (image[8*(i/64) + (i%64)/8][i%8]) begin
        packed_byte = image[position];
        position++;
      end
      context_bytes[i] = used[i/4] ? (packed_byte ^ template_bytes[i]) : 8'h00;
    end
  endfunction

  function automatic int image_words(input int class_code);
    return class_code / 2 + 1;
  endfunction

endpackage
