// One x16 512-Mbit SDR SDRAM: 4 banks, 8192 rows, 1024 columns
`timescale 1ps/1ps
module sdram_model #(
  parameter int PART = 0
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] addr,
  input  wire [1:0]  dqm,
  inout  wire [15:0] dq,

  input  logic       checks_on,
  input  int         err_fd,
  output int         errors,
  output int         reads,
  output int         writes,
  output int         refreshes,
  output logic       initialized
);

  // Assumed part figures, grade -7 at 133 MHz:
  //
  //   | figure | meaning                           | value            |
  //   |--------|-----------------------------------|------------------|
  //   | tCK    | clock period, CL 2 or 3           | 7.5 ns min       |
  //   | tCH    | clock high time                   | 2.5 ns min       |
  //   | tCL    | clock low time                    | 2.5 ns min       |
  //   | tIS    | input setup                       | 1.5 ns min       |
  //   | tIH    | input hold                        | 0.8 ns min       |
  //   | tAC    | access time from clock            | 5.4 ns max       |
  //   | tOH    | output hold from clock            | 2.7 ns min       |
  //   | tHZ    | output to high impedance          | 5.4 ns max       |
  //   | tRCD   | ACTIVE to READ or WRITE           | 15 ns            |
  //   | tRP    | PRECHARGE to ACTIVE or REFRESH    | 15 ns            |
  //   | tRAS   | ACTIVE to PRECHARGE               | 42 ns to 100 us  |
  //   | tRC    | ACTIVE to ACTIVE, same bank       | 60 ns            |
  //   | tRRD   | ACTIVE to ACTIVE, other bank      | 14 ns            |
  //   | tWR    | last write data to PRECHARGE      | 14 ns            |
  //   | tRFC   | AUTO REFRESH period               | 66 ns            |
  //   | tMRD   | LOAD MODE to next command         | 2 tCK            |
  //   | tREF   | 8192 AUTO REFRESH commands        | 64 ms            |
  //   | power  | stable clock before PRECHARGE ALL | 100 us           |
  //
  // +sdram_powerup_ns shortens the power-up wait, and +sdram_refresh_scale=N
  // asks for 8192/N refreshes in 64/N ms, for short runs. Read data leaves
  // a further +sdram_board_ps later (default 1.5 ns), which stands for the
  // clock trace out and the data trace back. The traces of command, address
  // and write data match the clock trace, so they cancel at the part.
  localparam longint T_CK = 7500;
  localparam longint T_CH = 2500;
  localparam longint T_CL = 2500;
  localparam longint T_IS = 1500;
  localparam longint T_IH = 800;
  localparam longint T_AC = 5400;
  localparam longint T_OH = 2700;
  localparam longint T_RCD = 15000;
  localparam longint T_RP = 15000;
  localparam longint T_RAS = 42000;
  localparam longint T_RAS_MAX = 100000000;
  localparam longint T_RC = 60000;
  localparam longint T_RRD = 14000;
  localparam longint T_WR = 14000;
  localparam longint T_RFC = 66000;
  localparam longint T_MRD_CLOCKS = 2;
  localparam longint REFRESH_WINDOW = 64'd64000000000;
  localparam int     REFRESH_ROWS = 8192;

  // Rounding the simulated 133.33 MHz period to whole picoseconds may cost a
  // few ps per clock, so every minimum is met within 20 ps.
  localparam longint SLACK = 20;
  localparam longint NEVER = -(64'sd1 <<< 60);
  localparam int MESSAGE_LIMIT = 30;

  // Pin timing violations are counted apart so that a bad phase does not
  // hide command errors
  int command_errors;
  int timing_errors;

  initial begin
    errors = 0;
    command_errors = 0;
    timing_errors = 0;
  end

  task automatic report(input string message);
    errors++;
    command_errors++;
    if (command_errors <= MESSAGE_LIMIT) begin
      $display("sdram%0d: %s at %0d ps", PART, message, $time);
      if (err_fd != 0) $fdisplay(err_fd, "sdram%0d: %s at %0d ps", PART, message, $time);
    end
  endtask

  task automatic report_timing(input string message);
    errors++;
    timing_errors++;
    if (timing_errors <= MESSAGE_LIMIT) begin
      $display("sdram%0d: %s at %0d ps", PART, message, $time);
      if (err_fd != 0) $fdisplay(err_fd, "sdram%0d: %s at %0d ps", PART, message, $time);
    end
  endtask

  task automatic check_after(input string rule, input longint since, input longint minimum);
    if ($time - since + SLACK < minimum)
      report($sformatf("%s violated: %0d ps, %0d ps required", rule, $time - since, minimum));
  endtask

  // Storage, sparse
  function automatic logic [15:0] fresh_word(input logic [24:0] key);
    return key[15:0] ^ {key[24:16], 7'h25} ^ 16'hA5C3;
  endfunction

`ifdef __ICARUS__
  // Icarus has no associative arrays, so an open-addressed table stands in
  localparam int HASH_BITS = 18;
  logic [24:0] hash_key [1 << HASH_BITS];
  logic [15:0] hash_data [1 << HASH_BITS];
  bit          hash_used [1 << HASH_BITS];
  int          hash_fill;

  initial begin
    hash_fill = 0;
    for (int i = 0; i < (1 << HASH_BITS); i++) hash_used[i] = 0;
  end

  function automatic int hash_slot(input logic [24:0] key);
    logic [31:0] h;
    int slot;
    h = {7'd0, key} * 32'h9E3779B1;
    slot = h[31 -: HASH_BITS];
    while (hash_used[slot] && hash_key[slot] != key) slot = (slot + 1) % (1 << HASH_BITS);
    return slot;
  endfunction

  function automatic logic [15:0] read_word(input logic [24:0] key);
    int slot;
    slot = hash_slot(key);
    return hash_used[slot] ? hash_data[slot] : fresh_word(key);
  endfunction

  task automatic write_word(input logic [24:0] key, input logic [15:0] data, input logic [1:0] mask);
    int slot;
    logic [15:0] word;
    slot = hash_slot(key);
    if (!hash_used[slot]) begin
      if (hash_fill >= (1 << HASH_BITS) * 3 / 4) begin
        report("sparse table full");
        return;
      end
      hash_used[slot] = 1;
      hash_key[slot] = key;
      hash_data[slot] = fresh_word(key);
      hash_fill++;
    end
    word = hash_data[slot];
    if (!mask[0]) word[7:0] = data[7:0];
    if (!mask[1]) word[15:8] = data[15:8];
    hash_data[slot] = word;
  endtask

  task automatic forget_content();
    for (int i = 0; i < (1 << HASH_BITS); i++) hash_used[i] = 0;
    hash_fill = 0;
  endtask
`else
  logic [15:0] memory [int unsigned];

  function automatic logic [15:0] read_word(input logic [24:0] key);
    return memory.exists({7'd0, key}) ? memory[{7'd0, key}] : fresh_word(key);
  endfunction

  task automatic write_word(input logic [24:0] key, input logic [15:0] data, input logic [1:0] mask);
    logic [15:0] word;
    word = read_word(key);
    if (!mask[0]) word[7:0] = data[7:0];
    if (!mask[1]) word[15:8] = data[15:8];
    memory[{7'd0, key}] = word;
  endtask

  task automatic forget_content();
    memory.delete();
  endtask
`endif

  // Run settings
  longint board_delay;
  longint powerup_wait;
  longint powerup_time;
  longint refresh_window;
  int     refresh_rows;

  initial begin
    int value;
    if (!$value$plusargs("sdram_board_ps=%d", value)) value = 1500;
    board_delay = longint'(value);
    if (!$value$plusargs("sdram_powerup_ns=%d", value)) value = 100000;
    powerup_wait = longint'(value) * 1000;
    powerup_time = powerup_wait;
    if (!$value$plusargs("sdram_refresh_scale=%d", value)) value = 1;
    if (value < 1 || value > REFRESH_ROWS || (REFRESH_ROWS % value) != 0) begin
      $display("sdram%0d: sdram_refresh_scale must divide 8192, using 1", PART);
      value = 1;
    end
    refresh_window = REFRESH_WINDOW / longint'(value);
    refresh_rows = REFRESH_ROWS / value;
  end

  // Device state
  localparam int WAIT_POWERUP = 0;
  localparam int WAIT_PRECHARGE = 1;
  localparam int WAIT_REFRESH = 2;
  localparam int READY = 3;

  int          init_state;
  int          init_refreshes;
  bit          mode_set;
  longint      cas_latency;
  longint      burst_length;
  bit          single_write;
  longint      edge_count;
  longint      mode_edge;

  bit          bank_active [4];
  logic [12:0] bank_row [4];
  longint      activate_time [4];
  longint      idle_time [4];
  bit          auto_precharge [4];
  bit          auto_read [4];
  longint      auto_edge [4];
  longint      write_time [4];
  bit          ras_reported [4];
  longint      last_activate;
  longint      last_refresh;

  // Read bursts in flight, as edge ranges of their data beats
  bit          read_valid [4];
  longint      read_first [4];
  longint      read_end [4];
  int          read_bank [4];
  logic [12:0] read_row [4];
  logic [9:0]  read_column [4];
  longint      read_length [4];
  int          read_next;

  // Write burst in progress
  bit          write_active;
  longint      write_first;
  longint      write_length;
  int          write_bank;
  logic [12:0] write_row;
  logic [9:0]  write_column;
  bit          write_auto;

  longint      row_refreshed [REFRESH_ROWS];
  int          refresh_row;
  bit          refresh_overdue;

  logic [1:0]  dqm_last;
  bit          beat_driven;
  logic [15:0] dq_drive;
  logic [1:0]  lane_enable;

  assign dq[7:0] = lane_enable[0] ? dq_drive[7:0] : 8'bz;
  assign dq[15:8] = lane_enable[1] ? dq_drive[15:8] : 8'bz;

  initial begin
    init_state = WAIT_POWERUP;
    init_refreshes = 0;
    mode_set = 0;
    cas_latency = 3;
    burst_length = 1;
    single_write = 0;
    edge_count = 0;
    mode_edge = NEVER;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_row[b] = 0;
      activate_time[b] = NEVER;
      idle_time[b] = NEVER;
      auto_precharge[b] = 0;
      auto_read[b] = 0;
      auto_edge[b] = 0;
      write_time[b] = NEVER;
      ras_reported[b] = 0;
      read_valid[b] = 0;
    end
    read_next = 0;
    last_activate = NEVER;
    last_refresh = NEVER;
    write_active = 0;
    refresh_row = 0;
    refresh_overdue = 0;
    dqm_last = 2'b11;
    beat_driven = 0;
    dq_drive = 0;
    lane_enable = 0;
    reads = 0;
    writes = 0;
    refreshes = 0;
    initialized = 0;
  end

  function automatic logic [9:0] burst_column(input logic [9:0] start, input longint length, input longint beat);
    logic [9:0] offset;
    offset = beat[9:0];
    case (length)
      1: return start;
      2: return {start[9:1], start[0] + offset[0]};
      4: return {start[9:2], start[1:0] + offset[1:0]};
      8: return {start[9:3], start[2:0] + offset[2:0]};
      default: return start + offset;
    endcase
  endfunction

  function automatic logic [24:0] word_key(input int bank, input logic [12:0] row, input logic [9:0] column);
    return {row, bank[1:0], column};
  endfunction

  // Clock checks
  longint clock_rise;
  longint clock_fall;

  initial begin
    clock_rise = NEVER;
    clock_fall = NEVER;
  end

  always @(negedge clk) begin
    check_contention();
    if (checks_on && $time - clock_rise < T_CH - SLACK)
      report_timing($sformatf("tCH violated: %0d ps", $time - clock_rise));
    clock_fall = $time;
  end

  // Input setup and hold
  longint select_change;
  longint command_change;
  longint mask_change;
  longint data_change;
  bit     command_edge;
  bit     data_edge;

  initial begin
    select_change = NEVER;
    command_change = NEVER;
    mask_change = NEVER;
    data_change = NEVER;
    command_edge = 0;
    data_edge = 0;
  end

  always @(cs_n or cke) begin
    if (checks_on && $time - clock_rise < T_IH)
      report_timing($sformatf("tIH violated on CS_N/CKE: %0d ps", $time - clock_rise));
    select_change = $time;
  end

  always @(ras_n or cas_n or we_n or ba or addr) begin
    if (checks_on && command_edge && $time - clock_rise < T_IH)
      report_timing($sformatf("tIH violated on command or address: %0d ps", $time - clock_rise));
    command_change = $time;
  end

  always @(dqm) begin
    if (checks_on && $time - clock_rise < T_IH)
      report_timing($sformatf("tIH violated on DQM: %0d ps", $time - clock_rise));
    mask_change = $time;
  end

  always @(dq) begin
    if (checks_on && data_edge && lane_enable == 0 && $time - clock_rise < T_IH)
      report_timing($sformatf("tIH violated on DQ: %0d ps", $time - clock_rise));
    if (lane_enable == 0) data_change = $time;
  end

  // Bus contention, sampled twice per clock because Verilator cannot see Z
  task automatic check_contention();
    if (checks_on && ((lane_enable[0] && dq[7:0] !== dq_drive[7:0]) || (lane_enable[1] && dq[15:8] !== dq_drive[15:8])))
      report("DQ driven by the controller while the part drives read data");
  endtask

  // Commands
  task automatic start_precharge(input int bank, input longint start);
    longint begin_time;
    begin_time = start;
    if (activate_time[bank] + T_RAS > begin_time) begin_time = activate_time[bank] + T_RAS;
    bank_active[bank] = 0;
    auto_precharge[bank] = 0;
    idle_time[bank] = begin_time + T_RP;
  endtask

  task automatic end_reads_from(input longint first_edge);
    for (int i = 0; i < 4; i++) begin
      if (read_valid[i] && (read_end[i] < 0 || read_end[i] > first_edge)) read_end[i] = first_edge;
      if (read_valid[i] && read_end[i] >= 0 && read_end[i] <= read_first[i]) read_valid[i] = 0;
    end
  endtask

  // A burst with auto precharge that another command cuts short starts its
  // precharge at the cut, as for concurrent auto precharge.
  task automatic cut_auto_bursts();
    for (int b = 0; b < 4; b++) begin
      if (auto_precharge[b] && auto_read[b] && auto_edge[b] > edge_count) start_precharge(b, $time);
    end
    if (write_active && write_auto) start_precharge(write_bank, write_time[write_bank] + T_WR);
  endtask

  task automatic check_bank_access(input int bank, input string name);
    if (!bank_active[bank]) report($sformatf("%s to idle bank %0d", name, bank));
    else if (auto_precharge[bank]) report($sformatf("%s to bank %0d during auto precharge", name, bank));
    else check_after({name, " tRCD"}, activate_time[bank], T_RCD);
  endtask

  task automatic check_mode_delay(input string name);
    if (edge_count - mode_edge < T_MRD_CLOCKS) report($sformatf("tMRD violated by %s", name));
  endtask

  task automatic check_all_idle(input string name);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] || auto_precharge[b]) report($sformatf("%s with bank %0d open", name, b));
      else if (longint'($time) + SLACK < idle_time[b]) report($sformatf("%s tRP violated on bank %0d", name, b));
    end
    if (write_active) report($sformatf("%s during a write burst", name));
  endtask

  task automatic command_active(input int bank, input logic [12:0] row);
    check_mode_delay("ACTIVE");
    if (init_state != READY) report("ACTIVE before initialization");
    if (bank_active[bank] || auto_precharge[bank]) report($sformatf("ACTIVE to open bank %0d", bank));
    if (longint'($time) + SLACK < idle_time[bank]) report($sformatf("ACTIVE tRP violated on bank %0d", bank));
    check_after("ACTIVE tRC", activate_time[bank], T_RC);
    check_after("ACTIVE tRRD", last_activate, T_RRD);
    check_after("ACTIVE tRFC", last_refresh, T_RFC);
    bank_active[bank] = 1;
    bank_row[bank] = row;
    activate_time[bank] = $time;
    last_activate = $time;
    ras_reported[bank] = 0;
  endtask

  task automatic command_read(input int bank, input logic [9:0] column, input bit auto);
    int slot;
    check_mode_delay("READ");
    if (init_state != READY || !mode_set) report("READ before initialization");
    check_bank_access(bank, "READ");
    cut_auto_bursts();
    if (auto && burst_length > 8) report("READ with auto precharge in full-page mode");
    end_reads_from(edge_count + cas_latency);
    write_active = 0;
    slot = read_next;
    read_next = (read_next + 1) % 4;
    read_valid[slot] = 1;
    read_first[slot] = edge_count + cas_latency;
    read_end[slot] = (burst_length > 8) ? -1 : edge_count + cas_latency + burst_length;
    read_bank[slot] = bank;
    read_row[slot] = bank_row[bank];
    read_column[slot] = column;
    read_length[slot] = burst_length;
    if (auto) begin
      auto_precharge[bank] = 1;
      auto_read[bank] = 1;
      auto_edge[bank] = edge_count + burst_length;
    end
    reads++;
  endtask

  task automatic command_write(input int bank, input logic [9:0] column, input bit auto);
    check_mode_delay("WRITE");
    if (init_state != READY || !mode_set) report("WRITE before initialization");
    check_bank_access(bank, "WRITE");
    if (beat_driven) report("WRITE while read data is on the bus (DQM must mask it)");
    cut_auto_bursts();
    if (auto && (burst_length > 8 && !single_write)) report("WRITE with auto precharge in full-page mode");
    end_reads_from(edge_count);
    write_active = 1;
    write_first = edge_count;
    write_length = single_write ? 1 : burst_length;
    write_bank = bank;
    write_row = bank_row[bank];
    write_column = column;
    write_auto = auto;
    if (auto) begin
      auto_precharge[bank] = 1;
      auto_read[bank] = 0;
    end
    writes++;
  endtask

  task automatic precharge_bank(input int bank);
    if (auto_precharge[bank]) begin
      report($sformatf("PRECHARGE to bank %0d during auto precharge", bank));
      return;
    end
    if (!bank_active[bank]) return;
    check_after($sformatf("PRECHARGE tRAS on bank %0d", bank), activate_time[bank], T_RAS);
    check_after($sformatf("PRECHARGE tWR on bank %0d", bank), write_time[bank], T_WR);
    for (int i = 0; i < 4; i++)
      if (read_valid[i] && read_bank[i] == bank && (read_end[i] < 0 || read_end[i] > edge_count + cas_latency))
        read_end[i] = edge_count + cas_latency;
    if (write_active && write_bank == bank) write_active = 0;
    bank_active[bank] = 0;
    idle_time[bank] = $time + T_RP;
  endtask

  task automatic command_precharge(input int bank, input bit all);
    check_mode_delay("PRECHARGE");
    if (init_state == WAIT_PRECHARGE) begin
      if (all) init_state = WAIT_REFRESH;
      else report("single-bank PRECHARGE where PRECHARGE ALL is required");
    end
    if (all) for (int b = 0; b < 4; b++) precharge_bank(b);
    else precharge_bank(bank);
  endtask

  task automatic command_refresh();
    check_mode_delay("AUTO REFRESH");
    check_all_idle("AUTO REFRESH");
    check_after("AUTO REFRESH tRFC", last_refresh, T_RFC);
    if (init_state < WAIT_REFRESH) report("AUTO REFRESH before PRECHARGE ALL");
    if (init_state == WAIT_REFRESH) init_refreshes++;
    if (init_state == READY) begin
      if ($time - row_refreshed[refresh_row] > refresh_window)
        report($sformatf("row %0d refreshed after %0d ps", refresh_row, $time - row_refreshed[refresh_row]));
      row_refreshed[refresh_row] = $time;
      refresh_row = (refresh_row + 1) % refresh_rows;
      refresh_overdue = 0;
    end
    last_refresh = $time;
    refreshes++;
  endtask

  task automatic command_mode(input logic [1:0] bank, input logic [12:0] value);
    check_mode_delay("LOAD MODE");
    check_all_idle("LOAD MODE");
    check_after("LOAD MODE tRFC", last_refresh, T_RFC);
    if (init_state < WAIT_REFRESH) report("LOAD MODE before PRECHARGE ALL");
    else if (init_state == WAIT_REFRESH && init_refreshes < 2)
      report($sformatf("LOAD MODE after %0d AUTO REFRESH commands, 2 required", init_refreshes));
    if (bank != 0) report("LOAD MODE with BA not 0 (extended mode register not present)");
    if (value[12:10] != 0) report("mode register reserved bits A12..A10 set");
    if (value[8:7] != 0) report("mode register operating mode not standard");
    if (value[3]) report("interleaved burst type not modelled");
    case (value[6:4])
      3'd2: cas_latency = 2;
      3'd3: cas_latency = 3;
      default: report($sformatf("CAS latency code %0d", value[6:4]));
    endcase
    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = 1024;
      default: report($sformatf("burst length code %0d", value[2:0]));
    endcase
    single_write = value[9];
    mode_set = 1;
    mode_edge = edge_count;
    if (init_state == WAIT_REFRESH && init_refreshes >= 2) begin
      init_state = READY;
      initialized = 1;
      for (int r = 0; r < REFRESH_ROWS; r++) row_refreshed[r] = $time;
    end
  endtask

  // CKE low after the power-up sequence has begun is taken as a reset of the
  // controller. Power-down is not used otherwise, so the device starts over:
  // open rows and bursts are dropped, the content is forgotten, and the full
  // power-up sequence is required again once CKE is back.
  bit restart_pending;

  initial restart_pending = 0;

  task automatic controller_reset();
    $display("sdram%0d: CKE low, power-up sequence required again, at %0d ps", PART, $time);
    init_state = WAIT_POWERUP;
    init_refreshes = 0;
    mode_set = 0;
    initialized = 0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      auto_precharge[b] = 0;
      read_valid[b] = 0;
      ras_reported[b] = 0;
    end
    write_active = 0;
    refresh_overdue = 0;
    forget_content();
    restart_pending = 1;
    powerup_time = -NEVER;
  endtask

  task automatic command_terminate();
    check_mode_delay("BURST TERMINATE");
    for (int b = 0; b < 4; b++)
      if (auto_precharge[b]) report("BURST TERMINATE of a burst with auto precharge");
    end_reads_from(edge_count + cas_latency);
    write_active = 0;
  endtask

  // Rising edge: commands, write data, then the read beat for the next edge
  always @(posedge clk) begin
    logic [2:0] command;
    bit unknown;
    longint beat;
    logic [15:0] data;
    logic [1:0] mask;
    bit found;
    int slot;

    if (checks_on) begin
      if ($time - clock_rise < T_CK - SLACK) report_timing($sformatf("tCK violated: %0d ps", $time - clock_rise));
      if ($time - clock_fall < T_CL - SLACK) report_timing($sformatf("tCL violated: %0d ps", $time - clock_fall));
      if ($time - select_change < T_IS)
        report_timing($sformatf("tIS violated on CS_N/CKE: %0d ps", $time - select_change));
      if ($time - mask_change < T_IS) report_timing($sformatf("tIS violated on DQM: %0d ps", $time - mask_change));
      if (cs_n === 1'b0 && $time - command_change < T_IS)
        report_timing($sformatf("tIS violated on command or address: %0d ps", $time - command_change));
    end
    check_contention();
    clock_rise = $time;
    edge_count++;

    // Auto precharge after a read burst
    for (int b = 0; b < 4; b++)
      if (auto_precharge[b] && auto_read[b] && edge_count >= auto_edge[b]) start_precharge(b, $time);

    // Reduction XOR rather than $isunknown, which Icarus gets wrong on a concatenation
    unknown = (^{cke, cs_n} === 1'bx);
    if (!unknown && cs_n == 1'b0) unknown = (^{ras_n, cas_n, we_n, ba, addr} === 1'bx);
    if (unknown) begin
      if (checks_on) report("unknown command inputs");
      command_edge = 0;
    end else if (cke == 1'b0) begin
      command_edge = 0;
      if (init_state != WAIT_POWERUP) controller_reset();
    end else begin
      if (restart_pending) begin
        powerup_time = $time + powerup_wait;
        restart_pending = 0;
      end
      command_edge = (cs_n == 1'b0);
      command = {ras_n, cas_n, we_n};
      if (cs_n == 1'b0 && command != 3'b111 && $time < powerup_time)
        report("command before the power-up wait ended");
      if (cs_n == 1'b0 && init_state == WAIT_POWERUP && $time >= powerup_time) init_state = WAIT_PRECHARGE;
      if (cs_n == 1'b1 || command == 3'b111) begin
        if (init_state == WAIT_POWERUP && $time >= powerup_time) init_state = WAIT_PRECHARGE;
      end else if (init_state == WAIT_PRECHARGE && command != 3'b010) begin
        report("command other than PRECHARGE ALL after power-up");
      end else begin
        case (command)
          3'b011: command_active(int'(ba), addr);
          3'b101: command_read(int'(ba), addr[9:0], addr[10]);
          3'b100: command_write(int'(ba), addr[9:0], addr[10]);
          3'b010: command_precharge(int'(ba), addr[10]);
          3'b001: command_refresh();
          3'b000: command_mode(ba, addr);
          3'b110: command_terminate();
          default: ;
        endcase
      end
    end

    // Write data for this edge
    data_edge = 0;
    if (write_active) begin
      beat = edge_count - write_first;
      if (beat < 0 || (write_length <= 8 && beat >= write_length)) begin
        write_active = 0;
      end else begin
        data_edge = 1;
        if (checks_on && $time - data_change < T_IS)
          report_timing($sformatf("tIS violated on DQ: %0d ps", $time - data_change));
        mask = dqm;
        if (checks_on && (($isunknown(dq[7:0]) && !mask[0]) || ($isunknown(dq[15:8]) && !mask[1])))
          report("unknown write data");
        write_word(word_key(write_bank, write_row, burst_column(write_column, write_length, beat)), dq, mask);
        if (mask != 2'b11) write_time[write_bank] = $time;
        if (write_length <= 8 && beat == write_length - 1) begin
          write_active = 0;
          if (write_auto) start_precharge(write_bank, $time + T_WR);
        end
      end
    end

    // Read beat sampled at the next edge
    found = 0;
    slot = 0;
    for (int i = 0; i < 4; i++) begin
      if (read_valid[i] && read_first[i] <= edge_count + 1 && (read_end[i] < 0 || edge_count + 1 < read_end[i])) begin
        found = 1;
        slot = i;
      end
      if (read_valid[i] && read_end[i] >= 0 && read_end[i] <= edge_count + 1) read_valid[i] = 0;
    end
    if (beat_driven) begin
`ifdef __ICARUS__
      dq_drive <= #(T_OH + board_delay) 16'hxxxx;
`else
      dq_drive <= #(T_OH + board_delay) ~dq_drive;
`endif
    end
    beat_driven = 0;
    if (found) begin
      beat = edge_count + 1 - read_first[slot];
      data = read_word(word_key(read_bank[slot], read_row[slot],
                                burst_column(read_column[slot], read_length[slot], beat)));
      mask = ~dqm_last;
      dq_drive <= #(T_AC + board_delay) data;
      lane_enable <= #(T_AC + board_delay) mask;
      beat_driven = (mask != 2'b00);
    end else begin
      lane_enable <= #(T_AC + board_delay) 2'b00;
    end
    dqm_last = dqm;

    // Row and refresh ages
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] && !ras_reported[b] && $time - activate_time[b] > T_RAS_MAX) begin
        report($sformatf("bank %0d open longer than tRAS max", b));
        ras_reported[b] = 1;
      end
    end
    if (init_state == READY && !refresh_overdue && $time - row_refreshed[refresh_row] > refresh_window) begin
      report($sformatf("refresh overdue, %0d refreshes per %0d ps not met", refresh_rows, refresh_window));
      refresh_overdue = 1;
    end
  end

endmodule
