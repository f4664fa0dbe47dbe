// Binarizer of one engine: cycles 3 to 7 of the engine pipeline, from an accepted
// group to the ops of its bins. The front reads the neighbour words, the template
// stage selects contexts and Rice parameters, and the scheduler issues one group's
// ops while the next group waits, already binarized, behind it.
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

  // cycles 2 to 4
  logic         front_busy;
  logic         s5_load;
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
  logic         s5_valid;
  logic         s6_valid;

  cabac_group_read u_read (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_data     (grp_data),
    .grp_info     (grp_user[16:3]),
    .dq_enable    (dq_enable),
    .block_reset  (block_reset),
    .s5_valid     (s5_valid),
    .s6_valid     (s6_valid),
    .mem_rd_en    (mem_rd_en),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_data  (mem_rd_data[53:0]),
    .mem_wr_en    (mem_wr_en),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data),
    .front_busy   (front_busy),
    .s5_load      (s5_load),
    .s5_gx        (s5_gx),
    .s5_gy        (s5_gy),
    .s5_size      (s5_size),
    .s5_chroma    (s5_chroma),
    .s5_first     (s5_first),
    .s5_skip      (s5_skip),
    .s5_dc        (s5_dc),
    .s5_last      (s5_last),
    .s5_csbf_near (s5_csbf_near),
    .s5_tag       (s5_tag),
    .s5_abs       (s5_abs),
    .s5_signs     (s5_signs),
    .s5_nsign     (s5_nsign),
    .s5_state     (s5_state),
    .s5_pass1     (s5_pass1),
    .s5_right     (s5_right),
    .s5_below     (s5_below)
  );

  // cycle 5
  logic         s6_release;
  logic         s6_load;
  logic [2:0]   s6_gx;
  logic [2:0]   s6_gy;
  logic [1:0]   s6_size;
  logic         s6_chroma;
  logic         s6_first;
  logic         s6_skip;
  logic         s6_dc;
  logic [3:0]   s6_last;
  logic         s6_csbf_near;
  logic         s6_tag;
  logic [239:0] s6_abs;
  logic [15:0]  s6_signs;
  logic [4:0]   s6_nsign;
  logic [15:0]  s6_pass1;
  logic [15:0]  s6_codeword;
  logic [15:0]  s6_zhigh;
  logic [31:0]  s6_rice;
  logic [31:0]  s6_sigset;
  logic [63:0]  s6_sigoff;
  logic [79:0]  s6_gtx;

  cabac_template u_template (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s5_load      (s5_load),
    .in_gx        (s5_gx),
    .in_gy        (s5_gy),
    .in_size      (s5_size),
    .in_chroma    (s5_chroma),
    .in_first     (s5_first),
    .in_skip      (s5_skip),
    .in_dc        (s5_dc),
    .in_last      (s5_last),
    .in_csbf_near (s5_csbf_near),
    .in_tag       (s5_tag),
    .in_abs       (s5_abs),
    .in_signs     (s5_signs),
    .in_nsign     (s5_nsign),
    .in_state     (s5_state),
    .in_pass1     (s5_pass1),
    .in_right     (s5_right),
    .in_below     (s5_below),
    .s6_release   (s6_release),
    .s5_valid     (s5_valid),
    .s6_valid     (s6_valid),
    .s6_load      (s6_load),
    .s6_gx        (s6_gx),
    .s6_gy        (s6_gy),
    .s6_size      (s6_size),
    .s6_chroma    (s6_chroma),
    .s6_first     (s6_first),
    .s6_skip      (s6_skip),
    .s6_dc        (s6_dc),
    .s6_last      (s6_last),
    .s6_csbf_near (s6_csbf_near),
    .s6_tag       (s6_tag),
    .s6_abs       (s6_abs),
    .s6_signs     (s6_signs),
    .s6_nsign     (s6_nsign),
    .s6_pass1     (s6_pass1),
    .s6_codeword  (s6_codeword),
    .s6_zhigh     (s6_zhigh),
    .s6_rice      (s6_rice),
    .s6_sigset    (s6_sigset),
    .s6_sigoff    (s6_sigoff),
    .s6_gtx       (s6_gtx)
  );

  // cycle 6
  logic [15:0]  list_nz;
  logic [15:0]  list_gt1;
  logic [15:0]  list_par;
  logic [15:0]  list_gt3;
  logic [15:0]  list_inferred;
  logic [15:0]  list_pair_sig;
  logic [15:0]  list_pair_next;
  logic [15:0]  list_pass1_end;
  logic [15:0]  list_start_position;
  logic         list_start_slot;
  logic [3:0]   list_prefix_x;
  logic [3:0]   list_prefix_y;
  logic [3:0]   list_length_x;
  logic [3:0]   list_length_y;
  logic [4:0]   list_last_offset;
  logic [1:0]   list_last_shift;
  logic [5:0]   list_suffix_bits;
  logic [2:0]   list_suffix_length;
  logic [7:0]   list_csbf_ctx;
  logic         list_csbf_value;
  logic         list_csbf_pair;
  logic         list_has_bypass;

  cabac_bin_list u_bin_list (
    .gx             (s6_gx),
    .gy             (s6_gy),
    .size           (s6_size),
    .chroma         (s6_chroma),
    .first          (s6_first),
    .skip           (s6_skip),
    .dc             (s6_dc),
    .last           (s6_last),
    .csbf_near      (s6_csbf_near),
    .abs_level      (s6_abs),
    .pass1          (s6_pass1),
    .sigset         (s6_sigset),
    .sigoff         (s6_sigoff),
    .gtx            (s6_gtx),
    .bin_nz         (list_nz),
    .bin_gt1        (list_gt1),
    .bin_par        (list_par),
    .bin_gt3        (list_gt3),
    .inferred       (list_inferred),
    .pair_sig       (list_pair_sig),
    .pair_next      (list_pair_next),
    .pass1_end      (list_pass1_end),
    .start_position (list_start_position),
    .start_slot     (list_start_slot),
    .prefix_x       (list_prefix_x),
    .prefix_y       (list_prefix_y),
    .length_x       (list_length_x),
    .length_y       (list_length_y),
    .last_offset    (list_last_offset),
    .last_shift     (list_last_shift),
    .suffix_bits    (list_suffix_bits),
    .suffix_length  (list_suffix_length),
    .csbf_ctx       (list_csbf_ctx),
    .csbf_value     (list_csbf_value),
    .csbf_pair      (list_csbf_pair),
    .has_bypass     (list_has_bypass)
  );

  // cycle 7 and the bypass bins
  logic         cur_load;
  logic         s6_taken;
  logic         cur_busy;
  logic         cur_tag;
  logic         gen_finished;
  logic [6:0]   bypass_count;
  logic         bypass_done;
  logic [7:0]   bypass_window;
  logic         bypass_pop;
  logic [3:0]   bypass_pop_count;
  logic         group_finish;

  assign s6_release = s6_valid && (s6_taken || cur_load) && gen_finished;

  cabac_bypass u_bypass (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s6_valid     (s6_valid),
    .s6_load      (s6_load),
    .s6_tag       (s6_tag),
    .s6_abs       (s6_abs),
    .s6_rice      (s6_rice),
    .s6_zhigh     (s6_zhigh),
    .s6_pass1     (s6_pass1),
    .s6_codeword  (s6_codeword),
    .s6_signs     (s6_signs),
    .s6_nsign     (s6_nsign),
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
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s6_valid          (s6_valid),
    .s6_release        (s6_release),
    .s6_tag            (s6_tag),
    .s6_first          (s6_first),
    .s6_dc             (s6_dc),
    .s6_chroma         (s6_chroma),
    .s6_sigset         (s6_sigset),
    .s6_sigoff         (s6_sigoff),
    .s6_gtx            (s6_gtx),
    .in_nz             (list_nz),
    .in_gt1            (list_gt1),
    .in_par            (list_par),
    .in_gt3            (list_gt3),
    .in_inferred       (list_inferred),
    .in_pair_sig       (list_pair_sig),
    .in_pair_next      (list_pair_next),
    .in_pass1_end      (list_pass1_end),
    .in_start_position (list_start_position),
    .in_start_slot     (list_start_slot),
    .in_prefix_x       (list_prefix_x),
    .in_prefix_y       (list_prefix_y),
    .in_length_x       (list_length_x),
    .in_length_y       (list_length_y),
    .in_last_offset    (list_last_offset),
    .in_last_shift     (list_last_shift),
    .in_suffix_bits    (list_suffix_bits),
    .in_suffix_length  (list_suffix_length),
    .in_csbf_ctx       (list_csbf_ctx),
    .in_csbf_value     (list_csbf_value),
    .in_csbf_pair      (list_csbf_pair),
    .in_has_bypass     (list_has_bypass),
    .upstream_busy     (front_busy || s5_valid),
    .cur_load          (cur_load),
    .s6_taken          (s6_taken),
    .cur_busy          (cur_busy),
    .cur_tag           (cur_tag),
    .bypass_count      (bypass_count),
    .bypass_done       (bypass_done),
    .bypass_window     (bypass_window),
    .bypass_pop        (bypass_pop),
    .bypass_pop_count  (bypass_pop_count),
    .group_finish      (group_finish),
    .op_hold           (op_hold),
    .term_req          (term_req),
    .term_ack          (term_ack),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_ctx0           (op_ctx0),
    .op_bin0           (op_bin0),
    .op_pair           (op_pair),
    .op_ctx1           (op_ctx1),
    .op_bin1           (op_bin1),
    .op_count          (op_count),
    .op_bits           (op_bits)
  );

  assign busy = front_busy || s5_valid || s6_valid || cur_busy || op_valid;

endmodule
