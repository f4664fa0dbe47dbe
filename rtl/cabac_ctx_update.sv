// Two-rate probability update of one context after one bin.
module cabac_ctx_update (
  input  logic [27:0] state,
  input  logic        bin,
  output logic [27:0] state_next,
  output logic [5:0]  state_high_next
);

  logic [9:0]  p0;
  logic [13:0] p1;
  logic [3:0]  window;
  logic [2:0]  shift0;
  logic [3:0]  shift1;
  logic [9:0]  step0;
  logic [13:0] step1;

  assign p0 = state[9:0];
  assign p1 = state[23:10];
  assign window = state[27:24];
  assign shift0 = {1'b0, window[3:2]} + 3'd2;
  assign shift1 = {2'b0, window[1:0]} + {2'b0, window[3:2]} + 4'd5;

  // A one moves p towards the top by (~p >> a); a zero moves it down by
  // (p >> a), added here as its complement plus one. Both forms shift ~p, and
  // the bits that the shift clears are set for a zero.
  assign step0 = (~p0 >> shift0) | ({10{!bin}} & ~(10'h3ff >> shift0));
  assign step1 = (~p1 >> shift1) | ({14{!bin}} & ~(14'h3fff >> shift1));

  assign state_next[9:0] = p0 + step0 + {9'd0, !bin};
  assign state_next[23:10] = p1 + step1 + {13'd0, !bin};
  assign state_next[27:24] = window;

  // (p1 + 16 p0) >> 9 of the new state from one sum, for a second bin of the
  // same context in the same cycle. The two carry-ins come from one bin, so
  // the wrap-arounds of p0 and p1 add up to a multiple of 2^15 and drop out.
  assign state_high_next = 6'(({1'b0, p1} + {1'b0, step1} + {14'd0, !bin}
                                + {p0, 4'd0} + {step0, 4'd0} + {10'd0, !bin, 4'd0}) >> 9);

endmodule
