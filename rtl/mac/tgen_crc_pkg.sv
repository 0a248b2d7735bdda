// Ethernet CRC-32, one byte per call
package tgen_crc_pkg;

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB8_8320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

endpackage
