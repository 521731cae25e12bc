// Feature stream ingress: port order, framing checks and the left-pixel assembly buffer.
// Each stream enters a two-entry FIFO behind a registered tready, which also keeps the
// right stream behind the left one and the left stream's next row behind the right.
// A misplaced tlast halts both streams until core reset. Left beats are gathered into
// one pixel buffer per parity of x, so that the even and the odd trunk can burst at once.
module feat_ingress (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  test_enable,

  input  logic [127:0]          left_feat_tdata,
  input  logic                  left_feat_tvalid,
  input  logic                  left_feat_tlast,
  output logic                  left_feat_tready,
  input  logic [127:0]          right_feat_tdata,
  input  logic                  right_feat_tvalid,
  input  logic                  right_feat_tlast,
  output logic                  right_feat_tready,

  input  logic                  row_start_allowed,
  input  logic                  row_buffer,
  input  logic [3:0]            corr_shift,
  output logic                  row_start,

  output logic                  right_valid,
  output logic [127:0]          right_data,
  output logic [10:0]           right_index,
  output logic                  right_start,
  output logic                  right_buffer,
  output logic [3:0]            right_shift,
  input  logic                  right_pop,

  output logic [1:0]            pixel_full,
  output logic [1:0][7:0]       pixel_index,
  input  logic [1:0][2:0]       pixel_beat,
  output logic [1:0][127:0]     pixel_data,
  input  logic [1:0]            pixel_release,

  output logic                  halted,
  output logic [3:0]            error_event
);

  localparam logic [10:0] LastBeat = 11'd2047;

  // left port
  logic        left_ready_q;
  logic        left_accept;
  logic [10:0] left_count;
  logic [10:0] left_count_step;
  logic [10:0] left_count_next;
  logic        left_early;
  logic        left_missing;
  logic        left_full_next;
  logic        left_head_valid;
  logic [138:0] left_head;
  logic        left_pop;

  assign left_feat_tready = left_ready_q & !halted & port_enable;
  assign left_accept = left_feat_tvalid & left_feat_tready;
  assign left_early = left_accept & left_feat_tlast & (left_count != LastBeat);
  assign left_missing = left_accept & !left_feat_tlast & (left_count == LastBeat);

  assign left_count_step = left_count + 11'd1;
  assign left_count_next = left_accept ? left_count_step : left_count;

  two_entry_fifo #(
    .WIDTH (139)
  ) u_left_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (left_accept),
    .push_data  ({left_count, left_feat_tdata}),
    .pop        (left_pop),
    .head_valid (left_head_valid),
    .head_data  (left_head),
    .full_next  (left_full_next)
  );

  // right port
  logic        right_ready_q;
  logic        right_accept;
  logic [10:0] right_count;
  logic [10:0] right_count_step;
  logic [10:0] right_count_next;
  logic        right_early;
  logic        right_missing;
  logic        right_full_next;
  logic [140:0] right_head;

  assign right_feat_tready = right_ready_q & !halted & port_enable;
  assign right_accept = right_feat_tvalid & right_feat_tready;
  assign right_early = right_accept & right_feat_tlast & (right_count != LastBeat);
  assign right_missing = right_accept & !right_feat_tlast & (right_count == LastBeat);
  assign row_start = right_accept & (right_count == '0);
  assign right_count_step = right_count + 11'd1;
  assign right_count_next = right_accept ? right_count_step : right_count;

  // Each right beat carries its own row's buffer, as it stood when the row's first
  // beat was accepted, since the row sequencer moves on to the next buffer at that
  // beat. The row's last beat can still wait in the FIFO when the next row starts.
  logic        row_buffer_q;
  logic        beat_buffer;

  assign beat_buffer = row_start ? row_buffer : row_buffer_q;

  // The correlation shift is taken once, at the row's first beat. The next row
  // starts 2,047 beats later, long after that beat has left the FIFO, so one
  // register holds it for the row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_buffer_q <= 1'b0;
      right_shift <= '0;
    end else if (row_start) begin
      row_buffer_q <= row_buffer;
      right_shift <= corr_shift;
    end
  end

  two_entry_fifo #(
    .WIDTH (141)
  ) u_right_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (right_accept),
    .push_data  ({beat_buffer, row_start, right_count, right_feat_tdata}),
    .pop        (right_pop),
    .head_valid (right_valid),
    .head_data  (right_head),
    .full_next  (right_full_next)
  );

  assign right_data = right_head[127:0];
  assign right_index = right_head[138:128];
  assign right_start = right_head[139];
  assign right_buffer = right_head[140];

  // Port order. Right pixel r is taken after left pixel min(r + 63, 255) of its row,
  // and left pixel x of the next row after right pixel x + 1 of this row. Both readies
  // are registers, so they follow the counts after this cycle's handshakes. The four
  // outcomes are formed from registers and picked by the two handshakes, which come late.
  function automatic logic [1:0] order_ready(input logic [7:0] left_pixel, input logic [7:0] right_pixel,
                                             input logic ahead_next);
    logic left_ready;
    logic right_ready;
    right_ready = ahead_next | ((right_pixel < 8'd192) & ({1'b0, left_pixel} >= {1'b0, right_pixel} + 9'd64));
    left_ready = !ahead_next | ((left_pixel < 8'd254) & ({1'b0, right_pixel} >= {1'b0, left_pixel} + 9'd2));
    return {right_ready, left_ready};
  endfunction

  logic        left_ahead;
  logic        left_row_end;
  logic        right_row_end;
  logic [3:0][1:0] order_outcome;
  logic [1:0]  order;
  logic        right_order_ready;
  logic        left_order_ready;
  logic        right_buffer_ready;

  assign left_row_end = !left_ahead & (left_count == LastBeat);
  assign right_row_end = left_ahead & (right_count == LastBeat);

  assign order_outcome[0] = order_ready(left_count[10:3], right_count[10:3], left_ahead);
  assign order_outcome[1] = order_ready(left_count_step[10:3], right_count[10:3], left_ahead | left_row_end);
  assign order_outcome[2] = order_ready(left_count[10:3], right_count_step[10:3], left_ahead & !right_row_end);
  assign order_outcome[3] = order_ready(left_count_step[10:3], right_count_step[10:3],
                                        (left_ahead | left_row_end) & !right_row_end);
  assign order = order_outcome[{right_accept, left_accept}];
  assign left_order_ready = order[0];
  assign right_order_ready = order[1];

  // A row's first beat is taken only when its buffer is free. The check uses the
  // registered buffer state, so a buffer that has just become free is seen a cycle late.
  assign right_buffer_ready = !(right_accept ? right_count == LastBeat : right_count == '0) | row_start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_ready_q <= 1'b1;
      right_ready_q <= 1'b0;
      left_count <= '0;
      right_count <= '0;
      left_ahead <= 1'b0;
    end else begin
      left_ready_q <= !left_full_next & left_order_ready;
      right_ready_q <= !right_full_next & right_order_ready & right_buffer_ready;
      left_count <= left_count_next;
      right_count <= right_count_next;
      if (left_accept && left_row_end) begin
        left_ahead <= 1'b1;
      end else if (right_accept && right_row_end) begin
        left_ahead <= 1'b0;
      end
    end
  end

  // halt and error events
  logic [3:0] error_now;
  logic [3:0] error_held;

  assign error_now = {right_missing, right_early, left_missing, left_early};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (|error_now) begin
      halted <= 1'b1;
    end
  end

  // The stretch registers have no reset so that an error seen just before a core
  // reset still reaches the ERROR register. They hold each event for exactly two
  // core cycles, which one cfg_clk edge always sees.
  always_ff @(posedge clk) begin
    error_held <= error_now;
    error_event <= error_now | error_held;
  end

  // left-pixel assembly
  logic [7:0]  left_pixel;
  logic [2:0]  left_beat;
  logic        left_parity;
  logic [1:0][7:0][127:0] assembly;

  assign left_pixel = left_head[138:131];
  assign left_beat = left_head[130:128];
  assign left_parity = left_pixel[0];
  assign left_pop = left_head_valid & !pixel_full[left_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_full <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (pixel_release[parity]) begin
          pixel_full[parity] <= 1'b0;
        end else if (left_pop && left_parity == parity[0] && left_beat == 3'd7) begin
          pixel_full[parity] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (left_pop && left_parity == parity[0] && left_beat == 3'd0) begin
        pixel_index[parity] <= left_pixel;
      end
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic         beat_write;
      logic         beat_clk;
      logic [127:0] beat_data;

      assign beat_write = left_pop & (left_parity == parity) & (left_beat == beat);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_write),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data <= left_head[127:0];
      end

      assign assembly[parity][beat] = beat_data;
    end

    assign pixel_data[parity] = assembly[parity][pixel_beat[parity]];
  end

endmodule
