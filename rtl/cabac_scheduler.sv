// Scheduler: issues one group's bins in coding order as registered ops. The header
// bins, the last position suffixes, pass 1 and the bypass bins are walked in turn,
// and two neighbouring context-coded bins share an op unless they need different
// words of one bank. Bypass ops carry up to eight bins from the bypass generator.
// The next group is loaded on the edge that issues the last op of the current one.
module cabac_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s6_valid,
  input  logic         s6_release,
  input  logic         s6_tag,
  input  logic         s6_first,
  input  logic         s6_dc,
  input  logic         s6_chroma,
  input  logic [31:0]  s6_sigset,
  input  logic [63:0]  s6_sigoff,
  input  logic [79:0]  s6_gtx,
  input  logic [15:0]  in_nz,
  input  logic [15:0]  in_gt1,
  input  logic [15:0]  in_par,
  input  logic [15:0]  in_gt3,
  input  logic [15:0]  in_inferred,
  input  logic [15:0]  in_pair_sig,
  input  logic [15:0]  in_pair_next,
  input  logic [15:0]  in_pass1_end,
  input  logic [15:0]  in_start_position,
  input  logic         in_start_slot,
  input  logic [3:0]   in_prefix_x,
  input  logic [3:0]   in_prefix_y,
  input  logic [3:0]   in_length_x,
  input  logic [3:0]   in_length_y,
  input  logic [4:0]   in_last_offset,
  input  logic [1:0]   in_last_shift,
  input  logic [5:0]   in_suffix_bits,
  input  logic [2:0]   in_suffix_length,
  input  logic [7:0]   in_csbf_ctx,
  input  logic         in_csbf_value,
  input  logic         in_csbf_pair,
  input  logic         in_has_bypass,
  input  logic         upstream_busy,
  output logic         cur_load,
  output logic         s6_taken,
  output logic         cur_busy,
  output logic         cur_tag,
  input  logic [6:0]   bypass_count,
  input  logic         bypass_done,
  input  logic [7:0]   bypass_window,
  output logic         bypass_pop,
  output logic [3:0]   bypass_pop_count,
  output logic         group_finish,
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

  // group register
  logic         cur_valid;
  logic [2:0]   phase;
  logic         chroma;
  logic [31:0]  sigset;
  logic [63:0]  sigoff;
  logic [79:0]  gtx;
  logic [15:0]  nz;
  logic [15:0]  gt1;
  logic [15:0]  par;
  logic [15:0]  gt3;
  logic [15:0]  inferred;
  logic [15:0]  pair_sig;
  logic [15:0]  pair_next;
  logic [15:0]  pass1_end;
  logic [15:0]  position;
  logic [1:0]   slot;
  logic [3:0]   index_x;
  logic [3:0]   index_y;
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
  logic         csbf_pair;
  logic         has_bypass;

  logic         issue;
  logic         finish;
  logic         next_valid;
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

  assign next_valid = s6_valid && !s6_taken;
  assign cur_load = next_valid && (!cur_valid || finish);
  assign cur_busy = cur_valid;
  assign issue = cur_valid && !op_hold;
  assign group_finish = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_taken <= 1'b0;
    end else if (s6_release) begin
      s6_taken <= 1'b0;
    end else if (cur_load) begin
      s6_taken <= 1'b1;
    end
  end

  // header bins
  logic [4:0]   header_m0;
  logic [4:0]   header_m1;
  logic [3:0]   header_a;
  logic [3:0]   header_b;

  always_comb begin
    header_a = (phase == PHASE_Y) ? index_y : index_x;
    header_b = header_a + 4'd1;
    header_m0 = last_offset + {1'b0, header_a >> last_shift};
    header_m1 = last_offset + {1'b0, header_b >> last_shift};
  end

  // pass-1 walker: fields of the position, the next one and the one after
  logic [15:0]  position_b;
  logic [15:0]  position_c;
  logic [1:0]   set_a;
  logic [3:0]   offset_a;
  logic [1:0]   set_b;
  logic [3:0]   offset_b;
  logic [7:0]   sig_a;
  logic [4:0]   j_a;
  logic         nz_a;
  logic         gt1_a;
  logic         par_a;
  logic         gt3_a;
  logic         pair_sig_a;
  logic         pair_next_a;
  logic         end_a;
  logic [7:0]   sig_b;
  logic [4:0]   j_b;
  logic         nz_b;
  logic         gt1_b;
  logic         inferred_b;
  logic         end_b;
  logic         inferred_c;

  assign position_b = position >> 1;
  assign position_c = position >> 2;

  always_comb begin
    j_a = 5'd0;
    nz_a = 1'b0;
    gt1_a = 1'b0;
    par_a = 1'b0;
    gt3_a = 1'b0;
    pair_sig_a = 1'b0;
    pair_next_a = 1'b0;
    end_a = 1'b0;
    j_b = 5'd0;
    nz_b = 1'b0;
    gt1_b = 1'b0;
    inferred_b = 1'b0;
    end_b = 1'b0;
    inferred_c = 1'b0;
    set_a = 2'd0;
    offset_a = 4'd0;
    set_b = 2'd0;
    offset_b = 4'd0;
    for (int n = 0; n < 16; n++) begin
      set_a = set_a | (position[n] ? sigset[2*n +: 2] : 2'd0);
      offset_a = offset_a | (position[n] ? sigoff[4*n +: 4] : 4'd0);
      j_a = j_a | (position[n] ? gtx[5*n +: 5] : 5'd0);
      nz_a = nz_a | (position[n] && nz[n]);
      gt1_a = gt1_a | (position[n] && gt1[n]);
      par_a = par_a | (position[n] && par[n]);
      gt3_a = gt3_a | (position[n] && gt3[n]);
      pair_sig_a = pair_sig_a | (position[n] && pair_sig[n]);
      pair_next_a = pair_next_a | (position[n] && pair_next[n]);
      end_a = end_a | (position[n] && pass1_end[n]);
      set_b = set_b | (position_b[n] ? sigset[2*n +: 2] : 2'd0);
      offset_b = offset_b | (position_b[n] ? sigoff[4*n +: 4] : 4'd0);
      j_b = j_b | (position_b[n] ? gtx[5*n +: 5] : 5'd0);
      nz_b = nz_b | (position_b[n] && nz[n]);
      gt1_b = gt1_b | (position_b[n] && gt1[n]);
      inferred_b = inferred_b | (position_b[n] && inferred[n]);
      end_b = end_b | (position_b[n] && pass1_end[n]);
      inferred_c = inferred_c | (position_c[n] && inferred[n]);
    end
    sig_a = sig_ctx(chroma, set_a, offset_a);
    sig_b = sig_ctx(chroma, set_b, offset_b);
  end

  // next state and op
  always_comb begin
    logic [1:0] last_a;
    logic [1:0] last_b;
    logic [1:0] slot_b;
    logic       b_ends;
    logic       header_same;
    logic       header_done;
    logic       walk_done;

    phase_next = phase;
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
    header_same = (header_m0[4:1] == header_m1[4:1]);

    if (issue) begin
      case (phase)
        PHASE_X: begin
          emit = 1'b1;
          emit_ctx0 = 8'd152 + {2'b00, header_m0, 1'b0};
          emit_bin0 = (index_x < prefix_x);
          if (header_b < length_x) begin
            emit_pair = header_same;
            emit_ctx1 = 8'd152 + {2'b00, header_m1, 1'b0};
            emit_bin1 = (header_b < prefix_x);
            index_x_next = header_a + (header_same ? 4'd2 : 4'd1);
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
            emit_pair = header_same;
            emit_ctx1 = 8'd169 + {2'b00, header_m1, 1'b0};
            emit_bin1 = (header_b < prefix_y);
            index_y_next = header_a + (header_same ? 4'd2 : 4'd1);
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
        PHASE_CSBF: begin
          emit = 1'b1;
          emit_ctx0 = csbf_ctx;
          emit_bin0 = csbf_value;
          emit_pair = csbf_pair;
          emit_ctx1 = sig_ctx(chroma, sigset[31:30], sigoff[63:60]);
          emit_bin1 = nz[15];
          phase_next = PHASE_PASS1;
          if (!csbf_value) begin
            finish = 1'b1;
          end else if (csbf_pair) begin
            if (nz[15]) begin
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

  // group register loads
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (finish) begin
      cur_valid <= 1'b0;
    end
  end

  logic cur_clk;

  clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (cur_load),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_tag <= s6_tag;
    chroma <= s6_chroma;
    sigset <= s6_sigset;
    sigoff <= s6_sigoff;
    gtx <= s6_gtx;
    nz <= in_nz;
    gt1 <= in_gt1;
    par <= in_par;
    gt3 <= in_gt3;
    inferred <= in_inferred;
    pair_sig <= in_pair_sig;
    pair_next <= in_pair_next;
    pass1_end <= in_pass1_end;
    prefix_x <= in_prefix_x;
    prefix_y <= in_prefix_y;
    length_x <= in_length_x;
    length_y <= in_length_y;
    last_offset <= in_last_offset;
    last_shift <= in_last_shift;
    suffix_bits <= in_suffix_bits;
    suffix_length <= in_suffix_length;
    csbf_ctx <= in_csbf_ctx;
    csbf_value <= in_csbf_value;
    csbf_pair <= in_csbf_pair;
    has_bypass <= in_has_bypass;
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      position <= in_start_position;
      slot <= {1'b0, in_start_slot};
      index_x <= 4'd0;
      index_y <= 4'd0;
      if (s6_first)
        phase <= PHASE_X;
      else if (!s6_dc)
        phase <= PHASE_CSBF;
      else
        phase <= PHASE_PASS1;
    end else if (issue) begin
      phase <= phase_next;
      position <= position_next;
      slot <= slot_next;
      index_x <= index_x_next;
      index_y <= index_y_next;
    end
  end

  // terminating op once everything ahead of it is out
  assign term_issue = term_req && !term_ack && !op_hold && !cur_valid && !s6_valid && !upstream_busy;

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
