// Context banks, probability states, range and low register of one engine.
// An op is read from both banks in cycle 7. The state stage (cycle 8) picks
// each bin's context, from the bank, the word held for its bank or the
// forwarding of the two ops ahead, updates both bins' states and registers the
// first bin's LPS ranges for all eight intervals, so the range stage (cycle 9)
// is only two select, subtract and renormalize steps.
// The low stage (cycle 10) emits bits to the packer. Each bank holds the last
// word that its bins used in a register, and a word goes back to the bank in
// cycle 9 only when another word takes its place.
module cabac_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Op from the binarizer
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [7:0]  op_ctx0,
  input  logic        op_bin0,
  input  logic        op_pair,
  input  logic [7:0]  op_ctx1,
  input  logic        op_bin1,
  input  logic [3:0]  op_count,
  input  logic [7:0]  op_bits,
  output logic        op_hold,

  // Substream start and context access
  input  logic        start,
  input  logic        ext_we,
  input  logic [5:0]  ext_addr,
  input  logic [63:0] ext_data0,
  input  logic [63:0] ext_data1,
  input  logic        flush,
  input  logic        save_re,
  output logic [63:0] save_data0,
  output logic [63:0] save_data1,
  input  logic        ctx_word_valid,
  input  logic [63:0] ctx_word_data,
  input  logic        ctx_word_last,
  output logic        ctx_word_ready,

  // Status
  output logic        busy,
  output logic [3:0]  bins_coded,

  // Words to the merger
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_ctx,
  output logic        word_last,
  output logic [3:0]  word_bytes,
  input  logic        word_ready,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail0,
  output logic        bist_fail1
);

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;

  // Registers of the state stage, loaded in cycle 7
  logic        state_valid;
  logic [1:0]  state_kind;
  logic        state_bank0;
  logic        state_slot0;
  logic        state_bank1;
  logic        state_slot1;
  logic        state_bin0;
  logic        state_bin1;
  logic        state_pair;
  logic        state_same;
  logic        state_same_word;
  logic [5:0]  state_word0;
  logic [5:0]  state_word1;
  logic        state_held0;
  logic        state_held1;
  logic        state_near0;
  logic        state_near1;
  logic        state_far0;
  logic        state_far1;
  logic [7:0]  state_bits;
  logic [3:0]  state_count;

  // Held word of each bank, loaded in cycle 8
  logic        held_valid0;
  logic        held_valid1;
  logic [5:0]  held_addr0;
  logic [5:0]  held_addr1;
  logic [55:0] held_word0;
  logic [55:0] held_word1;

  // Write-back register, loaded in cycle 8, and its copy a cycle later
  logic        update_write0;
  logic        update_write1;
  logic [5:0]  update_addr0;
  logic [5:0]  update_addr1;
  logic [55:0] update_word0;
  logic [55:0] update_word1;
  logic [55:0] written_word0;
  logic [55:0] written_word1;

  // Words that the op in the state stage touches, holds and puts back
  logic        touch00;
  logic        touch01;
  logic        touch10;
  logic        touch11;
  logic        next_valid0;
  logic        next_valid1;
  logic [5:0]  next_addr0;
  logic [5:0]  next_addr1;
  logic        back0;
  logic        back1;
  logic        back_merged0;
  logic        back_merged1;
  logic [5:0]  back_addr0;
  logic [5:0]  back_addr1;

  always_comb begin
    logic ctx_op;
    ctx_op = state_valid && state_kind == KIND_CONTEXT;
    touch00 = ctx_op && !state_bank0;
    touch10 = ctx_op && state_bank0;
    touch01 = ctx_op && state_pair && !state_bank1;
    touch11 = ctx_op && state_pair && state_bank1;

    // the later bin of a bank is held
    next_valid0 = held_valid0 || touch00 || touch01;
    next_valid1 = held_valid1 || touch10 || touch11;
    next_addr0 = touch01 ? state_word1 : touch00 ? state_word0 : held_addr0;
    next_addr1 = touch11 ? state_word1 : touch10 ? state_word0 : held_addr1;

    // Two words of one bank: the first bin's goes back. One word read from
    // the bank: the held word goes back.
    back_merged0 = touch00 && touch01 && !state_same_word;
    back_merged1 = touch10 && touch11 && !state_same_word;
    back0 = back_merged0 || (held_valid0 && ((touch00 && !state_held0) || (touch01 && !touch00 && !state_held1)));
    back1 = back_merged1 || (held_valid1 && ((touch10 && !state_held0) || (touch11 && !touch10 && !state_held1)));
    back_addr0 = back_merged0 ? state_word0 : held_addr0;
    back_addr1 = back_merged1 ? state_word0 : held_addr1;
  end

  // Cycle 7: each bin's word from the bank or the held register, at most one
  // bank read a bank
  logic        op_context;
  logic        second;
  logic        held_op0;
  logic        held_op1;
  logic        read0;
  logic        read1;
  logic [5:0]  addr0;
  logic [5:0]  addr1;
  logic [7:0]  bits_aligned;

  assign op_context = op_valid && op_kind == KIND_CONTEXT;
  assign second = op_context && op_pair;
  assign held_op0 = op_ctx0[0] ? (next_valid1 && next_addr1 == op_ctx0[7:2]) : (next_valid0 && next_addr0 == op_ctx0[7:2]);
  assign held_op1 = op_ctx1[0] ? (next_valid1 && next_addr1 == op_ctx1[7:2]) : (next_valid0 && next_addr0 == op_ctx1[7:2]);
  assign read0 = (op_context && !op_ctx0[0] && !held_op0) || (second && !op_ctx1[0] && !held_op1);
  assign read1 = (op_context && op_ctx0[0] && !held_op0) || (second && op_ctx1[0] && !held_op1);
  assign addr0 = (!op_ctx0[0] && !held_op0) ? op_ctx0[7:2] : op_ctx1[7:2];
  assign addr1 = (op_ctx0[0] && !held_op0) ? op_ctx0[7:2] : op_ctx1[7:2];
  assign bits_aligned = op_bits << (4'd8 - op_count);

  always_ff @(posedge clk) begin
    if (rst)
      state_valid <= 1'b0;
    else
      state_valid <= op_valid;
  end

  // A word that one of the two ops ahead puts back is taken from its
  // register, because the bank returns the old word until that write is done.
  always_ff @(posedge clk) begin
    state_kind <= op_kind;
    state_bank0 <= op_ctx0[0];
    state_slot0 <= op_ctx0[1];
    state_bank1 <= op_ctx1[0];
    state_slot1 <= op_ctx1[1];
    state_bin0 <= op_bin0;
    state_bin1 <= op_bin1;
    state_pair <= op_pair;
    state_same <= op_pair && op_ctx0 == op_ctx1;
    state_same_word <= op_pair && op_ctx0[0] == op_ctx1[0] && op_ctx0[7:2] == op_ctx1[7:2];
    state_word0 <= op_ctx0[7:2];
    state_word1 <= op_ctx1[7:2];
    state_held0 <= held_op0;
    state_held1 <= held_op1;
    state_near0 <= back0 && back_addr0 == addr0;
    state_near1 <= back1 && back_addr1 == addr1;
    state_far0 <= update_write0 && update_addr0 == addr0;
    state_far1 <= update_write1 && update_addr1 == addr1;
    state_bits <= bits_aligned;
    state_count <= op_count;
  end

  // Context banks
  logic [63:0] bank_data0;
  logic [63:0] bank_data1;

  sram_regfile bank0 (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .rd_en(read0 || save_re),
    .rd_addr(save_re ? ext_addr : addr0),
    .rd_data(bank_data0),
    .wr_en(ext_we || update_write0),
    .wr_addr(ext_we ? ext_addr : update_addr0),
    .wr_data(ext_we ? ext_data0 : {8'd0, update_word0}),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail0)
  );

  sram_regfile bank1 (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .rd_en(read1 || save_re),
    .rd_addr(save_re ? ext_addr : addr1),
    .rd_data(bank_data1),
    .wr_en(ext_we || update_write1),
    .wr_addr(ext_we ? ext_addr : update_addr1),
    .wr_data(ext_we ? ext_data1 : {8'd0, update_word1}),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail1)
  );

  // Bits 63:56 of a word are never read, so a loaded word may carry anything there
  logic [15:0] unused_top;

  assign unused_top = {bank_data0[63:56], bank_data1[63:56]};
  assign save_data0 = {8'd0, bank_data0[55:0]};
  assign save_data1 = {8'd0, bank_data1[55:0]};

  // Cycle 8: each bin's word, then its context. The words that do not come
  // from a bank output are selected from registers while the banks read.
  logic [55:0] forward0;
  logic [55:0] forward1;
  logic [55:0] other_bin0;
  logic [55:0] other_bin1;
  logic [55:0] word_bin0;
  logic [55:0] word_bin1;
  logic [27:0] context0;
  logic [27:0] context1;

  assign forward0 = state_near0 ? update_word0 : written_word0;
  assign forward1 = state_near1 ? update_word1 : written_word1;

  always_comb begin
    if (state_held0)
      other_bin0 = state_bank0 ? held_word1 : held_word0;
    else
      other_bin0 = state_bank0 ? forward1 : forward0;
    if (state_held1)
      other_bin1 = state_bank1 ? held_word1 : held_word0;
    else
      other_bin1 = state_bank1 ? forward1 : forward0;
  end

  always_comb begin
    logic bank00;
    logic bank10;
    logic bank01;
    logic bank11;
    bank00 = !state_held0 && !state_bank0 && !state_near0 && !state_far0;
    bank10 = !state_held0 && state_bank0 && !state_near1 && !state_far1;
    bank01 = !state_held1 && !state_bank1 && !state_near0 && !state_far0;
    bank11 = !state_held1 && state_bank1 && !state_near1 && !state_far1;
    word_bin0 = bank00 ? bank_data0[55:0] : bank10 ? bank_data1[55:0] : other_bin0;
    word_bin1 = bank01 ? bank_data0[55:0] : bank11 ? bank_data1[55:0] : other_bin1;
  end

  assign context0 = state_slot0 ? word_bin0[55:28] : word_bin0[27:0];
  assign context1 = state_slot1 ? word_bin1[55:28] : word_bin1[27:0];

  // State updates. A second bin of the same context sees the first update:
  // its new state comes from the two-bin form, and its LPS table from the
  // top bits of the first update, which the range stage expands.
  logic [27:0] next0;
  logic [27:0] next1;
  logic [27:0] next_single1;
  logic [27:0] next_pair;
  logic [5:0]  unused_high;
  logic [5:0]  chained_high;
  logic [5:0]  high0;
  logic [5:0]  high1;

  cabac_ctx_update update0 (
    .state(context0),
    .bin(state_bin0),
    .state_next(next0),
    .state_high_next(chained_high)
  );

  cabac_ctx_update update1 (
    .state(context1),
    .bin(state_bin1),
    .state_next(next_single1),
    .state_high_next(unused_high)
  );

  cabac_ctx_update_pair update_pair (
    .state(context0),
    .bin0(state_bin0),
    .bin1(state_bin1),
    .state_next(next_pair)
  );

  assign next1 = state_same ? next_pair : next_single1;
  assign high0 = 6'(({1'b0, context0[23:10]} + {context0[9:0], 4'd0}) >> 9);
  assign high1 = state_same ? chained_high : 6'(({1'b0, context1[23:10]} + {context1[9:0], 4'd0}) >> 9);

  // LPS ranges of the first bin for the range stage, also renormalized
  logic        mps0;
  logic [63:0] lps0;
  logic [63:0] norm0;
  logic [23:0] renorm0;

  cabac_lps_table table0 (
    .state_high(high0),
    .mps(mps0),
    .lps(lps0),
    .lps_norm(norm0),
    .lps_shift(renorm0)
  );

  // Updated word of each bin. Two bins of one word update the first bin's
  // word, the second bin last so that it wins on one context.
  logic [55:0] merged_bin0;
  logic [55:0] merged_bin1;

  always_comb begin
    merged_bin0 = word_bin0;
    merged_bin1 = word_bin1;
    if (state_slot0)
      merged_bin0[55:28] = next0;
    else
      merged_bin0[27:0] = next0;
    if (state_same_word && state_slot1)
      merged_bin0[55:28] = next1;
    if (state_same_word && !state_slot1)
      merged_bin0[27:0] = next1;
    if (state_slot1)
      merged_bin1[55:28] = next1;
    else
      merged_bin1[27:0] = next1;
  end

  // Registers of the range stage, loaded in cycle 8
  logic        range_valid;
  logic [1:0]  range_kind;
  logic        range_pair;
  logic [63:0] range_lps0;
  logic [63:0] range_norm0;
  logic [23:0] range_renorm0;
  logic        range_mps0;
  logic        range_bin1;
  logic [5:0]  range_high1;
  logic [7:0]  range_bits;
  logic [3:0]  range_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_valid <= 1'b0;
      update_write0 <= 1'b0;
      update_write1 <= 1'b0;
    end else begin
      range_valid <= state_valid;
      update_write0 <= back0 || ((flush || start) && held_valid0);
      update_write1 <= back1 || ((flush || start) && held_valid1);
    end
  end

  // Held words: a flush writes them back and keeps them, a start writes them
  // back and empties them
  always_ff @(posedge clk) begin
    if (rst || start) begin
      held_valid0 <= 1'b0;
      held_valid1 <= 1'b0;
    end else begin
      held_valid0 <= next_valid0;
      held_valid1 <= next_valid1;
    end
  end

  always_ff @(posedge clk) begin
    held_addr0 <= next_addr0;
    held_addr1 <= next_addr1;
    if (touch01 && !state_same_word)
      held_word0 <= merged_bin1;
    else if (touch00)
      held_word0 <= merged_bin0;
    if (touch11 && !state_same_word)
      held_word1 <= merged_bin1;
    else if (touch10)
      held_word1 <= merged_bin0;
  end

  always_ff @(posedge clk) begin
    range_kind <= state_kind;
    range_pair <= state_pair;
    range_lps0 <= lps0;
    range_norm0 <= norm0;
    range_renorm0 <= renorm0;
    range_mps0 <= state_bin0 == mps0;
    range_bin1 <= state_bin1;
    range_high1 <= high1;
    range_bits <= state_bits;
    range_count <= state_count;
    update_addr0 <= back_addr0;
    update_addr1 <= back_addr1;
    update_word0 <= back_merged0 ? merged_bin0 : held_word0;
    update_word1 <= back_merged1 ? merged_bin0 : held_word1;
    written_word0 <= update_word0;
    written_word1 <= update_word1;
  end

  // Cycle 9: the second bin's table is ready before the first bin's step ends
  logic        mps1;
  logic [63:0] lps1;
  logic [63:0] norm1;
  logic [23:0] renorm1;

  cabac_lps_table table1 (
    .state_high(range_high1),
    .mps(mps1),
    .lps(lps1),
    .lps_norm(norm1),
    .lps_shift(renorm1)
  );

  // Range of both bins in series
  logic [8:0]  range;
  logic [8:0]  range0;
  logic [8:0]  range1;
  logic [2:0]  shift0;
  logic [2:0]  shift1;
  logic [8:0]  addend0;
  logic [8:0]  addend1;

  cabac_range_step step0 (
    .range_in(range),
    .lps(range_lps0),
    .lps_norm(range_norm0),
    .lps_shift(range_renorm0),
    .is_mps(range_mps0),
    .range_out(range0),
    .shift(shift0),
    .addend(addend0)
  );

  cabac_range_step step1 (
    .range_in(range0),
    .lps(lps1),
    .lps_norm(norm1),
    .lps_shift(renorm1),
    .is_mps(range_bin1 == mps1),
    .range_out(range1),
    .shift(shift1),
    .addend(addend1)
  );

  logic range_context;

  assign range_context = range_valid && range_kind == KIND_CONTEXT;

  always_ff @(posedge clk) begin
    if (start)
      range <= 9'd510;
    else if (range_context)
      range <= range_pair ? range1 : range0;
  end

  // Registers of the low stage, loaded in cycle 9
  logic        low_valid;
  logic        low_bypass;
  logic        low_final;
  logic [8:0]  low_addend0;
  logic [8:0]  low_addend1;
  logic [3:0]  low_shift0;
  logic [2:0]  low_shift1;
  logic [12:0] low_product_high;
  logic [12:0] low_product_low;
  logic [3:0]  low_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      bins_coded <= 4'd0;
    end else begin
      low_valid <= range_valid;
      if (!range_valid)
        bins_coded <= 4'd0;
      else if (range_kind == KIND_CONTEXT)
        bins_coded <= range_pair ? 4'd2 : 4'd1;
      else if (range_kind == KIND_BYPASS)
        bins_coded <= range_count;
      else
        bins_coded <= 4'd1;
    end
  end

  // The bypass product is left as two halves for the low stage to add. The
  // terminating bin adds range - 2 and its flush shifts out nine bits. The
  // flush's tenth and last bit is always 1, so the packer writes it as the
  // alignment one when it closes the substream.
  always_ff @(posedge clk) begin
    low_bypass <= range_kind == KIND_BYPASS;
    low_final <= range_kind == KIND_TERMINATE;
    low_product_high <= range * range_bits[7:4];
    low_product_low <= range * range_bits[3:0];
    low_count <= range_count;
    if (range_kind == KIND_TERMINATE) begin
      low_addend0 <= range - 9'd2;
      low_addend1 <= 9'd0;
      low_shift0 <= 4'd9;
      low_shift1 <= 3'd0;
    end else begin
      low_addend0 <= addend0;
      low_addend1 <= range_pair ? addend1 : 9'd0;
      low_shift0 <= {1'b0, shift0};
      low_shift1 <= range_pair ? shift1 : 3'd0;
    end
  end

  // Cycle 10: low register and bit emission
  logic        token_valid;
  logic        token_final;
  logic        group_valid;
  logic        group_bit;
  logic        group_skip;
  logic [15:0] group_count;
  logic [11:0] literal;
  logic [3:0]  literal_count;
  logic        packer_busy;

  cabac_low low_stage (
    .clk(clk),
    .rst(rst),
    .start(start),
    .valid(low_valid),
    .bypass(low_bypass),
    .final_bin(low_final),
    .addend0(low_addend0),
    .addend1(low_addend1),
    .shift0(low_shift0),
    .shift1(low_shift1),
    .product_high(low_product_high),
    .product_low(low_product_low),
    .count(low_count),
    .token_valid(token_valid),
    .token_final(token_final),
    .group_valid(group_valid),
    .group_bit(group_bit),
    .group_skip(group_skip),
    .group_count(group_count),
    .literal(literal),
    .literal_count(literal_count)
  );

  cabac_packer packer (
    .clk(clk),
    .rst(rst),
    .start(start),
    .token_valid(token_valid),
    .token_final(token_final),
    .group_valid(group_valid),
    .group_bit(group_bit),
    .group_skip(group_skip),
    .group_count(group_count),
    .literal(literal),
    .literal_count(literal_count),
    .op_hold(op_hold),
    .busy(packer_busy),
    .ctx_word_valid(ctx_word_valid),
    .ctx_word_data(ctx_word_data),
    .ctx_word_last(ctx_word_last),
    .ctx_word_ready(ctx_word_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ctx(word_ctx),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .word_ready(word_ready)
  );

  assign busy = op_valid || state_valid || range_valid || low_valid || packer_busy || update_write0 || update_write1;

  // Context access never meets an op in the banks, and a start finds the coder empty
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(save_re && (read0 || read1)));
      assert (!(ext_we && (update_write0 || update_write1)));
      assert (!((flush || start) && (op_valid || state_valid)));
      assert (!(second && op_ctx0[0] == op_ctx1[0] && op_ctx0[7:2] != op_ctx1[7:2] && !held_op0 && !held_op1));
      assert (!(start && (state_valid || range_valid || low_valid || packer_busy)));
    end
  end

endmodule
