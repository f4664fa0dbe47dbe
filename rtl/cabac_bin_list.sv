// Bin list of one group for the scheduler: the bins and contexts of each pass-1
// position, whether neighbouring bins can share an op, the last position prefixes
// and suffixes, and the coded_sub_block_flag.
module cabac_bin_list (
  input  logic [2:0]   gx,
  input  logic [2:0]   gy,
  input  logic [1:0]   size,
  input  logic         chroma,
  input  logic         first,
  input  logic         skip,
  input  logic         dc,
  input  logic [3:0]   last,
  input  logic         csbf_near,
  input  logic [239:0] abs_level,
  input  logic [15:0]  pass1,
  input  logic [31:0]  sigset,
  input  logic [63:0]  sigoff,
  input  logic [79:0]  gtx,
  output logic [15:0]  bin_nz,
  output logic [15:0]  bin_gt1,
  output logic [15:0]  bin_par,
  output logic [15:0]  bin_gt3,
  output logic [15:0]  inferred,
  output logic [15:0]  pair_sig,
  output logic [15:0]  pair_next,
  output logic [15:0]  pass1_end,
  output logic [15:0]  start_position,
  output logic         start_slot,
  output logic [3:0]   prefix_x,
  output logic [3:0]   prefix_y,
  output logic [3:0]   length_x,
  output logic [3:0]   length_y,
  output logic [4:0]   last_offset,
  output logic [1:0]   last_shift,
  output logic [5:0]   suffix_bits,
  output logic [2:0]   suffix_length,
  output logic [7:0]   csbf_ctx,
  output logic         csbf_value,
  output logic         csbf_pair,
  output logic         has_bypass
);

  function automatic logic [1:0] scan_x(input logic [3:0] n);
    case (n)
      4'd0, 4'd1, 4'd3, 4'd6: return 2'd0;
      4'd2, 4'd4, 4'd7, 4'd10: return 2'd1;
      4'd5, 4'd8, 4'd11, 4'd13: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] scan_y(input logic [3:0] n);
    case (n)
      4'd0, 4'd2, 4'd5, 4'd9: return 2'd0;
      4'd1, 4'd4, 4'd8, 4'd12: return 2'd1;
      4'd3, 4'd7, 4'd11, 4'd14: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // prefix group of a last coordinate
  function automatic logic [3:0] last_group(input logic [4:0] p);
    if (p < 5'd4)
      return p[3:0];
    if (p < 5'd6)
      return 4'd4;
    if (p < 5'd8)
      return 4'd5;
    if (p < 5'd12)
      return 4'd6;
    if (p < 5'd16)
      return 4'd7;
    if (p < 5'd24)
      return 4'd8;
    return 4'd9;
  endfunction

  function automatic logic [1:0] suffix_size(input logic [3:0] g);
    if (g < 4'd4)
      return 2'd0;
    return 2'(g[3:1] - 3'd1);
  endfunction

  // Pass-1 bins of every position. Two bins share an op unless they need
  // different words of one bank. The significance, gt1 and par, gt3 and csbf
  // contexts never share a word, so two bins of different classes pair exactly
  // when their banks differ. Significance contexts are in bank 1 only in set 1.
  logic [15:0] sig_bank;
  logic [15:0] ends_sig;
  logic [15:0] ends_gt1;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [14:0] a;
      a = abs_level[15*n +: 15];
      bin_nz[n] = (a != 15'd0);
      bin_gt1[n] = (a > 15'd1);
      bin_par[n] = a[0];
      bin_gt3[n] = (a > 15'd3);
      if (first)
        inferred[n] = (4'(n) == last);
      else if (n == 0)
        inferred[n] = !dc && (abs_level[239:15] == 225'd0);
      else
        inferred[n] = 1'b0;
      sig_bank[n] = (sigset[2*n +: 2] == 2'd1);
      ends_sig[n] = !bin_nz[n];
      ends_gt1[n] = bin_nz[n] && !bin_gt1[n];
      pair_sig[n] = !sig_bank[n];
    end
  end

  always_comb begin
    pair_next[0] = 1'b0;
    for (int n = 1; n < 16; n++) begin
      logic same_sig_word;
      same_sig_word = (sigset[2*n +: 2] == sigset[2*(n-1) +: 2]) && (sigoff[4*n+1 +: 3] == sigoff[4*(n-1)+1 +: 3]);
      if (ends_sig[n] && !inferred[n-1])
        pair_next[n] = (sig_bank[n] != sig_bank[n-1]) || same_sig_word;
      else if (ends_sig[n])
        pair_next[n] = !sig_bank[n];
      else if (ends_gt1[n] && !inferred[n-1])
        pair_next[n] = !sig_bank[n-1];
      else if (ends_gt1[n])
        pair_next[n] = (gtx[5*n +: 5] == gtx[5*(n-1) +: 5]);
      else if (!inferred[n-1])
        pair_next[n] = sig_bank[n-1];
      else
        pair_next[n] = 1'b1;
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (n == 0)
        pass1_end[n] = pass1[n];
      else
        pass1_end[n] = pass1[n] && !pass1[n-1];
    end
  end

  logic [3:0] start_index;

  assign start_index = first ? last : 4'd15;
  assign start_position = 16'd1 << start_index;
  assign start_slot = inferred[start_index];
  assign has_bypass = (bin_nz != 16'd0);

  // last position prefixes and suffixes
  logic [4:0] last_x;
  logic [4:0] last_y;
  logic [3:0] cmax;
  logic [1:0] suffix_x_size;
  logic [1:0] suffix_y_size;
  logic [2:0] suffix_x;
  logic [2:0] suffix_y;

  assign last_x = {gx, scan_x(last)};
  assign last_y = {gy, scan_y(last)};
  assign prefix_x = last_group(last_x);
  assign prefix_y = last_group(last_y);
  assign cmax = {1'b0, size, 1'b0} + 4'd3;
  assign length_x = prefix_x + ((prefix_x < cmax) ? 4'd1 : 4'd0);
  assign length_y = prefix_y + ((prefix_y < cmax) ? 4'd1 : 4'd0);
  assign suffix_x_size = suffix_size(prefix_x);
  assign suffix_y_size = suffix_size(prefix_y);
  assign suffix_x = last_x[2:0] & ~(3'b111 << suffix_x_size);
  assign suffix_y = last_y[2:0] & ~(3'b111 << suffix_y_size);
  assign suffix_bits = ({3'b000, suffix_x} << suffix_y_size) | {3'b000, suffix_y};
  assign suffix_length = {1'b0, suffix_x_size} + {1'b0, suffix_y_size};

  always_comb begin
    if (chroma) begin
      last_offset = 5'd20;
      last_shift = (size == 2'd0) ? 2'd0 : ((size == 2'd1) ? 2'd1 : 2'd2);
    end else begin
      case (size)
        2'd0: last_offset = 5'd0;
        2'd1: last_offset = 5'd3;
        2'd2: last_offset = 5'd6;
        default: last_offset = 5'd10;
      endcase
      last_shift = (size == 2'd0) ? 2'd0 : 2'd1;
    end
  end

  // coded_sub_block_flag
  assign csbf_ctx = 8'd144 + {5'd0, chroma, 2'b00} + {6'd0, csbf_near, 1'b0};
  assign csbf_value = !skip;
  assign csbf_pair = !skip && sig_bank[15];

endmodule
