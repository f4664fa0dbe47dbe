// Maribo-CABAC top level: resets, distributor, engines, merger, registers, BIST and TAP.
module maribo_cabac #(
  parameter int ENGINES = 8
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         trst_n,

  // Input stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tdest,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tdest,
  output logic         m_axis_tuser,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int MACROS = 3 * ENGINES + 1;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets. The TAP's flops take trst_n directly, as IEEE 1149.1 asks.
  logic rst;
  logic prst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_n     ()
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst       (prst),
    .rst_n     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Registers
  logic        bist_allow;
  logic [31:0] bin_budget;
  logic        count_clear;
  logic [31:0] bin_count;
  logic        budget_exceeded;
  logic        ev_dest_error;
  logic        ev_format_error;
  logic        ev_lost;
  logic        bist_active;

  cabac_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .pclk            (pclk),
    .prst            (prst),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .clk             (clk),
    .rst             (rst),
    .core_in_reset   (rst),
    .bist_allow      (bist_allow),
    .bin_budget      (bin_budget),
    .count_clear     (count_clear),
    .bin_count       (bin_count),
    .budget_exceeded (budget_exceeded),
    .ev_dest_error   (ev_dest_error),
    .ev_format_error (ev_format_error),
    .ev_lost         (ev_lost),
    .bist_active     (bist_active)
  );

  // Memory BIST and TAP
  logic              bist_req;
  logic              bist_hold;
  logic              datapath_empty;
  logic              substreams_open;
  logic              bist_en;
  logic              bist_we;
  logic              bist_re;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_cmp;
  logic              bist_expect;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic              bist_done;
  logic              bist_pass;
  logic [MACROS-1:0] bist_fail_map;

  // The BIST request is synchronized inside the controller, and done and
  // granted inside the TAP.
  cabac_mbist #(
    .ENGINES (ENGINES)
  ) u_mbist (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .bist_req        (bist_req),
    .bist_allow      (bist_allow),
    .datapath_empty  (datapath_empty),
    .substreams_open (substreams_open),
    .bist_hold       (bist_hold),
    .bist_active     (bist_active),
    .ev_lost         (ev_lost),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_map   (bist_fail_map)
  );

  cabac_tap #(
    .ENGINES (ENGINES)
  ) u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .bist_req      (bist_req),
    .bist_done     (bist_done),
    .bist_granted  (bist_active),
    .bist_pass     (bist_pass),
    .bist_fail_map (bist_fail_map)
  );

  // Distributor
  logic                 beat_any;
  logic [ENGINES-1:0]   beat_valid;
  logic [ENGINES-1:0]   beat_waiting;
  logic [255:0]         beat_data;
  logic [23:0]          beat_user;
  logic                 beat_last;
  logic [ENGINES-1:0]   queue_ready;
  logic [ENGINES-1:0]   init_req;
  logic [6*ENGINES-1:0] init_qp;
  logic [2*ENGINES-1:0] init_type;
  logic [ENGINES-1:0]   init_we;
  logic [5:0]           init_addr;
  logic [63:0]          init_data0;
  logic [63:0]          init_data1;
  logic [ENGINES-1:0]   init_done;
  logic                 distributor_empty;

  cabac_distributor #(
    .ENGINES (ENGINES)
  ) u_distributor (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .bist_hold     (bist_hold),
    .beat_any      (beat_any),
    .beat_valid    (beat_valid),
    .beat_waiting  (beat_waiting),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .queue_ready   (queue_ready),
    .init_req      (init_req),
    .init_qp       (init_qp),
    .init_type     (init_type),
    .init_we       (init_we),
    .init_addr     (init_addr),
    .init_data0    (init_data0),
    .init_data1    (init_data1),
    .init_done     (init_done),
    .dest_error    (ev_dest_error),
    .empty         (distributor_empty)
  );

  // Engines
  logic [ENGINES-1:0]    word_valid;
  logic [64*ENGINES-1:0] word_data;
  logic [ENGINES-1:0]    word_ctx;
  logic [ENGINES-1:0]    word_last;
  logic [4*ENGINES-1:0]  word_bytes;
  logic [ENGINES-1:0]    word_ready;
  logic [4*ENGINES-1:0]  engine_bins;
  logic [ENGINES-1:0]    drained;
  logic [ENGINES-1:0]    open;
  logic [ENGINES-1:0]    format_error;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    cabac_engine u_engine (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .beat_any     (beat_any),
      .beat_valid   (beat_valid[e]),
      .beat_waiting (beat_waiting[e]),
      .beat_data    (beat_data),
      .beat_user    (beat_user),
      .beat_last    (beat_last),
      .queue_ready  (queue_ready[e]),
      .init_req     (init_req[e]),
      .init_qp      (init_qp[6*e +: 6]),
      .init_type    (init_type[2*e +: 2]),
      .init_we      (init_we[e]),
      .init_addr    (init_addr),
      .init_data0   (init_data0),
      .init_data1   (init_data1),
      .init_done    (init_done[e]),
      .word_valid   (word_valid[e]),
      .word_data    (word_data[64*e +: 64]),
      .word_ctx     (word_ctx[e]),
      .word_last    (word_last[e]),
      .word_bytes   (word_bytes[4*e +: 4]),
      .word_ready   (word_ready[e]),
      .bins_coded   (engine_bins[4*e +: 4]),
      .drained      (drained[e]),
      .open         (open[e]),
      .format_error (format_error[e]),
      .bist_active  (bist_active),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_re      (bist_re),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_cmp     (bist_cmp),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[3*e +: 3])
    );
  end

  assign ev_format_error = |format_error;
  assign substreams_open = |open;

  // Merger
  logic merger_empty;

  cabac_merger #(
    .ENGINES (ENGINES)
  ) u_merger (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ctx        (word_ctx),
    .word_last       (word_last),
    .word_bytes      (word_bytes),
    .word_ready      (word_ready),
    .engine_bins     (engine_bins),
    .count_clear     (count_clear),
    .bin_budget      (bin_budget),
    .bin_count       (bin_count),
    .budget_exceeded (budget_exceeded),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tuser    (m_axis_tuser),
    .bist_en         (bist_en),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3*ENGINES]),
    .empty           (merger_empty)
  );

  assign datapath_empty = distributor_empty && merger_empty && &drained;

  // A group accepted while its engine is idle codes its first bin within 12
  // cycles, counting the port register as cycle 1. Idle also means that no
  // earlier beat for that engine waits in the distributor. The check looks
  // back from cycle 12 to stay within the assertion forms the simulators take.
  for (genvar e = 0; e < ENGINES; e++) begin : g_latency
    /* verilator lint_off TICKCOUNT */
    assert property (@(posedge clk) disable iff (rst)
      $past(s_axis_tvalid && s_axis_tready && s_axis_tdest == 4'(e) && s_axis_tuser[2:0] == 3'd0
            && drained[e] && open[e]
            && !(u_distributor.arrived_ok && u_distributor.port_dest == 4'(e))
            && !(u_distributor.skid_valid[0] && u_distributor.skid_dest[0] == 4'(e))
            && !(u_distributor.skid_valid[1] && u_distributor.skid_dest[1] == 4'(e)), 12)
      |-> (engine_bins[4*e +: 4] != 4'd0) || $past(engine_bins[4*e +: 4] != 4'd0, 1)
       || $past(engine_bins[4*e +: 4] != 4'd0, 2) || $past(engine_bins[4*e +: 4] != 4'd0, 3)
       || $past(engine_bins[4*e +: 4] != 4'd0, 4) || $past(engine_bins[4*e +: 4] != 4'd0, 5)
       || $past(engine_bins[4*e +: 4] != 4'd0, 6) || $past(engine_bins[4*e +: 4] != 4'd0, 7)
       || $past(engine_bins[4*e +: 4] != 4'd0, 8) || $past(engine_bins[4*e +: 4] != 4'd0, 9)
       || $past(engine_bins[4*e +: 4] != 4'd0, 10) || $past(engine_bins[4*e +: 4] != 4'd0, 11));
    /* verilator lint_on TICKCOUNT */
  end

  // An engine with no beat for it in the distributor, no group and no token
  // has its clock gate closed by the third cycle of that state. Whether a beat
  // waits is read from the distributor's flops here, not from beat_waiting,
  // so that a wrong wake-up term is seen too.
  for (genvar e = 0; e < ENGINES; e++) begin : g_idle_gate
    assert property (@(posedge clk) disable iff (rst)
      !rst && !bist_en && drained[e] && !format_error[e] && engine_bins[4*e +: 4] == 4'd0
        && !(u_distributor.arrived_ok && u_distributor.port_dest == 4'(e))
        && !(u_distributor.skid_valid[0] && u_distributor.skid_dest[0] == 4'(e))
        && !(u_distributor.skid_valid[1] && u_distributor.skid_dest[1] == 4'(e))
      && $past(!rst && !bist_en && drained[e] && !format_error[e] && engine_bins[4*e +: 4] == 4'd0
        && !(u_distributor.arrived_ok && u_distributor.port_dest == 4'(e))
        && !(u_distributor.skid_valid[0] && u_distributor.skid_dest[0] == 4'(e))
        && !(u_distributor.skid_valid[1] && u_distributor.skid_dest[1] == 4'(e)), 1)
      && $past(!rst && !bist_en && drained[e] && !format_error[e] && engine_bins[4*e +: 4] == 4'd0
        && !(u_distributor.arrived_ok && u_distributor.port_dest == 4'(e))
        && !(u_distributor.skid_valid[0] && u_distributor.skid_dest[0] == 4'(e))
        && !(u_distributor.skid_valid[1] && u_distributor.skid_dest[1] == 4'(e)), 2)
      |-> !g_engine[e].u_engine.gate_enable);
  end

endmodule
