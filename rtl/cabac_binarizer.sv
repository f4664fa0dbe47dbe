// Binarizer of one engine: cycles 2 to 5 of the engine pipeline, from the group
// at the queue head to the ops of its bins. The front reads and writes the
// neighbour words while the group waits at the head and then moves it into the
// group register, the walker issues its context-coded bins two positions a
// cycle, and the bypass generator fills the ring for the walker's bypass ops.
// The next group can move in while the walker still takes the last bypass bins
// of the one before.
module cabac_binarizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [255:0] grp_data,
  input  logic [23:0]  grp_user,
  input  logic         grp_last,
  input  logic         dq_enable,
  input  logic         block_reset,
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [7:0]   op_ctx0,
  output logic         op_bin0,
  output logic         op_pair,
  output logic [7:0]   op_ctx1,
  output logic         op_bin1,
  output logic [3:0]   op_count,
  output logic [7:0]   op_bits,
  input  logic         op_hold,
  input  logic         term_req,
  output logic         term_ack,
  output logic         busy,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // The engine control decodes the group kind, the (0, 0) group is recognised by
  // its coordinates, and the magnitude words are 54 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{1'b0, grp_last, grp_user[23:17], grp_user[2:0], mem_rd_data[63:54]};
  /* verilator lint_on UNUSEDSIGNAL */

  // magnitude memory
  logic         mem_rd_en;
  logic [5:0]   mem_rd_addr;
  logic [63:0]  mem_rd_data;
  logic         mem_wr_en;
  logic [5:0]   mem_wr_addr;
  logic [63:0]  mem_wr_data;

  sram_regfile u_magnitude (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .rd_en       (mem_rd_en),
    .rd_addr     (mem_rd_addr),
    .rd_data     (mem_rd_data),
    .wr_en       (mem_wr_en),
    .wr_addr     (mem_wr_addr),
    .wr_data     (mem_wr_data),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // cycles 2 to 4 and the group register
  logic         front_busy;
  logic         prepared_valid;
  logic         release_group;
  logic         load;
  logic         load_first;
  logic [3:0]   load_last;
  logic         g_valid;
  logic         g_tag;
  logic         gen_finished;
  logic         cur_tag;
  logic         group_finish;
  logic         walking;
  logic [2:0]   g_gx;
  logic [2:0]   g_gy;
  logic [1:0]   g_size;
  logic         g_chroma;
  logic         g_first;
  logic         g_skip;
  logic [2:0]   g_list_count;
  logic [6:0]   g_list_near;
  logic         g_dc;
  logic [3:0]   g_last;
  logic         g_csbf_near;
  logic [239:0] g_abs;
  logic [15:0]  g_signs;
  logic [4:0]   g_nsign;
  logic [31:0]  g_state;
  logic [15:0]  g_pass1;
  logic [15:0]  g_nz;
  logic [47:0]  g_own_value;
  logic [23:0]  g_right_value;
  logic [26:0]  g_below_value;
  logic [47:0]  g_right;
  logic [53:0]  g_below;

  cabac_group_read u_read (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_data      (grp_data),
    .grp_info      (grp_user[16:3]),
    .dq_enable     (dq_enable),
    .block_reset   (block_reset),
    .release_group (release_group),
    .mem_rd_en     (mem_rd_en),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_data   (mem_rd_data[53:0]),
    .mem_wr_en     (mem_wr_en),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data),
    .front_busy    (front_busy),
    .prepared_valid(prepared_valid),
    .load          (load),
    .load_first    (load_first),
    .load_last     (load_last),
    .g_valid       (g_valid),
    .g_tag         (g_tag),
    .g_gx          (g_gx),
    .g_gy          (g_gy),
    .g_size        (g_size),
    .g_chroma      (g_chroma),
    .g_first       (g_first),
    .g_skip        (g_skip),
    .g_list_count  (g_list_count),
    .g_list_near   (g_list_near),
    .g_dc          (g_dc),
    .g_last        (g_last),
    .g_csbf_near   (g_csbf_near),
    .g_abs         (g_abs),
    .g_signs       (g_signs),
    .g_nsign       (g_nsign),
    .g_state       (g_state),
    .g_pass1       (g_pass1),
    .g_nz          (g_nz),
    .g_own_value   (g_own_value),
    .g_right_value (g_right_value),
    .g_below_value (g_below_value),
    .g_right       (g_right),
    .g_below       (g_below)
  );

  // cycle 5 and the bypass bins
  logic [6:0]   bypass_count;
  logic         bypass_done;
  logic [7:0]   bypass_window;
  logic         bypass_pop;
  logic [3:0]   bypass_pop_count;

  cabac_bypass u_bypass (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .g_valid      (g_valid),
    .load         (load),
    .g_first      (g_first),
    .g_skip       (g_skip),
    .g_last       (g_last),
    .g_abs        (g_abs),
    .g_state      (g_state),
    .g_pass1      (g_pass1),
    .g_right      (g_right),
    .g_below      (g_below),
    .g_signs      (g_signs),
    .g_nsign      (g_nsign),
    .g_tag        (g_tag),
    .gen_finished (gen_finished),
    .cur_tag      (cur_tag),
    .pop          (bypass_pop),
    .pop_count    (bypass_pop_count),
    .group_finish (group_finish),
    .count        (bypass_count),
    .done         (bypass_done),
    .window       (bypass_window)
  );

  cabac_scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .restart          (block_reset),
    .load             (load),
    .load_first       (load_first),
    .load_last        (load_last),
    .g_valid          (g_valid),
    .g_tag            (g_tag),
    .g_gx             (g_gx),
    .g_gy             (g_gy),
    .g_size           (g_size),
    .g_chroma         (g_chroma),
    .g_first          (g_first),
    .g_skip           (g_skip),
    .g_list_count     (g_list_count),
    .g_list_near      (g_list_near),
    .g_dc             (g_dc),
    .g_last           (g_last),
    .g_csbf_near      (g_csbf_near),
    .g_abs            (g_abs),
    .g_state          (g_state),
    .g_pass1          (g_pass1),
    .g_nz             (g_nz),
    .g_own_value      (g_own_value),
    .g_right_value    (g_right_value),
    .g_below_value    (g_below_value),
    .upstream_busy    (front_busy),
    .release_group    (release_group),
    .gen_finished     (gen_finished),
    .cur_tag          (cur_tag),
    .group_finish     (group_finish),
    .walking          (walking),
    .bypass_count     (bypass_count),
    .bypass_done      (bypass_done),
    .bypass_window    (bypass_window),
    .bypass_pop       (bypass_pop),
    .bypass_pop_count (bypass_pop_count),
    .op_hold          (op_hold),
    .term_req         (term_req),
    .term_ack         (term_ack),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_ctx0          (op_ctx0),
    .op_bin0          (op_bin0),
    .op_pair          (op_pair),
    .op_ctx1          (op_ctx1),
    .op_bin1          (op_bin1),
    .op_count         (op_count),
    .op_bits          (op_bits)
  );

  assign busy = front_busy || g_valid || walking || op_valid;

endmodule
