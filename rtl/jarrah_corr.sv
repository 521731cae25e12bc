// Jarrah-CORR top level: eight correlation slices with ingress, sequencing, dispatch and collection
module jarrah_corr (
  input  logic           core_clk,
  input  logic           cfg_clk,
  input  logic           core_rst_n,
  input  logic           cfg_rst_n,

  input  logic [127:0]   left_feat_tdata,
  input  logic           left_feat_tvalid,
  input  logic           left_feat_tlast,
  output logic           left_feat_tready,
  input  logic [127:0]   right_feat_tdata,
  input  logic           right_feat_tvalid,
  input  logic           right_feat_tlast,
  output logic           right_feat_tready,

  input  logic           lookup_req_valid,
  input  logic [31:0]    lookup_req_data,
  output logic           lookup_req_ready,
  output logic           lookup_res_valid,
  output logic [575:0]   lookup_res_data,
  output logic [7:0]     lookup_res_column,
  output logic [7:0]     lookup_res_tag,

  input  logic [11:0]    axil_awaddr,
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  output logic [1:0]     axil_bresp,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  input  logic [11:0]    axil_araddr,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,
  output logic           axil_rvalid,
  input  logic           axil_rready,

  input  logic           scan_enable,
  input  logic           test_mode,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_delay_n;
  logic core_rst_top_n;
  logic slice_rst_n;
  logic cfg_rst_sync_n;
  logic port_enable;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // The slices register the reset once more at their inputs, so the top's own logic
  // takes it through two registers and leaves reset in the same cycle as the slices.
  always_ff @(posedge core_clk) begin
    slice_rst_n <= core_rst_sync_n;
    core_rst_delay_n <= core_rst_sync_n;
    core_rst_top_n <= core_rst_delay_n;
  end

  // Readies fall with the synchronized reset and rise once the logic behind them runs.
  assign port_enable = core_rst_sync_n & core_rst_top_n;

  // register file
  logic [3:0]      corr_shift;
  logic            counter_clear;
  logic [1:0][1:0] buffer_state;
  logic            halted;
  logic            next_buffer;
  logic [3:0]      error_event;
  logic [31:0]     row_count;
  logic [31:0]     lookup_count;
  logic [31:0]     stall_count;

  axil_regs u_axil_regs (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .buffer_state (buffer_state),
    .halted       (halted),
    .next_buffer  (next_buffer),
    .error_event  (error_event),
    .row_count    (row_count),
    .lookup_count (lookup_count),
    .stall_count  (stall_count),
    .corr_shift   (corr_shift),
    .counter_clear (counter_clear)
  );

  // feature ingress
  logic             row_start_allowed;
  logic             row_start;
  logic             right_valid;
  logic [127:0]     right_data;
  logic [10:0]      right_index;
  logic             right_start;
  logic             right_buffer;
  logic [3:0]       right_shift;
  logic             beat_issue;
  logic [1:0]       pixel_full;
  logic [1:0][7:0]  pixel_index;
  logic [1:0][2:0]  pixel_beat;
  logic [1:0][127:0] pixel_data;
  logic [1:0]       pixel_release;

  feat_ingress u_feat_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_top_n),
    .port_enable       (port_enable),
    .test_enable       (scan_enable),
    .left_feat_tdata   (left_feat_tdata),
    .left_feat_tvalid  (left_feat_tvalid),
    .left_feat_tlast   (left_feat_tlast),
    .left_feat_tready  (left_feat_tready),
    .right_feat_tdata  (right_feat_tdata),
    .right_feat_tvalid (right_feat_tvalid),
    .right_feat_tlast  (right_feat_tlast),
    .right_feat_tready (right_feat_tready),
    .row_start_allowed (row_start_allowed),
    .row_buffer        (next_buffer),
    .corr_shift        (corr_shift),
    .row_start         (row_start),
    .right_valid       (right_valid),
    .right_data        (right_data),
    .right_index       (right_index),
    .right_start       (right_start),
    .right_buffer      (right_buffer),
    .right_shift       (right_shift),
    .right_pop         (beat_issue),
    .pixel_full        (pixel_full),
    .pixel_index       (pixel_index),
    .pixel_beat        (pixel_beat),
    .pixel_data        (pixel_data),
    .pixel_release     (pixel_release),
    .halted            (halted),
    .error_event       (error_event)
  );

  // row sequencer
  logic [1:0] burst_valid;
  logic [7:0] build_done;
  logic [7:0] build_done_relay;
  logic       release_valid;
  logic       release_buffer;
  logic       row_done;

  // Each slice's build_done crosses up to 500 um of the die to the row sequencer in the
  // west notch. A relay register splits the path: from the east slices it missed setup by
  // 330 ps at SS on the global routes of R31. The row build takes one cycle more.
  always_ff @(posedge core_clk) begin
    if (!core_rst_top_n) begin
      build_done_relay <= '0;
    end else begin
      build_done_relay <= build_done;
    end
  end

  row_sequencer u_row_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_top_n),
    .halted            (halted),
    .row_start         (row_start),
    .row_start_allowed (row_start_allowed),
    .next_buffer       (next_buffer),
    .right_valid       (right_valid),
    .right_index       (right_index),
    .right_buffer      (right_buffer),
    .beat_issue        (beat_issue),
    .pixel_full        (pixel_full),
    .pixel_index       (pixel_index),
    .pixel_beat        (pixel_beat),
    .pixel_release     (pixel_release),
    .burst_valid       (burst_valid),
    .build_done        (build_done_relay),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .buffer_state      (buffer_state),
    .row_done          (row_done)
  );

  // Broadcast trunks. Even slices sit in the south row and odd slices in the north
  // row, and both trunks carry every right beat with the same register depth.
  logic [1:0]        trunk_bcast_valid;
  logic [1:0][7:0]   trunk_bcast_pixel;
  logic [1:0][2:0]   trunk_bcast_beat;
  logic [1:0][127:0] trunk_bcast_data;
  logic [1:0]        trunk_build_start;
  logic [1:0]        trunk_build_buffer;
  logic [1:0][3:0]   trunk_cfg_shift;
  logic [1:0][3:0]   trunk_left_valid;
  logic [1:0][4:0]   trunk_left_pixel;
  logic [1:0][2:0]   trunk_left_beat;
  logic [1:0][127:0] trunk_left_data;

  for (genvar trunk = 0; trunk < 2; trunk++) begin : g_trunk
    bcast_trunk u_trunk (
      .clk                (core_clk),
      .rst_n              (core_rst_top_n),
      .test_enable        (scan_enable),
      .bcast_valid        (beat_issue),
      .bcast_pixel        (right_index[10:3]),
      .bcast_beat         (right_index[2:0]),
      .bcast_data         (right_data),
      .build_start        (right_start),
      .build_buffer       (right_buffer),
      .cfg_shift          (right_shift),
      .left_valid         (burst_valid[trunk]),
      .left_pixel         (pixel_index[trunk]),
      .left_beat          (pixel_beat[trunk]),
      .left_data          (pixel_data[trunk]),
      .slice_bcast_valid  (trunk_bcast_valid[trunk]),
      .slice_bcast_pixel  (trunk_bcast_pixel[trunk]),
      .slice_bcast_beat   (trunk_bcast_beat[trunk]),
      .slice_bcast_data   (trunk_bcast_data[trunk]),
      .slice_build_start  (trunk_build_start[trunk]),
      .slice_build_buffer (trunk_build_buffer[trunk]),
      .slice_cfg_shift    (trunk_cfg_shift[trunk]),
      .slice_left_valid   (trunk_left_valid[trunk]),
      .slice_left_pixel   (trunk_left_pixel[trunk]),
      .slice_left_beat    (trunk_left_beat[trunk]),
      .slice_left_data    (trunk_left_data[trunk])
    );
  end

  // lookup dispatch
  logic [7:0]  lookup_valid;
  logic [4:0]  lookup_pixel;
  logic [11:0] lookup_disparity;
  logic        lookup_buffer;
  logic        stall;
  logic        delayed_valid;
  logic [7:0]  delayed_column;
  logic [7:0]  delayed_tag;

  lookup_dispatch u_lookup_dispatch (
    .clk              (core_clk),
    .rst_n            (core_rst_top_n),
    .port_enable      (port_enable),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_data  (lookup_req_data),
    .lookup_req_ready (lookup_req_ready),
    .buffer_state     (buffer_state),
    .slice_valid      (lookup_valid),
    .slice_pixel      (lookup_pixel),
    .slice_disparity  (lookup_disparity),
    .slice_buffer     (lookup_buffer),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .stall            (stall),
    .delayed_valid    (delayed_valid),
    .delayed_column   (delayed_column),
    .delayed_tag      (delayed_tag)
  );

  // result collection
  logic [7:0][575:0] slice_result;

  result_collect u_result_collect (
    .clk               (core_clk),
    .rst_n             (core_rst_top_n),
    .port_enable       (port_enable),
    .slice_result      (slice_result),
    .delayed_valid     (delayed_valid),
    .delayed_column    (delayed_column),
    .delayed_tag       (delayed_tag),
    .lookup_res_valid  (lookup_res_valid),
    .lookup_res_data   (lookup_res_data),
    .lookup_res_column (lookup_res_column),
    .lookup_res_tag    (lookup_res_tag)
  );

  // event counters
  event_counters u_event_counters (
    .clk           (core_clk),
    .rst_n         (core_rst_top_n),
    .counter_clear (counter_clear),
    .row_done      (row_done),
    .result_valid  (lookup_res_valid),
    .stall         (stall),
    .row_count     (row_count),
    .lookup_count  (lookup_count),
    .stall_count   (stall_count)
  );

  // The flow stitches the top's own chains 16 to 19 after synthesis.
  assign scan_out[19:16] = 4'd0;

  // slices

  corr_slice u_slice_0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd0),
    .bcast_valid      (trunk_bcast_valid[0]),
    .bcast_pixel      (trunk_bcast_pixel[0]),
    .bcast_beat       (trunk_bcast_beat[0]),
    .bcast_data       (trunk_bcast_data[0]),
    .build_start      (trunk_build_start[0]),
    .build_buffer     (trunk_build_buffer[0]),
    .cfg_shift        (trunk_cfg_shift[0]),
    .build_done       (build_done[0]),
    .left_wr_valid    (trunk_left_valid[0][0]),
    .left_wr_pixel    (trunk_left_pixel[0]),
    .left_wr_beat     (trunk_left_beat[0]),
    .left_wr_data     (trunk_left_data[0]),
    .lookup_valid     (lookup_valid[0]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[0]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  corr_slice u_slice_1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd1),
    .bcast_valid      (trunk_bcast_valid[1]),
    .bcast_pixel      (trunk_bcast_pixel[1]),
    .bcast_beat       (trunk_bcast_beat[1]),
    .bcast_data       (trunk_bcast_data[1]),
    .build_start      (trunk_build_start[1]),
    .build_buffer     (trunk_build_buffer[1]),
    .cfg_shift        (trunk_cfg_shift[1]),
    .build_done       (build_done[1]),
    .left_wr_valid    (trunk_left_valid[1][0]),
    .left_wr_pixel    (trunk_left_pixel[1]),
    .left_wr_beat     (trunk_left_beat[1]),
    .left_wr_data     (trunk_left_data[1]),
    .lookup_valid     (lookup_valid[1]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[1]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  corr_slice u_slice_2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd2),
    .bcast_valid      (trunk_bcast_valid[0]),
    .bcast_pixel      (trunk_bcast_pixel[0]),
    .bcast_beat       (trunk_bcast_beat[0]),
    .bcast_data       (trunk_bcast_data[0]),
    .build_start      (trunk_build_start[0]),
    .build_buffer     (trunk_build_buffer[0]),
    .cfg_shift        (trunk_cfg_shift[0]),
    .build_done       (build_done[2]),
    .left_wr_valid    (trunk_left_valid[0][1]),
    .left_wr_pixel    (trunk_left_pixel[0]),
    .left_wr_beat     (trunk_left_beat[0]),
    .left_wr_data     (trunk_left_data[0]),
    .lookup_valid     (lookup_valid[2]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[2]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  corr_slice u_slice_3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd3),
    .bcast_valid      (trunk_bcast_valid[1]),
    .bcast_pixel      (trunk_bcast_pixel[1]),
    .bcast_beat       (trunk_bcast_beat[1]),
    .bcast_data       (trunk_bcast_data[1]),
    .build_start      (trunk_build_start[1]),
    .build_buffer     (trunk_build_buffer[1]),
    .cfg_shift        (trunk_cfg_shift[1]),
    .build_done       (build_done[3]),
    .left_wr_valid    (trunk_left_valid[1][1]),
    .left_wr_pixel    (trunk_left_pixel[1]),
    .left_wr_beat     (trunk_left_beat[1]),
    .left_wr_data     (trunk_left_data[1]),
    .lookup_valid     (lookup_valid[3]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[3]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  corr_slice u_slice_4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd4),
    .bcast_valid      (trunk_bcast_valid[0]),
    .bcast_pixel      (trunk_bcast_pixel[0]),
    .bcast_beat       (trunk_bcast_beat[0]),
    .bcast_data       (trunk_bcast_data[0]),
    .build_start      (trunk_build_start[0]),
    .build_buffer     (trunk_build_buffer[0]),
    .cfg_shift        (trunk_cfg_shift[0]),
    .build_done       (build_done[4]),
    .left_wr_valid    (trunk_left_valid[0][2]),
    .left_wr_pixel    (trunk_left_pixel[0]),
    .left_wr_beat     (trunk_left_beat[0]),
    .left_wr_data     (trunk_left_data[0]),
    .lookup_valid     (lookup_valid[4]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[4]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  corr_slice u_slice_5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd5),
    .bcast_valid      (trunk_bcast_valid[1]),
    .bcast_pixel      (trunk_bcast_pixel[1]),
    .bcast_beat       (trunk_bcast_beat[1]),
    .bcast_data       (trunk_bcast_data[1]),
    .build_start      (trunk_build_start[1]),
    .build_buffer     (trunk_build_buffer[1]),
    .cfg_shift        (trunk_cfg_shift[1]),
    .build_done       (build_done[5]),
    .left_wr_valid    (trunk_left_valid[1][2]),
    .left_wr_pixel    (trunk_left_pixel[1]),
    .left_wr_beat     (trunk_left_beat[1]),
    .left_wr_data     (trunk_left_data[1]),
    .lookup_valid     (lookup_valid[5]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[5]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  corr_slice u_slice_6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd6),
    .bcast_valid      (trunk_bcast_valid[0]),
    .bcast_pixel      (trunk_bcast_pixel[0]),
    .bcast_beat       (trunk_bcast_beat[0]),
    .bcast_data       (trunk_bcast_data[0]),
    .build_start      (trunk_build_start[0]),
    .build_buffer     (trunk_build_buffer[0]),
    .cfg_shift        (trunk_cfg_shift[0]),
    .build_done       (build_done[6]),
    .left_wr_valid    (trunk_left_valid[0][3]),
    .left_wr_pixel    (trunk_left_pixel[0]),
    .left_wr_beat     (trunk_left_beat[0]),
    .left_wr_data     (trunk_left_data[0]),
    .lookup_valid     (lookup_valid[6]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[6]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  corr_slice u_slice_7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n),
    .slice_index      (3'd7),
    .bcast_valid      (trunk_bcast_valid[1]),
    .bcast_pixel      (trunk_bcast_pixel[1]),
    .bcast_beat       (trunk_bcast_beat[1]),
    .bcast_data       (trunk_bcast_data[1]),
    .build_start      (trunk_build_start[1]),
    .build_buffer     (trunk_build_buffer[1]),
    .cfg_shift        (trunk_cfg_shift[1]),
    .build_done       (build_done[7]),
    .left_wr_valid    (trunk_left_valid[1][3]),
    .left_wr_pixel    (trunk_left_pixel[1]),
    .left_wr_beat     (trunk_left_beat[1]),
    .left_wr_data     (trunk_left_data[1]),
    .lookup_valid     (lookup_valid[7]),
    .lookup_pixel     (lookup_pixel),
    .lookup_disparity (lookup_disparity),
    .lookup_buffer    (lookup_buffer),
    .result_data      (slice_result[7]),
    .scan_enable      (scan_enable),
    .scan_mode        (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

endmodule
