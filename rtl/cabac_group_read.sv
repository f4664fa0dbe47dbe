// Front of the binarizer: group acceptance, magnitude memory and per-block state.
// A group is accepted in cycle 2, where the right group's column word is read. In
// cycle 3 the below group's row word is read and the group writes its own column
// word, and in cycle 4 it writes its row word, which carries the right group's (0, 0).
// The levels stay in the cycle-3 register through cycle 4, because the next group is
// accepted no earlier. A group without any coded level after its
// coded_sub_block_flag takes one read and one write and leaves after one cycle.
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
  input  logic         s5_valid,
  input  logic         s6_valid,
  output logic         mem_rd_en,
  output logic [5:0]   mem_rd_addr,
  input  logic [53:0]  mem_rd_data,
  output logic         mem_wr_en,
  output logic [5:0]   mem_wr_addr,
  output logic [63:0]  mem_wr_data,
  output logic         front_busy,
  output logic         s5_load,
  output logic [2:0]   s5_gx,
  output logic [2:0]   s5_gy,
  output logic [1:0]   s5_size,
  output logic         s5_chroma,
  output logic         s5_first,
  output logic         s5_skip,
  output logic         s5_dc,
  output logic [3:0]   s5_last,
  output logic         s5_csbf_near,
  output logic         s5_tag,
  output logic [239:0] s5_abs,
  output logic [15:0]  s5_signs,
  output logic [4:0]   s5_nsign,
  output logic [31:0]  s5_state,
  output logic [15:0]  s5_pass1,
  output logic [47:0]  s5_right,
  output logic [53:0]  s5_below
);

  // scan index to raster index covered a group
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

  logic         accept;
  logic         in_first;
  logic [2:0]   in_gx;
  logic [2:0]   in_gy;
  logic         in_skip;
  logic [4:0]   right_slot;
  logic         tag;

  logic         s3_valid;
  logic         s3_skip;
  logic         s3_first;
  logic         s3_dc;
  logic [2:0]   s3_gx;
  logic [2:0]   s3_gy;
  logic [1:0]   s3_size;
  logic         s3_chroma;
  logic [3:0]   s3_last;
  logic         s3_tag;
  logic [255:0] s3_level;

  logic         s4_valid;
  logic         s4_skip;
  logic         s4_first;
  logic         s4_dc;
  logic [2:0]   s4_gx;
  logic [2:0]   s4_gy;
  logic [1:0]   s4_size;
  logic         s4_chroma;
  logic [3:0]   s4_last;
  logic         s4_tag;
  logic         s4_csbf_near;
  logic         s4_below_valid;
  logic         s4_corner_valid;
  logic [47:0]  s4_cost;
  logic [47:0]  s4_right;

  logic [63:0]  coded;
  logic [1:0]   carry_state;

  // acceptance and credits
  logic [2:0]   occupancy;

  assign occupancy = {2'b00, s3_valid} + {2'b00, s4_valid} + {2'b00, s5_valid} + {2'b00, s6_valid};
  assign grp_ready = !rst && (occupancy < 3'd2) && !(s3_valid && !s3_skip);
  assign accept = grp_valid && grp_ready;
  assign in_first = grp_info[0];
  assign in_gx = grp_info[7:5];
  assign in_gy = grp_info[10:8];
  assign in_skip = !in_first && ({in_gx, in_gy} != 6'd0) && (grp_data == 256'd0);
  assign right_slot = {in_gy[1:0], in_gx} + 5'd1;
  assign front_busy = s3_valid || s4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= 1'b0;
    end else if (accept) begin
      tag <= !tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= accept;
    end
  end

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_skip <= in_skip;
    s3_first <= in_first;
    s3_dc <= ({in_gx, in_gy} == 6'd0);
    s3_gx <= in_gx;
    s3_gy <= in_gy;
    s3_size <= grp_info[12:11];
    s3_chroma <= grp_info[13];
    s3_last <= grp_info[4:1];
    s3_tag <= tag;
    s3_level <= grp_data;
  end

  // cycle 3: levels, neighbour validity, costs
  logic [14:0]  s3_mag [16];
  logic [15:0]  s3_nz;
  logic [15:0]  s3_gt1;
  logic [15:0]  s3_neg;
  logic         s3_right_flag;
  logic         s3_below_flag;
  logic         s3_corner_flag;
  logic         s3_right_valid;
  logic [47:0]  s3_column;
  logic [47:0]  s3_cost;
  logic [5:0]   s3_corner;
  logic         s3_any;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [15:0] level;
      logic [14:0] negated;
      level = s3_level[16*k +: 16];
      negated = 15'd0 - level[14:0];
      s3_neg[k] = level[15];
      s3_mag[k] = level[15] ? negated : level[14:0];
      s3_nz[k] = (level != 16'd0);
      s3_gt1[k] = (level[15:1] != 15'd0) && (level != 16'hFFFF);
    end
  end

  assign s3_any = (s3_nz != 16'd0);
  assign s3_right_flag = (s3_gx != 3'd7) && coded[{s3_gy, s3_gx + 3'd1}];
  assign s3_below_flag = (s3_gy != 3'd7) && coded[{s3_gy + 3'd1, s3_gx}];
  assign s3_corner_flag = (s3_gx != 3'd7) && (s3_gy != 3'd7) && coded[{s3_gy + 3'd1, s3_gx + 3'd1}];
  assign s3_right_valid = !s3_first && s3_right_flag;
  assign s3_corner = s3_right_valid ? mem_rd_data[5:0] : 6'd0;

  // column word: columns 0 and 1, x fastest
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      s3_column[6*i +: 6] = clip_magnitude(s3_mag[4*(i/2) + (i%2)]);
    end
  end

  // context-coded bins that each pass-1 position would spend
  always_comb begin
    logic infer_dc;
    infer_dc = !s3_first && !s3_dc && (s3_nz[15:1] == 15'd0);
    for (int n = 0; n < 16; n++) begin
      logic       coded_sig;
      logic       covered;
      logic [3:0] k;
      k = scan_raster(n);
      covered = !s3_first || (4'(n) <= s3_last);
      coded_sig = !(s3_first && (4'(n) == s3_last)) && !(n == 0 && infer_dc);
      if (covered)
        s3_cost[3*n +: 3] = {2'b00, coded_sig} + {2'b00, s3_nz[k]} + {s3_gt1[k], 1'b0};
      else
        s3_cost[3*n +: 3] = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_skip <= s3_skip;
    s4_first <= s3_first;
    s4_dc <= s3_dc;
    s4_gx <= s3_gx;
    s4_gy <= s3_gy;
    s4_size <= s3_size;
    s4_chroma <= s3_chroma;
    s4_last <= s3_last;
    s4_tag <= s3_tag;
    s4_csbf_near <= s3_right_flag || s3_below_flag;
    s4_below_valid <= !s3_first && s3_below_flag;
    s4_corner_valid <= !s3_first && s3_corner_flag;
    s4_right <= s3_right_valid ? mem_rd_data[47:0] : 48'd0;
    s4_cost <= s3_cost;
  end

  // coded-group flags of the block
  always_ff @(posedge clk) begin
    if (rst || block_reset) begin
      coded <= 64'd0;
    end else if (s3_valid) begin
      if (s3_first) begin
        coded <= 64'd0;
      end
      coded[{s3_gy, s3_gx}] <= s3_any;
    end
  end

  // cycle 4: below word, quantization states, budget, signs
  logic [239:0] s4_abs;
  logic [15:0]  s4_sign;
  logic [15:0]  s4_nz;
  logic [53:0]  s4_below;
  logic [47:0]  s4_rows;
  logic [1:0]   state_in;
  logic [31:0]  s4_state;
  logic [1:0]   state_out;
  logic [15:0]  s4_pass1;
  logic [15:0]  s4_signs;
  logic [4:0]   s4_nsign;

  // A group that codes levels still has its own levels in the cycle-3 register.
  // Those of a group that codes none are not used after cycle 3.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      s4_abs[15*n +: 15] = s3_mag[scan_raster(n)];
      s4_sign[n] = s3_neg[scan_raster(n)];
      s4_nz[n] = s3_nz[scan_raster(n)];
    end
  end

  assign s4_below[47:0] = s4_below_valid ? mem_rd_data[47:0] : 48'd0;
  assign s4_below[53:48] = s4_corner_valid ? mem_rd_data[53:48] : 6'd0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      s4_rows[6*i +: 6] = clip_magnitude(s4_abs[15*raster_scan(i) +: 15]);
    end
  end

  // The state after t positions is {a[t], a[t-1]} with a[t] = parity ^ a[t-2],
  // so each state bit is an XOR over every other parity.
  assign state_in = (s4_first || !dq_enable) ? 2'd0 : carry_state;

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
      parity[n] = s4_abs[15*n] && dq_enable;
    end
    chain = state_chain(state_in, parity);
    for (int n = 0; n < 16; n++) begin
      s4_state[2*n] = chain[15-n];
      s4_state[2*n+1] = chain[16-n];
    end
    state_out = chain[17:16];
  end

  always_ff @(posedge clk) begin
    if (rst || block_reset) begin
      carry_state <= 2'd0;
    end else if (s4_valid && !s4_skip) begin
      carry_state <= state_out;
    end
  end

  // Budget: position n is in pass 1 while the positions above it spent at most 24.
  always_comb begin
    logic [4:0] level [5][16];
    for (int r = 0; r < 16; r++) begin
      level[0][r] = {2'b00, s4_cost[3*(15-r) +: 3]};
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
      covered = (s4_cost[3*n +: 3] != 3'd0);
      if (n == 15)
        s4_pass1[n] = covered;
      else
        s4_pass1[n] = covered && (level[4][14-n] < 5'd25);
    end
  end

  // Signs of the nonzero positions, packed from position 15 down with the last in
  // bit 0. Each sign moves down by the number of zero positions below it, one bit
  // of that distance per stage from the lowest, and no two signs ever collide.
  always_comb begin
    logic [4:0]  count [5][16];
    logic [15:0] stage [5];
    logic [3:0]  shift [5][16];
    for (int n = 0; n < 16; n++) begin
      count[0][n] = {4'd0, !s4_nz[n]};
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
      stage[0][n] = s4_sign[n] && s4_nz[n];
      if (n == 0 || !s4_nz[n])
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
    s4_signs = stage[4];
    s4_nsign = 5'd16 - count[4][15];
  end

  // magnitude memory port
  always_comb begin
    mem_rd_en = 1'b0;
    mem_rd_addr = {right_slot, 1'b0};
    if (s3_valid && !s3_skip) begin
      mem_rd_en = 1'b1;
      mem_rd_addr = {s3_gy[1:0] + 2'd1, s3_gx, 1'b1};
    end else if (accept) begin
      mem_rd_en = 1'b1;
    end
  end

  always_comb begin
    mem_wr_en = 1'b0;
    mem_wr_addr = {s3_gy[1:0], s3_gx, 1'b0};
    mem_wr_data = {16'd0, s3_column};
    if (s4_valid && !s4_skip) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = {s4_gy[1:0], s4_gx, 1'b1};
      mem_wr_data = {10'd0, s4_right[5:0], s4_rows};
    end else if (s3_valid && s3_skip) begin
      mem_wr_en = 1'b1;
      mem_wr_addr = {s3_gy[1:0], s3_gx, 1'b1};
      mem_wr_data = {10'd0, s3_corner, 48'd0};
    end else if (s3_valid) begin
      mem_wr_en = 1'b1;
    end
  end

  // Acceptance keeps the two writes of a group apart from the next group's, and
  // every read of a word comes after its write, so no forwarding is needed.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s4_valid && !s4_skip && s3_valid));
    end
  end

  // to the template stage
  assign s5_load = s4_valid;
  assign s5_gx = s4_gx;
  assign s5_gy = s4_gy;
  assign s5_size = s4_size;
  assign s5_chroma = s4_chroma;
  assign s5_first = s4_first;
  assign s5_skip = s4_skip;
  assign s5_dc = s4_dc;
  assign s5_last = s4_last;
  assign s5_csbf_near = s4_csbf_near;
  assign s5_tag = s4_tag;
  assign s5_abs = s4_abs;
  assign s5_signs = s4_signs;
  assign s5_nsign = s4_nsign;
  assign s5_state = s4_state;
  assign s5_pass1 = s4_pass1;
  assign s5_right = s4_right;
  assign s5_below = s4_below;

endmodule
