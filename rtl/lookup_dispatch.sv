// Lookup dispatch: request queue, slice and buffer checks, and the tag delay line.
// Requests leave a two-entry queue in order. The head goes to its slice when its buffer is
// READY and the slice has had no lookup in the last three cycles. Valid, column and tag
// follow in a delay line and meet the slice's data at the result output register.
module lookup_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_enable,

  input  logic            lookup_req_valid,
  input  logic [31:0]     lookup_req_data,
  output logic            lookup_req_ready,

  input  logic [1:0][1:0] buffer_state,

  output logic [7:0]      slice_valid,
  output logic [4:0]      slice_pixel,
  output logic [11:0]     slice_disparity,
  output logic            slice_buffer,

  output logic            release_valid,
  output logic            release_buffer,
  output logic            stall,

  output logic            delayed_valid,
  output logic [7:0]      delayed_column,
  output logic [7:0]      delayed_tag
);

  localparam logic [1:0] Ready = 2'd2;

  // Edges 1 to 12 of the lookup pipeline; the output register is edge 13.
  localparam int Depth = 12;

  // request queue
  logic        ready_q;
  logic        accept;
  logic        full_next;
  logic        head_valid;
  logic [37:0] head;
  logic [7:0]  request_slice;
  logic        dispatch;

  assign lookup_req_ready = ready_q & port_enable;
  assign accept = lookup_req_valid & lookup_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !full_next;
    end
  end

  // The slice is decoded on entry so that the dispatch check is a few gates.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      request_slice[slice] = lookup_req_data[2:0] == slice[2:0];
    end
  end

  two_entry_fifo #(
    .WIDTH (38)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (accept),
    .push_data  ({request_slice, lookup_req_data[31:24], lookup_req_data[21:0]}),
    .pop        (dispatch),
    .head_valid (head_valid),
    .head_data  (head),
    .full_next  (full_next)
  );

  // head fields
  logic [7:0]  head_column;
  logic [11:0] head_disparity;
  logic        head_buffer;
  logic        head_release;
  logic [7:0]  head_tag;
  logic [2:0]  head_slice;
  logic [7:0]  head_select;

  assign head_column = head[7:0];
  assign head_disparity = head[19:8];
  assign head_buffer = head[20];
  assign head_release = head[21];
  assign head_tag = head[29:22];
  assign head_slice = head_column[2:0];
  assign head_select = head[37:30];

  // dispatch check
  logic [7:0][1:0] busy;
  logic [7:0]      slice_free;
  logic            buffer_ready;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_free[slice] = busy[slice] == 2'd0;
    end
  end

  assign buffer_ready = buffer_state[head_buffer] == Ready;
  assign dispatch = head_valid & buffer_ready & |(head_select & slice_free);
  assign stall = head_valid & !dispatch;
  assign release_valid = dispatch & head_release;
  assign release_buffer = head_buffer;

  assign slice_valid = {8{head_valid & buffer_ready}} & head_select & slice_free;

  assign slice_pixel = head_column[7:3];
  assign slice_disparity = head_disparity;
  assign slice_buffer = head_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        if (slice_valid[slice]) begin
          busy[slice] <= 2'd3;
        end else if (busy[slice] != 2'd0) begin
          busy[slice] <= busy[slice] - 2'd1;
        end
      end
    end
  end

  // delay line
  logic [Depth-1:0]      valid_line;
  logic [Depth-1:0][7:0] column_line;
  logic [Depth-1:0][7:0] tag_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[Depth-2:0], dispatch};
    end
  end

  always_ff @(posedge clk) begin
    column_line <= {column_line[Depth-2:0], head_column};
    tag_line <= {tag_line[Depth-2:0], head_tag};
  end

  assign delayed_valid = valid_line[Depth-1];
  assign delayed_column = column_line[Depth-1];
  assign delayed_tag = tag_line[Depth-1];

  // checks
  // The checks start once a reset has been seen, because a simulation can
  // begin with the synchronizer released and every register at any value.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic [7:0] recent_1;
  logic [7:0] recent_2;
  logic [7:0] recent_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_1 <= '0;
      recent_2 <= '0;
      recent_3 <= '0;
    end else begin
      recent_1 <= slice_valid;
      recent_2 <= recent_1;
      recent_3 <= recent_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int slice = 0; slice < 8; slice++) begin
        assert (!(slice_valid[slice] && (recent_1[slice] | recent_2[slice] | recent_3[slice])));
      end
      if (dispatch) begin
        assert (buffer_state[head_buffer] == Ready);
        assert (busy[head_slice] == 2'd0);
        assert (head_select == 8'(1 << head_slice));
      end
    end
  end

endmodule
