`timescale 1ns/1ps
// Core reset across the end of the memory BIST, with RESULT read after the rerun
module maribo_cabac_bist_reset_tb;
  import bench_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // input stream, idle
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

  real clk_period_ns = 0.8333;
  real clk_high_ns = 0.417;
  real clk_low_ns = 0.416;
  real pclk_period_ns = PCLK_PERIOD_NS + 0.017;
  real tck_period_ns = TCK_PERIOD_NS + 0.029;
  real reset_ns = RST_N_MIN_NS;
  int first_offset = 2550;
  int last_offset = 2649;
  int offset_step = 1;
  int rerun_cycles = 2800;
  int reopen_cycles = 64;
  int grant_limit = 2000;
  real watchdog_us = 100.0;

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
  // clocks: pclk and tck slightly off their nominal periods, so that each offset meets them in another phase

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
  // clk domain: cycle count, and the grant

  // With the block idle, s_axis_tready falls only when the BIST request is granted, so reset offsets count
  // clk cycles from the first rising edge that sees it low after the BIST instruction is loaded.
  longint cyc = 0;
  bit core_judge = 1'b0;
  bit watch_grant = 1'b0;
  longint grant_cyc = -1;

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (core_judge) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1) fail("m_axis_tvalid high with no traffic");
    end
    if (watch_grant && grant_cyc < 0 && s_axis_tready === 1'b0) grant_cyc = cyc;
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
  // core reset of minimum length, a number of clk cycles after the grant

  bit reset_armed = 1'b0;
  int reset_offset = 0;

  initial begin : reset_agent
    forever begin
      wait (reset_armed && grant_cyc >= 0);
      while (cyc < grant_cyc + reset_offset) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      reset_armed = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // one BIST, with a core reset of minimum length at an offset in clk cycles from the grant, or none

  localparam logic [31:0] RESULT_PASSED = 32'h0000_0007;

  int failing = 0;
  int trials = 0;
  int failing_first = -1;
  int failing_last = -1;

  task automatic bist_trial(bit with_reset, int offset);
    logic [31:0] result;
    string where;
    where = with_reset ? $sformatf("core reset %0d clk cycles after the grant", offset) : "BIST without a reset";

    if (s_axis_tready !== 1'b1) fail($sformatf("%s: input closed before the request", where));
    grant_cyc = -1;
    watch_grant = 1'b1;
    reset_offset = offset;
    reset_armed = with_reset;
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

    // the request is still loaded, so the BIST holds the macros and the input
    apb_expect(REG_STATUS, STATUS_BIST_ACTIVE, ~STATUS_BUSY, {where, ": STATUS before RESULT"});
    if (s_axis_tready !== 1'b0) fail($sformatf("%s: input open while the BIST request is loaded", where));

    read_result(result);
    trials += 1;
    if (result !== RESULT_PASSED) begin
      fail($sformatf("%s: RESULT %08h, expected %08h (done, pass, granted, no fail flag)", where, result,
                     RESULT_PASSED));
      if (with_reset) begin
        failing += 1;
        if (failing_first < 0) failing_first = offset;
        failing_last = offset;
      end
    end else begin
      note($sformatf("%s: RESULT %08h", where, result));
    end

    // loading RESULT dropped the request, so the input is open again
    repeat (reopen_cycles) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: input still closed after RESULT dropped the request", where));
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin : main
    logic [31:0] data;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8333;
    if (!$value$plusargs("first=%d", first_offset)) first_offset = 2550;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 2649;
    if (!$value$plusargs("step=%d", offset_step)) offset_step = 1;
    if (offset_step < 1) offset_step = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 20.0 + 10.0 * real'((last_offset - first_offset) / offset_step + 2);
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;

    // the minimum core reset is 16 clk and 4 pclk cycles, and pclk runs a little slow here
    reset_ns = 4.0 * pclk_period_ns;
    if (16.0 * clk_period_ns > reset_ns) reset_ns = 16.0 * clk_period_ns;
    note($sformatf("core reset of %0.3f ns from %0d to %0d clk cycles after the grant in steps of %0d, clk %0.4f ns",
                   reset_ns, first_offset, last_offset, offset_step, clk_period_ns));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the sweep did not finish within %0.1f us", watchdog_us));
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

    // the block idle with BIST_ALLOW, and the TAP in Run-Test/Idle with tck running
    apb_access(1'b1, REG_CONTROL, CONTROL_BIST_ALLOW, data);
    apb_expect(REG_CONTROL, CONTROL_BIST_ALLOW, '1, "CONTROL after the write");
    @(negedge tck);
    tap_tms = 1'b0;
    @(posedge tck);

    bist_trial(1'b0, 0);
    for (int offset = first_offset; offset <= last_offset; offset += offset_step) bist_trial(1'b1, offset);

    if (failing > 0)
      note($sformatf("RESULT wrong after %0d of %0d resets, offsets %0d to %0d clk cycles after the grant", failing,
                     trials - 1, failing_first, failing_last));
    else note($sformatf("RESULT right after all %0d resets", trials - 1));
    finish_bench();
  end

endmodule
