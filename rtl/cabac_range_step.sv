// Range update of one context-coded bin from its precomputed LPS table.
module cabac_range_step (
  input  logic [8:0]  range_in,
  input  logic [63:0] lps,
  input  logic        is_mps,
  output logic [8:0]  range_out,
  output logic [2:0]  shift,
  output logic [8:0]  addend
);

  // Renormalized LPS range (below its leading one) and shift of every entry
  logic [7:0] lps_norm [8];
  logic [2:0] lps_shift [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] value;
      value = lps[8*i +: 8];
      if (value[7]) begin
        lps_norm[i] = {value[6:0], 1'b0};
        lps_shift[i] = 3'd1;
      end else if (value[6]) begin
        lps_norm[i] = {value[5:0], 2'b0};
        lps_shift[i] = 3'd2;
      end else if (value[5]) begin
        lps_norm[i] = {value[4:0], 3'b0};
        lps_shift[i] = 3'd3;
      end else if (value[4]) begin
        lps_norm[i] = {value[3:0], 4'b0};
        lps_shift[i] = 3'd4;
      end else if (value[3]) begin
        lps_norm[i] = {value[2:0], 5'b0};
        lps_shift[i] = 3'd5;
      end else begin
        lps_norm[i] = {value[1:0], 6'b0};
        lps_shift[i] = 3'd6;
      end
    end
  end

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
      range_out = {1'b1, lps_norm[interval]};
      shift = lps_shift[interval];
      addend = remainder;
    end
  end

endmodule
