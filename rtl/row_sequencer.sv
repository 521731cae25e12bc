// Row build sequencer: right-beat cadence, left-pixel bursts and the pyramid buffer states.
// Beat g of right pixel r goes out g n(r) cycles into a slot of 8 n(r) + 2 cycles. A work
// counter for each slice holds the store cycles that the slice still owes, and a left burst
// goes to a slice only when its counter is zero, so every slice stays within its two-beat buffer.
module row_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  halted,

  input  logic                  row_start,
  output logic                  row_start_allowed,
  output logic                  next_buffer,

  input  logic                  right_valid,
  input  logic [10:0]           right_index,
  input  logic                  right_buffer,
  output logic                  beat_issue,

  input  logic [1:0]            pixel_full,
  input  logic [1:0][7:0]       pixel_index,
  output logic [1:0][2:0]       pixel_beat,
  output logic [1:0]            pixel_release,
  output logic [1:0]            burst_valid,

  input  logic [7:0]            build_done,
  input  logic                  release_valid,
  input  logic                  release_buffer,
  output logic [1:0][1:0]       buffer_state,
  output logic                  row_done
);

  localparam logic [1:0] Free = 2'd0;
  localparam logic [1:0] Building = 2'd1;
  localparam logic [1:0] Ready = 2'd2;
  localparam logic [1:0] Draining = 2'd3;

  // n(r) = min(8, 32 - r div 8)
  function automatic logic [3:0] slot_beats(input logic [7:0] pixel);
    return (pixel[7:6] == 2'b11) ? 4'd8 - {1'b0, pixel[5:3]} : 4'd8;
  endfunction

  // k_s(r) for slice s is n(r), less one where r mod 8 > s in the row's tail.
  function automatic logic [3:0] active_pixels(input logic [7:0] pixel, input logic [2:0] slice);
    return slot_beats(pixel) - {3'd0, (pixel[7:6] == 2'b11) && (pixel[2:0] > slice)};
  endfunction

  // right beat issue
  logic [7:0]  head_pixel;
  logic [2:0]  head_beat;
  logic [3:0]  head_slots;
  logic [9:0]  pixels_needed;
  logic [9:0]  written;
  logic        left_ready;
  logic [3:0]  gap;
  logic [2:0]  hold;
  logic        row_end;

  assign head_pixel = right_index[10:3];
  assign head_beat = right_index[2:0];
  assign head_slots = slot_beats(head_pixel);
  assign pixels_needed = (head_pixel >= 8'd192) ? 10'd256 : {2'b00, head_pixel} + 10'd64;
  assign left_ready = (head_beat != 3'd0) | (written >= pixels_needed);
  assign beat_issue = right_valid & !halted & (gap == 4'd0) & (hold == 3'd0) & left_ready;
  assign row_end = beat_issue & (right_index == 11'd2047);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (beat_issue) begin
      gap <= ((head_beat == 3'd7) ? head_slots + 4'd2 : head_slots) - 4'd1;
    end else if (gap != 4'd0) begin
      gap <= gap - 4'd1;
    end
  end

  // Slot type. A pixel with n(r) = 8 has a full slot. The broadcast is idle when its
  // next beat is due but cannot go.
  logic [7:0]  last_pixel;
  logic        full_slot;
  logic        idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pixel <= 8'd255;
    end else if (beat_issue) begin
      last_pixel <= head_pixel;
    end
  end

  assign full_slot = (last_pixel < 8'd200) & (!beat_issue | (head_pixel < 8'd200));
  assign idle = (gap == 4'd0) & !beat_issue & !halted;

  // left progress, counted from the start of the current right row
  logic [9:0]  issued;
  logic [8:0]  finished;
  logic        head_parity;
  logic [1:0][9:0] burst_order;
  logic [1:0]  next_row_ready;
  logic [1:0]  burst_ready;
  logic [1:0]  burst_issue;
  logic [1:0]  burst_active;
  logic [1:0]  burst_end;
  logic [5:0]  work [8];

  assign head_parity = issued[0];

  for (genvar trunk = 0; trunk < 2; trunk++) begin : g_trunk
    logic [2:0] slice;

    assign slice = pixel_index[trunk][2:0];
    assign burst_order[trunk] = (head_parity == trunk) ? issued : issued + 10'd1;

    // Next-row pixel x waits for right pixel x + 1 of this row.
    assign next_row_ready[trunk] = !burst_order[trunk][8] | ({1'b0, pixel_index[trunk]} + 9'd2 <= finished);

    assign burst_ready[trunk] = pixel_full[trunk] & !burst_active[trunk] & (work[slice] == 6'd0)
                              & (full_slot | idle) & next_row_ready[trunk];

    assign burst_valid[trunk] = burst_issue[trunk] | burst_active[trunk];
    assign burst_end[trunk] = burst_active[trunk] & (pixel_beat[trunk] == 3'd7);
    assign pixel_release[trunk] = burst_end[trunk];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        burst_active[trunk] <= 1'b0;
        pixel_beat[trunk] <= '0;
      end else if (burst_issue[trunk]) begin
        burst_active[trunk] <= 1'b1;
        pixel_beat[trunk] <= 3'd1;
      end else if (burst_active[trunk]) begin
        burst_active[trunk] <= !burst_end[trunk];
        pixel_beat[trunk] <= pixel_beat[trunk] + 3'd1;
      end
    end
  end

  // Pixels burst in stream order, so the younger of the two buffered pixels goes only
  // with or after the older one.
  always_comb begin
    burst_issue = '0;
    burst_issue[head_parity] = burst_ready[head_parity];
    burst_issue[!head_parity] = burst_ready[!head_parity] & burst_ready[head_parity];
  end

  // Bursts allowed only by an idle broadcast hold the next beat until they end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (|burst_issue && !full_slot) begin
      hold <= 3'd7;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  logic [1:0] issue_count;
  logic [1:0] end_count;

  assign issue_count = {1'b0, burst_issue[0]} + {1'b0, burst_issue[1]};
  assign end_count = {1'b0, burst_end[0]} + {1'b0, burst_end[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      written <= '0;
      finished <= '0;
    end else begin
      issued <= issued + {8'd0, issue_count} - (row_end ? 10'd256 : 10'd0);
      written <= written + {8'd0, end_count} - (row_end ? 10'd256 : 10'd0);
      if (row_end) begin
        finished <= '0;
      end else if (beat_issue && head_beat == 3'd7) begin
        finished <= finished + 9'd1;
      end
    end
  end

  // work counters
  for (genvar slice = 0; slice < 8; slice++) begin : g_work
    logic       burst_beat;
    logic [5:0] with_beat;
    logic [5:0] without_beat;

    assign burst_beat = burst_valid[slice % 2] & (pixel_index[slice % 2][2:0] == slice);

    // The slice spends the first owed cycle in the cycle that the work arrives.
    // Both outcomes are formed ahead of beat_issue, which is late in the cycle.
    assign with_beat = work[slice] + {2'b00, active_pixels(head_pixel, slice)} + {5'd0, burst_beat};
    assign without_beat = work[slice] + {5'd0, burst_beat};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        work[slice] <= '0;
      end else if (beat_issue) begin
        work[slice] <= with_beat - {5'd0, with_beat != 6'd0};
      end else begin
        work[slice] <= without_beat - {5'd0, without_beat != 6'd0};
      end
    end
  end

  // buffer states
  logic [1:0]      streamed;
  logic [1:0][7:0] done_flags;
  logic [7:0]      done_buffer;
  logic [7:0]      build_done_q;
  logic [1:0][2:0] drain;
  logic [1:0]      row_complete;
  logic [1:0]      abandon;

  assign row_start_allowed = buffer_state[next_buffer] == Free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_done_q <= '0;
      done_buffer <= '0;
      next_buffer <= 1'b0;
    end else begin
      build_done_q <= build_done;
      done_buffer <= done_buffer ^ build_done_q;
      // An abandoned row gives its turn back, so the next row counts only rows kept.
      next_buffer <= next_buffer ^ row_start ^ abandon[0] ^ abandon[1];
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [7:0] done_set;

    for (genvar slice = 0; slice < 8; slice++) begin : g_done
      assign done_set[slice] = build_done_q[slice] & (done_buffer[slice] == buffer);
    end

    assign row_complete[buffer] = (buffer_state[buffer] == Building) & (&done_flags[buffer]);

    // A halt abandons every row whose right beats have not all gone out.
    assign abandon[buffer] = halted & (buffer_state[buffer] == Building) & !streamed[buffer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_state[buffer] <= Free;
        streamed[buffer] <= 1'b0;
        done_flags[buffer] <= '0;
        drain[buffer] <= '0;
      end else begin
        if (row_start && next_buffer == buffer) begin
          buffer_state[buffer] <= Building;
          streamed[buffer] <= 1'b0;
          done_flags[buffer] <= '0;
        end else if (row_complete[buffer]) begin
          buffer_state[buffer] <= Ready;
          done_flags[buffer] <= '0;
        end else begin
          done_flags[buffer] <= done_flags[buffer] | done_set;
          if (row_end && right_buffer == buffer) begin
            streamed[buffer] <= 1'b1;
          end
          if (abandon[buffer]) begin
            buffer_state[buffer] <= Free;
          end
          if (release_valid && release_buffer == buffer) begin
            buffer_state[buffer] <= Draining;
            drain[buffer] <= 3'd7;
          end else if (buffer_state[buffer] == Draining) begin
            if (drain[buffer] == 3'd0) begin
              buffer_state[buffer] <= Free;
            end else begin
              drain[buffer] <= drain[buffer] - 3'd1;
            end
          end
        end
      end
    end
  end

  assign row_done = |row_complete;

  // checks
  // The checks start once a reset has been seen, because a simulation can
  // begin with the synchronizer released and every register at any value.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int trunk = 0; trunk < 2; trunk++) begin
        if (burst_issue[trunk]) begin
          assert (work[pixel_index[trunk][2:0]] == 6'd0);
          assert (burst_order[trunk][7:0] == pixel_index[trunk]);
          assert (pixel_index[trunk][0] == trunk[0]);
        end
      end
      for (int slice = 0; slice < 8; slice++) begin
        assert (work[slice] < 6'd40);
      end
      if (row_start) begin
        assert (buffer_state[next_buffer] == Free);
      end
      if (release_valid) begin
        assert (buffer_state[release_buffer] == Ready);
      end
      if (row_end) begin
        assert (issued >= 10'd256);
      end
    end
  end

endmodule
