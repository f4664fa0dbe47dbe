// One-entry beat queue with a registered ready. A group waits here while its
// neighbour words are read, and the group register behind it holds the next.
module cabac_beat_queue #(
  parameter int WIDTH = 281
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

  logic             filled;
  logic             accept;
  logic             take;
  logic             filled_next;
  logic [WIDTH-1:0] entry;

  assign accept = push && ready;
  assign take = pop && filled;
  assign filled_next = accept || (filled && !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
      ready <= 1'b0;
    end else begin
      filled <= filled_next;
      ready <= !filled_next;
    end
  end

  // the empty entry takes any beat on the bus
  always_ff @(posedge clk) begin
    if (bus_valid && !filled)
      entry <= push_data;
  end

  assign head_valid = filled;
  assign head_data = entry;

endmodule
