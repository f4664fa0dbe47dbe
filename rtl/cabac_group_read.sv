// Front of the binarizer: neighbour words and the group register.
// A group stays at the queue head while the right group's column word is read
// (cycle 2), the below group's row word is read and its own column word written
// (cycle 3) and its own row word written (cycle 4). It then moves into the
// prepared register together with everything that depends only on its own
// levels, and from there into the group register once that is free, so the
// reads of the next group overlap the walk of a short one. The below word is
// taken straight from the memory output as the group moves on.
// A group without any coded level after its coded_sub_block_flag takes one read
// and one write and is ready after cycle 3.
module cabac_group_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [255:0] grp_data,
  input  logic [13:0]  grp_info,
  input  logic         dq_enable,
  input  logic         block_reset,
  input  logic         release_group,
  output logic         mem_rd_en,
  output logic [5:0]   mem_rd_addr,
  input  logic [53:0]  mem_rd_data,
  output logic         mem_wr_en,
  output logic [5:0]   mem_wr_addr,
  output logic [63:0]  mem_wr_data,
  output logic         front_busy,
  output logic         prepared_valid,
  output logic         load,
  output logic         load_first,
  output logic [3:0]   load_last,
  output logic         g_valid,
  output logic         g_tag,
  output logic [2:0]   g_gx,
  output logic [2:0]   g_gy,
  output logic [1:0]   g_size,
  output logic         g_chroma,
  output logic         g_first,
  output logic         g_skip,
  output logic [2:0]   g_list_count,
  output logic [6:0]   g_list_near,
  output logic         g_dc,
  output logic [3:0]   g_last,
  output logic         g_csbf_near,
  output logic [239:0] g_abs,
  output logic [15:0]  g_signs,
  output logic [4:0]   g_nsign,
  output logic [31:0]  g_state,
  output logic [15:0]  g_pass1,
  output logic [15:0]  g_nz,
  output logic [47:0]  g_own_value,
  output logic [23:0]  g_right_value,
  output logic [26:0]  g_below_value,
  output logic [47:0]  g_right,
  output logic [53:0]  g_below
);

  // scan index to raster index within a group
  function automatic logic [3:0] scan_raster(input int n);
    case (n)
      0: return 4'd0;
      1: return 4'd4;
      2: return 4'd1;
      3: return 4'd8;
      4: return 4'd5;
      5: return 4'd2;
      6: return 4'd12;
      7: return 4'd9;
      8: return 4'd6;
      9: return 4'd3;
      10: return 4'd13;
      11: return 4'd10;
      12: return 4'd7;
      13: return 4'd14;
      14: return 4'd11;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] raster_scan(input int k);
    case (k)
      0: return 4'd0;
      1: return 4'd2;
      2: return 4'd5;
      3: return 4'd9;
      4: return 4'd1;
      5: return 4'd4;
      6: return 4'd8;
      7: return 4'd12;
      8: return 4'd3;
      9: return 4'd7;
      10: return 4'd11;
      11: return 4'd14;
      12: return 4'd6;
      13: return 4'd10;
      14: return 4'd13;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [5:0] clip_magnitude(input logic [14:0] a);
    if (a > 15'd49)
      return {5'b11001, a[0]};
    return a[5:0];
  endfunction

  // saturating add for the budget prefix, exact below 31
  function automatic logic [4:0] add_saturate(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum[5])
      return 5'd31;
    return sum[4:0];
  endfunction

  // head group fields
  logic         head_first;
  logic [2:0]   head_gx;
  logic [2:0]   head_gy;
  logic [3:0]   head_last;
  logic         head_dc;
  logic         head_skip;
  logic [14:0]  head_mag [16];
  logic [15:0]  head_nz;
  logic [15:0]  head_gt1;
  logic [15:0]  head_neg;

  assign head_first = grp_info[0];
  assign head_last = grp_info[4:1];
  assign head_gx = grp_info[7:5];
  assign head_gy = grp_info[10:8];
  assign head_dc = ({head_gx, head_gy} == 6'd0);
  assign head_skip = !head_first && !head_dc && (grp_data == 256'd0);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [15:0] level;
      logic [14:0] negated;
      level = grp_data[16*k +: 16];
      negated = 15'd0 - level[14:0];
      head_neg[k] = level[15];
      head_mag[k] = level[15] ? negated : level[14:0];
      head_nz[k] = (level != 16'd0);
      head_gt1[k] = (level[15:1] != 15'd0) && (level != 16'hFFFF);
    end
  end

  // Reads and writes of the head group: right word, below word and own column
  // word, own row word, then ready to move
  typedef enum logic [1:0] {
    READ_RIGHT,
    READ_BELOW,
    WRITE_ROW,
    READY
  } read_step_t;

  read_step_t   step;
  logic [63:0]  coded;
  logic [1:0]   carry_state;
  logic         right_valid;
  logic         below_valid;
  logic         corner_valid;
  logic         csbf_near;
  logic [47:0]  right_word;
  logic         move;

  logic         right_flag;
  logic         below_flag;
  logic         corner_flag;
  logic [5:0]   corner;
  logic         head_any;

  assign head_any = (head_nz != 16'd0);
  assign right_flag = (head_gx != 3'd7) && coded[{head_gy, head_gx + 3'd1}];
  assign below_flag = (head_gy != 3'd7) && coded[{head_gy + 3'd1, head_gx}];
  assign corner_flag = (head_gx != 3'd7) && (head_gy != 3'd7) && coded[{head_gy + 3'd1, head_gx + 3'd1}];
  assign corner = (!head_first && right_flag) ? mem_rd_data[5:0] : 6'd0;

  // The group register is free once the walker issues the last op of the group in
  // it. A group can move on as its below word is read.
  logic         prepared;
  logic         p_move;

  assign prepared = (step == READY) || (step == WRITE_ROW) || (step == READ_BELOW);
  assign p_move = prepared_valid && (!g_valid || release_group);

  // Groups that code no level. Such a group leaves the head as soon as it is
  // seen, and only the near flag of its coded_sub_block_flag is kept, in order,
  // for the next group to carry, so the walker can code two of these flags an
  // op. The list goes on alone when it is full, or when the head holds no group
  // or a block's first group, so every flag is coded ahead of what follows it.
  // A list begun while the engine is idle goes on two cycles after its first
  // flag at the latest, with the head group if that group can move then and
  // alone otherwise. Each cycle of waiting delays the first bin by one, and the
  // first flag may reach the head a cycle late when the distributor serves an
  // older beat first, so this keeps it within the 12-cycle first-bin limit.
  logic [2:0]   list_count;
  logic [1:0]   list_age;
  logic         list_urgent;
  logic         list_due;
  logic [6:0]   list_near;
  logic         list_chroma;
  logic         absorb;
  logic         flush_list;
  logic         prepared_free;
  logic         head_moves;

  assign prepared_free = !prepared_valid || p_move;
  assign list_due = list_urgent && list_count != 3'd0 && list_age == 2'd2;
  assign head_moves = grp_valid && !head_skip && prepared;
  assign absorb = grp_valid && head_skip && list_count != 3'd7 && !list_due;
  assign flush_list = list_count != 3'd0 && prepared_free
                   && (!grp_valid || head_first || list_count == 3'd7 || (list_due && !head_moves));
  assign move = head_moves && prepared_free && !flush_list;
  assign grp_ready = move || absorb;
  assign front_busy = (grp_valid && (step != READ_RIGHT)) || prepared_valid || list_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count <= 3'd0;
    end else if (absorb) begin
      list_count <= list_count + 3'd1;
    end else if (move || flush_list) begin
      list_count <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      list_near[list_count] <= right_flag || below_flag;
      list_chroma <= grp_info[13];
    end
    if (absorb && list_count == 3'd0) begin
      list_urgent <= !prepared_valid && !g_valid;
      list_age <= 2'd1;
    end else if (list_age != 2'd2) begin
      list_age <= list_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= READ_RIGHT;
    end else begin
      case (step)
        READ_RIGHT: begin
          if (grp_valid)
            step <= READ_BELOW;
        end
        READ_BELOW: begin
          step <= head_skip ? READY : WRITE_ROW;
        end
        WRITE_ROW: begin
          step <= READY;
        end
        default: begin
        end
      endcase
      if (move || absorb)
        step <= READ_RIGHT;
      // a head that leaves without moving restarts the reads
      if (!grp_valid && step != READ_RIGHT)
        step <= READ_RIGHT;
    end
  end

  // right word and neighbour flags, taken as the right word arrives
  logic [47:0]  right_now;

  assign right_now = (!head_first && right_flag) ? mem_rd_data[47:0] : 48'd0;

  always_ff @(posedge clk) begin
    if (step == READ_BELOW) begin
      right_valid <= !head_first && right_flag;
      below_valid <= !head_first && below_flag && !head_skip;
      corner_valid <= !head_first && corner_flag && !head_skip;
      csbf_near <= right_flag || below_flag;
      right_word <= right_now;
    end
  end

  // coded-group flags of the block
  always_ff @(posedge clk) begin
    if (rst || block_reset) begin
      coded <= 64'd0;
    end else if (step == READ_BELOW) begin
      if (head_first) begin
        coded <= 64'd0;
      end
      coded[{head_gy, head_gx}] <= head_any;
    end
  end

  // column word: columns 0 and 1, x fastest
  logic [47:0]  column_word;
  logic [47:0]  row_word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_word[6*i +: 6] = clip_magnitude(head_mag[4*(i/2) + (i%2)]);
    end
  end

  // row word: rows 0 and 1 in raster order
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_word[6*i +: 6] = clip_magnitude(head_mag[i]);
    end
  end

  // magnitude memory port
  always_comb begin
    mem_rd_en = 1'b0;
    mem_rd_addr = {{head_gy[1:0], head_gx} + 5'd1, 1'b0};
    if (grp_valid && step == READ_RIGHT) begin
      mem_rd_en = 1'b1;
    end else if (grp_valid && step == READ_BELOW && !head_skip) begin
      mem_rd_en = 1'b1;
      mem_rd_addr = {head_gy[1:0] + 2'd1, head_gx, 1'b1};
    end
  end

  // A group that moves on as its below word is read leaves its row word to be
  // written in the next cycle, while the next group reads its right word.
  logic         row_pending;
  logic [5:0]   row_pending_addr;
  logic [47:0]  row_pending_word;
  logic         early;

  assign early = move && step == READ_BELOW && !head_skip;

  // A group that codes no level leaves the head as its right word is read, and
  // its row word, which passes on the right group's corner, follows a cycle later.
  logic         skip_pending;
  logic [5:0]   skip_pending_addr;
  logic         skip_pending_right;
  logic         skip_early;

  assign skip_early = absorb && step == READ_RIGHT;

  always_ff @(posedge clk) begin
    if (rst)
      skip_pending <= 1'b0;
    else
      skip_pending <= skip_early;
  end

  always_ff @(posedge clk) begin
    if (skip_early) begin
      skip_pending_addr <= {head_gy[1:0], head_gx, 1'b1};
      skip_pending_right <= right_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_pending <= 1'b0;
    else
      row_pending <= early;
  end

  always_ff @(posedge clk) begin
    if (early) begin
      row_pending_addr <= {head_gy[1:0], head_gx, 1'b1};
      row_pending_word <= row_word;
    end
  end

  always_comb begin
    mem_wr_en = 1'b0;
    mem_wr_addr = {head_gy[1:0], head_gx, 1'b0};
    mem_wr_data = {16'd0, column_word};
    if (row_pending) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = row_pending_addr;
      mem_wr_data = {10'd0, right_word[5:0], row_pending_word};
    end else if (skip_pending) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = skip_pending_addr;
      mem_wr_data = {10'd0, skip_pending_right ? mem_rd_data[5:0] : 6'd0, 48'd0};
    end else if (grp_valid && step == READ_BELOW && head_skip) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = {head_gy[1:0], head_gx, 1'b1};
      mem_wr_data = {10'd0, corner, 48'd0};
    end else if (grp_valid && step == READ_BELOW) begin
      mem_wr_en = 1'b1;
    end else if (grp_valid && step == WRITE_ROW) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = {head_gy[1:0], head_gx, 1'b1};
      mem_wr_data = {10'd0, right_word[5:0], row_word};
    end
  end

  // Levels in scan order
  logic [239:0] scan_abs;
  logic [15:0]  scan_sign;
  logic [15:0]  scan_nz;
  logic [47:0]  cost;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      scan_abs[15*n +: 15] = head_mag[scan_raster(n)];
      scan_sign[n] = head_neg[scan_raster(n)];
      scan_nz[n] = head_nz[scan_raster(n)];
    end
  end

  // Context-coded bins that each pass-1 position would spend, worked out from
  // the prepared register as the group moves into the group register, so the
  // budget below starts from magnitudes and not from the head's levels.
  logic         p_first;
  logic [3:0]   p_last;
  logic         p_dc;
  logic [239:0] p_abs;

  always_comb begin
    logic infer_dc;
    infer_dc = !p_first && !p_dc && (p_abs[239:15] == 225'd0);
    for (int n = 0; n < 16; n++) begin
      logic       coded_sig;
      logic       covered;
      logic       nonzero;
      logic       above_one;
      nonzero = (p_abs[15*n +: 15] != 15'd0);
      above_one = (p_abs[15*n +: 15] > 15'd1);
      covered = !p_first || (4'(n) <= p_last);
      coded_sig = !(p_first && (4'(n) == p_last)) && !(n == 0 && infer_dc);
      if (covered)
        cost[3*n +: 3] = {2'b00, coded_sig} + {2'b00, nonzero} + {above_one, 1'b0};
      else
        cost[3*n +: 3] = 3'd0;
    end
  end

  // Budget: position n is in pass 1 while the positions above it spent at most 24.
  logic [15:0]  pass1;

  always_comb begin
    logic [4:0] level [5][16];
    for (int r = 0; r < 16; r++) begin
      level[0][r] = {2'b00, cost[3*(15-r) +: 3]};
    end
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 16; r++) begin
        if (((r >> l) & 1) == 1)
          level[l+1][r] = add_saturate(level[l][r], level[l][((r >> l) << l) - 1]);
        else
          level[l+1][r] = level[l][r];
      end
    end
    for (int n = 0; n < 16; n++) begin
      logic covered;
      covered = (cost[3*n +: 3] != 3'd0);
      if (n == 15)
        pass1[n] = covered;
      else
        pass1[n] = covered && (level[4][14-n] < 5'd25);
    end
  end

  // The state after t positions is {a[t], a[t-1]} with a[t] = parity ^ a[t-2],
  // so each state bit is an XOR over every other parity.
  logic [1:0]   state_in;
  logic [31:0]  state;
  logic [1:0]   state_out;

  assign state_in = (head_first || !dq_enable) ? 2'd0 : carry_state;

  function automatic logic [17:0] state_chain(input logic [1:0] start, input logic [15:0] parity);
    logic [17:0] chain;
    chain[1:0] = start;
    for (int t = 1; t <= 16; t++) begin
      chain[t+1] = parity[16-t] ^ chain[t-1];
    end
    return chain;
  endfunction

  always_comb begin
    logic [15:0] parity;
    logic [17:0] chain;
    for (int n = 0; n < 16; n++) begin
      parity[n] = scan_abs[15*n] && dq_enable;
    end
    chain = state_chain(state_in, parity);
    for (int n = 0; n < 16; n++) begin
      state[2*n] = chain[15-n];
      state[2*n+1] = chain[16-n];
    end
    state_out = chain[17:16];
  end

  always_ff @(posedge clk) begin
    if (rst || block_reset) begin
      carry_state <= 2'd0;
    end else if (move && !head_skip) begin
      carry_state <= state_out;
    end
  end

  // Signs of the nonzero positions, packed from position 15 down with the last in
  // bit 0. Each sign moves down by the number of zero positions below it, one bit
  // of that distance per stage from the lowest, and no two signs ever collide.
  logic [15:0]  signs;
  logic [4:0]   nsign;

  always_comb begin
    logic [4:0]  count [5][16];
    logic [15:0] stage [5];
    logic [3:0]  shift [5][16];
    for (int n = 0; n < 16; n++) begin
      count[0][n] = {4'd0, !scan_nz[n]};
    end
    for (int l = 0; l < 4; l++) begin
      for (int n = 0; n < 16; n++) begin
        if (((n >> l) & 1) == 1)
          count[l+1][n] = count[l][n] + count[l][((n >> l) << l) - 1];
        else
          count[l+1][n] = count[l][n];
      end
    end
    for (int n = 0; n < 16; n++) begin
      stage[0][n] = scan_sign[n] && scan_nz[n];
      if (n == 0 || !scan_nz[n])
        shift[0][n] = 4'd0;
      else
        shift[0][n] = count[4][n-1][3:0];
    end
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 16; n++) begin
        logic stay;
        logic arrive;
        stay = !shift[b][n][b];
        arrive = (n + (1 << b) < 16) && shift[b][(n + (1 << b)) % 16][b];
        stage[b+1][n] = (stay && stage[b][n]) || (arrive && stage[b][(n + (1 << b)) % 16]);
        shift[b+1][n] = (stay ? shift[b][n] : 4'd0) | (arrive ? shift[b][(n + (1 << b)) % 16] : 4'd0);
      end
    end
    signs = stage[4];
    nsign = 5'd16 - count[4][15];
  end

  // prepared register
  logic [2:0]   p_gx;
  logic [2:0]   p_gy;
  logic [1:0]   p_size;
  logic         p_chroma;
  logic         p_skip;
  logic [2:0]   p_list_count;
  logic [6:0]   p_list_near;
  logic         p_csbf_near;
  logic [15:0]  p_signs;
  logic [4:0]   p_nsign;
  logic [31:0]  p_state;
  logic [47:0]  p_right;
  logic [53:0]  p_below;

  always_ff @(posedge clk) begin
    if (rst)
      prepared_valid <= 1'b0;
    else if (move || flush_list)
      prepared_valid <= 1'b1;
    else if (p_move)
      prepared_valid <= 1'b0;
  end

  logic p_clk;

  clock_gate u_prepared_gate (
    .clk     (clk),
    .enable  (move || flush_list),
    .scan_en (scan_en),
    .gclk    (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_gx <= head_gx;
    p_gy <= head_gy;
    p_size <= grp_info[12:11];
    p_chroma <= flush_list ? list_chroma : grp_info[13];
    p_first <= head_first && !flush_list;
    p_skip <= flush_list;
    p_list_count <= list_count;
    p_list_near <= list_near;
    p_dc <= head_dc && !flush_list;
    p_last <= head_last;
    p_csbf_near <= (step == READ_BELOW || step == READ_RIGHT) ? (right_flag || below_flag) : csbf_near;
    p_abs <= scan_abs;
    p_signs <= signs;
    p_nsign <= flush_list ? 5'd0 : nsign;
    p_state <= state;
    p_right <= (step == READ_BELOW) ? right_now : right_word;
  end

  // The below word of a group that moved on early arrives a cycle later.
  logic [53:0]  below_word;

  assign below_word = {corner_valid ? mem_rd_data[53:48] : 6'd0, below_valid ? mem_rd_data[47:0] : 48'd0};

  always_ff @(posedge clk) begin
    if ((move && !early) || row_pending)
      p_below <= below_word;
  end

  // The walker's template units take the neighbourhood as pass-1 values, so
  // these are registered with the group rather than worked out on the way to
  // the context fields.
  // pass-1 value of a magnitude: itself below 4, else 4 or 5 by parity
  function automatic logic [2:0] pass1_value(input logic [14:0] a);
    if (a < 15'd4)
      return a[2:0];
    return {2'b10, a[0]};
  endfunction

  logic [53:0]  below_in;
  logic [15:0]  nonzero_of_prepared;
  logic [47:0]  own_value;
  logic [23:0]  right_value;
  logic [26:0]  below_value;

  assign below_in = row_pending ? below_word : p_below;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      own_value[3*n +: 3] = pass1_value(p_abs[15*n +: 15]);
      nonzero_of_prepared[n] = (p_abs[15*n +: 15] != 15'd0);
    end
    for (int i = 0; i < 8; i++) begin
      right_value[3*i +: 3] = pass1_value({9'd0, p_right[6*i +: 6]});
    end
    for (int i = 0; i < 9; i++) begin
      below_value[3*i +: 3] = pass1_value({9'd0, below_in[6*i +: 6]});
    end
  end

  // group register
  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else if (p_move) begin
      g_valid <= 1'b1;
    end else if (release_group) begin
      g_valid <= 1'b0;
    end
  end

  logic g_clk;

  clock_gate u_group_gate (
    .clk     (clk),
    .enable  (p_move),
    .scan_en (scan_en),
    .gclk    (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_gx <= p_gx;
    g_gy <= p_gy;
    g_size <= p_size;
    g_chroma <= p_chroma;
    g_first <= p_first;
    g_skip <= p_skip;
    g_list_count <= p_list_count;
    g_list_near <= p_list_near;
    g_dc <= p_dc;
    g_last <= p_last;
    g_csbf_near <= p_csbf_near;
    g_abs <= p_abs;
    g_signs <= p_signs;
    g_nsign <= p_nsign;
    g_state <= p_state;
    g_pass1 <= pass1;
    g_nz <= nonzero_of_prepared;
    g_own_value <= own_value;
    g_right_value <= right_value;
    g_below_value <= below_value;
    g_right <= p_right;
    g_below <= below_in;
  end

  assign load = p_move;
  assign load_first = p_first;
  assign load_last = p_last;

  // alternating tag of the group in the register, for the bypass bit counts
  always_ff @(posedge clk) begin
    if (rst)
      g_tag <= 1'b0;
    else if (p_move)
      g_tag <= !g_tag;
  end

  // Every read of a word comes after its write, so no forwarding is needed, and
  // the below word stays on the memory output until the group moves on.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(mem_rd_en && (step == WRITE_ROW || step == READY)));
      assert (!(row_pending && grp_valid && step != READ_RIGHT));
      assert (!(skip_pending && (row_pending || (grp_valid && step != READ_RIGHT))));
      assert (!(absorb && (move || flush_list)));
    end
  end

endmodule
