// LPS ranges of one probability state for the eight intervals of the range's top bits.
module cabac_lps_table (
  input  logic [14:0] state,
  output logic        mps,
  output logic [63:0] lps
);

  logic [4:0] quarter;
  logic [8:0] unused_fraction;

  assign unused_fraction = state[8:0];

  assign mps = state[14];
  assign quarter = state[13:9] ^ {5{state[14]}};

  // Entry i is for range >> 5 = 8 + i
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] product;
      product = {4'd0, quarter} * 9'(8 + i);
      lps[8*i +: 8] = 8'((product >> 1) + 9'd4);
    end
  end

endmodule
