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

  // Scan takes the pin directly
  assign rst   = test_mode ? ~rst_n_pin : domain_stage[1];
  assign rst_n = ~rst;

endmodule
