// Memory-side constants and helpers
package tgen_mem_pkg;

  // SDRAM geometry, 32-bit words, 256-byte lines. Ring positions count records,
  // and a ring holds at most 16 MB.
  localparam int LINE_BITS  = 19;
  localparam int RING_BITS  = 18;

  // Arbiter client numbers
  localparam int CLIENT_CAPTURE = 0;
  localparam int CLIENT_REPLAY  = 4;
  localparam int CLIENT_FILL    = 8;
  localparam int CLIENT_DRAIN   = 10;
  localparam int CLIENTS        = 12;

  // Capture blocks hold at most this many records
  localparam int DRAIN_BLOCK_RECORDS = 16;

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // CRC-32, reflected, one little-endian word per call
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc ^ data;
    for (int i = 0; i < 32; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  // Ring sizes are powers of two, so a position wraps by masking it with size - 1
  function automatic logic [RING_BITS-1:0] ring_step(input logic [RING_BITS-1:0] position,
                                                     input logic [2:0] count,
                                                     input logic [RING_BITS-1:0] mask);
    return (position + RING_BITS'(count)) & mask;
  endfunction

  // Records of a line that a transfer covers, from the first record on
  function automatic logic [3:0] line_mask(input logic [1:0] first, input logic [2:0] count);
    logic [3:0] mask;
    logic [2:0] last_plus_one;
    last_plus_one = {1'b0, first} + count;
    for (int r = 0; r < 4; r++) mask[r] = 3'(r) >= {1'b0, first} && 3'(r) < last_plus_one;
    return mask;
  endfunction

endpackage
