`timescale 1ns/1ps
// Input held closed after a core reset that ends with a BIST request and BIST_ALLOW both 1
module maribo_cabac_bist_hold_tb;
  import bench_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // input stream
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tdest = '0;
  logic [23:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;

  // output stream
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [3:0] m_axis_tdest;
  wire m_axis_tuser;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  // TAP and scan
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  maribo_cabac dut (
    .clk(clk),
    .pclk(pclk),
    .tck(tck),
    .rst_n(rst_n),
    .presetn(presetn),
    .trst_n(trst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // TAP reference
  logic tap_judge = 1'b0;
  int tap_errors;
  int tap_ir_updates;
  tap_state_t tap_state;

  bench_tap_monitor u_tap_monitor (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .judge(tap_judge),
    .errors(tap_errors),
    .ir_updates(tap_ir_updates),
    .state(tap_state)
  );

  //--------------------------------------------------------------------------
  // settings

  string cases_dir = "tests/cases";
  int engine = 3;
  real clk_period_ns = 0.8333;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;
  real pclk_period_ns = PCLK_PERIOD_NS + 0.017;
  real tck_period_ns = TCK_PERIOD_NS + 0.029;
  real reset_ns = RST_N_MIN_NS;
  int march_offset = 1000;
  int done_offset = 2800;
  int rerun_cycles = 3000;
  int grant_limit = 2000;
  int beat_limit = 400;
  int word_limit = 400;
  real watchdog_us = 60.0;

  //--------------------------------------------------------------------------
  // reporting

  int errors = 0;

  task automatic note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  task automatic fail(string text);
    errors = errors + 1;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endtask

  task automatic finish_bench();
    if (errors + tap_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors + tap_errors);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // the substream: the third one that the final_group case sends to each engine, a START, one GROUP and END

  localparam int CASE_BEATS = 256;
  localparam int CASE_WORDS = 256;
  localparam int SUBSTREAM_BEATS = 3;
  localparam int MAX_WORDS = 8;

  logic [63:0] case_meta [8];
  logic [287:0] case_in [CASE_BEATS];
  logic [83:0] case_out [CASE_WORDS];
  logic [287:0] beats [SUBSTREAM_BEATS];
  logic [83:0] expected [MAX_WORDS];
  int expected_count = 0;

  task automatic load_substream();
    string base;
    int fd;
    int starts;
    int ends;
    int count;
    base = {cases_dir, "/final_group"};
    fd = $fopen({base, ".meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case final_group is missing in %s", cases_dir));
      finish_bench();
    end
    $fclose(fd);
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[0] > CASE_BEATS || case_meta[1] > CASE_WORDS) begin
      fail($sformatf("case final_group: %0d beats and %0d words do not fit", case_meta[0], case_meta[1]));
      finish_bench();
    end
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);

    // beats from the third START of the engine to its END
    starts = 0;
    count = 0;
    for (int i = 0; i < int'(case_meta[0]); i++) begin
      if (case_in[i][287:284] == 4'(engine)) begin
        if (case_in[i][262:260] == KIND_START) starts += 1;
        if (starts == 3) begin
          if (count < SUBSTREAM_BEATS) beats[count] = case_in[i];
          count += 1;
        end
      end
    end
    if (count != SUBSTREAM_BEATS || beats[0][262:260] != KIND_START || beats[1][262:260] != KIND_GROUP ||
        beats[2][262:260] != KIND_END) begin
      fail($sformatf("case final_group: engine %0d's third substream is not START, GROUP and END", engine));
      finish_bench();
    end

    // data words after the engine's second substream end
    ends = 0;
    for (int i = 0; i < int'(case_meta[1]); i++) begin
      if (case_out[i][83:80] == 4'(engine) && case_out[i][76] == 1'b0) begin
        if (ends == 2) begin
          if (expected_count < MAX_WORDS) expected[expected_count] = case_out[i];
          expected_count += 1;
        end
        if (case_out[i][72]) ends += 1;
      end
    end
    if (expected_count == 0 || expected_count > MAX_WORDS || expected[expected_count - 1][72] != 1'b1) begin
      fail($sformatf("case final_group: engine %0d's third substream has %0d words", engine, expected_count));
      finish_bench();
    end
  endtask

  //--------------------------------------------------------------------------
  // clocks: pclk and tck slightly off their nominal periods

  task automatic run_clk();
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_pclk();
    #2.3;
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  endtask

  task automatic run_tck();
    #5.9;
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  endtask

  //--------------------------------------------------------------------------
  // clk domain monitor: the grant, the closed input, taken beats and output words

  longint cyc = 0;
  bit core_judge = 1'b0;
  bit watch_grant = 1'b0;
  longint grant_cyc = -1;
  bit closed_window = 1'b0;
  longint release_cyc = -1;
  int open_edges = 0;
  int taken = 0;
  int taken_closed = 0;
  int received = 0;
  logic [83:0] words [MAX_WORDS];
  logic [83:0] word;

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (core_judge && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)))
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
    if (watch_grant && grant_cyc < 0 && s_axis_tready === 1'b0) grant_cyc = cyc;

    if (closed_window && s_axis_tready !== 1'b0) begin
      if (open_edges == 0)
        fail($sformatf("s_axis_tready %b at clk edge %0d after rst_n rose, while the BIST request is high",
                       s_axis_tready, cyc - release_cyc));
      open_edges += 1;
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (closed_window) begin
        fail($sformatf("beat %0d (kind %0d) taken at clk edge %0d after rst_n rose, while the BIST request is high",
                       taken, s_axis_tuser[2:0], cyc - release_cyc));
        taken_closed += 1;
      end
      taken += 1;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      word = make_word(m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata);
      if (received < MAX_WORDS) words[received] = word;
      received += 1;
    end
  end

  always @(posedge rst_n) release_cyc = cyc;

  // The request falls on the falling edge of tck in Update-IR, and the only instruction loaded while the window
  // is open is RESULT.
  always @(negedge tck) begin
    if (closed_window && tap_state == TAP_UPDATE_IR) closed_window = 1'b0;
  end

  //--------------------------------------------------------------------------
  // quantizer: raises s_axis_tvalid after the fourth clk edge after rst_n rises, or at once, and holds each beat
  // until it is taken

  bit send_after_reset = 1'b0;
  bit send_now = 1'b0;
  bit sending = 1'b0;

  task automatic send_substream();
    int first;
    sending = 1'b1;
    first = taken;
    @(negedge clk);
    for (int i = 0; i < SUBSTREAM_BEATS; i++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdest = beats[i][287:284];
      s_axis_tuser = beats[i][283:260];
      s_axis_tlast = beats[i][256];
      s_axis_tdata = beats[i][255:0];
      do @(negedge clk); while (taken < first + i + 1);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    sending = 1'b0;
  endtask

  initial begin : quantizer
    forever begin
      wait (send_after_reset || send_now);
      if (send_after_reset) begin
        @(posedge rst_n);
        repeat (4) @(posedge clk);
      end
      send_after_reset = 1'b0;
      send_now = 1'b0;
      send_substream();
    end
  end

  //--------------------------------------------------------------------------
  // APB master: signals change on the falling edge of pclk

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits += 1;
      if (waits > 40) begin
        fail($sformatf("APB access to %03h: apb_pready stays low", addr));
        finish_bench();
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB %s of %03h ended with apb_pslverr %b", write ? "write" : "read", addr,
                                             apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string where);
    logic [31:0] data;
    apb_access(1'b0, addr, '0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", where, addr, data, value, mask));
  endtask

  //--------------------------------------------------------------------------
  // TAP master: tms and tdi change on the falling edge, tdo is sampled on the rising edge

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // a scan from Run-Test/Idle back to Run-Test/Idle, through Shift-IR or Shift-DR
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic read_result(output logic [31:0] result);
    tap_instruction(IR_RESULT);
    tap_scan(1'b0, 32, 32'h0, result);
  endtask

  //--------------------------------------------------------------------------
  // checks after the substream was sent

  task automatic wait_substream(string where);
    int waited;
    waited = 0;
    while (sending || send_after_reset || send_now) begin
      if (waited > beat_limit) begin
        fail($sformatf("%s: %0d of %0d beats taken within %0d clk cycles after the request fell", where, taken,
                       SUBSTREAM_BEATS, beat_limit));
        break;
      end
      @(posedge clk);
      waited += 1;
    end
    waited = 0;
    while (received < expected_count && waited < word_limit) begin
      @(posedge clk);
      waited += 1;
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic expect_words(string where);
    logic [63:0] mask;
    if (received != expected_count)
      fail($sformatf("%s: %0d output words, expected %0d", where, received, expected_count));
    for (int i = 0; i < received && i < MAX_WORDS; i++) begin
      if (i >= expected_count) break;
      mask = keep_mask(expected[i][71:64]);
      if (words[i][83:64] !== expected[i][83:64] || (words[i][63:0] & mask) !== (expected[i][63:0] & mask))
        fail($sformatf("%s: word %0d is tdest %0d tuser %b tlast %b tkeep %02x tdata %016x, expected tdest %0d tuser %b tlast %b tkeep %02x tdata %016x",
                       where, i, words[i][83:80], words[i][76], words[i][72], words[i][71:64], words[i][63:0],
                       expected[i][83:80], expected[i][76], expected[i][72], expected[i][71:64], expected[i][63:0]));
    end
  endtask

  task automatic expect_clean(string where);
    logic [31:0] data;
    repeat (20) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h0, STATUS_STICKY | STATUS_BIST_ACTIVE, where);
    apb_access(1'b1, REG_STATUS, STATUS_STICKY, data);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: input closed", where));
  endtask

  //--------------------------------------------------------------------------
  // the substream alone, without a BIST, shows that the bench's quantizer and sink agree with the case

  task automatic plain_trial();
    string where;
    where = $sformatf("engine %0d without a BIST", engine);
    taken = 0;
    received = 0;
    send_now = 1'b1;
    wait_substream(where);
    expect_words(where);
    expect_clean({where, ": STATUS"});
    note($sformatf("%s: %0d beats taken, %0d words", where, taken, received));
  endtask

  //--------------------------------------------------------------------------
  // BIST, core reset of minimum length at an offset from the input's closing, the substream offered after the
  // fourth clk edge, and RESULT loaded after the rerun

  bit reset_armed = 1'b0;
  int reset_offset = 0;

  initial begin : reset_agent
    forever begin
      wait (reset_armed && grant_cyc >= 0);
      while (cyc < grant_cyc + reset_offset) @(posedge clk);
      @(negedge clk);
      closed_window = 1'b1;
      open_edges = 0;
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      reset_armed = 1'b0;
    end
  end

  localparam logic [31:0] RESULT_PASSED = 32'h0000_0007;

  task automatic bist_trial(int offset, string phase);
    logic [31:0] result;
    string where;
    where = $sformatf("engine %0d, core reset %s (%0d clk cycles after the input closed)", engine, phase, offset);

    if (s_axis_tready !== 1'b1) fail($sformatf("%s: input closed before the request", where));
    taken = 0;
    taken_closed = 0;
    received = 0;
    grant_cyc = -1;
    watch_grant = 1'b1;
    reset_offset = offset;
    reset_armed = 1'b1;
    send_after_reset = 1'b1;
    tap_instruction(IR_BIST);
    for (int waited = 0; grant_cyc < 0 || reset_armed; waited++) begin
      if (waited > grant_limit + offset) begin
        fail($sformatf("%s: s_axis_tready never fell for the request", where));
        finish_bench();
      end
      @(posedge clk);
    end
    watch_grant = 1'b0;
    repeat (rerun_cycles) @(posedge clk);

    // the rerun has ended with the request still loaded
    apb_expect(REG_STATUS, STATUS_BIST_ACTIVE, STATUS_STICKY | STATUS_BIST_ACTIVE, {where, ": STATUS before RESULT"});
    if (taken != 0) fail($sformatf("%s: %0d beats taken before RESULT", where, taken));

    read_result(result);
    if (closed_window) fail($sformatf("%s: the window did not close at Update-IR", where));
    closed_window = 1'b0;
    if (result !== RESULT_PASSED)
      fail($sformatf("%s: RESULT %08h, expected %08h", where, result, RESULT_PASSED));

    wait_substream(where);
    expect_words(where);
    expect_clean({where, ": STATUS after the substream"});
    if (open_edges > 0)
      fail($sformatf("%s: s_axis_tready was 1 for %0d clk cycles while the request was high", where, open_edges));
    note($sformatf("%s: %0d beats taken after the request fell, %0d words", where, taken, received));
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin : main
    logic [31:0] data;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8333;
    if (!$value$plusargs("engine=%d", engine)) engine = 3;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;

    // the minimum core reset is 16 clk and 4 pclk cycles, and pclk runs a little slow here
    reset_ns = 4.0 * pclk_period_ns;
    if (16.0 * clk_period_ns > reset_ns) reset_ns = 16.0 * clk_period_ns;

    load_substream();
    note($sformatf("engine %0d: START, GROUP and END give %0d words, core reset of %0d ns", engine, expected_count,
                   int'(reset_ns)));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the bench did not finish within %0.1f us", watchdog_us));
        finish_bench();
      end
      run_clk();
      run_pclk();
      run_tck();
    join_none

    // all resets together, the TAP held in Test-Logic-Reset by tms
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(3.0 * RST_N_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    tap_judge = 1'b1;
    repeat (8) @(posedge clk);
    core_judge = 1'b1;
    repeat (6) @(posedge pclk);

    // BIST_ALLOW, and the TAP in Run-Test/Idle with tck running
    apb_access(1'b1, REG_CONTROL, CONTROL_BIST_ALLOW, data);
    apb_expect(REG_CONTROL, CONTROL_BIST_ALLOW, '1, "CONTROL after the write");
    @(negedge tck);
    tap_tms = 1'b0;
    @(posedge tck);

    plain_trial();
    bist_trial(march_offset, "during the March");
    bist_trial(done_offset, "after the March");
    finish_bench();
  end

endmodule
