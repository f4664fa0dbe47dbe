// Beat queue of one engine with a registered ready. The head register holds the
// group that the neighbour words are read for, and the store behind it holds
// DEPTH - 1 beats that arrive while the engine is busy, so that a short group
// finds its next beat already waiting.
module cabac_beat_queue #(
  parameter int WIDTH = 281,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bus_valid,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER = (STORE > 1) ? $clog2(STORE) : 1;

  logic               filled;
  logic               accept;
  logic               take;
  logic               refill;
  logic               from_store;
  logic               to_store;
  logic               filled_next;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic [POINTER-1:0] read_index;
  logic [POINTER-1:0] write_index;
  logic [WIDTH-1:0]   entry;
  logic [WIDTH-1:0]   store [STORE];

  assign accept = push && ready;
  assign take = pop && filled;
  assign refill = !filled || take;
  assign from_store = refill && count != '0;
  assign to_store = accept && !(refill && count == '0);
  assign filled_next = from_store || accept || (filled && !take);

  always_comb begin
    count_next = count;
    if (to_store)
      count_next = count_next + 1'b1;
    if (from_store)
      count_next = count_next - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
      ready <= 1'b0;
      count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      filled <= filled_next;
      ready <= ({{POINTER{1'b0}}, filled_next} + count_next) < (POINTER+1)'(DEPTH);
      count <= count_next;
      if (from_store)
        read_index <= (read_index == POINTER'(STORE - 1)) ? '0 : read_index + 1'b1;
      if (to_store)
        write_index <= (write_index == POINTER'(STORE - 1)) ? '0 : write_index + 1'b1;
    end
  end

  // A free head takes the oldest stored beat, or else any beat on the bus, and a
  // free store slot takes any beat on the bus. Only the counts follow push.
  always_ff @(posedge clk) begin
    if (refill)
      entry <= (count != '0) ? store[read_index] : push_data;
  end

  always_ff @(posedge clk) begin
    if (bus_valid && count != (POINTER+1)'(STORE))
      store[write_index] <= push_data;
  end

  assign head_valid = filled;
  assign head_data = entry;

endmodule
