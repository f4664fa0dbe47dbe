// Probability state after two bins of one context, in one sum per estimate.
// With f(x) = x - (x >> s), a zero bin applies f and a one bin applies f to
// the complement. Two steps in a row reduce to f(f(x)) = x - 2 (x >> s) +
// (x >> 2s) + c, where c is 1 when bits [2s-1:s] of x exceed bits [s-1:0], and
// a pair of unequal bins adds (2^n - 1) >> s inside the complement.
module cabac_ctx_update_pair (
  input  logic [27:0] state,
  input  logic        bin0,
  input  logic        bin1,
  output logic [27:0] state_next
);

  logic [9:0]  p0;
  logic [13:0] p1;
  logic [3:0]  window;
  logic [2:0]  shift0;
  logic [3:0]  shift1;

  assign p0 = state[9:0];
  assign p1 = state[23:10];
  assign window = state[27:24];
  assign shift0 = {1'b0, window[3:2]} + 3'd2;
  assign shift1 = {2'b0, window[1:0]} + {2'b0, window[3:2]} + 4'd5;

  // Fast estimate, 10 bits
  logic [9:0]  x0;
  logic [9:0]  once0;
  logic [9:0]  twice0;
  logic [9:0]  low_mask0;
  logic        carry0;
  logic [9:0]  bias0;
  logic [9:0]  sum0;

  assign x0 = bin0 ? ~p0 : p0;
  assign once0 = x0 >> shift0;
  assign twice0 = x0 >> {shift0, 1'b0};
  assign low_mask0 = ~(10'h3ff << shift0);
  assign carry0 = (once0 & low_mask0) > (x0 & low_mask0);
  assign bias0 = (bin0 != bin1) ? 10'h3ff >> shift0 : 10'd0;
  assign sum0 = x0 - {once0[8:0], 1'b0} + twice0 + bias0 + {9'd0, carry0};

  // Slow estimate, 14 bits
  logic [13:0] x1;
  logic [13:0] once1;
  logic [13:0] twice1;
  logic [13:0] low_mask1;
  logic        carry1;
  logic [13:0] bias1;
  logic [13:0] sum1;

  assign x1 = bin0 ? ~p1 : p1;
  assign once1 = x1 >> shift1;
  assign twice1 = x1 >> {shift1, 1'b0};
  assign low_mask1 = ~(14'h3fff << shift1);
  assign carry1 = (once1 & low_mask1) > (x1 & low_mask1);
  assign bias1 = (bin0 != bin1) ? 14'h3fff >> shift1 : 14'd0;
  assign sum1 = x1 - {once1[12:0], 1'b0} + twice1 + bias1 + {13'd0, carry1};

  assign state_next[9:0] = bin0 ? ~sum0 : sum0;
  assign state_next[23:10] = bin0 ? ~sum1 : sum1;
  assign state_next[27:24] = window;

endmodule
