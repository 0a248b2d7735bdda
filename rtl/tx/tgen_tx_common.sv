// Transmit common unit: timestamp, replay start and stop, MDIO masters
//
// The 48-bit timestamp counts clk_tx cycles from power-on. Arming latches a
// start time, and run rises in the first cycle the timestamp reaches it.
//
// Register map (unit 0x0C), byte offsets:
//   0x00 control: write [0] arm, [1] stop; read [0] armed, [1] running
//   0x04 start time [31:0], 0x08 start time [47:32]
//   0x0C timestamp [31:0], the read latches [47:32] for 0x10
//   0x10 latched timestamp [47:32]
//   0x14 PHY reset [3:0], 1 holds phy_reset[p]
//   0x20 MDIO left command, 0x28 MDIO right command:
//        [15:0] write data, [20:16] register, [25:21] PHY, [26] read
//   0x24 MDIO left status, 0x2C MDIO right status: [15:0] read data, [16] busy
module tgen_tx_common (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_por,
  output logic [47:0] ts,
  output logic        run,
  output logic        armed,
  output logic [3:0]  phy_reset,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_oe,
  input  logic [1:0]  mdio_in,

  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  input  logic        reg_rsp_ready,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error
);

  // Timestamp
  // The timestamp restarts only at power-on, so capture times stay
  // monotonic across a transmit reset
  always_ff @(posedge clk) ts <= rst_por ? '0 : ts + 48'd1;

  // Register access
  logic        access, write_access;
  logic [47:0] start_time;
  logic [15:0] ts_high_latch;
  logic        start_reached;
  logic [31:0] read_data;
  logic        read_error;

  logic [1:0]  mdio_command, mdio_busy;
  logic [15:0] mdio_read_data [2];

  // Request register. Every decode below starts from these flops, which are
  // placed with this unit, because the crossing's own flops can sit far away.
  logic        request_valid, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  assign reg_req_ready = !request_valid && !reg_rsp_valid;

  always_ff @(posedge clk) begin
    request_valid <= !rst && reg_req_valid && reg_req_ready;
    if (reg_req_valid && reg_req_ready) begin
      request_write <= reg_req_write;
      request_addr  <= reg_req_addr;
      request_wdata <= reg_req_wdata;
    end
  end

  assign access       = request_valid;
  assign write_access = access && request_write;

  always_comb begin
    read_error = 1'b0;
    read_data  = '0;
    unique case (request_addr)
      16'h0000: read_data = {30'd0, run, armed};
      16'h0004: read_data = start_time[31:0];
      16'h0008: read_data = {16'd0, start_time[47:32]};
      16'h000C: read_data = ts[31:0];
      16'h0010: read_data = {16'd0, ts_high_latch};
      16'h0014: read_data = {28'd0, phy_reset};
      16'h0020, 16'h0028: read_data = '0;
      16'h0024: read_data = {15'd0, mdio_busy[0], mdio_read_data[0]};
      16'h002C: read_data = {15'd0, mdio_busy[1], mdio_read_data[1]};
      default:  read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      start_time    <= '0;
      ts_high_latch <= '0;
      phy_reset     <= '0;
    end else begin
      if (access) begin
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= request_write ? 32'd0 : read_data;
        reg_rsp_error <= read_error;
        if (!request_write && request_addr == 16'h000C) ts_high_latch <= ts[47:32];
      end else if (reg_rsp_ready) begin
        reg_rsp_valid <= 1'b0;
      end

      if (write_access) begin
        unique case (request_addr)
          16'h0004: start_time[31:0]  <= request_wdata;
          16'h0008: start_time[47:32] <= request_wdata[15:0];
          16'h0014: phy_reset         <= request_wdata[3:0];
          default: ;
        endcase
      end
    end
  end

  // Arm and run. The control write is decoded into registered strobes first,
  // because run drives all four ports and is placed far from the decode.
  logic stop_strobe, arm_strobe;

  always_ff @(posedge clk) begin
    stop_strobe <= !rst && write_access && request_addr == 16'h0000 && request_wdata[1];
    arm_strobe  <= !rst && write_access && request_addr == 16'h0000 && request_wdata[0];
  end

  always_ff @(posedge clk) begin
    start_reached <= ts >= start_time;

    if (rst) begin
      armed <= 1'b0;
      run   <= 1'b0;
    end else if (stop_strobe) begin
      armed <= 1'b0;
      run   <= 1'b0;
    end else if (arm_strobe) begin
      armed <= 1'b1;
      run   <= 1'b0;
    end else if (armed && start_reached) begin
      armed <= 1'b0;
      run   <= 1'b1;
    end
  end

  // MDIO masters, left side PHYs 0 and 1, right side PHYs 2 and 3
  assign mdio_command[0] = write_access && request_addr == 16'h0020;
  assign mdio_command[1] = write_access && request_addr == 16'h0028;

  for (genvar side = 0; side < 2; side++) begin : g_mdio
    tgen_tx_mdio mdio (
      .clk              (clk),
      .rst              (rst),
      .command_valid    (mdio_command[side]),
      .command_read     (request_wdata[26]),
      .command_phy      (request_wdata[25:21]),
      .command_register (request_wdata[20:16]),
      .command_data     (request_wdata[15:0]),
      .busy             (mdio_busy[side]),
      .read_data        (mdio_read_data[side]),
      .mdc              (mdc[side]),
      .mdio_out         (mdio_out[side]),
      .mdio_oe          (mdio_oe[side]),
      .mdio_in          (mdio_in[side])
    );
  end

endmodule
