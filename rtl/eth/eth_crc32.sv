// Ethernet FCS register advanced by one byte, least significant bit first.
module eth_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] crc_next
);

  function automatic logic [31:0] advance(input logic [31:0] value, input logic [7:0] bits);
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ({32{value[0] ^ bits[i]}} & 32'hEDB8_8320);
    return value;
  endfunction

  assign crc_next = advance(crc, data);

endmodule
