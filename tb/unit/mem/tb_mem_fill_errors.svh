// Fill error kinds on channel 0

// Records of the good block at the end, which the final count includes
localparam int FILL_ERROR_MESSAGES = 2;

task automatic wait_fill_errors(input logic [31:0] count, input string what);
  logic [31:0] value;
  int          polls;
  polls = 0;
  do begin
    wait_cycles(100);
    reg_read(16'h0088, value);
    polls++;
  end while (value != count && polls < 200);
  check(value == count, $sformatf("%s: fill errors of channel 0 %0d, expected %0d", what, value, count));
endtask

task automatic expect_fill_error(input logic [31:0] count, input string what);
  logic [31:0] value;
  wait_fill_errors(count, what);
  reg_read(16'h0090, value);
  check(value[1:0] == 2'b01 && fill_error == 2'b01,
        $sformatf("%s: status %h, fill_error %b", what, value[1:0], fill_error));
  reg_write(16'h0090, 32'h1);
  reg_read(16'h0090, value);
  check(value[1:0] == 2'b00 && fill_error == 2'b00,
        $sformatf("%s: status %h, fill_error %b after the clear", what, value[1:0], fill_error));
endtask

// A block header with every field given, and records with a correct CRC
task automatic send_raw_block(input int channel, input logic [31:0] word1, input logic [31:0] sequence_number,
                              input record_t records [$], input logic [31:0] crc_xor);
  logic [31:0] crc;
  crc = 32'hFFFF_FFFF;
  foreach (records[i]) for (int w = 0; w < 16; w++) crc = crc_bytes(crc, records[i][w]);
  send_word(channel, BLOCK_MAGIC);
  send_word(channel, word1);
  send_word(channel, sequence_number);
  send_word(channel, ~crc ^ crc_xor);
  for (int w = 4; w < 16; w++) send_word(channel, '0);
  foreach (records[i]) for (int w = 0; w < 16; w++) send_word(channel, records[i][w]);
endtask

task automatic fill_error_kinds();
  record_t     block [$], none [$];
  logic [31:0] errors_before, value;
  record_t     far, wide;

  $display("%0t fill error kinds", $realtime);
  reg_read(16'h0088, errors_before);
  block = {};
  for (int i = 0; i < 3; i++) block.push_back(tcp_record(70 + i, 8'h10, 32'(i), 32'(i), 4, 5));

  // Port 1 expects block 1 next
  send_raw_block(0, {6'd0, 10'd3, 5'd0, 1'b0, 2'd1, 8'd2}, 1, block, 0);
  expect_fill_error(errors_before + 1, "bad version");
  send_raw_block(0, {6'd0, 10'd3, 5'd0, 1'b0, 2'd2, BLOCK_VERSION}, 1, block, 0);
  expect_fill_error(errors_before + 2, "port of the other pair");
  send_raw_block(0, {6'd0, 10'd3, 5'd0, 1'b1, 2'd1, BLOCK_VERSION}, 1, block, 0);
  expect_fill_error(errors_before + 3, "capture kind");
  send_raw_block(0, {6'd0, 10'd3, 5'd0, 1'b0, 2'd1, BLOCK_VERSION}, 7, block, 0);
  expect_fill_error(errors_before + 4, "sequence 7 for 1");
  send_raw_block(0, {6'd0, 10'd3, 5'd0, 1'b0, 2'd1, BLOCK_VERSION}, 8, block, 32'h0001_0000);
  expect_fill_error(errors_before + 5, "bad CRC");
  none = {};
  send_raw_block(0, {6'd0, 10'd0, 5'd0, 1'b0, 2'd1, BLOCK_VERSION}, 9, none, 32'h0000_0001);
  expect_fill_error(errors_before + 6, "empty block with a CRC");

  // A gap of 2^31 byte times drops the whole block, also its good records
  far = tcp_record(75, 8'h10, 32'd5, 32'd5, 4, 5);
  far[1] = 32'h8000_0000;
  block.push_back(far);
  send_raw_block(0, {6'd0, 10'd4, 5'd0, 1'b0, 2'd1, BLOCK_VERSION}, 10, block, 0);
  expect_fill_error(errors_before + 7, "gap above 2^31 - 1");

  for (int i = 0; i < 7; i++) send_word(0, 32'hFEED_0000 + 32'(i));
  expect_fill_error(errors_before + 8, "no magic");

  // The largest gap passes, and bit 31 of the awaited value is not a gap
  wide = tcp_record(76, 8'h10, 32'd6, 32'd6, 4, 5);
  wide[1] = 32'h7FFF_FFFF;
  far = tcp_record(77, 8'h10, 32'd7, 32'd7, 4, 5);
  far[2] = 32'hFFFF_FFFF;
  block = {wide, far};
  send_block(0, 1, 11, block, 1'b0, 1'b1);
  wait_messages(1, FILL_ERROR_MESSAGES, 20000);
  wait_cycles(100);
  check_messages(1);
  reg_read(16'h0088, value);
  check(value == errors_before + 8, $sformatf("fill errors after the good block: %0d", value));
  reg_read(16'h0090, value);
  check(value[1:0] == 2'b00 && fill_error == 2'b00, "no fill error for the good block");
endtask
