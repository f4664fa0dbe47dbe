// Bypass generator: turns the remainders of pass 2, the absolute levels of pass 3
// and the packed signs of the group in the group register into one bit stream.
// Positions with a codeword are taken from the highest down, one a cycle, and go
// through three stages (selection with the Rice parameter, value, codeword) into a
// 64-bit ring from which the walker takes up to eight bins an op. The next group
// can move into the group register once the selection is done and the walker is
// past pass 1, so bits are counted per group, by a tag that alternates.
module cabac_bypass (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         g_valid,
  input  logic         load,
  input  logic         g_first,
  input  logic         g_skip,
  input  logic [3:0]   g_last,
  input  logic [239:0] g_abs,
  input  logic [31:0]  g_state,
  input  logic [15:0]  g_pass1,
  input  logic [47:0]  g_right,
  input  logic [53:0]  g_below,
  input  logic [15:0]  g_signs,
  input  logic [4:0]   g_nsign,
  input  logic         g_tag,
  output logic         gen_finished,
  input  logic         cur_tag,
  input  logic         pop,
  input  logic [3:0]   pop_count,
  input  logic         group_finish,
  output logic [6:0]   count,
  output logic         done,
  output logic [7:0]   window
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


  localparam int RING = 64;
  localparam int LONGEST = 35;

  // Positions with a remainder or an absolute level in bypass. A group that
  // codes no level has none.
  logic [15:0]  codeword;
  logic [95:0]  own_clipped;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (g_skip)
        codeword[n] = 1'b0;
      else if (g_pass1[n])
        codeword[n] = (g_abs[15*n +: 15] > 15'd3);
      else
        codeword[n] = !g_first || (4'(n) <= g_last);
      own_clipped[6*n +: 6] = clip_magnitude(g_abs[15*n +: 15]);
    end
  end

  // selection from the group register
  logic [15:0]  taken;
  logic         signs_taken;
  logic [15:0]  remaining;
  logic [15:0]  select;
  logic         select_any;
  logic         select_signs;
  logic         g1_free;
  logic         g1_take;

  assign remaining = codeword & ~taken;
  assign select_any = (remaining != 16'd0);
  assign select_signs = !select_any && !signs_taken && (g_nsign != 5'd0);
  assign gen_finished = !select_any && (signs_taken || g_nsign == 5'd0);
  assign g1_take = g_valid && g1_free && (select_any || select_signs);

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      select[n] = remaining[n] && ((remaining >> (n + 1)) == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      taken <= 16'd0;
      signs_taken <= 1'b0;
    end else if (g1_take) begin
      taken <= taken | select;
      signs_taken <= signs_taken || select_signs;
    end
  end

  // neighbourhood of clipped magnitudes, x + 6 y with x and y from 0 to 5, and
  // the five template neighbours of each position, all plain wiring
  logic [5:0]   hood [36];
  logic [29:0]  near [16];

  always_comb begin
    for (int y = 0; y < 6; y++) begin
      for (int x = 0; x < 6; x++) begin
        if (x < 4 && y < 4)
          hood[6*y + x] = own_clipped[6*raster_scan(4*y + x) +: 6];
        else if (y < 4)
          hood[6*y + x] = g_right[6*(2*y + x - 4) +: 6];
        else if (x < 4)
          hood[6*y + x] = g_below[6*(4*(y - 4) + x) +: 6];
        else
          hood[6*y + x] = g_below[53:48];
      end
    end
    for (int n = 0; n < 16; n++) begin
      near[n] = {hood[6*(scan_y(n) + 1) + scan_x(n) + 1], hood[6*(scan_y(n) + 2) + scan_x(n)],
                 hood[6*(scan_y(n) + 1) + scan_x(n)], hood[6*scan_y(n) + scan_x(n) + 2],
                 hood[6*scan_y(n) + scan_x(n) + 1]};
    end
  end

  // Template unit of the selected position: the neighbours are selected first,
  // then added once.
  logic [14:0]  select_abs;
  logic [1:0]   select_rice;
  logic         select_zhigh;
  logic         select_pass2;

  always_comb begin
    logic [5:0] e [5];
    logic [7:0] sum_abs;
    select_abs = 15'd0;
    select_zhigh = 1'b0;
    select_pass2 = 1'b0;
    for (int i = 0; i < 5; i++) begin
      e[i] = 6'd0;
    end
    for (int n = 0; n < 16; n++) begin
      if (select[n]) begin
        select_abs = g_abs[15*n +: 15];
        select_zhigh = g_state[2*n+1];
        select_pass2 = g_pass1[n];
        for (int i = 0; i < 5; i++) begin
          e[i] = near[n][6*i +: 6];
        end
      end
    end
    sum_abs = {2'b00, e[0]} + {2'b00, e[1]} + {2'b00, e[2]} + {2'b00, e[3]} + {2'b00, e[4]};

    // Rice parameter, base 4 in pass 2 and 0 in pass 3
    if (select_pass2)
      select_rice = (sum_abs > 8'd47) ? 2'd3 : ((sum_abs > 8'd33) ? 2'd2 : ((sum_abs > 8'd26) ? 2'd1 : 2'd0));
    else
      select_rice = (sum_abs > 8'd27) ? 2'd3 : ((sum_abs > 8'd13) ? 2'd2 : ((sum_abs > 8'd6) ? 2'd1 : 2'd0));
  end

  // stage 1: value to binarize
  logic         g1_valid;
  logic         g1_tag;
  logic         g1_signs;
  logic         g1_pass2;
  logic         g1_zhigh;
  logic [1:0]   g1_rice;
  logic [14:0]  g1_abs;
  logic [15:0]  g1_chunk;
  logic [4:0]   g1_nsign;
  logic         g2_free;
  logic         g2_take;

  assign g1_free = !g1_valid || g2_take;
  assign g2_take = g1_valid && g2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
    end else if (g1_take) begin
      g1_valid <= 1'b1;
    end else if (g2_take) begin
      g1_valid <= 1'b0;
    end
  end

  logic g1_clk;

  clock_gate u_g1_gate (
    .clk     (clk),
    .enable  (g1_take),
    .scan_en (scan_en),
    .gclk    (g1_clk)
  );

  // The group register may take the next group while the last codewords are in
  // flight, so the stages keep their own copy of the signs.
  always_ff @(posedge g1_clk) begin
    g1_tag <= g_tag;
    g1_chunk <= g_signs;
    g1_nsign <= g_nsign;
    g1_signs <= select_signs;
    g1_pass2 <= select_pass2;
    g1_zhigh <= select_zhigh;
    g1_rice <= select_rice;
    g1_abs <= select_abs;
  end

  logic [14:0]  g1_value;
  logic         g1_escape;

  always_comb begin
    logic [14:0] half;
    logic [14:0] unit;
    logic [14:0] limit;
    logic [14:0] zero_value;
    half = {1'b0, g1_abs[14:1]};
    unit = 15'd1 << g1_rice;
    limit = 15'd5 << g1_rice;
    zero_value = g1_zhigh ? (unit << 1) : unit;
    if (g1_pass2) begin
      g1_escape = (half >= limit + 15'd2);
      if (g1_escape)
        g1_value = half - 15'd2 - (unit + (unit << 1));
      else
        g1_value = half - 15'd2;
    end else begin
      g1_escape = (g1_abs >= limit);
      if (g1_escape)
        g1_value = g1_abs - (unit + (unit << 1));
      else if (g1_abs == 15'd0)
        g1_value = zero_value;
      else if (g1_abs <= zero_value)
        g1_value = g1_abs - 15'd1;
      else
        g1_value = g1_abs;
    end
  end

  // stage 2: codeword, right-aligned with the first bin in bit length - 1
  logic         g2_valid;
  logic         g2_tag;
  logic         g2_signs;
  logic         g2_escape;
  logic [1:0]   g2_rice;
  logic [14:0]  g2_value;
  logic [15:0]  g2_chunk;
  logic [4:0]   g2_nsign;
  logic         g3_free;
  logic         g3_take;

  assign g2_free = !g2_valid || g3_take;
  assign g3_take = g2_valid && g3_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid <= 1'b0;
    end else if (g2_take) begin
      g2_valid <= 1'b1;
    end else if (g3_take) begin
      g2_valid <= 1'b0;
    end
  end

  logic g2_clk;

  clock_gate u_g2_gate (
    .clk     (clk),
    .enable  (g2_take),
    .scan_en (scan_en),
    .gclk    (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2_tag <= g1_tag;
    g2_chunk <= g1_chunk;
    g2_nsign <= g1_nsign;
    g2_signs <= g1_signs;
    g2_escape <= g1_escape;
    g2_rice <= g1_rice;
    g2_value <= g1_value;
  end

  logic [LONGEST-1:0] g2_code;
  logic [5:0]         g2_length;

  // Above the escape the codeword is five ones, u more ones, a zero and the m low
  // bits of t = v - 3 * 2^k, where m is the top bit of t and u = m - k - 1.
  always_comb begin
    logic [3:0]          top;
    logic [5:0]          length;
    logic [LONGEST-1:0]  ones;
    logic [LONGEST-1:0]  low;
    logic [LONGEST-1:0]  below_top;
    top = {2'b00, g2_rice};
    if (g2_escape) begin
      for (int b = 0; b < 15; b++) begin
        if (g2_value[b])
          top = 4'(b);
      end
      length = {1'b0, top, 1'b0} + 6'd5 - {4'd0, g2_rice};
    end else begin
      length = {3'b000, 3'(g2_value >> g2_rice)} + {4'd0, g2_rice} + 6'd1;
    end
    ones = ~({LONGEST{1'b1}} << length);
    below_top = ~({LONGEST{1'b1}} << top);
    low = {{(LONGEST-15){1'b0}}, g2_value} & below_top;
    g2_code = (ones & ~{below_top[LONGEST-2:0], 1'b1}) | low;
    g2_length = length;
    if (g2_signs) begin
      g2_code = {{(LONGEST-16){1'b0}}, g2_chunk};
      g2_length = {1'b0, g2_nsign};
    end
  end

  // stage 3: append to the ring
  logic         g3_valid;
  logic         g3_tag;
  logic         g3_last;
  logic [LONGEST-1:0] g3_code;
  logic [5:0]   g3_length;
  logic         append;

  logic [RING-1:0] ring;
  logic [5:0]   write_start;
  logic [5:0]   read_base;
  logic [6:0]   total;
  logic [6:0]   group_count [2];
  logic [1:0]   group_done;

  // Every append writes the 35 positions below the write pointer, so it waits
  // until that many are free.
  assign g3_free = !g3_valid || append;
  assign append = g3_valid && (total <= 7'(RING - LONGEST));

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_valid <= 1'b0;
    end else if (g3_take) begin
      g3_valid <= 1'b1;
    end else if (append) begin
      g3_valid <= 1'b0;
    end
  end

  logic g3_clk;

  clock_gate u_g3_gate (
    .clk     (clk),
    .enable  (g3_take),
    .scan_en (scan_en),
    .gclk    (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    g3_tag <= g2_tag;
    g3_last <= g2_signs;
    g3_code <= g2_code;
    g3_length <= g2_length;
  end

  logic [5:0]      code_start;
  logic [RING-1:0] rotated;
  logic [RING-1:0] write_window;

  assign code_start = write_start - g3_length;

  always_comb begin
    logic [RING-1:0] code;
    code = {{(RING-LONGEST){1'b0}}, g3_code};
    for (int i = 0; i < RING; i++) begin
      rotated[i] = code[6'(i) - code_start];
      write_window[i] = ((write_start - 6'd1 - 6'(i)) < 6'(LONGEST));
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      for (int i = 0; i < RING; i++) begin
        if (write_window[i])
          ring[i] <= rotated[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_start <= 6'd0;
      read_base <= 6'd56;
      total <= 7'd0;
    end else begin
      if (append) begin
        write_start <= code_start;
      end
      if (pop) begin
        read_base <= read_base - {2'b00, pop_count};
      end
      total <= total + (append ? {1'b0, g3_length} : 7'd0) - (pop ? {3'b000, pop_count} : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count[0] <= 7'd0;
      group_count[1] <= 7'd0;
      group_done <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        logic added;
        logic removed;
        added = append && (g3_tag == 1'(t));
        removed = pop && (cur_tag == 1'(t));
        group_count[t] <= group_count[t] + (added ? {1'b0, g3_length} : 7'd0)
                        - (removed ? {3'b000, pop_count} : 7'd0);
        if (group_finish && cur_tag == 1'(t))
          group_done[t] <= 1'b0;
        else if (added && g3_last)
          group_done[t] <= 1'b1;
      end
    end
  end

  // a finished group leaves no bins behind
  always_ff @(posedge clk) begin
    if (!rst && group_finish) begin
      assert (group_count[cur_tag] == (pop ? {3'b000, pop_count} : 7'd0));
    end
  end

  assign count = group_count[cur_tag];
  assign done = group_done[cur_tag];

  // eight bins from the read pointer, the first in bit 7
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window[i] = ring[read_base + 6'(i)];
    end
  end

endmodule
