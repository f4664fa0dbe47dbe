// Walker: issues the group in the group register in coding order as registered
// ops. The header bins, the last position suffix, the coded_sub_block_flag,
// pass 1 and the bypass bins are walked in turn, and two neighbouring
// context-coded bins share an op unless they need different words of one bank,
// neither of which is the word that the coder holds for that bank.
// Two template units fill in the context fields of the group two positions a
// cycle ahead of the walk. Bypass ops carry up to eight bins from the bypass
// generator. The next group can move into the group register once the walker is
// past pass 1 and the generator has selected its last codeword, and the walker
// starts it when the group before is finished.
module cabac_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         load,
  input  logic         load_first,
  input  logic [3:0]   load_last,
  input  logic         g_valid,
  input  logic         g_tag,
  input  logic [2:0]   g_gx,
  input  logic [2:0]   g_gy,
  input  logic [1:0]   g_size,
  input  logic         g_chroma,
  input  logic         g_first,
  input  logic         g_skip,
  input  logic [2:0]   g_list_count,
  input  logic [6:0]   g_list_near,
  input  logic         g_dc,
  input  logic [3:0]   g_last,
  input  logic         g_csbf_near,
  input  logic [239:0] g_abs,
  input  logic [31:0]  g_state,
  input  logic [15:0]  g_pass1,
  input  logic [15:0]  g_nz,
  input  logic [47:0]  g_own_value,
  input  logic [23:0]  g_right_value,
  input  logic [26:0]  g_below_value,
  input  logic         upstream_busy,
  output logic         release_group,
  input  logic         gen_finished,
  output logic         cur_tag,
  output logic         group_finish,
  output logic         walking,
  input  logic [6:0]   bypass_count,
  input  logic         bypass_done,
  input  logic [7:0]   bypass_window,
  output logic         bypass_pop,
  output logic [3:0]   bypass_pop_count,
  input  logic         op_hold,
  input  logic         term_req,
  output logic         term_ack,
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [7:0]   op_ctx0,
  output logic         op_bin0,
  output logic         op_pair,
  output logic [7:0]   op_ctx1,
  output logic         op_bin1,
  output logic [3:0]   op_count,
  output logic [7:0]   op_bits
);

  localparam logic [2:0] PHASE_X = 3'd0;
  localparam logic [2:0] PHASE_Y = 3'd1;
  localparam logic [2:0] PHASE_SUFFIX = 3'd2;
  localparam logic [2:0] PHASE_CSBF = 3'd3;
  localparam logic [2:0] PHASE_PASS1 = 3'd4;
  localparam logic [2:0] PHASE_BYPASS = 3'd5;
  localparam logic [2:0] PHASE_LIST = 3'd6;

  function automatic logic [7:0] sig_ctx(input logic chroma, input logic [1:0] set, input logic [3:0] offset);
    logic [7:0] base;
    case ({chroma, set})
      3'b000: base = 8'd64;
      3'b001: base = 8'd129;
      3'b010: base = 8'd88;
      3'b100: base = 8'd112;
      3'b101: base = 8'd153;
      default: base = 8'd128;
    endcase
    return base + {3'b000, offset, 1'b0};
  endfunction

  function automatic logic [7:0] slot_ctx(input logic [1:0] slot, input logic [7:0] sig, input logic [4:0] j);
    case (slot)
      2'd0: return sig;
      2'd1: return {1'b0, j, 2'b01};
      2'd2: return {1'b0, j, 2'b11};
      default: return {2'b00, j, 1'b0};
    endcase
  endfunction

  function automatic logic slot_bin(input logic [1:0] slot, input logic nz, input logic gt1, input logic par,
                                    input logic gt3);
    case (slot)
      2'd0: return nz;
      2'd1: return gt1;
      2'd2: return par;
      default: return gt3;
    endcase
  endfunction

  function automatic logic [1:0] last_slot(input logic nz, input logic gt1);
    if (!nz)
      return 2'd0;
    if (!gt1)
      return 2'd1;
    return 2'd3;
  endfunction

  function automatic int scan_x(input int n);
    case (n)
      0, 1, 3, 6: return 0;
      2, 4, 7, 10: return 1;
      5, 8, 11, 13: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int scan_y(input int n);
    case (n)
      0, 2, 5, 9: return 0;
      1, 4, 8, 12: return 1;
      3, 7, 11, 14: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int raster_scan(input int k);
    case (k)
      0: return 0;
      1: return 2;
      2: return 5;
      3: return 9;
      4: return 1;
      5: return 4;
      6: return 8;
      7: return 12;
      8: return 3;
      9: return 7;
      10: return 11;
      11: return 14;
      12: return 6;
      13: return 10;
      14: return 13;
      default: return 15;
    endcase
  endfunction

  // walker state
  logic         cur_valid;
  logic [2:0]   phase;
  logic [15:0]  position;
  logic [1:0]   slot;
  logic [3:0]   index_x;
  logic [3:0]   index_y;

  logic         issue;
  logic         finish;
  logic         started;
  logic         walker_start;
  logic         term_issue;

  logic [2:0]   phase_next;
  logic [15:0]  position_next;
  logic [1:0]   slot_next;
  logic [3:0]   index_x_next;
  logic [3:0]   index_y_next;

  logic         emit;
  logic [1:0]   emit_kind;
  logic [7:0]   emit_ctx0;
  logic         emit_bin0;
  logic         emit_pair;
  logic [7:0]   emit_ctx1;
  logic         emit_bin1;
  logic [3:0]   emit_count;
  logic [7:0]   emit_bits;

  // Held words. The coder keeps the last word that each bank's bins used in a
  // register, so a pair may need a second word of one bank when one of its two
  // words is held. This is the same record, kept from the ops as they issue.
  logic [5:0]   held_word0;
  logic [5:0]   held_word1;
  logic         held_valid0;
  logic         held_valid1;

  // The walker starts the group in the register when the one before is finished,
  // and gives the register up once it needs nothing more from it.
  assign walker_start = g_valid && !started && (!cur_valid || finish);
  assign issue = cur_valid && !op_hold;
  assign group_finish = finish;
  assign walking = cur_valid;
  assign release_group = (g_valid && started && gen_finished
                        && (finish || phase == PHASE_BYPASS || (issue && phase_next == PHASE_BYPASS)))
                       || (walker_start && g_skip);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      started <= 1'b0;
    end else begin
      if (walker_start)
        cur_valid <= 1'b1;
      else if (finish)
        cur_valid <= 1'b0;
      if (load)
        started <= 1'b0;
      else if (walker_start)
        started <= 1'b1;
    end
  end

  // neighbourhood of the group as pass-1 values, registered with the group
  logic [47:0]  own_value;
  logic [23:0]  right_value;
  logic [26:0]  below_value;
  logic [15:0]  nz;

  assign own_value = g_own_value;
  assign right_value = g_right_value;
  assign below_value = g_below_value;
  assign nz = g_nz;

  // Template unit: the neighbours of one position are selected first and the
  // sums and contexts worked out once, so each unit is one adder tree.
  typedef struct packed {
    logic       exists;
    logic [1:0] set;
    logic [3:0] offset;
    logic [4:0] gtx;
    logic       nz;
    logic       gt1;
    logic       par;
    logic       gt3;
    logic       pass1;
    logic       inferred;
  } position_t;

  logic [3:0]   group_diagonal;
  logic         dc_inferred;

  assign group_diagonal = {1'b0, g_gx} + {1'b0, g_gy};
  assign dc_inferred = !g_dc && (g_abs[239:15] == 225'd0);

  // neighbourhood of pass-1 values, x + 6 y with x and y from 0 to 5, and the
  // five template neighbours of each position, all plain wiring
  logic [2:0]   hood [36];
  logic [14:0]  near [16];
  logic [2:0]   diagonal_of [16];
  logic [14:0]  magnitude [16];
  logic [1:0]   state_of [16];

  always_comb begin
    for (int y = 0; y < 6; y++) begin
      for (int x = 0; x < 6; x++) begin
        if (x < 4 && y < 4)
          hood[6*y + x] = own_value[3*raster_scan(4*y + x) +: 3];
        else if (y < 4)
          hood[6*y + x] = right_value[3*(2*y + x - 4) +: 3];
        else if (x < 4)
          hood[6*y + x] = below_value[3*(4*(y - 4) + x) +: 3];
        else
          hood[6*y + x] = below_value[26:24];
      end
    end
    for (int n = 0; n < 16; n++) begin
      near[n] = {hood[6*(scan_y(n) + 1) + scan_x(n) + 1], hood[6*(scan_y(n) + 2) + scan_x(n)],
                 hood[6*(scan_y(n) + 1) + scan_x(n)], hood[6*scan_y(n) + scan_x(n) + 2],
                 hood[6*scan_y(n) + scan_x(n) + 1]};
      diagonal_of[n] = 3'(scan_x(n) + scan_y(n));
      magnitude[n] = g_abs[15*n +: 15];
      state_of[n] = g_state[2*n +: 2];
    end
  end

  function automatic position_t unit(input logic [3:0] index, input logic exists, input logic [14:0] neighbours,
                                     input logic [2:0] xy, input logic [14:0] a, input logic [1:0] state,
                                     input logic pass1, input logic [3:0] diagonal, input logic chroma,
                                     input logic first, input logic [3:0] last, input logic dc_infer);
    position_t  result;
    logic [2:0] e [5];
    logic [4:0] sum;
    logic [2:0] nonzero;
    logic [2:0] sig_sum;
    logic [4:0] gtx_sum;
    logic [4:0] gtx_offset;
    logic       d_zero;
    logic       d_below2;
    logic       d_below3;
    logic       d_below5;
    logic       d_below10;
    result = '0;
    result.pass1 = pass1;
    for (int i = 0; i < 5; i++) begin
      e[i] = neighbours[3*i +: 3];
    end
    sum = {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[2]} + {2'b00, e[3]} + {2'b00, e[4]};
    nonzero = {2'b00, e[0] != 3'd0} + {2'b00, e[1] != 3'd0} + {2'b00, e[2] != 3'd0}
            + {2'b00, e[3] != 3'd0} + {2'b00, e[4] != 3'd0};

    d_zero = (diagonal == 4'd0) && (xy == 3'd0);
    d_below2 = (diagonal == 4'd0) && (xy < 3'd2);
    d_below3 = (diagonal == 4'd0) && (xy < 3'd3);
    d_below5 = ((diagonal == 4'd0) && (xy < 3'd5)) || ((diagonal == 4'd1) && (xy == 3'd0));
    d_below10 = (diagonal == 4'd0) || ((diagonal == 4'd1) && (xy < 3'd6)) || ((diagonal == 4'd2) && (xy < 3'd2));

    // sig_coeff_flag
    if (sum > 5'd4)
      sig_sum = 3'd3;
    else
      sig_sum = 3'((sum + 5'd1) >> 1);
    if (chroma)
      result.offset = {1'b0, sig_sum} + (d_below2 ? 4'd4 : 4'd0);
    else
      result.offset = {1'b0, sig_sum} + (d_below2 ? 4'd8 : (d_below5 ? 4'd4 : 4'd0));
    result.set = {state[1] && state[0], state[1] && !state[0]};

    // gt1, par and gt3 share one index
    gtx_sum = sum - {2'b00, nonzero};
    gtx_offset = (gtx_sum > 5'd4) ? 5'd4 : gtx_sum;
    if (first && index == last)
      result.gtx = chroma ? 5'd21 : 5'd0;
    else if (chroma)
      result.gtx = 5'd22 + gtx_offset + (d_zero ? 5'd5 : 5'd0);
    else
      result.gtx = 5'd1 + gtx_offset + (d_zero ? 5'd15 : (d_below3 ? 5'd10 : (d_below10 ? 5'd5 : 5'd0)));

    result.nz = (a != 15'd0);
    result.gt1 = (a > 15'd1);
    result.par = a[0];
    result.gt3 = (a > 15'd3);
    if (first)
      result.inferred = (index == last);
    else
      result.inferred = (index == 4'd0) && dc_infer;

    // a position past the end of the group has no bins
    result.exists = exists;
    if (!exists)
      result = '0;
    return result;
  endfunction

  // Pre-pass: the two template units fill in the context fields of two positions
  // a cycle, from the group's first position down, starting in the cycle after
  // the load. The walker, which moves at most two positions a cycle, starts the
  // group a cycle after the load at the earliest and never overtakes it. Without
  // this register the units would sit inside the walker's position loop.
  logic [3:0]   fill_index;
  logic         fill_active;
  position_t    fill_a;
  position_t    fill_b;
  logic [31:0]  ctx_set;
  logic [63:0]  ctx_offset;
  logic [79:0]  ctx_gtx;

  logic [3:0]   fill_next;

  assign fill_next = fill_index - 4'd1;
  assign fill_a = unit(fill_index, 1'b1, near[fill_index], diagonal_of[fill_index], magnitude[fill_index],
                       state_of[fill_index], g_pass1[fill_index], group_diagonal, g_chroma, g_first, g_last,
                       dc_inferred);
  assign fill_b = unit(fill_next, fill_index != 4'd0, near[fill_next], diagonal_of[fill_next],
                       magnitude[fill_next], state_of[fill_next], g_pass1[fill_next], group_diagonal, g_chroma,
                       g_first, g_last, dc_inferred);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
    end else begin
      if (load) begin
        fill_active <= 1'b1;
      end else if (fill_active && fill_index < 4'd2) begin
        fill_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      fill_index <= load_first ? load_last : 4'd15;
    else if (fill_active)
      fill_index <= fill_index - 4'd2;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (fill_active && fill_index == 4'(n)) begin
        ctx_set[2*n +: 2] <= fill_a.set;
        ctx_offset[4*n +: 4] <= fill_a.offset;
        ctx_gtx[5*n +: 5] <= fill_a.gtx;
      end else if (fill_active && fill_index != 4'd0 && fill_index - 4'd1 == 4'(n)) begin
        ctx_set[2*n +: 2] <= fill_b.set;
        ctx_offset[4*n +: 4] <= fill_b.offset;
        ctx_gtx[5*n +: 5] <= fill_b.gtx;
      end
    end
  end

  // current position a, the next one b and the one after it c
  logic [3:0]   index_a;
  position_t    field_a;
  position_t    field_b;
  logic         inferred_c;
  logic         pass1_c;
  logic [15:0]  gt1;
  logic [15:0]  par;
  logic [15:0]  gt3;
  logic [15:0]  inferred;

  always_comb begin
    index_a = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (position[n])
        index_a = index_a | 4'(n);
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      gt1[n] = (g_abs[15*n +: 15] > 15'd1);
      par[n] = g_abs[15*n];
      gt3[n] = (g_abs[15*n +: 15] > 15'd3);
      if (g_first)
        inferred[n] = (g_last == 4'(n));
      else
        inferred[n] = (n == 0) && dc_inferred;
    end
  end

  // fields of a and b by one-hot select
  always_comb begin
    logic [15:0] at_b;
    at_b = position >> 1;
    field_a = '0;
    field_b = '0;
    field_a.exists = (position != 16'd0);
    field_b.exists = (at_b != 16'd0);
    for (int n = 0; n < 16; n++) begin
      if (position[n]) begin
        field_a.set = field_a.set | ctx_set[2*n +: 2];
        field_a.offset = field_a.offset | ctx_offset[4*n +: 4];
        field_a.gtx = field_a.gtx | ctx_gtx[5*n +: 5];
        field_a.nz = field_a.nz | nz[n];
        field_a.gt1 = field_a.gt1 | gt1[n];
        field_a.par = field_a.par | par[n];
        field_a.gt3 = field_a.gt3 | gt3[n];
        field_a.pass1 = field_a.pass1 | g_pass1[n];
        field_a.inferred = field_a.inferred | inferred[n];
      end
      if (at_b[n]) begin
        field_b.set = field_b.set | ctx_set[2*n +: 2];
        field_b.offset = field_b.offset | ctx_offset[4*n +: 4];
        field_b.gtx = field_b.gtx | ctx_gtx[5*n +: 5];
        field_b.nz = field_b.nz | nz[n];
        field_b.gt1 = field_b.gt1 | gt1[n];
        field_b.par = field_b.par | par[n];
        field_b.gt3 = field_b.gt3 | gt3[n];
        field_b.pass1 = field_b.pass1 | g_pass1[n];
        field_b.inferred = field_b.inferred | inferred[n];
      end
    end
  end

  always_comb begin
    pass1_c = 1'b0;
    inferred_c = 1'b0;
    for (int n = 0; n < 14; n++) begin
      pass1_c = pass1_c | (position[n+2] && g_pass1[n]);
      inferred_c = inferred_c | (position[n+2] && inferred[n]);
    end
  end

  // pairing of a's last bin with b's first, from the bin-list rules
  logic [7:0]   sig_a;
  logic [7:0]   sig_b;
  logic [1:0]   set_a;
  logic [3:0]   offset_a;
  logic [4:0]   j_a;
  logic         nz_a;
  logic         gt1_a;
  logic         par_a;
  logic         gt3_a;
  logic         pair_sig_a;
  logic         pair_next_a;
  logic         end_a;
  logic [4:0]   j_b;
  logic         nz_b;
  logic         gt1_b;
  logic         inferred_b;
  logic         end_b;

  // held words among the candidates of a pair
  logic         held_sig_a;
  logic         held_sig_b;
  logic         held_gt1_a;
  logic         held_gt1_b;
  logic         held_gt3_a;

  always_comb begin
    logic [5:0] word_a;
    logic [5:0] word_b;
    word_a = sig_a[7:2];
    word_b = sig_b[7:2];
    if (sig_a[0])
      held_sig_a = held_valid1 && held_word1 == word_a;
    else
      held_sig_a = held_valid0 && held_word0 == word_a;
    if (sig_b[0])
      held_sig_b = held_valid1 && held_word1 == word_b;
    else
      held_sig_b = held_valid0 && held_word0 == word_b;
    held_gt1_a = held_valid1 && held_word1 == {1'b0, field_a.gtx};
    held_gt1_b = held_valid1 && held_word1 == {1'b0, field_b.gtx};
    held_gt3_a = held_valid0 && held_word0 == {2'b00, field_a.gtx[4:1]};
  end

  always_comb begin
    logic bank_a;
    logic bank_b;
    logic same_sig_word;
    logic ends_sig;
    logic ends_gt1;
    set_a = field_a.set;
    offset_a = field_a.offset;
    j_a = field_a.gtx;
    nz_a = field_a.nz;
    gt1_a = field_a.gt1;
    par_a = field_a.par;
    gt3_a = field_a.gt3;
    j_b = field_b.gtx;
    nz_b = field_b.nz;
    gt1_b = field_b.gt1;
    inferred_b = field_b.inferred;
    sig_a = sig_ctx(g_chroma, field_a.set, field_a.offset);
    sig_b = sig_ctx(g_chroma, field_b.set, field_b.offset);

    // Significance contexts are in bank 1 only in set 1.
    bank_a = (field_a.set == 2'd1);
    bank_b = (field_b.set == 2'd1);
    pair_sig_a = field_a.exists && (!bank_a || held_sig_a || held_gt1_a);
    same_sig_word = (field_a.set == field_b.set) && (field_a.offset[3:1] == field_b.offset[3:1]);
    ends_sig = !field_a.nz;
    ends_gt1 = field_a.nz && !field_a.gt1;
    if (!field_b.exists)
      pair_next_a = 1'b0;
    else if (ends_sig && !field_b.inferred)
      pair_next_a = (bank_a != bank_b) || same_sig_word || held_sig_a || held_sig_b;
    else if (ends_sig)
      pair_next_a = !bank_a || held_sig_a || held_gt1_b;
    else if (ends_gt1 && !field_b.inferred)
      pair_next_a = !bank_b || held_gt1_a || held_sig_b;
    else if (ends_gt1)
      pair_next_a = (field_a.gtx == field_b.gtx) || held_gt1_a || held_gt1_b;
    else if (!field_b.inferred)
      pair_next_a = bank_b || held_gt3_a || held_sig_b;
    else
      pair_next_a = 1'b1;
    if (!field_a.exists)
      pair_next_a = 1'b0;

    end_a = field_a.pass1 && !field_b.pass1;
    end_b = field_b.pass1 && !pass1_c;
  end

  // header fields of a first group and the coded_sub_block_flag
  logic [3:0]   prefix_x;
  logic [3:0]   prefix_y;
  logic [3:0]   length_x;
  logic [3:0]   length_y;
  logic [4:0]   last_offset;
  logic [1:0]   last_shift;
  logic [5:0]   suffix_bits;
  logic [2:0]   suffix_length;
  logic [7:0]   csbf_ctx;
  logic         csbf_value;
  logic         list_alone;
  logic [2:0]   list_left;
  logic [6:0]   list_near;
  logic         list_chroma;
  logic [2:0]   group_phase;
  logic [2:0]   list_left_next;
  logic [6:0]   list_near_next;
  logic [7:0]   list_ctx0;
  logic [7:0]   list_ctx1;

  assign list_ctx0 = 8'd144 + {5'd0, list_chroma, 2'b00} + {6'd0, list_near[0], 1'b0};
  assign list_ctx1 = 8'd144 + {5'd0, list_chroma, 2'b00} + {6'd0, list_near[1], 1'b0};
  logic         csbf_pair;
  logic         has_bypass;

  cabac_last_position u_last (
    .gx            (g_gx),
    .gy            (g_gy),
    .size          (g_size),
    .chroma        (g_chroma),
    .last          (g_last),
    .prefix_x      (prefix_x),
    .prefix_y      (prefix_y),
    .length_x      (length_x),
    .length_y      (length_y),
    .last_offset   (last_offset),
    .last_shift    (last_shift),
    .suffix_bits   (suffix_bits),
    .suffix_length (suffix_length)
  );

  assign csbf_ctx = 8'd144 + {5'd0, g_chroma, 2'b00} + {6'd0, g_csbf_near, 1'b0};
  assign csbf_value = !g_skip;
  assign csbf_pair = !g_skip && (field_a.set == 2'd1 || held_sig_a || (held_valid0 && held_word0 == csbf_ctx[7:2]));
  assign has_bypass = (nz != 16'd0);

  // header bins, x in bank 0 from word 38 and y in bank 1 from word 42
  logic [4:0]   header_m0;
  logic [4:0]   header_m1;
  logic [3:0]   header_a;
  logic [3:0]   header_b;
  logic         header_pair;

  always_comb begin
    logic [5:0] word0;
    logic [5:0] word1;
    header_a = (phase == PHASE_Y) ? index_y : index_x;
    header_b = header_a + 4'd1;
    header_m0 = last_offset + {1'b0, header_a >> last_shift};
    header_m1 = last_offset + {1'b0, header_b >> last_shift};
    if (phase == PHASE_Y) begin
      word0 = 6'd42 + {2'b00, header_m0[4:1]};
      word1 = 6'd42 + {2'b00, header_m1[4:1]};
      header_pair = held_valid1 && (held_word1 == word0 || held_word1 == word1);
    end else begin
      word0 = 6'd38 + {2'b00, header_m0[4:1]};
      word1 = 6'd38 + {2'b00, header_m1[4:1]};
      header_pair = held_valid0 && (held_word0 == word0 || held_word0 == word1);
    end
    header_pair = header_pair || (header_m0[4:1] == header_m1[4:1]);
  end

  logic [15:0]  position_b;
  logic [15:0]  position_c;

  assign position_b = position >> 1;
  assign position_c = position >> 2;

  // next state and op
  always_comb begin
    logic [1:0] last_a;
    logic [1:0] last_b;
    logic [1:0] slot_b;
    logic       b_ends;
    logic       header_done;
    logic       walk_done;

    phase_next = phase;
    list_left_next = list_left;
    list_near_next = list_near;
    position_next = position;
    slot_next = slot;
    index_x_next = index_x;
    index_y_next = index_y;
    finish = 1'b0;
    emit = 1'b0;
    emit_kind = 2'd0;
    emit_ctx0 = 8'd0;
    emit_bin0 = 1'b0;
    emit_pair = 1'b0;
    emit_ctx1 = 8'd0;
    emit_bin1 = 1'b0;
    emit_count = 4'd0;
    emit_bits = 8'd0;
    bypass_pop = 1'b0;
    bypass_pop_count = 4'd0;
    header_done = 1'b0;
    walk_done = 1'b0;
    last_a = last_slot(nz_a, gt1_a);
    last_b = last_slot(nz_b, gt1_b);
    slot_b = {1'b0, inferred_b};
    b_ends = 1'b0;

    if (issue) begin
      case (phase)
        PHASE_X: begin
          emit = 1'b1;
          emit_ctx0 = 8'd152 + {2'b00, header_m0, 1'b0};
          emit_bin0 = (index_x < prefix_x);
          if (header_b < length_x) begin
            emit_pair = header_pair;
            emit_ctx1 = 8'd152 + {2'b00, header_m1, 1'b0};
            emit_bin1 = (header_b < prefix_x);
            index_x_next = header_a + (header_pair ? 4'd2 : 4'd1);
            if (index_x_next == length_x) begin
              phase_next = PHASE_Y;
            end
          end else begin
            emit_pair = 1'b1;
            emit_ctx1 = 8'd169 + {2'b00, last_offset, 1'b0};
            emit_bin1 = (prefix_y != 4'd0);
            index_y_next = 4'd1;
            phase_next = PHASE_Y;
            header_done = (length_y == 4'd1);
          end
        end
        PHASE_Y: begin
          emit = 1'b1;
          emit_ctx0 = 8'd169 + {2'b00, header_m0, 1'b0};
          emit_bin0 = (index_y < prefix_y);
          if (header_b < length_y) begin
            emit_pair = header_pair;
            emit_ctx1 = 8'd169 + {2'b00, header_m1, 1'b0};
            emit_bin1 = (header_b < prefix_y);
            index_y_next = header_a + (header_pair ? 4'd2 : 4'd1);
          end else begin
            index_y_next = header_b;
          end
          header_done = (index_y_next == length_y);
        end
        PHASE_SUFFIX: begin
          emit = 1'b1;
          emit_kind = 2'd1;
          emit_count = {1'b0, suffix_length};
          emit_bits = {2'b00, suffix_bits};
          phase_next = PHASE_PASS1;
        end
        PHASE_LIST: begin
          emit = 1'b1;
          emit_ctx0 = list_ctx0;
          if (list_left != 3'd1) begin
            emit_pair = 1'b1;
            emit_ctx1 = list_ctx1;
            list_left_next = list_left - 3'd2;
            list_near_next = list_near >> 2;
          end else begin
            list_left_next = 3'd0;
            if (!list_alone && group_phase == PHASE_CSBF) begin
              emit_pair = 1'b1;
              emit_ctx1 = csbf_ctx;
              emit_bin1 = 1'b1;
            end
          end
          if (list_left_next == 3'd0) begin
            if (list_alone)
              finish = 1'b1;
            else if (list_left == 3'd1 && group_phase == PHASE_CSBF)
              phase_next = PHASE_PASS1;
            else
              phase_next = group_phase;
          end
        end
        PHASE_CSBF: begin
          emit = 1'b1;
          emit_ctx0 = csbf_ctx;
          emit_bin0 = csbf_value;
          emit_pair = csbf_pair;
          emit_ctx1 = sig_a;
          emit_bin1 = nz_a;
          phase_next = PHASE_PASS1;
          if (!csbf_value) begin
            finish = 1'b1;
          end else if (csbf_pair) begin
            if (nz_a) begin
              slot_next = 2'd1;
            end else begin
              position_next = position_b;
              slot_next = 2'd0;
            end
          end
        end
        PHASE_PASS1: begin
          emit = 1'b1;
          emit_ctx0 = slot_ctx(slot, sig_a, j_a);
          emit_bin0 = slot_bin(slot, nz_a, gt1_a, par_a, gt3_a);
          if (slot != last_a) begin
            emit_pair = (slot == 2'd0) ? pair_sig_a : 1'b1;
            emit_ctx1 = slot_ctx(slot + 2'd1, sig_a, j_a);
            emit_bin1 = slot_bin(slot + 2'd1, nz_a, gt1_a, par_a, gt3_a);
            b_ends = (slot + 2'd1 == last_a);
            if (!emit_pair) begin
              slot_next = slot + 2'd1;
            end else if (b_ends) begin
              walk_done = end_a;
              position_next = position_b;
              slot_next = {1'b0, inferred_b};
            end else begin
              slot_next = slot + 2'd2;
            end
          end else if (end_a) begin
            walk_done = 1'b1;
          end else begin
            emit_pair = pair_next_a;
            emit_ctx1 = slot_ctx(slot_b, sig_b, j_b);
            emit_bin1 = slot_bin(slot_b, nz_b, gt1_b, 1'b0, 1'b0);
            b_ends = (slot_b == last_b);
            if (!emit_pair) begin
              position_next = position_b;
              slot_next = slot_b;
            end else if (b_ends) begin
              walk_done = end_b;
              position_next = position_c;
              slot_next = {1'b0, inferred_c};
            end else begin
              position_next = position_b;
              slot_next = slot_b + 2'd1;
            end
          end
          if (walk_done) begin
            if (has_bypass)
              phase_next = PHASE_BYPASS;
            else
              finish = 1'b1;
          end
        end
        PHASE_BYPASS: begin
          if (bypass_count > 7'd7 || (bypass_done && bypass_count != 7'd0)) begin
            emit = 1'b1;
            emit_kind = 2'd1;
            bypass_pop = 1'b1;
            if (bypass_count > 7'd7) begin
              emit_count = 4'd8;
              emit_bits = bypass_window;
            end else begin
              emit_count = bypass_count[3:0];
              emit_bits = bypass_window >> (4'd8 - bypass_count[3:0]);
            end
            bypass_pop_count = emit_count;
            finish = bypass_done && (bypass_count < 7'd9);
          end
        end
        default: begin
          finish = 1'b1;
        end
      endcase
      if (header_done) begin
        phase_next = (suffix_length != 3'd0) ? PHASE_SUFFIX : PHASE_PASS1;
      end
      if (!emit_pair) begin
        emit_ctx1 = 8'd0;
        emit_bin1 = 1'b0;
      end
    end
  end

  // walker state: a first group starts at its last position with the
  // significance flag inferred, any other at position 15
  always_ff @(posedge clk) begin
    if (walker_start) begin
      cur_tag <= g_tag;
      list_alone <= g_skip;
      list_left <= g_list_count;
      list_near <= g_list_near;
      list_chroma <= g_chroma;
      position <= 16'd1 << (g_first ? g_last : 4'd15);
      slot <= {1'b0, g_first};
      index_x <= 4'd0;
      index_y <= 4'd0;
      if (g_first)
        group_phase <= PHASE_X;
      else if (!g_dc)
        group_phase <= PHASE_CSBF;
      else
        group_phase <= PHASE_PASS1;
      if (g_list_count != 3'd0)
        phase <= PHASE_LIST;
      else if (g_first)
        phase <= PHASE_X;
      else if (!g_dc)
        phase <= PHASE_CSBF;
      else
        phase <= PHASE_PASS1;
    end else if (issue) begin
      list_left <= list_left_next;
      list_near <= list_near_next;
      phase <= phase_next;
      position <= position_next;
      slot <= slot_next;
      index_x <= index_x_next;
      index_y <= index_y_next;
    end
  end

  // held words after each context-coded op, the later bin of a bank last
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      held_valid0 <= 1'b0;
      held_valid1 <= 1'b0;
    end else if (emit && emit_kind == 2'd0) begin
      if (emit_pair && !emit_ctx1[0]) begin
        held_word0 <= emit_ctx1[7:2];
        held_valid0 <= 1'b1;
      end else if (!emit_ctx0[0]) begin
        held_word0 <= emit_ctx0[7:2];
        held_valid0 <= 1'b1;
      end
      if (emit_pair && emit_ctx1[0]) begin
        held_word1 <= emit_ctx1[7:2];
        held_valid1 <= 1'b1;
      end else if (emit_ctx0[0]) begin
        held_word1 <= emit_ctx0[7:2];
        held_valid1 <= 1'b1;
      end
    end
  end

  // terminating op once everything ahead of it is out
  assign term_issue = term_req && !term_ack && !op_hold && !cur_valid && !g_valid && !upstream_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      term_ack <= 1'b0;
    end else begin
      op_valid <= emit || term_issue;
      term_ack <= term_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (term_issue) begin
      op_kind <= 2'd2;
      op_ctx0 <= 8'd0;
      op_bin0 <= 1'b1;
      op_pair <= 1'b0;
      op_ctx1 <= 8'd0;
      op_bin1 <= 1'b0;
      op_count <= 4'd0;
      op_bits <= 8'd0;
    end else begin
      op_kind <= emit_kind;
      op_ctx0 <= emit_ctx0;
      op_bin0 <= emit_bin0;
      op_pair <= emit_pair;
      op_ctx1 <= emit_ctx1;
      op_bin1 <= emit_bin1;
      op_count <= emit_count;
      op_bits <= emit_bits;
    end
  end

endmodule
