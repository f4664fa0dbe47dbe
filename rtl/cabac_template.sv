// Template stage: neighbour sums of every position and the contexts and Rice
// parameters that follow from them. The group waits in the cycle-5 register while
// the bin-list register ahead of it is full, and the bin-list register is released
// once the scheduler has taken the group and the bypass generator is done with it.
module cabac_template (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s5_load,
  input  logic [2:0]   in_gx,
  input  logic [2:0]   in_gy,
  input  logic [1:0]   in_size,
  input  logic         in_chroma,
  input  logic         in_first,
  input  logic         in_skip,
  input  logic         in_dc,
  input  logic [3:0]   in_last,
  input  logic         in_csbf_near,
  input  logic         in_tag,
  input  logic [239:0] in_abs,
  input  logic [15:0]  in_signs,
  input  logic [4:0]   in_nsign,
  input  logic [31:0]  in_state,
  input  logic [15:0]  in_pass1,
  input  logic [47:0]  in_right,
  input  logic [53:0]  in_below,
  input  logic         s6_release,
  output logic         s5_valid,
  output logic         s6_valid,
  output logic         s6_load,
  output logic [2:0]   s6_gx,
  output logic [2:0]   s6_gy,
  output logic [1:0]   s6_size,
  output logic         s6_chroma,
  output logic         s6_first,
  output logic         s6_skip,
  output logic         s6_dc,
  output logic [3:0]   s6_last,
  output logic         s6_csbf_near,
  output logic         s6_tag,
  output logic [239:0] s6_abs,
  output logic [15:0]  s6_signs,
  output logic [4:0]   s6_nsign,
  output logic [15:0]  s6_pass1,
  output logic [15:0]  s6_codeword,
  output logic [15:0]  s6_zhigh,
  output logic [31:0]  s6_rice,
  output logic [31:0]  s6_sigset,
  output logic [63:0]  s6_sigoff,
  output logic [79:0]  s6_gtx
);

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

  function automatic logic [5:0] clip_magnitude(input logic [14:0] a);
    if (a > 15'd49)
      return {5'b11001, a[0]};
    return a[5:0];
  endfunction

  function automatic logic [2:0] pass1_value(input logic [5:0] a);
    if (a < 6'd4)
      return a[2:0];
    return {2'b10, a[0]};
  endfunction

  logic [2:0]   s5_gx;
  logic [2:0]   s5_gy;
  logic [1:0]   s5_size;
  logic         s5_chroma;
  logic         s5_first;
  logic         s5_skip;
  logic         s5_dc;
  logic [3:0]   s5_last;
  logic         s5_csbf_near;
  logic         s5_tag;
  logic [239:0] s5_abs;
  logic [15:0]  s5_signs;
  logic [4:0]   s5_nsign;
  logic [31:0]  s5_state;
  logic [15:0]  s5_pass1;
  logic [47:0]  s5_right;
  logic [53:0]  s5_below;
  logic         s6_free;
  logic         s5_advance;

  assign s6_free = !s6_valid || s6_release;
  assign s5_advance = s5_valid && s6_free;
  assign s6_load = s5_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (s5_load) begin
      s5_valid <= 1'b1;
    end else if (s5_advance) begin
      s5_valid <= 1'b0;
    end
  end

  // The front never stalls, so a group arriving here always finds the register free.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s5_load && s5_valid && !s5_advance));
    end
  end

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (s5_load),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_gx <= in_gx;
    s5_gy <= in_gy;
    s5_size <= in_size;
    s5_chroma <= in_chroma;
    s5_first <= in_first;
    s5_skip <= in_skip;
    s5_dc <= in_dc;
    s5_last <= in_last;
    s5_csbf_near <= in_csbf_near;
    s5_tag <= in_tag;
    s5_abs <= in_abs;
    s5_signs <= in_signs;
    s5_nsign <= in_nsign;
    s5_state <= in_state;
    s5_pass1 <= in_pass1;
    s5_right <= in_right;
    s5_below <= in_below;
  end

  // neighbourhood of the group, x and y from 0 to 5
  logic [5:0] own [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      own[n] = clip_magnitude(s5_abs[15*n +: 15]);
    end
  end

  function automatic logic [5:0] around(input int x, input int y, input logic [5:0] group [16],
                                        input logic [47:0] right, input logic [53:0] below);
    if (x < 4 && y < 4)
      return group[raster_scan(4*y + x)];
    if (y < 4)
      return right[6*(2*y + x - 4) +: 6];
    if (x < 4)
      return below[6*(4*(y - 4) + x) +: 6];
    return below[53:48];
  endfunction

  logic [7:0]   sum_abs [16];
  logic [4:0]   sum_pass1 [16];
  logic [2:0]   nonzero [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [5:0] e [5];
      int x;
      int y;
      x = scan_x(n);
      y = scan_y(n);
      e[0] = around(x + 1, y, own, s5_right, s5_below);
      e[1] = around(x + 2, y, own, s5_right, s5_below);
      e[2] = around(x, y + 1, own, s5_right, s5_below);
      e[3] = around(x, y + 2, own, s5_right, s5_below);
      e[4] = around(x + 1, y + 1, own, s5_right, s5_below);
      sum_abs[n] = {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[2]} + {2'b00, e[3]} + {2'b00, e[4]};
      sum_pass1[n] = {2'b00, pass1_value(e[0])} + {2'b00, pass1_value(e[1])} + {2'b00, pass1_value(e[2])}
                   + {2'b00, pass1_value(e[3])} + {2'b00, pass1_value(e[4])};
      nonzero[n] = {2'b00, e[0] != 6'd0} + {2'b00, e[1] != 6'd0} + {2'b00, e[2] != 6'd0}
                 + {2'b00, e[3] != 6'd0} + {2'b00, e[4] != 6'd0};
    end
  end

  // contexts and Rice parameters
  logic [31:0]  sigset;
  logic [63:0]  sigoff;
  logic [79:0]  gtx;
  logic [31:0]  rice;
  logic [15:0]  zhigh;
  logic [15:0]  codeword;
  logic [3:0]   group_diagonal;

  assign group_diagonal = {1'b0, s5_gx} + {1'b0, s5_gy};

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [2:0] xy;
      logic       d_below2;
      logic       d_below3;
      logic       d_below5;
      logic       d_below10;
      logic       d_zero;
      logic [3:0] sig_offset;
      logic [2:0] sig_sum;
      logic [4:0] gtx_offset;
      logic [4:0] gtx_sum;
      logic [1:0] state;
      logic       last_position;
      logic [4:0] gtx_index;
      logic [7:0] total;

      xy = 3'(scan_x(n) + scan_y(n));
      d_zero = (group_diagonal == 4'd0) && (xy == 3'd0);
      d_below2 = (group_diagonal == 4'd0) && (xy < 3'd2);
      d_below3 = (group_diagonal == 4'd0) && (xy < 3'd3);
      d_below5 = ((group_diagonal == 4'd0) && (xy < 3'd5)) || ((group_diagonal == 4'd1) && (xy == 3'd0));
      d_below10 = (group_diagonal == 4'd0) || ((group_diagonal == 4'd1) && (xy < 3'd6))
                || ((group_diagonal == 4'd2) && (xy < 3'd2));

      // sig_coeff_flag
      state = s5_state[2*n +: 2];
      if (sum_pass1[n] > 5'd4)
        sig_sum = 3'd3;
      else
        sig_sum = 3'((sum_pass1[n] + 5'd1) >> 1);
      if (s5_chroma)
        sig_offset = {1'b0, sig_sum} + (d_below2 ? 4'd4 : 4'd0);
      else
        sig_offset = {1'b0, sig_sum} + (d_below2 ? 4'd8 : (d_below5 ? 4'd4 : 4'd0));
      sigset[2*n +: 2] = {state[1] && state[0], state[1] && !state[0]};
      sigoff[4*n +: 4] = sig_offset;

      // gt1, par and gt3 share one index
      gtx_sum = sum_pass1[n] - {2'b00, nonzero[n]};
      gtx_offset = (gtx_sum > 5'd4) ? 5'd4 : gtx_sum;
      last_position = s5_first && (4'(n) == s5_last);
      if (s5_chroma)
        gtx_index = 5'd22 + gtx_offset + (d_zero ? 5'd5 : 5'd0);
      else
        gtx_index = 5'd1 + gtx_offset + (d_zero ? 5'd15 : (d_below3 ? 5'd10 : (d_below10 ? 5'd5 : 5'd0)));
      if (last_position)
        gtx_index = s5_chroma ? 5'd21 : 5'd0;
      gtx[5*n +: 5] = gtx_index;

      // Rice parameter, base 4 in pass 2 and 0 in pass 3
      total = sum_abs[n];
      if (s5_pass1[n])
        rice[2*n +: 2] = (total > 8'd47) ? 2'd3 : ((total > 8'd33) ? 2'd2 : ((total > 8'd26) ? 2'd1 : 2'd0));
      else
        rice[2*n +: 2] = (total > 8'd27) ? 2'd3 : ((total > 8'd13) ? 2'd2 : ((total > 8'd6) ? 2'd1 : 2'd0));
      zhigh[n] = state[1];

      // Positions with a remainder or an absolute level in bypass. The levels of a
      // group that codes none are not its own.
      if (s5_skip)
        codeword[n] = 1'b0;
      else if (s5_pass1[n])
        codeword[n] = (s5_abs[15*n +: 15] > 15'd3);
      else
        codeword[n] = !s5_first || (4'(n) <= s5_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else if (s5_advance) begin
      s6_valid <= 1'b1;
    end else if (s6_release) begin
      s6_valid <= 1'b0;
    end
  end

  logic s6_clk;

  clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (s5_advance),
    .scan_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_gx <= s5_gx;
    s6_gy <= s5_gy;
    s6_size <= s5_size;
    s6_chroma <= s5_chroma;
    s6_first <= s5_first;
    s6_skip <= s5_skip;
    s6_dc <= s5_dc;
    s6_last <= s5_last;
    s6_csbf_near <= s5_csbf_near;
    s6_tag <= s5_tag;
    s6_abs <= s5_abs;
    s6_signs <= s5_signs;
    s6_nsign <= s5_skip ? 5'd0 : s5_nsign;
    s6_pass1 <= s5_pass1;
    s6_codeword <= codeword;
    s6_zhigh <= zhigh;
    s6_rice <= rice;
    s6_sigset <= sigset;
    s6_sigoff <= sigoff;
    s6_gtx <= gtx;
  end

endmodule
