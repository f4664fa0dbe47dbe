// Reset synchronizer with synchronous assertion and a test-mode bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_n
);

  // Asynchronously cleared stages
  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two ordinary flops retime the assertion too, so every flop of the
  // domain sees the reset change on one edge and the reset tree is timed.
  logic [1:0] domain_stage;

  always_ff @(posedge clk) begin
    domain_stage <= {domain_stage[0], ~sync_stage[1]};
  end

  // Scan takes the pin directly. The bypass mux is one kit cell because synthesis otherwise added a
  // redundant term from the raw pin beside the synchronized one. With test_mode at 0 the pin's AND term
  // is off, so the pin reaches the domain only through the synchronizer.
  logic pin_asserted;
  logic function_mode;

  assign pin_asserted  = ~rst_n_pin;
  assign function_mode = ~test_mode;

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (function_mode),
    .B2 (domain_stage[1]),
    .Y  (rst)
  );

  assign rst_n = ~rst;

endmodule
