// Two-entry beat queue with the head in a fixed register and a registered ready.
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

  logic             valid0;
  logic             valid1;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             accept;
  logic             take;
  logic             valid1_next;

  // A push is taken only with a free entry, and ready is low while both are full
  assign accept = push && ready;
  assign take = pop && valid0;
  assign valid1_next = !take && (valid1 || (valid0 && accept));

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid0 <= valid1 || accept || (valid0 && !take);
      valid1 <= valid1_next;
      ready <= !valid1_next;
    end
  end

  // A free entry takes any beat on the bus, so that the late push decode stays
  // out of the entries' select. Only the count says whether it was ours.
  always_ff @(posedge clk) begin
    if (take && valid1)
      entry0 <= entry1;
    else if (bus_valid && (take || !valid0))
      entry0 <= push_data;
    if (bus_valid && ((valid0 && !valid1 && !take) || (valid1 && take)))
      entry1 <= push_data;
  end

  assign head_valid = valid0;
  assign head_data = entry0;

endmodule
