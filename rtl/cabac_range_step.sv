// Range update of one context-coded bin from its precomputed LPS table.
module cabac_range_step (
  input  logic [8:0]  range_in,
  input  logic [63:0] lps,
  input  logic [63:0] lps_norm,
  input  logic [23:0] lps_shift,
  input  logic        is_mps,
  output logic [8:0]  range_out,
  output logic [2:0]  shift,
  output logic [8:0]  addend
);

  // Select by range >> 5 and subtract
  logic [2:0] interval;
  logic [7:0] lps_range;
  logic [8:0] remainder;

  assign interval = range_in[7:5];
  assign lps_range = lps[8*interval +: 8];
  assign remainder = range_in - {1'b0, lps_range};

  // An MPS keeps the remainder, shifted once when it fell below 256. An LPS
  // takes the LPS range and adds the remainder to the low register.
  always_comb begin
    if (is_mps) begin
      range_out = remainder[8] ? remainder : {remainder[7:0], 1'b0};
      shift = {2'b0, !remainder[8]};
      addend = 9'd0;
    end else begin
      range_out = {1'b1, lps_norm[8*interval +: 8]};
      shift = lps_shift[3*interval +: 3];
      addend = remainder;
    end
  end

endmodule
