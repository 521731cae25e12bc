// Self-checking top-level testbench of jarrah_corr
module jarrah_corr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import corr_ref_pkg::*;

  localparam int MAX_ROWS = 32;
  localparam int MAX_REQUESTS = 1 << 16;
  localparam int MAX_EDGES = 1 << 18;
  localparam int ROW_BEATS = 2048;
  localparam int LATENCY = 14;
  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int NO_TLAST = -1;
  localparam longint NEVER = 64'sd1 << 60;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_CORR_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h020;
  localparam logic [11:0] ADDR_LOOKUP_COUNT = 12'h024;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4A43_0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int FREE = 0;
  localparam int BUILDING = 1;
  localparam int READY = 2;
  localparam int DRAINING = 3;
  localparam int ANY = -1;

  localparam int ROW_RANDOM = 0;
  localparam int ROW_STEREO = 1;
  localparam int ROW_SATURATE_A = 2;
  localparam int ROW_SATURATE_B = 3;
  localparam int ROW_LOADED = 4;

  localparam int COUNT_ROWS = 0;
  localparam int COUNT_LOOKUPS = 1;
  localparam int COUNT_STALLS = 2;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [127:0] left_feat_tdata;
  logic left_feat_tvalid;
  logic left_feat_tlast;
  logic left_feat_tready;
  logic [127:0] right_feat_tdata;
  logic right_feat_tvalid;
  logic right_feat_tlast;
  logic right_feat_tready;
  logic lookup_req_valid;
  logic [31:0] lookup_req_data;
  logic lookup_req_ready;
  logic lookup_res_valid;
  logic [575:0] lookup_res_data;
  logic [7:0] lookup_res_column;
  logic [7:0] lookup_res_tag;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic scan_enable;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  jarrah_corr dut (.*);

  // Clocks from one process, so cfg_clk rises exactly with every other core_clk edge
  real period_ns;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Edge numbers, read by every process as the number of the edge that woke it
  longint core_edge;
  longint cfg_edge;

  initial begin
    core_edge = 0;
    cfg_edge = 0;
  end

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // Verdict
  string test_name;
  int unsigned seed;
  int error_count;
  longint watchdog_edges;

  initial begin
    error_count = 0;
    watchdog_edges = 200000;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 16) begin
      $display("BENCH FAIL core edge %0d: %s", core_edge, message);
    end
    if (error_count == 16) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("core edge %0d: %s", core_edge, message);
  endfunction

  always @(posedge core_clk) begin
    if (core_edge == watchdog_edges) begin
      $display("BENCH FAIL watchdog: test %s still running at core edge %0d", test_name, core_edge);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Row data and expected volume

  byte pixel_data [2][MAX_ROWS][PIXELS][CHANNELS];
  int raw_volume [MAX_ROWS][PIXELS][DISPARITIES];
  bit raw_ready [MAX_ROWS];
  int row_tlast [MAX_ROWS][2];
  int row_shift_mask [MAX_ROWS];
  int row_shift [MAX_ROWS];
  bit row_abandoned [MAX_ROWS];
  longint row_start_edge [MAX_ROWS];
  longint row_end_edge [MAX_ROWS];
  int rows_made;

  function automatic byte random_byte(int low, int high);
    return byte'($urandom_range(high - low) + low);
  endfunction

  function automatic byte clamp_byte(int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return -8'sd128;
    end
    return byte'(value);
  endfunction

  function automatic int make_row(int kind);
    int row;
    row = rows_made;
    rows_made++;
    if (row >= MAX_ROWS) begin
      fail("bench row store is full");
      return 0;
    end
    raw_ready[row] = 0;
    row_tlast[row][LEFT] = ROW_BEATS - 1;
    row_tlast[row][RIGHT] = ROW_BEATS - 1;
    row_shift_mask[row] = 0;
    row_shift[row] = -1;
    row_abandoned[row] = 0;
    row_start_edge[row] = -1;
    row_end_edge[row] = -1;
    case (kind)
      ROW_STEREO: begin
        // Right row is the left row moved by a slowly varying disparity, plus noise
        for (int x = 0; x < PIXELS; x++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            pixel_data[LEFT][row][x][c] = random_byte(-40, 40);
          end
        end
        for (int r = 0; r < PIXELS; r++) begin
          int shift_pixels;
          shift_pixels = 8 + ((r / 16) * 7) % 48;
          for (int c = 0; c < CHANNELS; c++) begin
            if (r + shift_pixels < PIXELS) begin
              pixel_data[RIGHT][row][r][c] = clamp_byte(int'(pixel_data[LEFT][row][r + shift_pixels][c]) + int'(random_byte(-6, 6)));
            end else begin
              pixel_data[RIGHT][row][r][c] = random_byte(-40, 40);
            end
          end
        end
      end
      ROW_SATURATE_A: begin
        // All -128 on the left; -128 then +127 on the right
        for (int x = 0; x < PIXELS; x++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            pixel_data[LEFT][row][x][c] = -8'sd128;
            pixel_data[RIGHT][row][x][c] = (x < 128) ? -8'sd128 : 8'sd127;
          end
        end
      end
      ROW_SATURATE_B: begin
        // Extremes alternating along x on both sides, random pixels in the tail
        for (int x = 0; x < PIXELS; x++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            if (x < 224) begin
              pixel_data[LEFT][row][x][c] = (x % 2 == 0) ? -8'sd128 : 8'sd127;
              pixel_data[RIGHT][row][x][c] = ((x / 2) % 2 == 0) ? -8'sd128 : 8'sd127;
            end else begin
              pixel_data[LEFT][row][x][c] = random_byte(-128, 127);
              pixel_data[RIGHT][row][x][c] = random_byte(-128, 127);
            end
          end
        end
      end
      ROW_LOADED: begin
        // the caller fills the row
      end
      default: begin
        for (int x = 0; x < PIXELS; x++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            pixel_data[LEFT][row][x][c] = random_byte(-128, 127);
            pixel_data[RIGHT][row][x][c] = random_byte(-128, 127);
          end
        end
      end
    endcase
    return row;
  endfunction

  function automatic void compute_raw(int row);
    for (int x = 0; x < PIXELS; x++) begin
      for (int d = 0; d < DISPARITIES; d++) begin
        int sum;
        sum = 0;
        if (x - d >= 0) begin
          for (int c = 0; c < CHANNELS; c++) begin
            sum += int'(pixel_data[LEFT][row][x][c]) * int'(pixel_data[RIGHT][row][x - d][c]);
          end
        end
        raw_volume[row][x][d] = sum;
      end
    end
    raw_ready[row] = 1;
  endfunction

  function automatic logic [575:0] expected_result(int row, int shift, int column, logic signed [11:0] disparity);
    pyramid_t pyramid;
    if (!raw_ready[row]) begin
      compute_raw(row);
    end
    for (int d = 0; d < DISPARITIES; d++) begin
      pyramid[0][d] = scale_entry(raw_volume[row][column][d], shift);
    end
    pool_pyramid(pyramid);
    return lookup_samples(pyramid, disparity);
  endfunction

  function automatic logic [127:0] beat_data(int side, int row, int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      data[8 * i +: 8] = pixel_data[side][row][beat / 8][16 * (beat % 8) + i];
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset bookkeeping

  longint core_fall_edge;
  longint core_rise_edge;
  longint cfg_fall_edge;
  longint cfg_rise_edge;
  int cfg_reset_epoch;
  bit checking;
  longint core_rise_edge_first;
  longint reset_windows_low [$];
  longint reset_windows_high [$];
  longint last_read_edge;
  longint accept_cfg_edge;
  bit write_busy;
  bit read_busy;
  bit reset_bypass;

  initial begin
    reset_bypass = 0;
    core_fall_edge = NEVER;
    core_rise_edge = NEVER;
    cfg_fall_edge = NEVER;
    cfg_rise_edge = NEVER;
    cfg_reset_epoch = 0;
    checking = 0;
    write_busy = 0;
    read_busy = 0;
    last_read_edge = -1;
  end

  // Edges from a reset's fall until its ports must be idle, and from its rise until they may take a
  // transfer again. In test mode the pins bypass the synchronizers, which leaves only the top's two
  // core reset registers between a pin and its ports.
  function automatic int core_reset_lag();
    return reset_bypass ? 0 : 5;
  endfunction

  function automatic int core_ports_return();
    return reset_bypass ? 2 : 5;
  endfunction

  function automatic int cfg_reset_lag();
    return reset_bypass ? 0 : 4;
  endfunction

  function automatic int cfg_ports_return();
    return reset_bypass ? 0 : 3;
  endfunction

  function automatic bit core_ports_idle(longint edge_number);
    return edge_number >= core_fall_edge + core_reset_lag() && edge_number < core_rise_edge + core_ports_return();
  endfunction

  function automatic bit cfg_ports_idle(longint cfg_edge_number);
    return cfg_edge_number >= cfg_fall_edge + cfg_reset_lag() && cfg_edge_number < cfg_rise_edge + cfg_ports_return();
  endfunction

  // ---------------------------------------------------------------------------
  // Register model

  int shift_model;
  bit shift_ambiguous;
  int error_state [4];
  bit error_race [4];
  longint error_settle_edge [4];
  longint counter_certain [3];
  longint counter_slack [3];
  longint clear_low;
  longint clear_high;
  longint recent_events [3][$];

  initial begin
    shift_model = 8;
    shift_ambiguous = 0;
    for (int b = 0; b < 4; b++) begin
      error_state[b] = 0;
      error_race[b] = 0;
      error_settle_edge[b] = NEVER;
    end
    for (int k = 0; k < 3; k++) begin
      counter_certain[k] = 0;
      counter_slack[k] = 0;
    end
    clear_low = -NEVER;
    clear_high = -NEVER;
  end

  // An event that happened at some edge in [low, high]
  function automatic void count_event(int kind, longint low, longint high);
    if (high < clear_low) begin
      return;
    end
    if (low > clear_high) begin
      counter_certain[kind]++;
    end else begin
      counter_slack[kind]++;
    end
    recent_events[kind].push_back(high);
    while (recent_events[kind].size() > 64) begin
      void'(recent_events[kind].pop_front());
    end
  endfunction

  // Counters cleared somewhere in [low, high]
  function automatic void clear_counters(longint low, longint high);
    clear_low = low;
    clear_high = high;
    for (int k = 0; k < 3; k++) begin
      counter_certain[k] = 0;
      counter_slack[k] = 0;
      foreach (recent_events[k][i]) begin
        if (recent_events[k][i] >= low) begin
          counter_slack[k]++;
        end
      end
      recent_events[k].delete();
    end
  endfunction

  function automatic void check_counter(int kind, logic [31:0] value, string name);
    longint slack;
    slack = counter_slack[kind];
    // a request still waiting at the head has stalled for a number of cycles known only later
    if (kind == COUNT_STALLS && request_head < request_total) begin
      slack += last_read_edge - request_accept[request_head] + 2;
    end
    if (value < counter_certain[kind] || value > counter_certain[kind] + slack) begin
      fail($sformatf("%s reads %0d, expected %0d (up to %0d more)", name, value, counter_certain[kind], slack));
    end
  endfunction

  function automatic void error_event(int bit_index, longint edge_number);
    error_state[bit_index] = 2;
    error_settle_edge[bit_index] = edge_number + 16;
  endfunction

  always @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (error_state[b] == 2 && !error_race[b] && core_edge >= error_settle_edge[b]) begin
        error_state[b] = 1;
      end
    end
  end

  // A write takes effect at the edge where both address and data are in; the model is changed after that edge
  task automatic write_effect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address & 12'hFFC)
      ADDR_CONTROL: begin
        if (strobe[0] && data[0]) begin
          clear_counters(core_edge - 2, core_edge + 3);
        end
      end
      ADDR_CORR_SHIFT: begin
        if (strobe[0]) begin
          shift_model = int'(data[3:0]);
        end
      end
      ADDR_ERROR: begin
        if (strobe[0]) begin
          for (int b = 0; b < 4; b++) begin
            if (data[b]) begin
              if (error_state[b] == 1) begin
                error_state[b] = 0;
              end else if (error_state[b] == 2) begin
                error_race[b] = 1;
              end
            end
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // Reset epoch that a handshake at this cfg edge belongs to: one taken after the fall but before the reset acts is lost with it
  function automatic int handshake_epoch();
    if (cfg_edge >= cfg_fall_edge && cfg_edge < cfg_fall_edge + cfg_reset_lag()) begin
      return cfg_reset_epoch - 1;
    end
    return cfg_reset_epoch;
  endfunction

  function automatic void expected_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask, output logic [1:0] response);
    value = '0;
    mask = '1;
    response = OKAY;
    case (address & 12'hFFC)
      ADDR_ID: value = ID_VALUE;
      ADDR_CONTROL: value = '0;
      ADDR_CORR_SHIFT: begin
        value = 32'(shift_model);
        if (shift_ambiguous) begin
          mask = 32'hFFFF_FFF0;
        end
      end
      ADDR_STATUS: mask = 32'hFFFF_FFC0;
      ADDR_ERROR: begin
        for (int b = 0; b < 4; b++) begin
          value[b] = (error_state[b] == 1);
          mask[b] = (error_state[b] != 2);
        end
      end
      ADDR_ROW_COUNT, ADDR_LOOKUP_COUNT, ADDR_STALL_COUNT: mask = '0;
      default: response = SLVERR;
    endcase
  endfunction

  // Shifts that a row starting at this edge may take
  function automatic int shift_candidates();
    int mask;
    mask = 1 << shift_model;
    if (shift_ambiguous) begin
      mask |= 1 << 8;
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  int axi_b_stall;
  int axi_r_stall;

  initial begin
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axi_b_stall = 0;
    axi_r_stall = 0;
  end

  // Handshakes are sampled at the edge and the master's outputs change a quarter cycle later,
  // because Verilator makes nonblocking assignments in initial-block tasks blocking.
  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay,
                               output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit effect_due;
    bit effect_done;
    bit dropped;
    int step;
    int taken_epoch;
    while (write_busy) begin
      @(posedge cfg_clk);
    end
    write_busy = 1;
    address_done = 0;
    data_done = 0;
    effect_done = 0;
    completed = 0;
    dropped = 0;
    response = 2'b11;
    step = 0;
    taken_epoch = -1;
    forever begin
      @(posedge cfg_clk);
      if (axil_awvalid && axil_awready) begin
        address_done = 1;
        taken_epoch = handshake_epoch();
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1;
        taken_epoch = handshake_epoch();
      end
      effect_due = address_done && data_done && !effect_done;
      if (axil_bvalid && axil_bready) begin
        response = axil_bresp;
        completed = 1;
      end
      // a reset drops a transaction that was partly taken
      if (taken_epoch >= 0 && taken_epoch != cfg_reset_epoch && !completed) begin
        dropped = 1;
      end
      step++;
      #(period_ns / 4.0);
      if (effect_due) begin
        effect_done = 1;
        write_effect(address, data, strobe);
      end
      axil_awvalid = !address_done && !completed && !dropped && step > address_delay;
      axil_awaddr = address;
      axil_wvalid = !data_done && !completed && !dropped && step > data_delay;
      axil_wdata = data;
      axil_wstrb = strobe;
      axil_bready = address_done && data_done && !completed && !dropped && (int'($urandom_range(99)) >= axi_b_stall);
      if (completed || dropped) begin
        break;
      end
      if (step > 4000) begin
        fail($sformatf("AXI write to 0x%03h got no response", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        break;
      end
    end
    write_busy = 0;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input int address_delay,
                              output logic [31:0] data, output logic [1:0] response,
                              output logic [31:0] expected, output logic [31:0] mask, output logic [1:0] expected_response,
                              output longint accept_edge, output bit completed);
    bit address_done;
    bit dropped;
    int step;
    int taken_epoch;
    while (read_busy) begin
      @(posedge cfg_clk);
    end
    read_busy = 1;
    address_done = 0;
    completed = 0;
    dropped = 0;
    step = 0;
    taken_epoch = -1;
    data = '0;
    response = 2'b11;
    expected = '0;
    mask = '0;
    expected_response = OKAY;
    accept_edge = -1;
    forever begin
      @(posedge cfg_clk);
      if (axil_arvalid && axil_arready) begin
        address_done = 1;
        taken_epoch = handshake_epoch();
        accept_edge = core_edge;
        accept_cfg_edge = cfg_edge;
        expected_read(address, expected, mask, expected_response);
      end
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        completed = 1;
      end
      if (taken_epoch >= 0 && taken_epoch != cfg_reset_epoch && !completed) begin
        dropped = 1;
      end
      step++;
      #(period_ns / 4.0);
      axil_arvalid = !address_done && !dropped && step > address_delay;
      axil_araddr = address;
      axil_rready = address_done && !completed && !dropped && (int'($urandom_range(99)) >= axi_r_stall);
      if (completed || dropped) begin
        break;
      end
      if (step > 4000) begin
        fail($sformatf("AXI read of 0x%03h got no response", address));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        break;
      end
    end
    read_busy = 0;
  endtask

  function automatic logic [1:0] write_response(logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_ID, ADDR_CONTROL, ADDR_CORR_SHIFT, ADDR_STATUS, ADDR_ERROR,
      ADDR_ROW_COUNT, ADDR_LOOKUP_COUNT, ADDR_STALL_COUNT: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  // One process for each channel group runs the tasks above, so that they are built into the model once
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] address_delay;
    logic [7:0] data_delay;
    logic check;
  } write_command_t;

  typedef struct packed {
    logic [11:0] address;
    logic [7:0] address_delay;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] counter;
  } read_command_t;

  localparam int RESULT_SLOTS = 1024;

  write_command_t write_commands [$];
  read_command_t read_commands [$];
  int writes_issued;
  int writes_done;
  int reads_issued;
  int reads_done;
  logic [1:0] write_result_response [RESULT_SLOTS];
  bit write_result_completed [RESULT_SLOTS];
  logic [31:0] read_result_data [RESULT_SLOTS];
  longint read_result_edge [RESULT_SLOTS];

  initial begin : write_agent
    write_command_t command;
    logic [1:0] response;
    bit completed;
    writes_issued = 0;
    writes_done = 0;
    forever begin
      while (write_commands.size() == 0) begin
        @(posedge cfg_clk);
      end
      command = write_commands.pop_front();
      axi_write_raw(command.address, command.data, command.strobe, int'(command.address_delay), int'(command.data_delay),
                    response, completed);
      if (command.check && !completed) begin
        fail($sformatf("AXI write to 0x%03h was not completed", command.address));
      end else if (command.check && response !== write_response(command.address)) begin
        fail($sformatf("AXI write to 0x%03h answered %0d, expected %0d", command.address, response, write_response(command.address)));
      end
      write_result_response[writes_done % RESULT_SLOTS] = response;
      write_result_completed[writes_done % RESULT_SLOTS] = completed;
      writes_done++;
    end
  end

  initial begin : read_agent
    read_command_t command;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] expected_response;
    longint accept_edge;
    bit completed;
    string counter_names [3] = '{"ROW_COUNT", "LOOKUP_COUNT", "STALL_COUNT"};
    reads_issued = 0;
    reads_done = 0;
    forever begin
      while (read_commands.size() == 0) begin
        @(posedge cfg_clk);
      end
      command = read_commands.pop_front();
      axi_read_raw(command.address, int'(command.address_delay), data, response, expected, mask, expected_response,
                   accept_edge, completed);
      last_read_edge = accept_edge;
      if (!completed) begin
        fail($sformatf("AXI read of 0x%03h was not completed", command.address));
      end else begin
        if (response !== expected_response) begin
          fail($sformatf("AXI read of 0x%03h answered %0d, expected %0d", command.address, response, expected_response));
        end
        if (((data ^ expected) & mask) != 0) begin
          fail($sformatf("AXI read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", command.address, data, expected, mask));
        end
        if (((data ^ command.value) & command.mask) != 0) begin
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", command.address, data, command.value, command.mask));
        end
        if (command.counter != 0) begin
          check_counter(int'(command.counter) - 1, data, counter_names[int'(command.counter) - 1]);
        end
        if ((command.address & 12'hFFC) == ADDR_ERROR) begin
          for (int b = 0; b < 4; b++) begin
            if (error_state[b] == 2 && (error_race[b] || data[b])) begin
              error_state[b] = data[b] ? 1 : 0;
              error_race[b] = 0;
            end
          end
        end
        if ((command.address & 12'hFFC) == ADDR_STATUS) begin
          status_seen(data, accept_edge);
        end
      end
      read_result_data[reads_done % RESULT_SLOTS] = data;
      read_result_edge[reads_done % RESULT_SLOTS] = accept_edge;
      reads_done++;
    end
  end

  // Requests are issued without waiting, so that a test can overlap them with resets and with each other
  function automatic int write_issue(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     int address_delay = 0, int data_delay = 0, bit check = 1);
    write_commands.push_back({address, data, strobe, 8'(address_delay), 8'(data_delay), check});
    writes_issued++;
    return writes_issued - 1;
  endfunction

  function automatic int read_issue(logic [11:0] address, int address_delay = 0, logic [31:0] value = '0,
                                    logic [31:0] mask = '0, int counter = 0);
    read_commands.push_back({address, 8'(address_delay), value, mask, 2'(counter)});
    reads_issued++;
    return reads_issued - 1;
  endfunction

  task automatic write_wait(int id);
    wait (writes_done > id);
  endtask

  task automatic read_wait(int id, output logic [31:0] data);
    wait (reads_done > id);
    data = read_result_data[id % RESULT_SLOTS];
  endtask

  task automatic write_request(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay, int data_delay,
                               bit check, output logic [1:0] response, output bit completed);
    int id;
    id = write_issue(address, data, strobe, address_delay, data_delay, check);
    write_wait(id);
    response = write_result_response[id % RESULT_SLOTS];
    completed = write_result_completed[id % RESULT_SLOTS];
  endtask

  task automatic read_request(logic [11:0] address, int address_delay, logic [31:0] value, logic [31:0] mask, int counter,
                              output logic [31:0] data, output longint accept_edge);
    int id;
    id = read_issue(address, address_delay, value, mask, counter);
    read_wait(id, data);
    accept_edge = read_result_edge[id % RESULT_SLOTS];
  endtask

  // Write and check the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int address_delay = 0, input int data_delay = 0);
    logic [1:0] response;
    bit completed;
    write_request(address, data, strobe, address_delay, data_delay, 1, response, completed);
  endtask

  // Read, checked against the register model
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int address_delay = 0);
    longint accept_edge;
    read_request(address, address_delay, '0, '0, 0, data, accept_edge);
  endtask

  task automatic axi_read_at(input logic [11:0] address, output logic [31:0] data, output longint accept_edge);
    read_request(address, 0, '0, '0, 0, data, accept_edge);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    longint accept_edge;
    read_request(address, 0, value, mask, 0, data, accept_edge);
  endtask

  task automatic expect_counters();
    logic [31:0] data;
    longint accept_edge;
    for (int kind = 0; kind < 3; kind++) begin
      read_request(ADDR_ROW_COUNT + 12'(4 * kind), 0, '0, '0, kind + 1, data, accept_edge);
    end
  endtask

  // STATUS fields, ANY for a field that is not checked
  task automatic expect_status(int buffer0, int buffer1, int halted, int next_buffer);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    longint accept_edge;
    int rows_kept;
    rows_kept = 0;
    foreach (rows_since_reset[i]) begin
      rows_kept += !row_abandoned[rows_since_reset[i]];
    end
    if (next_buffer == ANY) begin
      next_buffer = rows_kept % 2;
    end
    value = {26'd0, 1'(next_buffer), 1'(halted), 2'(buffer1), 2'(buffer0)};
    mask = {26'd0, 1'b1, {1{halted != ANY}}, {2{buffer1 != ANY}}, {2{buffer0 != ANY}}};
    read_request(ADDR_STATUS, 0, value, mask, 0, data, accept_edge);
  endtask

  // AXI4-Lite checks: responses only for taken transactions, held until taken, idle in reset
  int axi_writes_open;
  int axi_addresses_taken;
  int axi_data_taken;
  int axi_reads_open;
  bit bvalid_waiting;
  logic [1:0] bresp_waiting;
  bit rvalid_waiting;
  logic [31:0] rdata_waiting;
  logic [1:0] rresp_waiting;

  initial begin
    axi_writes_open = 0;
    axi_addresses_taken = 0;
    axi_data_taken = 0;
    axi_reads_open = 0;
    bvalid_waiting = 0;
    rvalid_waiting = 0;
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      if (cfg_ports_idle(cfg_edge)) begin
        if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
          fail($sformatf("AXI4-Lite port not idle in cfg reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                         axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        end
        axi_writes_open = 0;
        axi_addresses_taken = 0;
        axi_data_taken = 0;
        axi_reads_open = 0;
        bvalid_waiting = 0;
        rvalid_waiting = 0;
      end else if (cfg_edge >= cfg_rise_edge + cfg_ports_return() || cfg_edge < cfg_fall_edge) begin
        if (bvalid_waiting && (!axil_bvalid || axil_bresp !== bresp_waiting)) begin
          fail("AXI4-Lite B response changed before it was taken");
        end
        if (rvalid_waiting && (!axil_rvalid || axil_rdata !== rdata_waiting || axil_rresp !== rresp_waiting)) begin
          fail("AXI4-Lite R response changed before it was taken");
        end
        if (axil_awvalid && axil_awready) begin
          axi_addresses_taken++;
        end
        if (axil_wvalid && axil_wready) begin
          axi_data_taken++;
        end
        while (axi_addresses_taken > 0 && axi_data_taken > 0) begin
          axi_addresses_taken--;
          axi_data_taken--;
          axi_writes_open++;
        end
        if (axil_bvalid && axi_writes_open == 0) begin
          fail("AXI4-Lite B response with no write taken");
        end
        if (axil_bvalid && axil_bready) begin
          axi_writes_open--;
        end
        if (axil_rvalid && axi_reads_open == 0) begin
          fail("AXI4-Lite R response with no read taken");
        end
        if (axil_rvalid && axil_rready) begin
          axi_reads_open--;
        end
        if (axil_arvalid && axil_arready) begin
          axi_reads_open++;
        end
        bvalid_waiting = axil_bvalid && !axil_bready;
        bresp_waiting = axil_bresp;
        rvalid_waiting = axil_rvalid && !axil_rready;
        rdata_waiting = axil_rdata;
        rresp_waiting = axil_rresp;
      end
      // register model returns to reset values once the reset has acted
      if (cfg_edge == cfg_fall_edge + (reset_bypass ? 0 : 2)) begin
        shift_ambiguous <= 1;
      end
      if (cfg_edge == cfg_fall_edge + cfg_reset_lag() + 1) begin
        shift_model <= 8;
        shift_ambiguous <= 0;
        for (int b = 0; b < 4; b++) begin
          error_state[b] = 0;
          error_race[b] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Feature sources

  int feed_queue [2][$];
  int feed_row [2];
  int feed_beat [2];
  int feed_gap [2];
  bit feed_hold [2];
  bit feed_abort [2];
  int feed_stop_beat [2];
  longint feed_release_edge [2];
  logic [127:0] feed_data [2];
  logic feed_valid [2];
  logic feed_last [2];
  logic feed_ready [2];

  assign left_feat_tdata = feed_data[LEFT];
  assign left_feat_tvalid = feed_valid[LEFT];
  assign left_feat_tlast = feed_last[LEFT];
  assign right_feat_tdata = feed_data[RIGHT];
  assign right_feat_tvalid = feed_valid[RIGHT];
  assign right_feat_tlast = feed_last[RIGHT];
  assign feed_ready[LEFT] = left_feat_tready;
  assign feed_ready[RIGHT] = right_feat_tready;

  initial begin
    for (int side = 0; side < 2; side++) begin
      feed_row[side] = -1;
      feed_beat[side] = 0;
      feed_gap[side] = 0;
      feed_hold[side] = 0;
      feed_abort[side] = 0;
      feed_stop_beat[side] = -1;
      feed_release_edge[side] = -1;
      feed_data[side] = '0;
      feed_valid[side] = 1'b0;
      feed_last[side] = 1'b0;
    end
  end

  // Stream state as the block counts it, since the last core reset
  int stream_rows [2];
  int stream_beat [2];
  int stream_beats_total [2];
  bit halted;
  longint halt_edge;
  int rows_since_reset [$];
  int rows_finished;
  int first_handshake_after_reset [2];
  longint beat_taken_edge [2][ROW_BEATS];

  initial begin
    for (int side = 0; side < 2; side++) begin
      stream_rows[side] = 0;
      stream_beat[side] = 0;
      stream_beats_total[side] = 0;
      first_handshake_after_reset[side] = -1;
    end
    halted = 0;
    halt_edge = NEVER;
    rows_finished = 0;
  end

  function automatic void abandon_building_row();
    // the right row in progress, if any, returns its buffer to FREE
    if (stream_beat[RIGHT] > 0 && rows_since_reset.size() > stream_rows[RIGHT]) begin
      row_abandoned[rows_since_reset[stream_rows[RIGHT]]] = 1;
    end
  endfunction

  function automatic void stream_handshake(int side, logic last);
    int beat;
    int pixel;
    int row;
    beat = stream_beat[side];
    pixel = beat / 8;
    row = feed_row[side];
    if (first_handshake_after_reset[side] < 0) begin
      first_handshake_after_reset[side] = int'(core_edge - core_rise_edge);
    end
    beat_taken_edge[side][beat] = core_edge;

    // left lead and next-row rules, against the other stream before this edge
    if (side == RIGHT) begin
      int needed;
      needed = (pixel + 63 > 255) ? 255 : pixel + 63;
      if (stream_rows[LEFT] < stream_rows[RIGHT]
          || (stream_rows[LEFT] == stream_rows[RIGHT] && stream_beat[LEFT] < 8 * (needed + 1))) begin
        fail($sformatf("right pixel %0d of row %0d taken before left pixel %0d", pixel, stream_rows[RIGHT], needed));
      end
    end else if (stream_rows[LEFT] > stream_rows[RIGHT]) begin
      int needed;
      needed = (pixel + 1 > 255) ? 255 : pixel + 1;
      if (stream_rows[LEFT] > stream_rows[RIGHT] + 1 || stream_beat[RIGHT] < 8 * (needed + 1)) begin
        fail($sformatf("left pixel %0d of row %0d taken before right pixel %0d of the row before", pixel, stream_rows[LEFT], needed));
      end
    end

    if (side == RIGHT && beat == 0) begin
      rows_since_reset.push_back(row);
      row_start_edge[row] = core_edge;
      row_shift_mask[row] = shift_candidates();
      row_shift[row] = -1;
    end

    // framing
    if (last && beat != ROW_BEATS - 1) begin
      error_event(2 * side, core_edge);
      halted = 1;
      halt_edge = core_edge;
      abandon_building_row();
      if (side == RIGHT) begin
        row_abandoned[row] = 1;
      end
    end else if (!last && beat == ROW_BEATS - 1) begin
      error_event(2 * side + 1, core_edge);
      halted = 1;
      halt_edge = core_edge;
      abandon_building_row();
      if (side == RIGHT) begin
        row_abandoned[row] = 1;
      end
    end

    stream_beats_total[side]++;
    if (last || beat == ROW_BEATS - 1) begin
      if (side == RIGHT && !halted) begin
        row_end_edge[row] = core_edge;
        rows_finished++;
        count_event(COUNT_ROWS, core_edge, core_edge + 600);
      end
      stream_rows[side]++;
      stream_beat[side] = 0;
    end else begin
      stream_beat[side]++;
    end
  endfunction

  task automatic drive_feed(int side);
    bit taken;
    taken = feed_valid[side] && feed_ready[side];
    if (taken) begin
      feed_beat[side]++;
      if (feed_last[side] || feed_beat[side] == ROW_BEATS) begin
        feed_row[side] = -1;
      end
    end
    if (feed_abort[side]) begin
      feed_abort[side] = 0;
      feed_queue[side].delete();
      feed_row[side] = -1;
      feed_valid[side] <= 1'b0;
      feed_last[side] <= 1'b0;
      return;
    end
    if (feed_release_edge[side] >= 0 && core_edge >= feed_release_edge[side]) begin
      feed_stop_beat[side] = -1;
      feed_release_edge[side] = -1;
    end
    if (feed_valid[side] && !taken) begin
      return;
    end
    if (feed_row[side] < 0 && feed_queue[side].size() > 0) begin
      feed_row[side] = feed_queue[side].pop_front();
      feed_beat[side] = 0;
    end
    if (feed_row[side] >= 0 && !feed_hold[side] && feed_beat[side] != feed_stop_beat[side]
        && int'($urandom_range(99)) >= feed_gap[side]) begin
      feed_valid[side] <= 1'b1;
      feed_data[side] <= beat_data(side, feed_row[side], feed_beat[side]);
      feed_last[side] <= (feed_beat[side] == row_tlast[feed_row[side]][side]);
    end else begin
      feed_valid[side] <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lookup source, request log and result checks

  logic [31:0] request_queue [$];
  int request_delay_queue [$];
  int request_group_queue [$];
  int request_gap;
  bit request_manual;
  int presented_group;

  logic [31:0] request_word [MAX_REQUESTS];
  longint request_accept [MAX_REQUESTS];
  longint request_dispatch [MAX_REQUESTS];
  int request_generation [MAX_REQUESTS];
  int request_group [MAX_REQUESTS];
  int request_total;
  int request_head;
  int release_count [2];

  longint last_dispatch;
  longint slice_dispatch [8];
  int known_ready_generation [2];
  longint known_ready_edge [2];

  // Figures
  longint latency_max;
  longint group_first [8];
  longint group_last [8];
  longint group_results [8];
  longint results_total;

  bit ready_log [MAX_EDGES];
  longint skip_low [$];
  longint skip_high [$];

  // Results from the reference model's files, entry i + 1 for request i, checked while vector_lookups is set
  localparam int VECTOR_LOOKUPS = 4096;
  logic [591:0] vector_expected [VECTOR_LOOKUPS + 1];
  int vector_lookups;

  initial begin
    lookup_req_valid = 1'b0;
    lookup_req_data = '0;
    request_gap = 0;
    request_manual = 0;
    presented_group = 0;
    request_total = 0;
    request_head = 0;
    release_count[0] = 0;
    release_count[1] = 0;
    last_dispatch = -NEVER;
    for (int s = 0; s < 8; s++) begin
      slice_dispatch[s] = -NEVER;
      group_first[s] = -1;
      group_last[s] = -1;
      group_results[s] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      known_ready_generation[b] = -1;
      known_ready_edge[b] = NEVER;
    end
    latency_max = 0;
    results_total = 0;
    vector_lookups = 0;
  end

  function automatic logic [31:0] make_request(int column, int disparity, int buffer, bit release_buffer, int tag);
    logic [31:0] word;
    word[7:0] = 8'(column);
    word[19:8] = 12'(disparity);
    word[20] = 1'(buffer);
    word[21] = release_buffer;
    word[23:22] = 2'($urandom_range(3));
    word[31:24] = 8'(tag);
    return word;
  endfunction

  function automatic void push_request(logic [31:0] word, int delay = 0, int group = 0);
    request_queue.push_back(word);
    request_delay_queue.push_back(delay);
    request_group_queue.push_back(group);
  endfunction

  function automatic void request_taken(logic [31:0] word);
    int index;
    int buffer;
    index = request_total;
    if (index >= MAX_REQUESTS) begin
      fail("bench request log is full");
      return;
    end
    buffer = int'(word[20]);
    request_word[index] = word;
    request_accept[index] = core_edge;
    request_dispatch[index] = -1;
    request_generation[index] = release_count[buffer];
    request_group[index] = request_manual ? 0 : presented_group;
    if (word[21]) begin
      release_count[buffer]++;
    end
    request_total++;
  endfunction

  // A request reads the row that its buffer holds after the releases into that buffer taken before it,
  // which is row 2g + buffer of those started since the core reset, g being the number of such releases
  function automatic int row_of_request(int index);
    int buffer;
    int position;
    buffer = int'(request_word[index][20]);
    position = 2 * request_generation[index] + buffer;
    if (position >= rows_since_reset.size()) begin
      return -1;
    end
    return rows_since_reset[position];
  endfunction

  function automatic void check_vector_result(int index);
    logic [591:0] entry;
    if (index >= vector_lookups) begin
      fail($sformatf("result %0d (column %0d tag %0d) beyond the %0d in the expected file", index, lookup_res_column, lookup_res_tag, vector_lookups));
      return;
    end
    entry = vector_expected[index + 1];
    if (lookup_res_tag !== entry[591:584] || lookup_res_column !== entry[583:576]) begin
      fail($sformatf("result %0d carries column %0d tag %0d, the expected file has column %0d tag %0d",
                     index, lookup_res_column, lookup_res_tag, entry[583:576], entry[591:584]));
      return;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int sample = 0; sample < SAMPLES; sample++) begin
        if (lookup_res_data[144 * level + 16 * sample +: 16] !== entry[144 * level + 16 * sample +: 16]) begin
          fail($sformatf("result %0d column %0d tag %0d: level %0d sample %0d is %0d, the expected file has %0d",
                         index, lookup_res_column, lookup_res_tag, level, sample,
                         $signed(lookup_res_data[144 * level + 16 * sample +: 16]), $signed(entry[144 * level + 16 * sample +: 16])));
          return;
        end
      end
    end
  endfunction

  function automatic void result_seen();
    int index;
    logic [31:0] word;
    int column;
    int buffer;
    int row;
    int slice;
    longint dispatch;
    longint bound;
    longint head_since;
    bit matched;
    logic [575:0] expected;

    if (request_head >= request_total) begin
      fail($sformatf("result for column %0d tag %0d with no request outstanding", lookup_res_column, lookup_res_tag));
      return;
    end
    index = request_head;
    request_head++;
    word = request_word[index];
    column = int'(word[7:0]);
    buffer = int'(word[20]);
    slice = column % 8;
    dispatch = core_edge - (LATENCY - 1);
    request_dispatch[index] = dispatch;

    if (lookup_res_column !== word[7:0] || lookup_res_tag !== word[31:24]) begin
      fail($sformatf("result %0d carries column %0d tag %0d, expected column %0d tag %0d",
                     index, lookup_res_column, lookup_res_tag, word[7:0], word[31:24]));
    end
    if (vector_lookups > 0) begin
      check_vector_result(index);
    end

    // dispatch timing
    bound = request_accept[index] + 1;
    if (last_dispatch + 1 > bound) begin
      bound = last_dispatch + 1;
    end
    if (slice_dispatch[slice] + 4 > bound) begin
      bound = slice_dispatch[slice] + 4;
    end
    if (dispatch < bound) begin
      fail($sformatf("result %0d (column %0d) sampled at edge %0d, earliest allowed %0d",
                     index, column, core_edge, bound + LATENCY - 1));
    end else if (dispatch > bound && known_ready_generation[buffer] == request_generation[index] && known_ready_edge[buffer] <= bound) begin
      fail($sformatf("result %0d (column %0d) sampled at edge %0d, expected %0d (buffer %0d READY, slice free)",
                     index, column, core_edge, bound + LATENCY - 1, buffer));
    end

    // stall cycles at the head of the queue
    head_since = request_accept[index] > last_dispatch ? request_accept[index] : last_dispatch;
    for (longint e = head_since + 1; e < dispatch; e++) begin
      count_event(COUNT_STALLS, e - 1, e + 1);
    end
    count_event(COUNT_LOOKUPS, core_edge - 1, core_edge);

    last_dispatch = dispatch;
    slice_dispatch[slice] = dispatch;
    if (word[21]) begin
      known_ready_generation[buffer] = -1;
    end else if (known_ready_generation[buffer] != request_generation[index]) begin
      known_ready_generation[buffer] = request_generation[index];
      known_ready_edge[buffer] = dispatch;
    end

    // data
    row = row_of_request(index);
    if (row < 0) begin
      fail($sformatf("result %0d (column %0d, buffer %0d) arrived before its row was sent", index, column, buffer));
      return;
    end
    if (row_abandoned[row]) begin
      fail($sformatf("result %0d (column %0d) came from an abandoned row", index, column));
      return;
    end
    if (row_end_edge[row] < 0 || dispatch <= row_end_edge[row]) begin
      fail($sformatf("result %0d (column %0d) dispatched at edge %0d, before its row's last right beat", index, column, dispatch));
    end
    matched = 0;
    for (int shift = 0; shift < 16 && !matched; shift++) begin
      if (row_shift[row] >= 0 ? (shift == row_shift[row]) : row_shift_mask[row][shift]) begin
        expected = expected_result(row, shift, column, word[19:8]);
        if (expected == lookup_res_data) begin
          matched = 1;
          row_shift[row] = shift;
        end
      end
    end
    if (!matched) begin
      int shift;
      shift = row_shift[row];
      if (shift < 0) begin
        for (int s = 15; s >= 0; s--) begin
          if (row_shift_mask[row][s]) begin
            shift = s;
          end
        end
      end
      expected = expected_result(row, shift, column, word[19:8]);
      for (int level = 0; level < LEVELS; level++) begin
        for (int sample = 0; sample < SAMPLES; sample++) begin
          if (expected[144 * level + 16 * sample +: 16] != lookup_res_data[144 * level + 16 * sample +: 16]) begin
            fail($sformatf("result %0d column %0d disparity %0d/16 buffer %0d tag %0d: level %0d sample %0d is %0d, expected %0d (shift %0d)",
                           index, column, $signed(word[19:8]), buffer, word[31:24], level, sample,
                           $signed(lookup_res_data[144 * level + 16 * sample +: 16]),
                           $signed(expected[144 * level + 16 * sample +: 16]), shift));
            return;
          end
        end
      end
    end

    // figures
    results_total++;
    if (request_group[index] > 0) begin
      int group;
      group = request_group[index];
      if (core_edge - request_accept[index] > latency_max) begin
        latency_max = core_edge - request_accept[index];
      end
      if (group_first[group] < 0) begin
        group_first[group] = core_edge;
      end
      group_last[group] = core_edge;
      group_results[group]++;
    end
  endfunction

  // Reset of the core as the bench sees it, once the ports are idle
  function automatic void core_reset_acts();
    if (request_head < request_total) begin
      skip_low.push_back(request_accept[request_head] + 1);
      skip_high.push_back(NEVER);
    end
    for (int i = request_head; i < request_total; i++) begin
      request_dispatch[i] = -2;
    end
    request_head = request_total;
    release_count[0] = 0;
    release_count[1] = 0;
    last_dispatch = -NEVER;
    for (int s = 0; s < 8; s++) begin
      slice_dispatch[s] = -NEVER;
    end
    for (int b = 0; b < 2; b++) begin
      known_ready_generation[b] = -1;
    end
    for (int side = 0; side < 2; side++) begin
      stream_rows[side] = 0;
      stream_beat[side] = 0;
      first_handshake_after_reset[side] = -1;
    end
    abandon_building_row();
    rows_since_reset.delete();
    halted = 0;
    halt_edge = NEVER;
    clear_counters(core_fall_edge - 1, core_rise_edge + 5);
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      // reset windows
      if (core_edge == core_fall_edge + core_reset_lag()) begin
        core_reset_acts();
      end
      if (core_ports_idle(core_edge)) begin
        if (left_feat_tready || right_feat_tready || lookup_req_ready || lookup_res_valid) begin
          fail($sformatf("core port not idle in core reset (left_feat_tready %0b right_feat_tready %0b lookup_req_ready %0b lookup_res_valid %0b)",
                         left_feat_tready, right_feat_tready, lookup_req_ready, lookup_res_valid));
        end
      end
      if (core_edge == core_rise_edge + 4 && skip_high.size() > 0 && skip_high[$] == NEVER) begin
        skip_high[$] = core_rise_edge + 6;
      end

      // halt after a framing error
      if (halted && core_edge > halt_edge && (left_feat_tready || right_feat_tready)) begin
        fail("feature tready high after a framing error");
      end

      // results first, since none can belong to a request taken at this edge
      if (lookup_res_valid) begin
        result_seen();
      end
      if (core_edge < MAX_EDGES) begin
        ready_log[core_edge] = lookup_req_ready;
      end
      if (lookup_req_valid && lookup_req_ready) begin
        request_taken(lookup_req_data);
      end

      // streams, the right first so that the left counts are those before this edge
      for (int side = 1; side >= 0; side--) begin
        if (feed_valid[side] && feed_ready[side]) begin
          stream_handshake(side, feed_last[side]);
        end
      end
    end

    for (int side = 0; side < 2; side++) begin
      drive_feed(side);
    end

    // lookup source
    if (!request_manual) begin
      if (lookup_req_valid && !lookup_req_ready) begin
        // hold the offered request
      end else if (request_queue.size() > 0 && request_delay_queue[0] > 0) begin
        request_delay_queue[0]--;
        lookup_req_valid <= 1'b0;
      end else if (request_queue.size() > 0 && int'($urandom_range(99)) >= request_gap) begin
        lookup_req_valid <= 1'b1;
        lookup_req_data <= request_queue.pop_front();
        void'(request_delay_queue.pop_front());
        presented_group = request_group_queue.pop_front();
      end else begin
        lookup_req_valid <= 1'b0;
      end
    end
  end

  // Requests whose buffer was READY, one a cycle into the queue: each ready edge must match the queue's fill
  int ready_edges_checked;

  function automatic void check_request_ready();
    int occupancy [];
    longint last_edge;
    int mismatches;
    ready_edges_checked = 0;
    last_edge = core_edge - 1;
    if (last_edge >= MAX_EDGES) begin
      last_edge = MAX_EDGES - 1;
    end
    occupancy = new[int'(last_edge) + 2];
    for (int e = 0; e <= last_edge + 1; e++) begin
      occupancy[e] = 0;
    end
    for (int i = 0; i < request_total; i++) begin
      if (request_dispatch[i] == -1) begin
        skip_low.push_back(request_accept[i] + 1);
        skip_high.push_back(NEVER);
        break;
      end
      if (request_dispatch[i] >= 0 && request_accept[i] + 1 <= last_edge) begin
        occupancy[request_accept[i] + 1]++;
        if (request_dispatch[i] + 1 <= last_edge) begin
          occupancy[request_dispatch[i] + 1]--;
        end
      end
    end
    for (int e = 1; e <= last_edge; e++) begin
      occupancy[e] += occupancy[e - 1];
    end
    mismatches = 0;
    for (int e = int'(core_rise_edge_first + 6); e <= last_edge; e++) begin
      bit skip;
      skip = 0;
      foreach (skip_low[k]) begin
        if (e >= skip_low[k] && e <= skip_high[k]) begin
          skip = 1;
        end
      end
      foreach (reset_windows_low[k]) begin
        if (e >= reset_windows_low[k] && e <= reset_windows_high[k]) begin
          skip = 1;
        end
      end
      ready_edges_checked += !skip;
      if (!skip && ready_log[e] != (occupancy[e] < 2)) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("lookup_req_ready is %0b at edge %0d with %0d requests queued before it", ready_log[e], e, occupancy[e]));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // Both resets from one process, counted in core_clk negedges from the call: a domain whose start is
  // negative is left alone. Edges are taken between the clocks' rising edges, as from an asynchronous source.
  // With a first access, a lookup (and a row, for a row number) is offered from the core reset's end.
  localparam int NO_ACCESS = -2;
  int first_access_index;

  task automatic reset_pair(int core_start, int core_cycles, int cfg_start, int cfg_cycles, bit stop_sources = 1,
                            int first_access = NO_ACCESS);
    int last;
    last = core_start + core_cycles > cfg_start + 2 * cfg_cycles ? core_start + core_cycles : cfg_start + 2 * cfg_cycles;
    for (int step = 0; step <= last; step++) begin
      @(negedge core_clk);
      if (step == core_start) begin
        core_rst_n = 1'b0;
        core_fall_edge = core_edge;
        core_rise_edge = NEVER;
        if (stop_sources) begin
          feed_abort[LEFT] = 1;
          feed_abort[RIGHT] = 1;
          request_queue.delete();
          request_delay_queue.delete();
          request_group_queue.delete();
        end
      end
      if (core_start >= 0 && step == core_start + core_cycles) begin
        core_rst_n = 1'b1;
        core_rise_edge = core_edge;
        if (clear_high >= NEVER) begin
          clear_high = core_rise_edge + 5;
        end
        reset_windows_low.push_back(core_fall_edge);
        reset_windows_high.push_back(core_rise_edge + 5);
        if (first_access != NO_ACCESS) begin
          first_access_index = request_total;
          push_request(make_request(7, 100, 0, 0, 200));
          if (first_access >= 0) begin
            send_row(first_access);
          end
        end
      end
      if (step == cfg_start) begin
        cfg_rst_n = 1'b0;
        cfg_fall_edge = cfg_edge;
        cfg_rise_edge = NEVER;
        cfg_reset_epoch++;
      end
      if (cfg_start >= 0 && step == cfg_start + 2 * cfg_cycles) begin
        cfg_rst_n = 1'b1;
        cfg_rise_edge = cfg_edge;
      end
    end
  endtask

  task automatic core_reset(int cycles, bit stop_sources = 1);
    reset_pair(0, cycles, -1, 0, stop_sources);
  endtask

  task automatic cfg_reset(int cfg_cycles);
    reset_pair(-1, 0, 0, cfg_cycles);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_core_ports_back();
    wait (core_edge >= core_rise_edge + 6);
  endtask

  task automatic wait_cfg_ports_back();
    wait (cfg_edge >= cfg_rise_edge + 3);
  endtask

  // ---------------------------------------------------------------------------
  // Test helpers

  task automatic send_row(int row);
    feed_queue[LEFT].push_back(row);
    feed_queue[RIGHT].push_back(row);
  endtask

  task automatic wait_row_end(int row, int limit = 40000);
    longint start;
    start = core_edge;
    while (row_end_edge[row] < 0 && !row_abandoned[row] && core_edge - start < limit) begin
      @(posedge core_clk);
    end
    if (row_end_edge[row] < 0 && !row_abandoned[row]) begin
      fail($sformatf("row %0d did not finish within %0d cycles", row, limit));
    end
  endtask

  // Latest row started into a buffer since the core reset
  function automatic int buffer_generation(int buffer);
    int position;
    position = -1;
    foreach (rows_since_reset[i]) begin
      if (i % 2 == buffer) begin
        position = i;
      end
    end
    return position < 0 ? -1 : position / 2;
  endfunction

  task automatic status_seen(logic [31:0] data, longint accept_edge);
    for (int b = 0; b < 2; b++) begin
      if (data[2 * b +: 2] == 2'(READY) && buffer_generation(b) >= 0
          && (known_ready_generation[b] != buffer_generation(b) || known_ready_edge[b] > accept_edge)) begin
        known_ready_generation[b] = buffer_generation(b);
        known_ready_edge[b] = accept_edge;
      end
    end
  endtask

  task automatic wait_buffer_ready(int buffer, int limit = 40000);
    logic [31:0] data;
    longint start;
    start = core_edge;
    forever begin
      axi_read(ADDR_STATUS, data);
      if (data[2 * buffer +: 2] == 2'(READY)) begin
        break;
      end
      if (core_edge - start > limit) begin
        fail($sformatf("buffer %0d not READY after %0d cycles (STATUS 0x%02h)", buffer, limit, data));
        break;
      end
      repeat (8) @(posedge cfg_clk);
    end
  endtask

  task automatic wait_results(int limit = 40000);
    longint start;
    start = core_edge;
    while ((request_queue.size() > 0 || lookup_req_valid || request_head < request_total) && core_edge - start < limit) begin
      @(posedge core_clk);
    end
    if (request_head < request_total || request_queue.size() > 0) begin
      fail($sformatf("%0d lookups still without a result after %0d cycles", request_total - request_head + request_queue.size(), limit));
    end
    // nothing else may follow
    wait_core(LATENCY + 2);
  endtask

  // All 256 columns in order, random disparities, the last with release
  task automatic column_sequence(int buffer, int group, int disparity_low, int disparity_high, bit release_last = 1);
    for (int x = 0; x < PIXELS; x++) begin
      push_request(make_request(x, int'($urandom_range(disparity_high - disparity_low)) + disparity_low, buffer,
                                release_last && x == PIXELS - 1, $urandom_range(255)), 0, group);
    end
  endtask

  task automatic random_lookups(int buffer, int count, bit release_last, int disparity_low = -2048, int disparity_high = 2047,
                                int max_delay = 0);
    for (int i = 0; i < count; i++) begin
      push_request(make_request($urandom_range(255), int'($urandom_range(disparity_high - disparity_low)) + disparity_low,
                                buffer, release_last && i == count - 1, $urandom_range(255)),
                   max_delay > 0 ? $urandom_range(max_delay) : 0);
    end
  endtask

  task automatic write_shift(int shift);
    axi_write(ADDR_CORR_SHIFT, 32'(shift));
  endtask

  task automatic finish_run();
    check_request_ready();
    note($sformatf("%0d results checked, %0d requests taken, %0d rows finished, %0d register reads, %0d writes, request ready checked at %0d edges",
                   results_total, request_total, rows_finished, reads_done, writes_done, ready_edges_checked));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Bench model against a few figures of the specification
  function automatic void check_model();
    if (scale_entry(1 << 21, 0) != 16'sd32767 || scale_entry(1 << 21, 6) != 16'sd32767 || scale_entry(1 << 21, 7) != 16'sd16384
        || scale_entry(-2080768, 0) != -16'sd32768 || scale_entry(-2080768, 6) != -16'sd32512
        || scale_entry(3, 1) != 16'sd2 || scale_entry(-3, 1) != -16'sd1 || scale_entry(-5, 2) != -16'sd1) begin
      fail("bench arithmetic disagrees with the specification's examples");
    end
  endfunction

  `include "jarrah_corr_tests.svh"

  // Background register traffic, on while background_mode is 1 (reads) or 2 (reads and writes)
  int background_mode;

  initial begin
    background_mode = 0;
    forever begin
      logic [31:0] data;
      logic [11:0] unmapped [4] = '{12'h014, 12'h02C, 12'h100, 12'hFFC};
      wait (background_mode > 0);
      case ($urandom_range(background_mode == 2 ? 6 : 4))
        0: axi_read(ADDR_ID, data);
        1: axi_read(ADDR_CORR_SHIFT, data);
        2: axi_read(unmapped[$urandom_range(3)], data);
        3: axi_read(ADDR_STATUS, data);
        4: axi_read(ADDR_LOOKUP_COUNT, data);
        5: axi_read(ADDR_ERROR, data);
        default: axi_write(ADDR_CORR_SHIFT, $urandom_range(15), 4'hF, $urandom_range(3), $urandom_range(3));
      endcase
      repeat ($urandom_range(40)) @(posedge cfg_clk);
    end
  end

  // Each test runs in a process of its own, which keeps the simulator's generated code small
  int test_selected;
  bit test_finished;
  string test_names [11] = '{"workload", "stalls", "contention", "saturation", "errors", "registers",
                             "reset_alone", "reset_both", "vectors", "test_mode", "framing_tail"};

  initial begin
    test_selected = -1;
    test_finished = 0;
  end

  initial begin wait (test_selected == 0); test_workload(); test_finished = 1; end
  initial begin wait (test_selected == 1); test_stalls(); test_finished = 1; end
  initial begin wait (test_selected == 2); test_contention(); test_finished = 1; end
  initial begin wait (test_selected == 3); test_saturation(); test_finished = 1; end
  initial begin wait (test_selected == 4); test_errors(); test_finished = 1; end
  initial begin wait (test_selected == 5); test_registers(); test_finished = 1; end
  initial begin wait (test_selected == 6); test_reset_alone(); test_finished = 1; end
  initial begin wait (test_selected == 7); test_reset_both(); test_finished = 1; end
  initial begin wait (test_selected == 8); test_vectors(); test_finished = 1; end
  initial begin wait (test_selected == 9); test_test_mode(); test_finished = 1; end
  initial begin wait (test_selected == 10); test_framing_tail(); test_finished = 1; end

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    // The design's assertions are judged from the release of the resets on.
    // Gate-level runs start the top's flops, the reset synchronizers among
    // them, from random values, so a slice (which stands there as RTL) can
    // see its reset high in the first cycles, before the reset has acted.
    $assertoff(0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rows_made = 0;
    rows_finished = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    check_model();

    // both resets from time zero, released a few cycles apart
    core_fall_edge = 0;
    cfg_fall_edge = 0;
    repeat (20) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_edge;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    $asserton(0);
    core_rise_edge = core_edge;
    core_rise_edge_first = core_edge;
    reset_windows_low.push_back(0);
    reset_windows_high.push_back(core_rise_edge + 5);
    checking = 1;
    wait_core_ports_back();
    wait_cfg_ports_back();

    foreach (test_names[i]) begin
      if (test_names[i] == test_name) begin
        test_selected = i;
      end
    end
    if (test_selected < 0) begin
      fail({"unknown test ", test_name});
    end else begin
      wait (test_finished);
    end
    finish_run();
  end

endmodule
