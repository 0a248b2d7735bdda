// Free slots of one port: a 256-entry FIFO that takes two slots a cycle
//
// A freed record and its header extension return together, so positions
// alternate between two banks and each bank sees one write a cycle. After a
// clear the list refills itself with every slot, two a cycle.
module tgen_engine_free_list (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  output logic       filling,

  input  logic [1:0] push,
  input  logic [7:0] push_slot [2],

  input  logic       pop,
  output logic       valid,
  output logic [7:0] head,
  output logic [8:0] count
);

  logic [7:0] bank_even [128];
  logic [7:0] bank_odd  [128];
  logic [7:0] write_position, read_position, fill_slot;

  // Slot for each bank this cycle. Single bits are taken apart outside the
  // processes, which Icarus wants.
  logic [7:0] first_slot, second_slot;
  logic       first_write, second_write;
  logic [1:0] written;
  logic       push_record, push_ext, odd_position;
  logic [6:0] row;

  assign push_record  = push[0];
  assign push_ext     = push[1];
  assign odd_position = write_position[0];
  assign row          = write_position[7:1];

  always_comb begin
    if (filling) begin
      first_slot   = fill_slot;
      second_slot  = fill_slot + 8'd1;
      first_write  = 1'b1;
      second_write = 1'b1;
    end else if (push_record) begin
      first_slot   = push_slot[0];
      second_slot  = push_slot[1];
      first_write  = 1'b1;
      second_write = push_ext;
    end else begin
      first_slot   = push_slot[1];
      second_slot  = push_slot[1];
      first_write  = push_ext;
      second_write = 1'b0;
    end
    written = 2'(first_write) + 2'(second_write);
  end

  // Bank writes
  logic       even_write, odd_write;
  logic [7:0] even_slot, odd_slot;
  logic [6:0] even_address, odd_address;

  always_comb begin
    if (!odd_position) begin
      even_write   = first_write;
      even_slot    = first_slot;
      even_address = row;
      odd_write    = second_write;
      odd_slot     = second_slot;
      odd_address  = row;
    end else begin
      odd_write    = first_write;
      odd_slot     = first_slot;
      odd_address  = row;
      even_write   = second_write;
      even_slot    = second_slot;
      even_address = row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (even_write) bank_even[even_address] <= even_slot;
    if (odd_write)  bank_odd[odd_address]   <= odd_slot;
  end

  assign valid = !filling && count != 9'd0;
  assign head  = read_position[0] ? bank_odd[read_position[7:1]] : bank_even[read_position[7:1]];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_position <= '0;
      read_position  <= '0;
      fill_slot      <= '0;
      count          <= '0;
      filling        <= 1'b1;
    end else begin
      write_position <= write_position + 8'(written);
      if (pop && valid) read_position <= read_position + 8'd1;
      count <= count + 9'(written) - 9'(pop && valid);
      if (filling) begin
        fill_slot <= fill_slot + 8'd2;
        if (fill_slot == 8'd254) filling <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // A slot is in the list at most once
  logic [255:0] listed;

  always @(posedge clk) begin
    logic [255:0] next_listed;

    next_listed = listed;
    if (rst || clear) begin
      next_listed = '0;
    end else begin
      if (pop && valid) next_listed[head] = 1'b0;
      if (first_write) begin
        if (listed[first_slot]) $error("slot %0d enters the free list twice", first_slot);
        next_listed[first_slot] = 1'b1;
      end
      if (second_write) begin
        if (listed[second_slot] || (first_write && second_slot == first_slot))
          $error("slot %0d enters the free list twice", second_slot);
        next_listed[second_slot] = 1'b1;
      end
    end
    listed <= next_listed;
  end
`endif

endmodule
