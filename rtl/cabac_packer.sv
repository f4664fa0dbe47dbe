// Packs the coder's emitted bits into 64-bit words for the merger.
// Tokens from the low stage wait in an eight-entry queue. The current token
// places its group (a leading bit, then a run of its complement) and its
// literal bits into a 96-bit window at the fill position, up to 20 group bits a
// cycle, and a full first 64 bits leave as a word for the two-entry word
// queue, which saved context words share. After the final token the flush's
// last bit, which is always a one, and zeros up to the byte boundary close the
// substream's last word.
module cabac_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,

  // Tokens from the low stage
  input  logic        token_valid,
  input  logic        token_final,
  input  logic        group_valid,
  input  logic        group_bit,
  input  logic        group_skip,
  input  logic [15:0] group_count,
  input  logic [11:0] literal,
  input  logic [3:0]  literal_count,
  output logic        op_hold,
  output logic        busy,

  // Saved context words
  input  logic        ctx_word_valid,
  input  logic [63:0] ctx_word_data,
  input  logic        ctx_word_last,
  output logic        ctx_word_ready,

  // Words to the merger
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_ctx,
  output logic        word_last,
  output logic [3:0]  word_bytes,
  input  logic        word_ready
);

  localparam int TOKENS = 8;
  localparam int WORDS = 2;
  localparam int RUN = 20;

  // Token queue
  typedef struct packed {
    logic        final_bin;
    logic        lead;
    logic        group_bit;
    logic        group_skip;
    logic [15:0] group_count;
    logic [11:0] literal;
    logic [3:0]  literal_count;
  } token_t;

  token_t     token_store [TOKENS];
  logic [2:0] token_write;
  logic [2:0] token_read;
  logic [3:0] token_level;
  logic       token_push;
  logic       token_pop;
  token_t     token_in;
  token_t     token_head;

  assign token_push = token_valid;
  assign token_in.final_bin = token_final;
  assign token_in.lead = group_valid;
  assign token_in.group_bit = group_bit;
  assign token_in.group_skip = group_skip;
  assign token_in.group_count = group_valid ? group_count : 16'd0;
  assign token_in.literal = literal;
  assign token_in.literal_count = literal_count;
  assign token_head = token_store[token_read];

  always_ff @(posedge clk) begin
    if (token_push)
      token_store[token_write] <= token_in;
  end

  // The hold is taken from the level a cycle old, so up to six ops beyond the
  // counted tokens can still arrive: four in the coder's stages and two that
  // the binarizer issues before it sees the hold.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      token_write <= 3'd0;
      token_read <= 3'd0;
      token_level <= 4'd0;
      op_hold <= 1'b0;
    end else begin
      if (token_push)
        token_write <= token_write + 3'd1;
      if (token_pop)
        token_read <= token_read + 3'd1;
      token_level <= token_level + {3'd0, token_push} - {3'd0, token_pop};
      op_hold <= token_level > 4'(TOKENS - 6);
    end
  end

  // Current token, with the group bits still to place
  logic        current_valid;
  logic        current_final;
  logic        current_lead;
  logic        current_bit;
  logic [16:0] current_run;
  logic [11:0] current_literal;
  logic [3:0]  current_literal_count;

  // Window and fill
  logic [95:0] window;
  logic [5:0]  fill;
  logic        align;

  // Word queue room
  logic [1:0]  word_level;
  logic        room;

  assign room = word_level != 2'(WORDS);

  // Placement of the current token
  logic        step;
  logic        done;
  logic [4:0]  run_width;
  logic [6:0]  literal_start;
  logic [6:0]  end_position;
  logic [95:0] run_mask;
  logic [95:0] run_bits;
  logic [95:0] lead_bit;
  logic [11:0] literal_bits;
  logic [95:0] literal_placed;
  logic [95:0] window_next;
  logic        word_full;

  assign step = current_valid && !align && room;
  assign done = current_run <= 17'(RUN);
  assign run_width = done ? current_run[4:0] : 5'(RUN);
  assign literal_start = {1'b0, fill} + {2'b0, run_width};
  assign end_position = literal_start + (done ? {3'd0, current_literal_count} : 7'd0);

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      run_mask[i] = (7'(i) >= {1'b0, fill}) && (7'(i) < literal_start);
      lead_bit[i] = 7'(i) == {1'b0, fill};
    end
    for (int j = 0; j < 12; j++)
      literal_bits[j] = current_literal[11 - j] && (4'(j) < current_literal_count);
  end

  // The lead bit is the group's own bit, the rest of the run its complement
  always_comb begin
    if (current_bit)
      run_bits = (current_lead && run_width != 5'd0) ? lead_bit : 96'd0;
    else if (current_lead && run_width != 5'd0)
      run_bits = run_mask & ~lead_bit;
    else
      run_bits = run_mask;
  end

  assign literal_placed = done ? ({84'd0, literal_bits} << literal_start) : 96'd0;
  assign window_next = window | run_bits | literal_placed;
  assign word_full = end_position[6];

  // Closing the substream sets the alignment one at the fill position
  logic        close;
  logic [63:0] window_closed;

  assign close = align && room;
  assign window_closed = window[63:0] | lead_bit[63:0];

  // Loading the next token
  logic load;

  assign load = (!current_valid || (step && done)) && token_level != 4'd0 && !(step && done && current_final);
  assign token_pop = load;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_valid <= 1'b0;
      align <= 1'b0;
      fill <= 6'd0;
    end else begin
      if (load)
        current_valid <= 1'b1;
      else if (step && done)
        current_valid <= 1'b0;
      if (step && done && current_final)
        align <= 1'b1;
      else if (close)
        align <= 1'b0;
      if (close)
        fill <= 6'd0;
      else if (step)
        fill <= end_position[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_final <= token_head.final_bin;
      current_lead <= token_head.lead && !token_head.group_skip;
      current_bit <= token_head.group_bit;
      current_run <= {1'b0, token_head.group_count} + {16'd0, token_head.lead && !token_head.group_skip};
      current_literal <= token_head.literal;
      current_literal_count <= token_head.literal_count;
    end else if (step) begin
      current_lead <= 1'b0;
      current_run <= current_run - 17'(RUN);
    end
  end

  always_ff @(posedge clk) begin
    if (start || close)
      window <= 96'd0;
    else if (step && word_full)
      window <= {64'd0, window_next[95:64]};
    else if (step)
      window <= window_next;
  end

  // Word queue
  typedef struct packed {
    logic [63:0] data;
    logic        ctx;
    logic        last;
    logic [3:0]  bytes;
  } word_t;

  word_t      word_store [WORDS];
  logic       word_write;
  logic       word_read;
  logic       word_push;
  logic       word_pop;
  word_t      word_in;
  logic [63:0] stream_bits;

  assign ctx_word_ready = room && !busy;
  assign word_push = (step && word_full) || close || (ctx_word_valid && ctx_word_ready);
  assign word_pop = word_valid && word_ready;
  assign stream_bits = close ? window_closed : window_next[63:0];

  // The first bit of a word is bit 7 of byte 0
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++)
        word_in.data[8*b + 7 - i] = busy ? stream_bits[8*b + i] : ctx_word_data[8*b + 7 - i];
    end
    word_in.ctx = !busy;
    word_in.last = busy ? close : ctx_word_last;
    word_in.bytes = close ? 4'({1'b0, fill[5:3]} + 4'd1) : 4'd8;
  end

  always_ff @(posedge clk) begin
    if (word_push)
      word_store[word_write] <= word_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write <= 1'b0;
      word_read <= 1'b0;
      word_level <= 2'd0;
    end else begin
      if (word_push)
        word_write <= !word_write;
      if (word_pop)
        word_read <= !word_read;
      word_level <= word_level + {1'b0, word_push} - {1'b0, word_pop};
    end
  end

  assign word_valid = word_level != 2'd0;
  assign word_data = word_store[word_read].data;
  assign word_ctx = word_store[word_read].ctx;
  assign word_last = word_store[word_read].last;
  assign word_bytes = word_store[word_read].bytes;

  assign busy = token_level != 4'd0 || current_valid || align;

  // The token queue never overflows and the word queue never takes two words
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!token_push || token_level != 4'(TOKENS) || token_pop);
      assert (!(ctx_word_valid && ctx_word_ready && (step || close)));
    end
  end

endmodule
