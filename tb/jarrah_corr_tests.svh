// Test sequences of jarrah_corr_tb, one task for each run

  // ---------------------------------------------------------------------------
  // Shared steps

  // Offer a request and, in every cycle until it is taken, swap its word for another between the edges
  task automatic request_with_swaps(logic [31:0] word, logic [31:0] other);
    request_manual = 1;
    @(posedge core_clk);
    #(period_ns / 4.0);
    lookup_req_valid = 1'b1;
    lookup_req_data = word;
    forever begin
      logic ready_before;
      logic ready_during;
      ready_before = lookup_req_ready;
      lookup_req_data = other;
      #(period_ns / 4.0);
      ready_during = lookup_req_ready;
      #(period_ns / 4.0);
      if (lookup_req_ready != ready_before || ready_during != ready_before) begin
        fail($sformatf("lookup_req_ready moved with the request word inside a cycle (%0b %0b %0b)",
                       ready_before, ready_during, lookup_req_ready));
      end
      lookup_req_data = word;
      @(posedge core_clk);
      if (lookup_req_valid && lookup_req_ready) begin
        break;
      end
      #(period_ns / 4.0);
    end
    #(period_ns / 4.0);
    lookup_req_valid = 1'b0;
    request_manual = 0;
  endtask

  // Wait for a framing error to halt the block
  task automatic wait_halted(int limit = 20000);
    longint start;
    start = core_edge;
    while (!halted && core_edge - start < limit) begin
      @(posedge core_clk);
    end
    if (!halted) begin
      fail("expected framing error did not happen");
    end
  endtask

  task automatic expect_error_bits(logic [3:0] bits);
    logic [31:0] data;
    wait_core(20);
    axi_read(ADDR_ERROR, data);
    if (data[3:0] != bits) begin
      fail($sformatf("ERROR reads 0x%01h, expected 0x%01h", data[3:0], bits));
    end
  endtask

  task automatic clear_errors();
    axi_write(ADDR_ERROR, 32'hF);
    expect_register(ADDR_ERROR, 32'h0);
  endtask

  // A row whose left stream ends with tlast on beat 0, which halts the block at once
  task automatic quick_error();
    int row;
    row = make_row(ROW_RANDOM);
    row_tlast[row][LEFT] = 0;
    feed_queue[LEFT].push_back(row);
    wait_halted();
  endtask

  // First access after a core reset: the lookup offered from the reset's end is taken when the ready rises
  task automatic check_first_access(int row);
    wait_core_ports_back();
    wait_core(2);
    if (row >= 0 && first_handshake_after_reset[LEFT] != core_ports_return()) begin
      fail($sformatf("left beat offered from the end of core reset taken %0d edges after the rise, expected %0d",
                     first_handshake_after_reset[LEFT], core_ports_return()));
    end
    if (request_total == first_access_index || request_accept[first_access_index] != core_rise_edge + core_ports_return()) begin
      fail($sformatf("request offered from the end of core reset not taken at the first edge after the readies rise (taken at %0d, expected %0d)",
                     request_total > first_access_index ? request_accept[first_access_index] : -1, core_rise_edge + core_ports_return()));
    end
  endtask

  task automatic core_reset_and_first_access(int cycles, int row, bit stop_sources = 1);
    reset_pair(0, cycles, -1, 0, stop_sources, row);
    check_first_access(row);
  endtask

  task automatic print_figures();
    longint idle;
    idle = 0;
    for (int group = 1; group < 8; group++) begin
      if (group_results[group] > 0 && group_last[group] - group_first[group] + 1 - group_results[group] > idle) begin
        idle = group_last[group] - group_first[group] + 1 - group_results[group];
      end
    end
    $display("FIGURE lookup_latency_max %0d", latency_max);
    $display("FIGURE lookup_idle_cycles %0d", idle);
    if (latency_max > LATENCY) begin
      fail($sformatf("lookup latency %0d over %0d cycles", latency_max, LATENCY));
    end
    if (idle != 0) begin
      fail($sformatf("%0d idle cycles in a column-order lookup sequence", idle));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: two rows back to back while the previous row is looked up

  task automatic test_workload();
    int rows [3];
    longint build;
    watchdog_edges = 60000;
    write_shift(7);
    for (int k = 0; k < 3; k++) begin
      rows[k] = make_row(ROW_STEREO);
      send_row(rows[k]);
    end
    for (int k = 0; k < 3; k++) begin
      wait_row_end(rows[k]);
      wait_buffer_ready(k % 2);
      column_sequence(k % 2, k + 1, 0, 1023);
    end
    wait_results();

    build = row_start_edge[rows[2]] - row_start_edge[rows[1]];
    note($sformatf("rows started at edges %0d %0d %0d", row_start_edge[rows[0]], row_start_edge[rows[1]], row_start_edge[rows[2]]));
    $display("FIGURE row_build_cycles %0d", build);
    if (build > 16384 || row_start_edge[rows[1]] - row_start_edge[rows[0]] > 16384) begin
      fail($sformatf("row build takes %0d cycles, over 16384", build));
    end else if (build != 15104) begin
      // the first row after reset may lose a few cycles to left bursts issued while the broadcast was idle
      fail($sformatf("rows 1 and 2 start %0d cycles apart with both sources always valid, expected 15104", build));
    end
    print_figures();
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with stalls on every port, streams held back and paused

  task automatic test_stalls();
    int rows [2];
    watchdog_edges = 30000;
    feed_gap[LEFT] = 20;
    feed_gap[RIGHT] = 30;
    request_gap = 25;
    axi_b_stall = 40;
    axi_r_stall = 40;
    write_shift(6);
    background_mode = 2;
    rows[0] = make_row(ROW_RANDOM);
    rows[1] = make_row(ROW_RANDOM);

    // no right beat until left pixel 63 is in
    feed_stop_beat[LEFT] = 40 * 8;
    send_row(rows[0]);
    wait_core(1500);
    if (stream_beats_total[RIGHT] != 0) begin
      fail("right beats taken while the left stream was held before pixel 63");
    end

    // left held at pixel 150: the right stream stops after pixel 86 and resumes
    feed_stop_beat[LEFT] = 150 * 8;
    wait (stream_beat[RIGHT] >= 87 * 8 || core_edge > 12000);
    wait_core(600);
    if (stream_beat[RIGHT] != 87 * 8) begin
      fail($sformatf("right stream at beat %0d with the left held at pixel 150, expected %0d", stream_beat[RIGHT], 87 * 8));
    end
    feed_stop_beat[LEFT] = -1;

    // right source pauses in the full part and in the tail, then offers a beat in every cycle
    feed_stop_beat[RIGHT] = 128 * 8 + 3;
    wait (stream_beat[RIGHT] >= 128 * 8 + 3);
    wait_core(150);
    feed_stop_beat[RIGHT] = 200 * 8 + 5;
    wait (stream_beat[RIGHT] >= 200 * 8 + 5);
    wait_core(150);
    feed_stop_beat[RIGHT] = 250 * 8 + 2;
    wait (stream_beat[RIGHT] >= 250 * 8 + 2);
    wait_core(400);
    feed_gap[RIGHT] = 0;
    feed_stop_beat[RIGHT] = -1;
    wait_row_end(rows[0]);

    // next row: its left stream held near the start, so the right source waits
    feed_gap[RIGHT] = 30;
    feed_stop_beat[LEFT] = 10 * 8;
    send_row(rows[1]);

    // lookups with gaps, over the whole disparity code range and within the level, while the next row waits
    wait_buffer_ready(0);
    random_lookups(0, 200, 0, -2048, 2047, 3);
    random_lookups(0, 150, 1, 0, 1023, 2);
    wait_core(1500);
    if (row_start_edge[rows[1]] >= 0) begin
      fail("row 1 started while its left stream was held at pixel 10");
    end
    feed_stop_beat[LEFT] = -1;
    wait_results();
    background_mode = 0;
    wait_core(200);
    axi_b_stall = 0;
    axi_r_stall = 0;
    wait (row_start_edge[rows[1]] >= 0 || core_edge > 28000);
    if (row_start_edge[rows[1]] < 0) begin
      fail("row 1 did not start after its left stream resumed");
    end
    expect_counters();
    expect_status(FREE, BUILDING, 0, ANY);
  endtask

  // ---------------------------------------------------------------------------
  // Slice contention, buffer handover and release, request ready independent of the word,
  // counters, and lookups served during a halt

  task automatic test_contention();
    int rows [4];
    longint status_edge [$];
    logic [31:0] status_value [$];
    int first_release;
    int start;
    int waiting;
    watchdog_edges = 52000;
    write_shift(5);
    for (int k = 0; k < 4; k++) begin
      rows[k] = make_row(ROW_RANDOM);
    end
    send_row(rows[0]);
    send_row(rows[1]);
    wait_row_end(rows[0]);
    wait_buffer_ready(0);

    // one slice back to back, then pairs of one slice at growing distance
    for (int i = 0; i < 16; i++) begin
      push_request(make_request(8 * i, $urandom_range(1023), 0, 0, i));
    end
    for (int gap = 0; gap < 6; gap++) begin
      int s;
      s = $urandom_range(7);
      push_request(make_request(8 * $urandom_range(31) + s, $urandom_range(1023), 0, 0, 20 + gap));
      push_request(make_request(8 * $urandom_range(31) + s, $urandom_range(1023), 0, 0, 30 + gap), gap);
    end
    // two slices with random spacing
    for (int i = 0; i < 120; i++) begin
      push_request(make_request(8 * $urandom_range(31) + (i % 3 == 0 ? 3 : 4), $urandom_range(4095) - 2048, 0, 0, i),
                   $urandom_range(2));
    end
    wait_results();
    expect_counters();

    // the word may change between the edges while ready is high
    request_with_swaps(make_request(40, 300, 0, 0, 77), make_request(41, 301, 1, 1, 78));
    wait_results();

    // back-to-back requests into buffer 1, which is still BUILDING, fill the queue
    if (row_end_edge[rows[1]] >= 0) begin
      fail("row 1 finished before the BUILDING buffer test");
    end
    push_request(make_request(1, 16, 1, 0, 100));
    push_request(make_request(2, 32, 1, 0, 101));
    wait_core(6);
    if (lookup_req_ready) begin
      fail("lookup_req_ready high with two requests waiting for a BUILDING buffer");
    end
    request_with_swaps(make_request(3, 48, 1, 0, 102), make_request(4, 64, 0, 1, 103));
    wait_results();
    expect_counters();

    // release of buffer 0, then a lookup and a second release into it in the next cycles
    wait_buffer_ready(1);
    first_release = request_total;
    push_request(make_request(10, 200, 0, 1, 110));
    push_request(make_request(11, 210, 0, 0, 111));
    push_request(make_request(12, 220, 0, 1, 112));
    push_request(make_request(13, 230, 1, 0, 113));
    for (int i = 0; i < 10; i++) begin
      logic [31:0] data;
      longint accept_edge;
      axi_read_at(ADDR_STATUS, data, accept_edge);
      status_edge.push_back(accept_edge);
      status_value.push_back(data);
    end
    wait (request_head > first_release);
    for (int i = 0; i < status_edge.size(); i++) begin
      longint since;
      since = status_edge[i] - request_dispatch[first_release];
      if ((since >= 2 && since <= 7 && status_value[i][1:0] != 2'(DRAINING))
          || (since >= 10 && status_value[i][1:0] != 2'(FREE))) begin
        fail($sformatf("STATUS buffer 0 reads %0d %0d cycles after the release was dispatched", status_value[i][1:0], since));
      end
    end
    wait_core(300);
    if (request_head != first_release + 1) begin
      fail("a lookup or release into a DRAINING or FREE buffer was dispatched");
    end
    expect_status(FREE, READY, 0, ANY);
    send_row(rows[2]);
    wait_core(3000);
    expect_status(BUILDING, READY, 0, ANY);
    wait_row_end(rows[2]);
    wait_results();
    expect_status(FREE, READY, 0, ANY);
    expect_counters();

    // COUNTER_CLEAR without its strobe, then with it, then while results stream out
    axi_write(ADDR_CONTROL, 32'h1, 4'h0);
    expect_counters();
    axi_write(ADDR_CONTROL, 32'h1);
    expect_counters();
    expect_register(ADDR_CONTROL, 0);
    start = request_total;
    column_sequence(1, 0, 0, 1023, 0);
    wait (request_head >= start + 100);
    axi_write(ADDR_CONTROL, 32'h1);
    wait_results();
    expect_counters();

    // a missing left tlast halts the block while buffer 1 stays READY and serves lookups
    feed_hold[RIGHT] = 1;
    row_tlast[rows[3]][LEFT] = NO_TLAST;
    send_row(rows[3]);
    wait_halted();
    expect_error_bits(4'b0010);
    expect_status(FREE, READY, 1, ANY);
    random_lookups(1, 60, 0);
    wait_results();
    waiting = request_total;
    push_request(make_request(50, 50, 0, 0, 50));
    wait_core(200);
    if (request_head > waiting) begin
      fail("lookup into a FREE buffer returned a result during the halt");
    end
    expect_counters();
    feed_hold[RIGHT] = 0;
    core_reset(16);
    wait_core_ports_back();
    expect_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Saturation, a shift change in mid-row, and disparities out of range

  task automatic test_saturation();
    int first;
    int second;
    int columns [8] = '{0, 9, 66, 99, 132, 189, 222, 255};
    int edges [7] = '{-2048, 2047, -16, -1, 1008, 1023, 1024};
    watchdog_edges = 42000;
    write_shift(0);
    first = make_row(ROW_SATURATE_A);
    second = make_row(ROW_SATURATE_B);
    send_row(first);
    send_row(second);
    wait (stream_beat[RIGHT] >= 1000);
    write_shift(6);
    wait_row_end(first);
    wait_buffer_ready(0);
    column_sequence(0, 1, -64, 1100);
    wait (row_start_edge[second] >= 0 && stream_beat[RIGHT] >= 1000);
    write_shift(9);
    if (row_shift_mask[first] != (1 << 0) || row_shift_mask[second] != (1 << 6)) begin
      fail($sformatf("rows started with shift masks 0x%04h 0x%04h", row_shift_mask[first], row_shift_mask[second]));
    end
    wait_row_end(second);
    wait_buffer_ready(1);

    // integer disparities across the level
    for (int x = 0; x < PIXELS; x += 37) begin
      for (int d = 0; d < 64; d++) begin
        push_request(make_request(x, 16 * d, 1, 0, d));
      end
    end
    // every disparity code, rotating over columns of the eight slices
    for (int d = -2048; d < 2048; d++) begin
      push_request(make_request(columns[(d + 2048) % 8], d, 1, 0, d & 255));
    end
    // the extremes at the row's edges
    foreach (columns[c]) begin
      foreach (edges[e]) begin
        push_request(make_request(columns[c], edges[e], 1, 0, e), 3);
      end
    end
    column_sequence(1, 2, -2048, 2047);
    wait_results();
    expect_register(ADDR_CORR_SHIFT, 9);
  endtask

  // ---------------------------------------------------------------------------
  // Stream errors and the halt

  task automatic test_errors();
    int row;
    int waiting;
    logic [31:0] data;
    watchdog_edges = 30000;
    write_shift(4);

    // early tlast on the left, on beat 0
    quick_error();
    expect_error_bits(4'b0001);
    expect_status(FREE, FREE, 1, ANY);
    core_reset_and_first_access(16, -1);
    expect_error_bits(4'b0001);
    core_reset(16);
    wait_core_ports_back();
    clear_errors();

    // missing tlast on the left, with the right source held
    feed_hold[RIGHT] = 1;
    row = make_row(ROW_RANDOM);
    row_tlast[row][LEFT] = NO_TLAST;
    send_row(row);
    wait_halted();
    expect_error_bits(4'b0010);
    feed_hold[RIGHT] = 0;
    core_reset(16);
    wait_core_ports_back();

    // core reset in mid-row with both sources carrying on: the left tlast now comes early
    row = make_row(ROW_RANDOM);
    send_row(row);
    feed_queue[LEFT].push_back(make_row(ROW_RANDOM));
    wait (stream_beat[LEFT] >= 1000 && stream_rows[LEFT] == 0);
    core_reset(16, 0);
    waiting = request_total;
    push_request(make_request(30, 30, 0, 0, 10));
    wait_halted();
    wait_core(300);
    if (request_head > waiting) begin
      fail("lookup returned a result from a misframed row");
    end
    expect_error_bits(4'b0011);
    expect_status(FREE, FREE, 1, ANY);
    core_reset(16);
    wait_core_ports_back();
    clear_errors();

    // early tlast on the right while its row builds
    row = make_row(ROW_RANDOM);
    row_tlast[row][RIGHT] = 100;
    send_row(row);
    wait_halted();
    expect_error_bits(4'b0100);
    expect_status(FREE, FREE, 1, ANY);
    core_reset(16);
    wait_core_ports_back();

    // missing tlast on the right, which needs a whole row; a lookup into its buffer never returns
    row = make_row(ROW_RANDOM);
    row_tlast[row][RIGHT] = NO_TLAST;
    send_row(row);
    waiting = request_total;
    push_request(make_request(77, 300, 0, 0, 11));
    wait_halted(20000);
    wait_core(300);
    if (request_head > waiting) begin
      fail("lookup returned a result from an abandoned row");
    end
    expect_error_bits(4'b1100);
    expect_status(FREE, FREE, 1, ANY);
    clear_errors();
    core_reset(16);
    wait_core_ports_back();
    expect_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register access

  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_ROW_COUNT, ADDR_LOOKUP_COUNT, ADDR_STALL_COUNT};
    logic [31:0] data;
    int pattern [12];
    int row;
    watchdog_edges = 12000;

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 0);
    expect_register(ADDR_CORR_SHIFT, 8);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_ERROR, 0);
    expect_counters();

    // unmapped, aliased and read-only addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data);
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_register(12'h001, ID_VALUE);
    axi_write(12'h00A, 32'h5);
    expect_register(12'h00B, 32'h5);
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'hFFFF_FFFF);
    end
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 0);
    expect_counters();

    // byte strobes and unused bits
    axi_write(ADDR_CORR_SHIFT, 32'hFFFF_FFF3);
    expect_register(ADDR_CORR_SHIFT, 3);
    axi_write(ADDR_CORR_SHIFT, 32'h5, 4'h0);
    expect_register(ADDR_CORR_SHIFT, 3);
    axi_write(ADDR_CORR_SHIFT, 32'h7, 4'hE);
    expect_register(ADDR_CORR_SHIFT, 3);
    axi_write(ADDR_CORR_SHIFT, 32'hA, 4'h1);
    expect_register(ADDR_CORR_SHIFT, 10);
    axi_write(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_CONTROL, 32'h1);
    expect_register(ADDR_CONTROL, 0);
    expect_counters();

    // address and data in either order, with stalls on the responses
    axi_b_stall = 60;
    axi_r_stall = 60;
    for (int i = 0; i < 8; i++) begin
      axi_write(ADDR_CORR_SHIFT, 32'(i + 1), 4'hF, i % 2 == 0 ? i / 2 : 0, i % 2 == 1 ? i / 2 + 1 : 0);
      expect_register(ADDR_CORR_SHIFT, 32'(i + 1));
    end

    // read and write of one register at nearly the same edge, the model decides the order
    for (int i = 0; i < 6; i++) begin
      int write_id;
      int read_id;
      write_id = write_issue(ADDR_CORR_SHIFT, 32'(12 - i));
      read_id = read_issue(ADDR_CORR_SHIFT, i);
      write_wait(write_id);
      read_wait(read_id, data);
    end
    axi_b_stall = 0;
    axi_r_stall = 0;

    // ERROR: write one to clear, strobes, kept through core reset
    quick_error();
    expect_error_bits(4'b0001);
    axi_write(ADDR_ERROR, 32'h1, 4'h0);
    axi_write(ADDR_ERROR, 32'h0);
    axi_write(ADDR_ERROR, 32'hE);
    expect_register(ADDR_ERROR, 32'h1);
    axi_write(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, 32'h0);
    core_reset(16);
    wait_core_ports_back();
    quick_error();
    core_reset(16);
    wait_core_ports_back();
    expect_register(ADDR_ERROR, 32'h1);
    clear_errors();

    // clear against a set near the same cycle: earlier clears leave the bit set, later ones clear it
    for (int offset = 0; offset < 12; offset++) begin
      int error_row;
      core_reset(16);
      error_row = make_row(ROW_RANDOM);
      row_tlast[error_row][LEFT] = 0;
      feed_queue[LEFT].push_back(error_row);
      wait (core_edge >= core_rise_edge + 2 * offset);
      axi_write(ADDR_ERROR, 32'h1);
      wait_halted();
      wait_core(30);
      axi_read(ADDR_ERROR, data);
      pattern[offset] = data[0];
      axi_write(ADDR_ERROR, 32'h1);
      rows_made--;
    end
    for (int offset = 1; offset < 12; offset++) begin
      if (pattern[offset] > pattern[offset - 1]) begin
        fail($sformatf("ERROR set/clear race gives pattern %p", pattern));
      end
    end
    if (pattern[0] != 1 || pattern[11] != 0) begin
      fail($sformatf("ERROR set/clear race gives pattern %p, expected set at the first offset and clear at the last", pattern));
    end
    core_reset(16);
    wait_core_ports_back();

    // early tlast on the right, on beat 5
    row = make_row(ROW_RANDOM);
    row_tlast[row][RIGHT] = 5;
    send_row(row);
    wait_halted();
    expect_error_bits(4'b0100);
    clear_errors();
    core_reset(16);
    wait_core_ports_back();
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone: core reset in mid-row and with lookups in flight, cfg reset in mid-row

  task automatic test_reset_alone();
    int rows [3];
    logic [31:0] data;
    logic [31:0] previous [3];
    longint accept_edge;
    int id;
    watchdog_edges = 36000;
    write_shift(3);
    for (int k = 0; k < 3; k++) begin
      rows[k] = make_row(ROW_RANDOM);
    end

    // ERROR survives a core reset at minimum length, and is left set for the cfg reset below
    quick_error();
    core_reset(16);
    wait_core_ports_back();
    expect_register(ADDR_ERROR, 1);

    // core reset from a random point of a row, with register reads running
    background_mode = 1;
    send_row(rows[0]);
    wait_core(1500 + $urandom_range(4000));
    core_reset_and_first_access(16, rows[1]);
    expect_register(ADDR_CORR_SHIFT, 3);
    expect_counters();
    background_mode = 0;

    // cfg reset in mid-row, with a write half taken and a read offered as it ends
    wait (row_start_edge[rows[1]] >= 0);
    write_shift(5);
    wait_core(1000 + $urandom_range(4000));
    id = write_issue(ADDR_CORR_SHIFT, 32'h2, 4'hF, 0, 30, 0);
    wait_core(6);
    cfg_reset(8);
    write_wait(id);
    if (write_result_completed[id % RESULT_SLOTS]) begin
      fail("write dropped by cfg reset got a response");
    end
    axi_read_at(ADDR_CORR_SHIFT, data, accept_edge);
    if (accept_cfg_edge != cfg_rise_edge + cfg_ports_return()) begin
      fail($sformatf("read offered through the cfg reset taken at cfg edge %0d, expected %0d", accept_cfg_edge, cfg_rise_edge + cfg_ports_return()));
    end
    expect_register(ADDR_CORR_SHIFT, 8);
    expect_register(ADDR_ERROR, 0);
    expect_counters();

    // the row in progress keeps the shift it started with
    wait_row_end(rows[1]);
    if (row_shift_mask[rows[1]] != (1 << 3)) begin
      fail($sformatf("row in progress started with shift mask 0x%04h", row_shift_mask[rows[1]]));
    end
    wait_buffer_ready(0);
    column_sequence(0, 1, -100, 1100, 0);
    wait_results();

    // COUNTER_CLEAR hit by a cfg reset at each cycle: each counter is cleared or kept, nothing else
    for (int offset = 0; offset < 8; offset++) begin
      axi_read(ADDR_ROW_COUNT, previous[0]);
      axi_read(ADDR_LOOKUP_COUNT, previous[1]);
      axi_read(ADDR_STALL_COUNT, previous[2]);
      id = write_issue(ADDR_CONTROL, 32'h1, 4'hF, 0, 0, 0);
      reset_pair(-1, 0, offset, 8);
      write_wait(id);
      wait_cfg_ports_back();
      foreach (previous[k]) begin
        axi_read(ADDR_ROW_COUNT + 12'(4 * k), data);
        if (data != 0 && data != previous[k]) begin
          fail($sformatf("counter %0d reads %0d after COUNTER_CLEAR and cfg reset, expected 0 or %0d", k, data, previous[k]));
        end
      end
      random_lookups(0, 20, 0);
      wait_results();
    end
    axi_write(ADDR_CONTROL, 32'h1);
    expect_counters();

    // core reset at a random cycle with lookups in flight while the next row builds
    send_row(rows[2]);
    random_lookups(0, 400, 0, -2048, 2047, 2);
    wait_core(100 + $urandom_range(800));
    // the cfg side keeps running through the core reset
    id = write_issue(ADDR_CORR_SHIFT, 9, 4'hF, 2, 2);
    core_reset_and_first_access(16 + $urandom_range(8), -1);
    write_wait(id);
    expect_register(ADDR_CORR_SHIFT, 9);
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);
    core_reset(16);
    wait_core_ports_back();
    expect_register(ADDR_CORR_SHIFT, 9);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets, nested resets, and resets across the cfg-to-core transfers

  task automatic test_reset_both();
    int rows [2];
    int row;
    logic [31:0] data;
    int id;
    watchdog_edges = 34000;
    write_shift(4);
    for (int k = 0; k < 2; k++) begin
      rows[k] = make_row(ROW_RANDOM);
    end

    // random start state, both resets together at minimum length
    send_row(rows[0]);
    wait_core(500 + $urandom_range(2500));
    id = write_issue(ADDR_CORR_SHIFT, 32'h6, 4'hF, 1, 1, 0);
    reset_pair(0, 16, 0, 8, 1, -1);
    check_first_access(-1);
    write_wait(id);
    wait_cfg_ports_back();
    expect_register(ADDR_ERROR, 0);
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);
    core_reset(16);

    // one reset inside the other
    reset_pair(0, 40, 10, 8);
    wait_core_ports_back();
    reset_pair(8, 16, 0, 20);
    wait_cfg_ports_back();
    wait_core_ports_back();
    expect_register(ADDR_CORR_SHIFT, 8);

    // core reset at each cycle around a row start that follows a CORR_SHIFT write
    for (int offset = 0; offset < 12; offset++) begin
      row = make_row(ROW_RANDOM);
      write_shift(1 + offset);
      feed_stop_beat[RIGHT] = 0;
      send_row(row);
      wait (stream_beat[LEFT] >= 64 * 8 + 16);
      feed_release_edge[RIGHT] = core_edge + offset;
      reset_pair(6, 16, -1, 0);
      wait_core_ports_back();
      rows_made--;
    end
    expect_register(ADDR_CORR_SHIFT, 12);

    // COUNTER_CLEAR across a core reset: the counters end at zero
    for (int offset = 0; offset < 4; offset++) begin
      id = write_issue(ADDR_CONTROL, 32'h1);
      reset_pair(2 * offset, 16, -1, 0);
      write_wait(id);
      wait_core_ports_back();
      expect_counters();
    end

    // a CORR_SHIFT write just before a row start, with a cfg reset across both
    axi_write(ADDR_CORR_SHIFT, 2);
    feed_stop_beat[RIGHT] = 0;
    send_row(rows[1]);
    wait (stream_beat[LEFT] >= 64 * 8 + 40);
    id = write_issue(ADDR_CORR_SHIFT, 32'd11, 4'hF, 0, 0, 0);
    feed_release_edge[RIGHT] = core_edge + 3;
    reset_pair(-1, 0, $urandom_range(6), 8);
    write_wait(id);
    wait_row_end(rows[1]);
    note($sformatf("row after the cfg reset may take shifts 0x%04h", row_shift_mask[rows[1]]));
    wait_buffer_ready(0);
    column_sequence(0, 1, -300, 1300);
    wait_results();
    expect_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Directed rows and lookups from the reference model's vector files

  localparam int VECTOR_ROWS = 4;
  localparam int VECTOR_ROW_ENTRIES = 1 + 2 * ROW_BEATS;
  logic [127:0] vector_features [1 + VECTOR_ROWS * VECTOR_ROW_ENTRIES];
  logic [31:0] vector_requests [VECTOR_LOOKUPS + 1];

  // Entries of a $readmemh file, or -1 if it cannot be opened. We count them ourselves because
  // $readmemh leaves the rest of the array as it was when a file ends early.
  function automatic int hex_entries(string file);
    int handle;
    int count;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line.getc(0) != "\n" && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic test_vectors();
    string files [3] = '{"tests/cases/vectors/features.hex", "tests/cases/vectors/requests.hex", "tests/cases/vectors/expected.hex"};
    int sizes [3];
    int entries [3];
    int row_count;
    int lookup_count;
    int rows [VECTOR_ROWS];
    int shifts [VECTOR_ROWS];
    int releases [2];
    watchdog_edges = 56000;

    // files, read whole
    sizes = '{$size(vector_features), $size(vector_requests), $size(vector_expected)};
    foreach (files[i]) begin
      entries[i] = hex_entries(files[i]);
      if (entries[i] < 0) begin
        fail({"cannot read ", files[i]});
        return;
      end
      if (entries[i] > sizes[i]) begin
        fail($sformatf("%s holds %0d entries, the bench takes %0d", files[i], entries[i], sizes[i]));
        return;
      end
    end
    $readmemh(files[0], vector_features);
    $readmemh(files[1], vector_requests);
    $readmemh(files[2], vector_expected);
    row_count = vector_features[0] <= VECTOR_ROWS ? int'(vector_features[0]) : -1;
    lookup_count = vector_requests[0] <= VECTOR_LOOKUPS ? int'(vector_requests[0]) : -1;
    if (row_count < 1 || entries[0] != 1 + row_count * VECTOR_ROW_ENTRIES
        || lookup_count < 1 || entries[1] != 1 + lookup_count
        || vector_expected[0] != 592'(lookup_count) || entries[2] != 1 + lookup_count) begin
      fail($sformatf("vector files give %0d rows in %0d entries, %0d requests in %0d entries, %0d results in %0d entries",
                     vector_features[0], entries[0], vector_requests[0], entries[1], vector_expected[0], entries[2]));
      return;
    end

    // rows into the bench's store
    for (int k = 0; k < row_count; k++) begin
      int base;
      base = 1 + k * VECTOR_ROW_ENTRIES;
      if (vector_features[base] > 15) begin
        fail($sformatf("vector row %0d has shift 0x%0h", k, vector_features[base]));
        return;
      end
      rows[k] = make_row(ROW_LOADED);
      shifts[k] = int'(vector_features[base]);
      for (int side = 0; side < 2; side++) begin
        for (int beat = 0; beat < ROW_BEATS; beat++) begin
          for (int i = 0; i < 16; i++) begin
            pixel_data[side][rows[k]][beat / 8][16 * (beat % 8) + i] = vector_features[base + 1 + side * ROW_BEATS + beat][8 * i +: 8];
          end
        end
      end
    end

    // Every expected result is held to the bench's own arithmetic first, so that a wrong file
    // is reported as such and not as a fault of the design.
    releases = '{0, 0};
    for (int i = 1; i <= lookup_count; i++) begin
      logic [31:0] word;
      int buffer;
      int position;
      word = vector_requests[i];
      buffer = int'(word[20]);
      position = 2 * releases[buffer] + buffer;
      if (position >= row_count) begin
        fail($sformatf("vector request %0d reads row %0d, the file has %0d", i - 1, position, row_count));
      end else if (vector_expected[i][591:576] != {word[31:24], word[7:0]}
                   || vector_expected[i][575:0] != expected_result(rows[position], shifts[position], int'(word[7:0]), word[19:8])) begin
        fail($sformatf("vector result %0d (column %0d disparity %0d/16 row %0d) disagrees with the bench's arithmetic",
                       i - 1, word[7:0], $signed(word[19:8]), position));
      end
      releases[buffer] += int'(word[21]);
    end
    if (error_count > 0) begin
      return;
    end

    // rows back to back and every request from the start
    vector_lookups = lookup_count;
    write_shift(shifts[0]);
    for (int k = 0; k < row_count; k++) begin
      send_row(rows[k]);
    end
    for (int i = 1; i <= lookup_count; i++) begin
      push_request(vector_requests[i]);
    end

    // each row's shift is written once the row before it has started
    for (int k = 1; k < row_count; k++) begin
      wait (row_start_edge[rows[k - 1]] >= 0);
      write_shift(shifts[k]);
    end
    for (int k = 0; k < row_count; k++) begin
      wait_row_end(rows[k]);
      if (row_shift_mask[rows[k]] != (1 << shifts[k])) begin
        fail($sformatf("vector row %0d started with shift mask 0x%04h, expected shift %0d", k, row_shift_mask[rows[k]], shifts[k]));
      end
    end
    wait_results();
    if (request_total != lookup_count || request_head != lookup_count) begin
      fail($sformatf("%0d of %0d vector requests taken and %0d results seen", request_total, lookup_count, request_head));
    end
    expect_counters();
    expect_status(READY, FREE, 0, ANY);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode with scan shift off, in which the reset pins drive both domains directly

  // Changed between the edges with both resets released, so the pins and the synchronizer outputs agree
  task automatic set_test_mode(bit value);
    @(negedge core_clk);
    test_mode = value;
    reset_bypass = value;
  endtask

  task automatic test_test_mode();
    int rows [4];
    logic [31:0] data;
    int id;
    int read_id;
    watchdog_edges = 45000;
    write_shift(6);
    for (int k = 0; k < 4; k++) begin
      rows[k] = make_row(ROW_RANDOM);
    end

    // a row built and looked up in test mode
    set_test_mode(1);
    send_row(rows[0]);
    wait_row_end(rows[0]);
    wait_buffer_ready(0);
    column_sequence(0, 1, -200, 1200, 0);
    wait_results();
    expect_counters();

    // core reset with lookups in flight and the next row building; a row and a lookup are offered as it ends
    background_mode = 1;
    send_row(rows[1]);
    random_lookups(0, 300, 0, -2048, 2047, 2);
    wait_core(200 + $urandom_range(600));
    core_reset_and_first_access(16, rows[2]);
    background_mode = 0;
    expect_counters();
    expect_status(ANY, FREE, 0, ANY);

    // the first lookup waits for the new row and reads it
    wait_row_end(rows[2]);
    wait_results();
    expect_status(READY, FREE, 0, ANY);
    expect_counters();

    // cfg reset with a write half taken, and a read whose address is offered while the pin is low
    write_shift(3);
    id = write_issue(ADDR_CORR_SHIFT, 32'h2, 4'hF, 0, 30, 0);
    wait_core(6);
    read_id = read_issue(ADDR_CORR_SHIFT, 4);
    cfg_reset(8);
    write_wait(id);
    if (write_result_completed[id % RESULT_SLOTS]) begin
      fail("write dropped by cfg reset in test mode got a response");
    end
    read_wait(read_id, data);
    if (accept_cfg_edge != cfg_rise_edge) begin
      fail($sformatf("read offered through the cfg reset in test mode taken at cfg edge %0d, expected %0d", accept_cfg_edge, cfg_rise_edge));
    end
    expect_register(ADDR_CORR_SHIFT, 8);
    expect_register(ADDR_ERROR, 0);
    expect_status(READY, FREE, 0, ANY);

    // both resets together in mid-row
    send_row(rows[3]);
    wait_core(600 + $urandom_range(2000));
    reset_pair(0, 16, 0, 8, 1, -1);
    check_first_access(-1);
    wait_cfg_ports_back();
    expect_register(ADDR_CORR_SHIFT, 8);
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);

    // back to functional mode; the lookup still waiting is dropped by the next core reset
    set_test_mode(0);
    core_reset(16);
    wait_core_ports_back();
    expect_counters();
    expect_status(FREE, FREE, 0, ANY);
  endtask

  // Framing errors next to a row's last right beat

  longint trace_edges [$];
  logic [31:0] trace_values [$];
  bit trace_running;

  initial begin
    trace_running = 0;
  end

  // Back-to-back STATUS reads are taken every 8 core cycles, so one read gives their phase.
  // The error goes at least lead cycles on, where a later read is taken two cycles after it.
  task automatic place_error(int lead, output longint error_edge);
    logic [31:0] data;
    longint phase;
    axi_read_at(ADDR_STATUS, data, phase);
    error_edge = phase + 8 * ((core_edge + lead + 2 - phase + 7) / 8) - 2;
  endtask

  // STATUS reads in a process of their own, until a handshake edge reaches the limit
  task automatic start_trace(longint until_edge);
    trace_edges.delete();
    trace_values.delete();
    trace_running = 1;
    fork
      begin
        logic [31:0] data;
        longint accept_edge;
        do begin
          axi_read_at(ADDR_STATUS, data, accept_edge);
          trace_edges.push_back(accept_edge);
          trace_values.push_back(data);
        end while (accept_edge < until_edge);
        trace_running = 0;
      end
    join_none
  endtask

  function automatic string status_text(logic [31:0] value);
    string names [4] = '{"FREE", "BUILDING", "READY", "DRAINING"};
    return $sformatf("buffer 0 %s, buffer 1 %s, halted %0b", names[value[1:0]], names[value[3:2]], value[4]);
  endfunction

  // Buffer 0 holds the row whose right beats were all taken at last_edge, so it is never FREE
  // and stays READY once READY. Buffer 1 is BUILDING from building_from (when given) up to the
  // error, and FREE from two cycles after it.
  task automatic check_halt_trace(string error_name, longint error_edge, longint last_edge, longint building_from);
    longint ready_edge;
    bit aligned;
    bit reported;
    wait (!trace_running);
    ready_edge = -1;
    aligned = 0;
    reported = 0;
    foreach (trace_edges[i]) begin
      logic [1:0] first;
      logic [1:0] second;
      bit wrong;
      first = trace_values[i][1:0];
      second = trace_values[i][3:2];
      wrong = !(first == 2'(BUILDING) || first == 2'(READY)) || (ready_edge >= 0 && first != 2'(READY));
      if (trace_edges[i] <= error_edge) begin
        wrong |= trace_values[i][4] || (building_from >= 0 && trace_edges[i] >= building_from && second != 2'(BUILDING));
      end else if (trace_edges[i] >= error_edge + 2) begin
        wrong |= !trace_values[i][4] || second != 2'(FREE);
      end
      aligned |= trace_edges[i] == error_edge + 2;
      if (first == 2'(READY) && ready_edge < 0) begin
        ready_edge = trace_edges[i];
      end
      if (wrong && !reported) begin
        fail($sformatf("STATUS at edge %0d reads %s: %0d cycles after the %s and %0d after row 0's right beat 2047",
                       trace_edges[i], status_text(trace_values[i]), trace_edges[i] - error_edge, error_name,
                       trace_edges[i] - last_edge));
        reported = 1;
      end
    end
    if (!aligned) begin
      fail($sformatf("no STATUS read taken at edge %0d, two cycles after the %s", error_edge + 2, error_name));
    end
    if (ready_edge < 0 && !reported) begin
      fail($sformatf("buffer 0 not READY by edge %0d, with row 0's right beat 2047 taken at %0d", trace_edges[$], last_edge));
    end else if (ready_edge >= 0 && trace_values[0][1:0] == 2'(BUILDING)) begin
      note($sformatf("%s %0d cycles after right beat 2047: buffer 0 READY by edge %0d, %0d cycles after that beat",
                     error_name, error_edge - last_edge, ready_edge, ready_edge - last_edge));
    end
  endtask

  // row 0 counted and served, row 1 never
  task automatic check_halt_registers(logic [3:0] error_bits);
    int waiting;
    expect_error_bits(error_bits);
    expect_register(ADDR_ROW_COUNT, 1);
    random_lookups(0, 40, 0);
    wait_results(1000);
    waiting = request_total;
    push_request(make_request($urandom_range(255), $urandom_range(1023), 1, 0, 99));
    wait_core(100);
    if (request_head > waiting) begin
      fail("lookup into the abandoned row's buffer returned a result during the halt");
    end
    expect_counters();
  endtask

  task automatic restart_after_error();
    core_reset(16);
    wait_core_ports_back();
    clear_errors();
    for (int side = 0; side < 2; side++) begin
      feed_gap[side] = 0;
      feed_stop_beat[side] = -1;
      feed_release_edge[side] = -1;
    end
  endtask

  // Right beat 2047 of row 0 is held back for 200 cycles while the left source waits inside
  // row 1 on a beat with tlast, which then follows beat 2047 by offset cycles.
  task automatic finished_row_trial(int offset, bit right_next);
    int rows [2];
    int held;
    longint error_edge;
    longint last_edge;

    rows[0] = make_row(ROW_RANDOM);
    rows[1] = make_row(ROW_RANDOM);
    held = 8 * (100 + $urandom_range(80)) + $urandom_range(7);
    row_tlast[rows[1]][LEFT] = held;

    // row 0, and row 1 up to the held beat
    feed_stop_beat[RIGHT] = ROW_BEATS - 1;
    send_row(rows[0]);
    if (right_next) begin
      feed_queue[RIGHT].push_back(rows[1]);
    end
    wait (stream_rows[LEFT] == 1);
    feed_stop_beat[LEFT] = held;
    feed_queue[LEFT].push_back(rows[1]);
    wait (stream_rows[RIGHT] == 0 && stream_beat[RIGHT] == ROW_BEATS - 1);
    wait_core(200);
    if (stream_rows[LEFT] != 1 || stream_beat[LEFT] != held) begin
      fail($sformatf("left source at row %0d beat %0d before right beat 2047, expected row 1 beat %0d",
                     stream_rows[LEFT], stream_beat[LEFT], held));
    end

    // beat 2047, then the early tlast
    place_error(6 + offset, error_edge);
    last_edge = error_edge - offset;
    feed_release_edge[RIGHT] = last_edge - 1;
    feed_release_edge[LEFT] = error_edge - 1;
    start_trace(last_edge + 200);
    check_halt_trace("left early tlast", error_edge, last_edge, -1);
    if (row_end_edge[rows[0]] != last_edge || halt_edge != error_edge) begin
      fail($sformatf("right beat 2047 taken at edge %0d and the left tlast at %0d, offered for %0d and %0d",
                     row_end_edge[rows[0]], halt_edge, last_edge, error_edge));
    end
    check_halt_registers(4'b0001);
  endtask

  // Row 1's first right beat is taken while row 0's beat 2047 still waits to be broadcast, and
  // row 1 then carries a misplaced right tlast. We hold that broadcast back by finishing a left
  // pixel of row 1 in the pause before beat 2047, since a burst issued while the broadcast is
  // idle holds the next right beat for the burst's 8 cycles. The early tlast (row 1 beat 1)
  // comes offset cycles after beat 2047, before row 0 is READY.
  task automatic overlapped_row_trial(bit missing, int offset, int left_gap);
    int rows [3];
    int held;
    int error_beat;
    longint left_edge;
    longint last_edge;
    longint error_edge;

    for (int k = 0; k < 3; k++) begin
      rows[k] = make_row(ROW_RANDOM);
    end
    held = 8 * (100 + $urandom_range(80)) + 7;
    error_beat = missing ? ROW_BEATS - 1 : 1;
    row_tlast[rows[1]][RIGHT] = missing ? NO_TLAST : error_beat;

    // rows 0 to 2 queued, the right source offering with probability 0.7
    feed_gap[LEFT] = left_gap;
    feed_gap[RIGHT] = 30;
    feed_stop_beat[RIGHT] = ROW_BEATS - 1;
    foreach (rows[k]) begin
      feed_queue[RIGHT].push_back(rows[k]);
    end
    feed_queue[LEFT].push_back(rows[0]);
    wait (stream_rows[LEFT] == 1);
    feed_stop_beat[LEFT] = held;
    feed_queue[LEFT].push_back(rows[1]);
    feed_queue[LEFT].push_back(rows[2]);
    wait (stream_rows[RIGHT] == 0 && stream_beat[RIGHT] == ROW_BEATS - 1);
    wait_core(40);
    if (stream_rows[LEFT] != 1 || stream_beat[LEFT] != held) begin
      fail($sformatf("left source at row %0d beat %0d before right beat 2047, expected row 1 beat %0d",
                     stream_rows[LEFT], stream_beat[LEFT], held));
    end

    // left pixel end, right beat 2047 four cycles later, then row 1's first right beat
    feed_gap[LEFT] = 0;
    feed_gap[RIGHT] = 0;
    if (missing) begin
      left_edge = core_edge + 6;
    end else begin
      place_error(10 + offset, error_edge);
      left_edge = error_edge - offset - 4;
      start_trace(error_edge + 200);
    end
    last_edge = left_edge + 4;
    feed_release_edge[LEFT] = left_edge - 1;
    feed_release_edge[RIGHT] = last_edge - 1;
    wait (core_edge >= last_edge);
    feed_stop_beat[RIGHT] = error_beat;
    if (!missing) begin
      feed_release_edge[RIGHT] = error_edge - 1;
    end
    wait (core_edge >= last_edge + 2);
    if (beat_taken_edge[LEFT][held] != left_edge || row_end_edge[rows[0]] != last_edge
        || row_start_edge[rows[1]] != last_edge + 1) begin
      fail($sformatf("left beat %0d, right beat 2047 and row 1's right beat 0 taken at edges %0d %0d %0d, offered for %0d %0d %0d",
                     held, beat_taken_edge[LEFT][held], row_end_edge[rows[0]], row_start_edge[rows[1]],
                     left_edge, last_edge, last_edge + 1));
    end

    // rest of row 1 up to the missing tlast
    if (missing) begin
      feed_gap[LEFT] = left_gap;
      feed_gap[RIGHT] = 30;
      wait (stream_rows[RIGHT] == 1 && stream_beat[RIGHT] == error_beat);
      wait_core(100);
      feed_gap[RIGHT] = 0;
      place_error(6, error_edge);
      feed_release_edge[RIGHT] = error_edge - 1;
      start_trace(error_edge + 40);
    end

    check_halt_trace(missing ? "right missing tlast" : "right early tlast", error_edge, last_edge, last_edge + 2);
    if (halt_edge != error_edge) begin
      fail($sformatf("right beat %0d of row 1 taken at edge %0d, offered for %0d", error_beat, halt_edge, error_edge));
    end
    check_halt_registers(missing ? 4'b1000 : 4'b0100);
  endtask

  task automatic test_framing_tail();
    watchdog_edges = 100000;
    write_shift(6);

    // left early tlast 1 to 19 cycles after right beat 2047
    finished_row_trial(1, 1);
    restart_after_error();
    finished_row_trial(19, 0);
    restart_after_error();

    // right early and missing tlast in a row started behind that beat
    overlapped_row_trial(0, 12 + $urandom_range(7), 0);
    restart_after_error();
    overlapped_row_trial(1, 0, 30);
    restart_after_error();
    expect_status(FREE, FREE, 0, ANY);
    expect_counters();
  endtask
