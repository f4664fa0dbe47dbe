// Two-entry beat queue with a registered ready.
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

  // Two entries in turn: a pop moves the read pointer only, so the late pop
  // decode never reaches the entries' select.
  logic             filled;
  logic             full;
  logic             write_ptr;
  logic             read_ptr;
  logic [WIDTH-1:0] entry [2];
  logic             accept;
  logic             take;
  logic             full_next;

  // A push is taken only with a free entry, and ready is low while both are full
  assign accept = push && ready;
  assign take = pop && filled;
  assign full_next = !take && (full || (filled && accept));

  // Occupancy, pointers and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
      full <= 1'b0;
      ready <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      filled <= full || accept || (filled && !take);
      full <= full_next;
      ready <= !full_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ take;
    end
  end

  // The free entry takes any beat on the bus, and only the push decides
  // whether the write pointer moves past it.
  always_ff @(posedge clk) begin
    if (bus_valid && !full)
      entry[write_ptr] <= push_data;
  end

  assign head_valid = filled;
  assign head_data = entry[read_ptr];

endmodule
