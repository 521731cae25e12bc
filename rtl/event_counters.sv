// Event counters on core_clk, read over the timed path from cfg_clk
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_clear,
  input  logic        row_done,
  input  logic        result_valid,
  input  logic        stall,
  output logic [31:0] row_count,
  output logic [31:0] lookup_count,
  output logic [31:0] stall_count
);

  // The stall comes from the dispatch check, and the counter's increment after it missed
  // setup by 272 ps at SS on the global routes of R31, so the counter counts a registered
  // stall, one cycle later. The clear also clears the registered stall, so a stall in the
  // cycle of a clear or in the cycle before it is not counted, as without the register.
  logic stall_q;

  // A clear wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      row_count <= '0;
      lookup_count <= '0;
      stall_count <= '0;
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
      if (row_done) begin
        row_count <= row_count + 32'd1;
      end
      if (result_valid) begin
        lookup_count <= lookup_count + 32'd1;
      end
      if (stall_q) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

endmodule
