// Shared testbench constants and helpers
`timescale 1ps/1ps
package tb_pkg;

  localparam int MAX_FRAME = 2048;
  localparam int FRAME_BITS = 8 * MAX_FRAME;

  // CRC-32, IEEE 802.3, reflected
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = (x == 0) ? 32'h2545F491 : x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Hex token check, since atohex silently stops at the first bad digit
  function automatic bit is_hex(input string s);
    if (s.len() == 0) return 0;
    for (int i = 0; i < s.len(); i++) begin
      if (!((s[i] >= "0" && s[i] <= "9") || (s[i] >= "a" && s[i] <= "f") ||
            (s[i] >= "A" && s[i] <= "F")))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit is_dec(input string s);
    int start;
    if (s.len() == 0) return 0;
    start = (s[0] == "-" || s[0] == "+") ? 1 : 0;
    if (s.len() == start) return 0;
    for (int i = start; i < s.len(); i++)
      if (!(s[i] >= "0" && s[i] <= "9")) return 0;
    return 1;
  endfunction

  function automatic longint dec_value(input string s);
    longint v;
    int start;
    bit negative;
    v = 0;
    negative = (s.len() > 0 && s[0] == "-");
    start = (s.len() > 0 && (s[0] == "-" || s[0] == "+")) ? 1 : 0;
    for (int i = start; i < s.len(); i++) v = v * 10 + longint'(s[i]) - 48;
    return negative ? -v : v;
  endfunction

  function automatic bit has_text(input string s, input string pattern);
    if (pattern.len() > s.len()) return 0;
    for (int i = 0; i + pattern.len() <= s.len(); i++)
      if (s.substr(i, i + pattern.len() - 1) == pattern) return 1;
    return 0;
  endfunction

endpackage
