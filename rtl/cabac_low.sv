// Low register and outstanding bits of the arithmetic coder, one op per cycle.
// The low register is kept in carry-propagation form: every cycle adds the
// op's offsets, shifts out a chunk of up to 12 bits and may carry into the bits
// already shifted out. Those bits are held as one pending zero followed by a
// count of ones, which a carry turns into a one followed by zeros, so a cycle
// emits at most one such group plus the chunk's bits above its last zero.
module cabac_low (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,

  // Registered op from the range stage
  input  logic        valid,
  input  logic        bypass,
  input  logic        final_bin,
  input  logic [8:0]  addend0,
  input  logic [8:0]  addend1,
  input  logic [3:0]  shift0,
  input  logic [2:0]  shift1,
  input  logic [12:0] product_high,
  input  logic [12:0] product_low,
  input  logic [3:0]  count,

  // Emitted bits: the group, then the literal bits
  output logic        token_valid,
  output logic        token_final,
  output logic        group_valid,
  output logic        group_bit,
  output logic        group_skip,
  output logic [15:0] group_count,
  output logic [11:0] literal,
  output logic [3:0]  literal_count
);

  logic [9:0]  low;
  logic        pending;
  logic [15:0] ones;
  logic        skip;
  logic        fresh;

  // Context-coded and terminating ops: the second offset is added after the
  // first shift, so its bits below the chunk boundary go straight into the
  // low part of the shifted word.
  logic [20:0] late;
  logic [10:0] sum;
  logic [21:0] word_context;

  assign late = {addend1, 12'd0} >> shift0;
  assign sum = {1'b0, low} + {2'b0, addend0} + {2'b0, late[20:12]};
  assign word_context = {sum[9:0], late[11:0]};

  // Bypass ops: the range times the left-aligned bins, in two halves
  logic [18:0] total_bypass;

  assign total_bypass = {1'b0, low, 8'd0} + {2'b0, product_high, 4'd0} + {6'd0, product_low};

  // Shifted word: chunk at the top, then the new low register
  logic        carry;
  logic [21:0] word;
  logic [3:0]  width;

  assign carry = bypass ? total_bypass[18] : sum[10];
  assign word = bypass ? {total_bypass[17:0], 4'd0} : word_context;
  assign width = bypass ? count : shift0 + {1'b0, shift1};

  // Last zero of the chunk
  logic [11:0] chunk_zeros;
  logic        has_zero;
  logic [3:0]  last_zero;

  assign chunk_zeros = ~word[21:10] & ~(12'hfff >> width);
  assign has_zero = chunk_zeros != 12'd0;

  always_comb begin
    last_zero = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (chunk_zeros[i])
        last_zero = 4'(i);
    end
  end

  // The first bit of a substream is never written. It is always the top bit of
  // the first chunk and a zero, so that chunk is read one bit lower.
  logic        first_chunk;
  logic        still_pending;
  logic [3:0]  literal_width;

  assign first_chunk = fresh && width != 4'd0;
  assign still_pending = pending && !carry;

  always_comb begin
    if (final_bin)
      literal_width = width;
    else if (has_zero)
      literal_width = 4'd11 - last_zero;
    else if (!still_pending)
      literal_width = width;
    else
      literal_width = 4'd0;
  end

  assign literal = first_chunk ? word[20:9] : word[21:10];
  assign literal_count = (first_chunk && literal_width != 4'd0) ? literal_width - 4'd1 : literal_width;

  // A carry or a zero in the chunk settles the pending group
  assign group_valid = valid && pending && (carry || has_zero || final_bin);
  assign group_bit = carry;
  assign group_skip = skip;
  assign group_count = ones;
  assign token_final = final_bin;
  assign token_valid = valid && (group_valid || literal_count != 4'd0 || final_bin);

  // Pending group after this op
  logic [16:0] ones_grown;

  assign ones_grown = {1'b0, ones} + {13'd0, width};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= 1'b0;
      ones <= 16'd0;
      skip <= 1'b0;
      fresh <= 1'b1;
    end else if (valid) begin
      if (final_bin) begin
        pending <= 1'b0;
        ones <= 16'd0;
        skip <= 1'b0;
      end else if (has_zero) begin
        pending <= 1'b1;
        ones <= 16'(last_zero) + 16'(width) - 16'd12;
        skip <= first_chunk && last_zero == 4'd11;
      end else if (still_pending) begin
        ones <= ones_grown[15:0];
      end else begin
        pending <= 1'b0;
        ones <= 16'd0;
        skip <= 1'b0;
      end
      if (width != 4'd0)
        fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      low <= 10'd0;
    else if (valid)
      low <= 10'(word >> (4'd12 - width));
  end

  // A carry always finds a pending zero, the first chunk starts with a zero,
  // and the run of ones fits its counter.
  always_ff @(posedge clk) begin
    if (!rst && valid) begin
      assert (!carry || pending);
      assert (!first_chunk || !word[21]);
      assert (has_zero || !still_pending || !ones_grown[16]);
    end
  end

endmodule
