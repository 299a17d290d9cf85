// CRC-16 of a link frame (polynomial 0x1021) advanced by one byte or one symbol pair.
module link_framer_crc #(
  parameter int WIDTH = 16
) (
  input  logic [15:0]      crc,
  input  logic [WIDTH-1:0] stream,   // earliest bit on top
  output logic [15:0]      crc_next
);

  function automatic logic [15:0] advance(input logic [15:0] start, input logic [WIDTH-1:0] bits);
    logic [15:0] value;
    value = start;
    for (int i = WIDTH - 1; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  assign crc_next = advance(crc, stream);

endmodule
