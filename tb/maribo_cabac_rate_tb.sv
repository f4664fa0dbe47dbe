`timescale 1ns/1ps
// Sustained rate of maribo_cabac on context-heavy content
module maribo_cabac_rate_tb;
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

  // TAP and scan, held in reset and off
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

  //--------------------------------------------------------------------------
  // settings

  string case_name = "context_heavy";
  string cases_dir = "tests/cases/rate";
  real clk_period_ns = 0.8333;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;
  real watchdog_us = 100.0;
  real rate_floor = 16.0;
  int idle_limit = 5000;
  int max_errors = 10;

  //--------------------------------------------------------------------------
  // reporting

  int errors = 0;

  task automatic note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(string text);
    errors = errors + 1;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (errors >= max_errors) finish_bench();
  endtask

  //--------------------------------------------------------------------------
  // clocks: pclk and tck slightly off their nominal periods, so that their phases drift against clk

  task automatic run_clk();
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  endtask

  task automatic run_pclk();
    #1.7;
    forever begin
      pclk = 1'b1;
      #((PCLK_PERIOD_NS + 0.013) / 2.0);
      pclk = 1'b0;
      #((PCLK_PERIOD_NS + 0.013) / 2.0);
    end
  endtask

  task automatic run_tck();
    #4.1;
    forever begin
      tck = 1'b1;
      #((TCK_PERIOD_NS + 0.021) / 2.0);
      tck = 1'b0;
      #((TCK_PERIOD_NS + 0.021) / 2.0);
    end
  endtask

  //--------------------------------------------------------------------------
  // case files: beats, expected words, figures, and the model's bins of each beat

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_STREAM = 1024;

  logic [287:0] case_in [MAX_BEATS];
  logic [83:0] case_out [MAX_WORDS];
  logic [63:0] case_bins [MAX_BEATS];
  logic [63:0] case_meta [8];
  int case_beats = 0;
  int case_words = 0;
  longint total_bins = 0;
  longint total_context = 0;

  logic [83:0] expected [16][MAX_STREAM];
  int expected_count [16];
  int got_count [16];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    int d;
    longint context_sum;
    longint other_sum;
    base = {cases_dir, "/", name};
    foreach (case_meta[i]) case_meta[i] = '1;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"}) ||
        !file_exists({base, ".bins.hex"})) begin
      fail($sformatf("case %s is missing in %s", name, cases_dir));
      finish_bench();
    end
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[0] == 0 || case_meta[0] >= MAX_BEATS || case_meta[1] == 0 || case_meta[1] >= MAX_WORDS ||
        case_meta[6] == '1) begin
      fail($sformatf("case %s: meta words out of range (%0d beats, %0d words)", name, case_meta[0], case_meta[1]));
      finish_bench();
    end
    case_beats = int'(case_meta[0]);
    case_words = int'(case_meta[1]);
    total_bins = longint'(case_meta[2]);
    total_context = longint'(case_meta[3]);

    // sentinels show a file shorter or longer than the meta words say
    case_in[case_beats - 1] = '1;
    case_in[case_beats] = '1;
    case_bins[case_beats - 1] = '1;
    case_bins[case_beats] = '1;
    case_out[case_words - 1] = '1;
    case_out[case_words] = '1;
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".bins.hex"}, case_bins);
    $readmemh({base, ".out.hex"}, case_out);
    if (case_in[case_beats - 1] == '1 || case_in[case_beats] != '1)
      fail($sformatf("case %s: input file does not hold %0d beats", name, case_beats));
    if (case_bins[case_beats - 1] == '1 || case_bins[case_beats] != '1)
      fail($sformatf("case %s: bins file does not hold %0d beats", name, case_beats));
    if (case_out[case_words - 1] == '1 || case_out[case_words] != '1)
      fail($sformatf("case %s: output file does not hold %0d words", name, case_words));

    context_sum = 0;
    other_sum = 0;
    for (int i = 0; i < case_beats; i++) begin
      context_sum += longint'(case_bins[i][63:32]);
      other_sum += longint'(case_bins[i][31:0]);
    end
    if (context_sum != total_context || context_sum + other_sum != total_bins)
      fail($sformatf("case %s: beats carry %0d bins (%0d context coded), the meta words say %0d (%0d)", name,
                     context_sum + other_sum, context_sum, total_bins, total_context));
    if (errors > 0) finish_bench();

    foreach (expected_count[k]) begin
      expected_count[k] = 0;
      got_count[k] = 0;
    end
    for (int i = 0; i < case_words; i++) begin
      d = int'(case_out[i][83:80]);
      if (case_out[i][76] || expected_count[d] >= MAX_STREAM) begin
        fail($sformatf("case %s: word %0d is a context word or overflows tdest %0d", name, i, d));
        finish_bench();
      end
      expected[d][expected_count[d]] = case_out[i];
      expected_count[d] += 1;
    end
    note($sformatf("case %s: %0d beats, %0d words, %0d bins (%0d context coded), %0d substreams", name, case_beats,
                   case_words, total_bins, total_context, case_meta[4]));
  endtask

  //--------------------------------------------------------------------------
  // input driver: tvalid stays high from the first beat to the last, beats change on the falling edge.
  // A beat with bit 257 set in its case word first waits gap_cycles with tvalid low, so that its
  // engine is idle when it arrives. Bits 259:258 add a short gap of up to three cycles.

  bit drive = 1'b0;
  bit beat_taken = 1'b0;
  int position = 0;
  int gap_cycles = 200;
  int gap_left = 0;
  int gap_done = -1;

  always @(negedge clk) begin
    if (beat_taken) begin
      beat_taken = 1'b0;
      position = position + 1;
    end
    if (drive && position < case_beats && case_in[position][259:257] != 3'd0 && gap_done != position) begin
      gap_left = (case_in[position][257] ? gap_cycles : 0) + int'(case_in[position][259:258]);
      gap_done = position;
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      s_axis_tvalid = 1'b0;
    end else if (drive && position < case_beats) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdest = case_in[position][287:284];
      s_axis_tuser = case_in[position][283:260];
      s_axis_tlast = case_in[position][256];
      s_axis_tdata = case_in[position][255:0];
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // clk domain monitor

  // A beat's bins, as the model counts them, are taken in the cycle in which the beat is accepted. The input
  // stalls on whichever engine has no room, so in steady state acceptance runs at the coding rate, a fixed
  // few beats ahead of the coders. Between 10% and 90% of the bins every engine is busy, and the lag is
  // the same at both ends of the window.
  longint cyc = 0;
  bit core_judge = 1'b0;
  longint accepted_bins = 0;
  longint window_first_bins = -1;
  longint window_last_bins = -1;
  longint window_first_cyc = 0;
  longint window_last_cyc = 0;
  longint first_accept_cyc = -1;
  longint last_output_cyc = -1;
  longint last_progress_cyc = 0;
  int output_words = 0;

  task automatic take_word();
    int d;
    int index;
    logic [83:0] want;
    logic [63:0] mask;
    d = int'(m_axis_tdest);
    index = got_count[d];
    output_words += 1;
    last_output_cyc = cyc;
    last_progress_cyc = cyc;
    if (m_axis_tuser !== 1'b0) begin
      fail($sformatf("tdest %0d: context word %016x, the case sends no SAVE", d, m_axis_tdata));
      return;
    end
    if (index >= expected_count[d]) begin
      fail($sformatf("tdest %0d: data word %0d is one more than the %0d expected (tlast %b tkeep %02x tdata %016x)", d,
                     index, expected_count[d], m_axis_tlast, m_axis_tkeep, m_axis_tdata));
      return;
    end
    want = expected[d][index];
    mask = keep_mask(want[71:64]);
    if (m_axis_tlast !== want[72] || m_axis_tkeep !== want[71:64] || (m_axis_tdata & mask) !== (want[63:0] & mask))
      fail($sformatf("tdest %0d data word %0d: got tlast %b tkeep %02x tdata %016x, expected tlast %b tkeep %02x tdata %016x",
                     d, index, m_axis_tlast, m_axis_tkeep, m_axis_tdata, want[72], want[71:64], want[63:0]));
    got_count[d] = index + 1;
  endtask

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (core_judge) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser}))
        fail("output word unknown while m_axis_tvalid is high");
      else if (m_axis_tvalid === 1'b1 && m_axis_tdest >= 4'(case_meta[4]))
        fail($sformatf("output word on tdest %0d, the case has %0d substreams", m_axis_tdest, case_meta[4]));
      else if (m_axis_tvalid === 1'b1) take_word();
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beat_taken = 1'b1;
      if (first_accept_cyc < 0) first_accept_cyc = cyc;
      last_progress_cyc = cyc;
      accepted_bins += longint'(case_bins[position][63:32]) + longint'(case_bins[position][31:0]);
      if (window_first_bins < 0 && accepted_bins * 10 >= total_bins) begin
        window_first_bins = accepted_bins;
        window_first_cyc = cyc;
      end
      if (window_last_bins < 0 && accepted_bins * 10 >= total_bins * 9) begin
        window_last_bins = accepted_bins;
        window_last_cyc = cyc;
      end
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
    if (!write && waits != 0) fail($sformatf("APB read of %03h took %0d wait states", addr, waits));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0, data);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string where);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", where, addr, data, value, mask));
  endtask

  // BIN_COUNT polled during the traffic: a second view of the rate, coarse because the snapshot is
  // renewed only every 8 pclk cycles or sooner
  bit polling = 1'b0;
  bit polled = 1'b0;
  longint count_first = -1;
  longint count_last = -1;
  real count_first_ns = 0.0;
  real count_last_ns = 0.0;

  initial begin : bin_count_poller
    logic [31:0] count;
    wait (polling);
    while (polling) begin
      apb_read(REG_BIN_COUNT, count);
      if (count_first < 0 && longint'(count) * 10 >= total_bins) begin
        count_first = longint'(count);
        count_first_ns = $realtime;
      end
      if (count_last < 0 && longint'(count) * 10 >= total_bins * 9) begin
        count_last = longint'(count);
        count_last_ns = $realtime;
      end
    end
    polled = 1'b1;
  end

  //--------------------------------------------------------------------------
  // traffic

  function automatic bit all_words_in();
    for (int d = 0; d < 16; d++) if (got_count[d] < expected_count[d]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_case();
    last_progress_cyc = cyc;
    drive = 1'b1;
    while (position < case_beats || !all_words_in()) begin
      @(posedge clk);
      if (cyc - last_progress_cyc > idle_limit) begin
        fail($sformatf("no progress for %0d cycles, %0d of %0d beats accepted", idle_limit, position, case_beats));
        for (int d = 0; d < 16; d++)
          if (got_count[d] < expected_count[d])
            note($sformatf("  tdest %0d: %0d of %0d data words", d, got_count[d], expected_count[d]));
        finish_bench();
      end
    end
    drive = 1'b0;
  endtask

  task automatic report_rate();
    real rate;
    real overall;
    real count_rate;
    longint span;
    span = window_last_cyc - window_first_cyc;
    if (window_first_bins < 0 || window_last_bins < 0 || span <= 0) begin
      fail("the bins never reached 90% of the case");
      return;
    end
    rate = real'(window_last_bins - window_first_bins) / real'(span);
    overall = real'(total_bins) / real'(last_output_cyc - first_accept_cyc);
    $display("FIGURE %s_bins_per_cycle %0.2f", case_name, rate);
    $display("FIGURE %s_window_cycles %0d", case_name, span);
    $display("FIGURE %s_end_to_end_bins_per_cycle %0.2f", case_name, overall);
    if (count_first >= 0 && count_last > count_first) begin
      count_rate = real'(count_last - count_first) * clk_period_ns / (count_last_ns - count_first_ns);
      $display("FIGURE %s_bin_count_bins_per_cycle %0.2f", case_name, count_rate);
    end
    note($sformatf("%0d bins from cycle %0d to %0d, %0d bins from first beat to last word in %0d cycles",
                   window_last_bins - window_first_bins, window_first_cyc, window_last_cyc, total_bins,
                   last_output_cyc - first_accept_cyc));
    if (rate < rate_floor)
      fail($sformatf("%s: %0.2f bins a cycle from 10%% to 90%% of the bins, below %0.1f", case_name, rate, rate_floor));
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin : main
    logic [31:0] data;
    if (!$value$plusargs("case=%s", case_name)) case_name = "context_heavy";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/rate";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8333;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 100.0;
    if (!$value$plusargs("gap_cycles=%d", gap_cycles)) gap_cycles = 200;
    if (!$value$plusargs("floor=%f", rate_floor)) rate_floor = 16.0;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    note($sformatf("case %s, clk %0.4f ns", case_name, clk_period_ns));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: case %s did not finish within %0.1f us", case_name, watchdog_us));
        finish_bench();
      end
    join_none

    load_case(case_name);

    // all resets together, then the core and APB releases
    fork
      run_clk();
      run_pclk();
      run_tck();
    join_none
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(3.0 * RST_N_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    core_judge = 1'b1;
    repeat (6) @(posedge pclk);

    apb_read(REG_ENGINES, data);
    if (data < case_meta[4]) begin
      fail($sformatf("ENGINES reads %0d, the case needs %0d", data, case_meta[4]));
      finish_bench();
    end
    apb_expect(REG_STATUS, 32'h0, ~STATUS_BUSY, "STATUS after reset");
    apb_expect(REG_BIN_COUNT, 32'h0, '1, "BIN_COUNT after reset");

    // traffic, with BIN_COUNT polled alongside
    polling = 1'b1;
    run_case();
    polling = 1'b0;
    wait (polled);
    report_rate();

    // every bin counted, no flag raised, and no word left over
    repeat (16) @(posedge pclk);
    apb_expect(REG_BIN_COUNT, total_bins[31:0], '1, "BIN_COUNT after the case");
    apb_expect(REG_STATUS, 32'h0, ~STATUS_BUSY, "STATUS after the case");
    if (apb_irq !== 1'b0) fail("apb_irq high after the case");
    note($sformatf("case %s done at %0d clk cycles, %0d words checked", case_name, cyc, output_words));
    finish_bench();
  end

endmodule
