// SDRAM client arbiter
//
// Clients ask for one 256-byte line at a time and are granted in four fixed
// classes: capture writes, replay reads that are running low, fill and drain,
// then the remaining replay reads. Within a class the grant rotates. A client
// names the line by its offset in the ring, and the arbiter adds the ring base
// once for all clients, in a stage of its own ahead of the one-entry register
// in front of the controller. Write data and read data are routed by the
// transfer tag that the controller returns. The pick of each class and the
// grant are registered, so a granted request is still seen for two cycles and
// a grant is made at most every fourth cycle, far more often than a line is
// transferred.
module tgen_mem_arbiter
  import tgen_mem_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Client requests
  input  logic [CLIENTS-1:0] req_valid,
  input  logic [3:0]         replay_urgent,
  input  logic [RING_BITS-3:0] req_offset [CLIENTS],
  input  logic [CLIENTS-1:0] req_port,
  input  logic [3:0]         req_mask [CLIENTS],

  // Base of the granted ring, from the register unit
  output logic [2:0]           base_ring,
  input  logic [LINE_BITS-1:0] ring_base,
  output logic [CLIENTS-1:0] req_ready,

  // Client data
  output logic [CLIENTS-1:0] pull,
  output logic [5:0]         pull_word,
  input  logic [31:0]        pull_data [CLIENTS],
  output logic [CLIENTS-1:0] read_valid,
  output logic [5:0]         read_word,
  output logic [31:0]        read_data,

  // Controller
  output logic        ctrl_valid,
  input  logic        ctrl_ready,
  output logic        ctrl_write,
  output logic [18:0] ctrl_line,
  output logic [3:0]  ctrl_mask,
  output logic [3:0]  ctrl_tag,
  input  logic        ctrl_pull,
  input  logic [3:0]  ctrl_pull_tag,
  input  logic [5:0]  ctrl_pull_word,
  input  logic        ctrl_wr_done,
  output logic [31:0] ctrl_wr_data,
  input  logic        ctrl_rd_valid,
  input  logic [3:0]  ctrl_rd_tag,
  input  logic [5:0]  ctrl_rd_word,
  input  logic        ctrl_rd_done,
  input  logic [31:0] ctrl_rd_data,

  output logic        idle
);

  // Writers are capture (0..3) and fill (8, 9)
  localparam logic [CLIENTS-1:0] WRITERS = 12'b0011_0000_1111;

  function automatic logic [2:0] rotate_pick(input logic [3:0] request, input logic [1:0] start);
    logic [2:0] pick;
    logic [1:0] index;
    pick = 3'b000;
    for (int k = 3; k >= 0; k--) begin
      index = start + k[1:0];
      if (request[index]) pick = {1'b1, index};
    end
    return pick;
  endfunction

  logic [1:0] rotate [4];

  // Class requests
  logic [3:0] class_request [4];

  logic [CLIENTS-1:0] grant;
  logic [3:0]         grant_tag;
  logic               grant_valid, stage_valid;

  always_comb begin
    class_request[0] = req_valid[3:0];
    class_request[1] = req_valid[7:4] & replay_urgent;
    class_request[2] = req_valid[11:8];
    class_request[3] = req_valid[7:4] & ~replay_urgent;
  end

  // Winner. Any request at all is registered beside the picks, and whether a
  // grant may be made is decided a cycle ahead, so the load is one LUT.
  logic [2:0] pick [4];
  logic       found, allowed;
  logic [1:0] winner_class;
  logic [3:0] winner;
  logic       load;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) pick[c] <= rst ? 3'b000 : rotate_pick(class_request[c], rotate[c]);
    found <= req_valid != 0 && !rst;
  end

  always_comb begin
    winner_class = 2'd0;
    winner       = '0;
    if (pick[0][2]) begin
      winner_class = 2'd0;
      winner       = {2'b00, pick[0][1:0]};
    end else if (pick[1][2]) begin
      winner_class = 2'd1;
      winner       = {2'b01, pick[1][1:0]};
    end else if (pick[2][2]) begin
      winner_class = 2'd2;
      winner       = {2'b10, pick[2][1:0]};
    end else begin
      winner_class = 2'd3;
      winner       = {2'b01, pick[3][1:0]};
    end
  end

  // The controller register is free by the next cycle when it is empty now or
  // being taken, and nothing else is on its way to it
  always_ff @(posedge clk) begin
    allowed <= !load && !grant_valid && !stage_valid && !(ctrl_valid && !ctrl_ready) && !rst;
  end

  assign load      = found && allowed;
  assign req_ready = grant;

  // Request of the granted client, through a one-hot select
  logic [RING_BITS-3:0] granted_offset;
  logic [3:0]           granted_mask;
  logic                 granted_port;

  always_comb begin
    granted_offset = '0;
    granted_mask   = '0;
    granted_port   = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (grant[c]) begin
        granted_offset = granted_offset | req_offset[c];
        granted_mask   = granted_mask | req_mask[c];
        granted_port   = granted_port | req_port[c];
      end
    end
  end

  // Ring of the grant. Capture writers and readers own one ring each, and the
  // fill and drain engines of a pair name one of the pair's two rings.
  assign base_ring[2]   = grant_tag < 4'(CLIENT_REPLAY) || grant_tag >= 4'(CLIENT_DRAIN);
  assign base_ring[1:0] = grant_tag >= 4'(CLIENT_FILL) ? {grant_tag[0], granted_port} : grant_tag[1:0];

  // Grant, base and request registers
  logic [3:0]           in_flight;
  logic [LINE_BITS-1:0] stage_base;
  logic [RING_BITS-3:0] stage_offset;
  logic [3:0]           stage_mask, stage_tag;
  logic                 stage_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant        <= '0;
      grant_valid  <= 1'b0;
      stage_valid  <= 1'b0;
      grant_tag    <= '0;
      stage_base   <= '0;
      stage_offset <= '0;
      stage_mask   <= '0;
      stage_tag    <= '0;
      stage_write  <= 1'b0;
      ctrl_valid   <= 1'b0;
      ctrl_write   <= 1'b0;
      ctrl_line    <= '0;
      ctrl_mask    <= '0;
      ctrl_tag     <= '0;
      for (int c = 0; c < 4; c++) rotate[c] <= '0;
      in_flight    <= '0;
    end else begin
      grant       <= '0;
      grant_valid <= 1'b0;
      stage_valid <= grant_valid;
      if (load) begin
        grant[winner]        <= 1'b1;
        grant_valid          <= 1'b1;
        grant_tag            <= winner;
        rotate[winner_class] <= winner[1:0] + 1'b1;
      end

      if (grant_valid) begin
        stage_base   <= ring_base;
        stage_offset <= granted_offset;
        stage_mask   <= granted_mask;
        stage_tag    <= grant_tag;
        stage_write  <= WRITERS[grant_tag];
      end

      if (ctrl_valid && ctrl_ready) ctrl_valid <= 1'b0;
      if (stage_valid) begin
        ctrl_valid <= 1'b1;
        ctrl_write <= stage_write;
        ctrl_line  <= stage_base + LINE_BITS'(stage_offset);
        ctrl_mask  <= stage_mask;
        ctrl_tag   <= stage_tag;
      end
      // Counted from the grant register, a cycle after the load, while the
      // client's request still holds the memory system busy
      in_flight <= in_flight + 4'(grant_valid) - 4'(ctrl_wr_done) - 4'(ctrl_rd_done);
    end
  end

  assign idle = in_flight == 0;

  // The pull is registered on its way to the clients, and their write data
  // comes three cycles after it. A writer's word is zero outside its own pull, so
  // the words are merged with an OR and registered here.
  logic [31:0] selected_data;

  always_ff @(posedge clk) begin
    pull <= '0;
    if (ctrl_pull && !rst) pull[ctrl_pull_tag] <= 1'b1;
    pull_word <= ctrl_pull_word;
  end

  always_comb begin
    selected_data = '0;
    for (int c = 0; c < CLIENTS; c++) if (WRITERS[c]) selected_data = selected_data | pull_data[c];
  end

  always_ff @(posedge clk) ctrl_wr_data <= selected_data;

  // Read data
  always_comb begin
    read_valid = '0;
    if (ctrl_rd_valid) read_valid[ctrl_rd_tag] = 1'b1;
  end

  assign read_word = ctrl_rd_word;
  assign read_data = ctrl_rd_data;

endmodule
