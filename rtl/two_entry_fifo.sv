// Two-entry FIFO with the head held in a fixed register
module two_entry_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full_next
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_from_tail;
  logic             head_from_input;
  logic             tail_from_input;

  // occupancy
  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid;
    end
  end

  assign full_next = head_valid_next & tail_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // data
  assign head_from_tail = pop & tail_valid;
  assign head_from_input = push & (!head_valid | (pop & !tail_valid));
  assign tail_from_input = push & head_valid & (!pop | tail_valid);

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_from_input) begin
      head_data <= push_data;
    end
    if (tail_from_input) begin
      tail_data <= push_data;
    end
  end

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
      assert (!(push && head_valid && tail_valid && !pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
