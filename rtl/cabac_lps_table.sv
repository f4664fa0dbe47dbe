// LPS ranges of one probability state (p >> 9) for the eight intervals of the range's top bits.
// The entries are a constant table of the six state bits, so they come out of
// a few levels of logic rather than eight multipliers. Each entry also gives
// the LPS range renormalized below its leading one and the shift that takes.
module cabac_lps_table (
  input  logic [5:0]  state_high,
  output logic        mps,
  output logic [63:0] lps,
  output logic [63:0] lps_norm,
  output logic [23:0] lps_shift
);

  typedef logic [151:0] entry_t;
  typedef entry_t table_t [64];

  // Entry i is for range >> 5 = 8 + i
  function automatic entry_t build_entry(input int high);
    entry_t entry;
    int quarter;
    int value;
    int shift;
    quarter = (high >> 5) != 0 ? (~high) & 31 : high & 31;
    for (int i = 0; i < 8; i++) begin
      value = (((8 + i) * quarter) >> 1) + 4;
      shift = 0;
      while ((value << shift) < 256)
        shift++;
      entry[8*i +: 8] = 8'(value);
      entry[64 + 8*i +: 8] = 8'(value << shift);
      entry[128 + 3*i +: 3] = 3'(shift);
    end
    return entry;
  endfunction

  function automatic table_t build_table();
    table_t result;
    for (int high = 0; high < 64; high++)
      result[high] = build_entry(high);
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  assign mps = state_high[5];
  assign lps = TABLE[state_high][63:0];
  assign lps_norm = TABLE[state_high][127:64];
  assign lps_shift = TABLE[state_high][151:128];

endmodule
