// Unit testbench of the TAP, the memory BIST and the SRAM wrappers
`timescale 1ns / 1ps

module bist_tb;

  localparam int ENGINES    = 2;
  localparam int NUM_MACROS = 3 * ENGINES + 1;
  localparam int BUFFER_BIT = 4 + 3 * ENGINES;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST   = 4'b1000;
  localparam logic [3:0] RESULT = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] EXTEST = 4'b0000;

  // Clocks and reset pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;

  always #0.4165 clk = ~clk;
  always #5 pclk = ~pclk;
  always #10 tck = tck_running ? ~tck : 1'b0;

  logic rst;
  logic rst_n;
  logic prst;
  logic prst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_n     (rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn_pin),
    .test_mode (test_mode),
    .rst       (prst),
    .rst_n     (prst_n)
  );

  // TAP
  logic                  tap_tms = 1'b1;
  logic                  tap_tdi = 1'b0;
  logic                  tap_tdo;
  logic                  bist_req;
  logic                  bist_done;
  logic                  bist_active;
  logic                  bist_pass;
  logic [NUM_MACROS-1:0] bist_fail_map;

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

  // BIST controller
  logic                  bist_allow;
  logic                  datapath_empty = 1'b1;
  logic                  substreams_open = 1'b0;
  logic                  bist_hold;
  logic                  ev_lost;
  logic                  bist_en;
  logic                  bist_we;
  logic                  bist_re;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_cmp;
  logic                  bist_expect;
  logic                  bist_clear;
  logic [NUM_MACROS-1:0] bist_fail;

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

  // Register block, for BIST_ALLOW and STATUS
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [31:0] bin_budget;
  logic        count_clear;

  cabac_csr #(
    .ENGINES (ENGINES)
  ) u_csr (
    .pclk            (pclk),
    .prst            (prst),
    .apb_paddr       (paddr),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .apb_irq         (irq),
    .clk             (clk),
    .rst             (rst),
    .core_in_reset   (rst),
    .bist_allow      (bist_allow),
    .bin_budget      (bin_budget),
    .count_clear     (count_clear),
    .bin_count       (32'd0),
    .budget_exceeded (1'b0),
    .ev_dest_error   (1'b0),
    .ev_format_error (1'b0),
    .ev_lost         (ev_lost),
    .bist_active     (bist_active)
  );

  // Macros: three register files per engine, then the buffer
  logic        rf_rd_en = 1'b0;
  logic [5:0]  rf_rd_addr = '0;
  logic        rf_wr_en = 1'b0;
  logic [5:0]  rf_wr_addr = '0;
  logic [63:0] rf_wr_data = '0;
  logic [63:0] rf_rd_data [3 * ENGINES];
  logic        buf_en = 1'b0;
  logic        buf_we = 1'b0;
  logic [7:0]  buf_addr = '0;
  logic [63:0] buf_wdata = '0;
  logic [63:0] buf_rdata;

  for (genvar m = 0; m < 3 * ENGINES; m++) begin : g_regfile
    sram_regfile u_regfile (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .rd_en       (rf_rd_en),
      .rd_addr     (rf_rd_addr),
      .rd_data     (rf_rd_data[m]),
      .wr_en       (rf_wr_en),
      .wr_addr     (rf_wr_addr),
      .wr_data     (rf_wr_data ^ 64'(m)),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[m])
    );
  end

  sram_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .en          (buf_en),
    .we          (buf_we),
    .addr        (buf_addr),
    .wdata       (buf_wdata),
    .rdata       (buf_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3 * ENGINES])
  );

  // Checks
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // TDO changes only on a falling edge of tck
  realtime last_fall = -1.0;
  logic    shifting = 1'b0;

  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(tap_tdo) begin
    if (tck !== 1'b0 || $realtime != last_fall) begin
      if (checking && trst_n === 1'b1) begin
        fail("tap_tdo changed away from a falling edge of tck");
      end
    end
  end

  // The driver changes the flag only between a rising and a falling edge
  logic shift_window = 1'b0;

  always @(negedge tck) begin
    shift_window = shifting;
  end

  always @(posedge tck) begin
    if (checking && !shift_window && tap_tdo !== 1'b0) begin
      fail("tap_tdo high outside Shift-IR and Shift-DR");
    end
  end

  // The BIST owns the macros only after the input was held and the datapath emptied
  int   lost_events = 0;
  int   clears = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!checking) begin
      // reset has not acted yet
    end else if (bist_active && !bist_hold) begin
      fail("BIST active without hold");
    end
    if (bist_en !== bist_active) begin
      fail("bist_en differs from bist_active");
    end
    if (!bist_hold && (bist_we || bist_re)) begin
      fail("BIST bus active outside a BIST");
    end
    if (checking && ev_lost) begin
      lost_events++;
    end
    if (checking && bist_clear) begin
      clears++;
    end
  end

  logic active_last = 1'b0;

  always @(posedge clk) begin
    active_last <= bist_active;
    if (checking && bist_active && !active_last && !datapath_empty) begin
      fail("BIST granted with the datapath busy");
    end
    if (checking && bist_active && !active_last && !bist_allow) begin
      fail("BIST granted without BIST_ALLOW");
    end
  end

  // Latencies, printed once
  realtime request_rise;
  realtime grant_rise;
  logic    printed = 1'b0;

  always @(posedge bist_req) begin
    request_rise = $realtime;
  end

  always @(posedge bist_hold) begin
    if (!printed) begin
      $display("request to hold: %0.1f ns", $realtime - request_rise);
    end
  end

  always @(posedge bist_active) begin
    grant_rise = $realtime;
  end

  always @(posedge bist_done) begin
    if (!printed) begin
      $display("grant to done: %0d clk cycles", int'(($realtime - grant_rise) / 0.833));
      printed = 1'b1;
    end
  end

  // TAP driver, inputs changed on the falling edge, TDO taken on the rising one
  logic tdo_sample;

  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo_sample = tap_tdo;
  endtask

  task automatic tap_reset();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0);
    end
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    shifting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
      captured[i] = tdo_sample;
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b", captured));
    end
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i]);
      data_out[i] = tdo_sample;
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // IDCODE in two halves through Pause-DR, after an instruction loaded through Pause-IR
  task automatic scan_with_pauses(output logic [31:0] data_out);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    shifting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IDCODE[i]);
      if (i == 1) begin
        shifting = 1'b0;
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        shifting = 1'b1;
      end
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    shifting = 1'b1;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 1'b0);
      data_out[i] = tdo_sample;
      if (i == 15) begin
        shifting = 1'b0;
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        shifting = 1'b1;
      end
    end
    shifting = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic read_result(output logic [31:0] result);
    load_ir(RESULT);
    scan_dr(32, 32'd0, result);
  endtask

  task automatic check_result(input string when, input logic [31:0] wanted);
    logic [31:0] result;
    read_result(result);
    if (result !== wanted) begin
      fail($sformatf("%s: RESULT 0x%08h, expected 0x%08h", when, result, wanted));
    end
  endtask

  function automatic logic [31:0] result_of(input logic done, input logic pass, input logic granted,
                                            input logic [NUM_MACROS-1:0] failed);
    return {{(28 - NUM_MACROS){1'b0}}, failed, 1'b0, granted, pass, done};
  endfunction

  // APB master
  logic [31:0] last_data;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #0.1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    waits   = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (!pready && waits < 1000);
    last_data = prdata;
    @(posedge pclk);
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // BIST runs
  localparam int MARCH_TCK = 140;

  task automatic run_bist(input string when, input logic [NUM_MACROS-1:0] failed);
    int lost_before;
    int clears_before;
    lost_before   = lost_events;
    clears_before = clears;
    load_ir(BIST);
    tap_idle(MARCH_TCK);
    if (!bist_done) begin
      fail($sformatf("%s: March not done", when));
    end
    if (clears != clears_before + 1) begin
      fail($sformatf("%s: fail flags cleared %0d times", when, clears - clears_before));
    end
    if (lost_events != lost_before + (substreams_open ? 1 : 0)) begin
      fail($sformatf("%s: LOST events %0d", when, lost_events - lost_before));
    end
    if (bist_fail !== failed) begin
      fail($sformatf("%s: fail flags %b, expected %b", when, bist_fail, failed));
    end
    check_result(when, result_of(1'b1, failed == '0, 1'b1, failed));
    repeat (8) @(posedge clk);
    if (bist_hold || bist_active || bist_done) begin
      fail($sformatf("%s: BIST still owns the core after the request fell", when));
    end
  endtask

  task automatic check_released(input string when);
    repeat (8) @(posedge clk);
    if (bist_hold || bist_active || bist_en || bist_done) begin
      fail($sformatf("%s: BIST not released", when));
    end
  endtask

  // Functional access through the wrappers, as a datapath that is not empty
  task automatic check_functional(input string when);
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    datapath_empty = 1'b0;
    if (bist_en) begin
      fail($sformatf("%s: macros owned by the BIST", when));
    end
    @(posedge clk);
    #0.05;
    buf_en     = 1'b1;
    buf_we     = 1'b1;
    buf_addr   = 8'd201;
    buf_wdata  = pattern;
    rf_wr_en   = 1'b1;
    rf_wr_addr = 6'd17;
    rf_wr_data = ~pattern;
    @(posedge clk);
    #0.05;
    buf_we     = 1'b0;
    rf_wr_en   = 1'b0;
    rf_rd_en   = 1'b1;
    rf_rd_addr = 6'd17;
    @(posedge clk);
    #0.05;
    buf_en         = 1'b0;
    rf_rd_en       = 1'b0;
    datapath_empty = 1'b1;
    if (buf_rdata !== pattern) begin
      fail($sformatf("%s: buffer read 0x%016h, wrote 0x%016h", when, buf_rdata, pattern));
    end
    for (int m = 0; m < 3 * ENGINES; m++) begin
      if (rf_rd_data[m] !== (~pattern ^ 64'(m))) begin
        fail($sformatf("%s: register file %0d read 0x%016h", when, m, rf_rd_data[m]));
      end
    end
  endtask

  // Tests
  task automatic test_idcode();
    logic [31:0] data;
    scan_dr(32, 32'hFFFF_FFFF, data);
    if (data !== 32'h0CAB_A001) begin
      fail($sformatf("IDCODE after reset 0x%08h", data));
    end
    load_ir(BYPASS);
    scan_dr(8, 32'h0000_00A5, data);
    if (data[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted 0x%02h", data[7:0]));
    end
    load_ir(EXTEST);
    scan_dr(4, 32'h0000_000B, data);
    if (data[3:0] !== 4'h6) begin
      fail($sformatf("EXTEST does not select the bypass register, shifted 0x%01h", data[3:0]));
    end
    load_ir(IDCODE);
    scan_dr(32, 32'd0, data);
    if (data !== 32'h0CAB_A001) begin
      fail($sformatf("IDCODE 0x%08h", data));
    end
    check_result("before any BIST", 32'd0);
    scan_with_pauses(data);
    if (data !== 32'h0CAB_A001) begin
      fail($sformatf("IDCODE through the pause states 0x%08h", data));
    end

    // Request forced low in test mode
    load_ir(BIST);
    tap_idle(2);
    if (!bist_req) begin
      fail("no BIST request under the BIST instruction");
    end
    test_mode = 1'b1;
    #1;
    if (bist_req) begin
      fail("BIST request not forced low in test mode");
    end
    test_mode = 1'b0;
    tap_reset();
    if (bist_req) begin
      fail("BIST request held after Test-Logic-Reset");
    end
  endtask

  task automatic test_pass();
    // No grant without BIST_ALLOW
    substreams_open = 1'b1;
    datapath_empty  = 1'b0;
    load_ir(BIST);
    tap_idle(10);
    if (bist_hold || bist_active) begin
      fail("BIST started without BIST_ALLOW");
    end

    // Allowed: hold first, grant only with an empty datapath
    apb(1'b1, 12'h004, 32'd1);
    tap_idle(4);
    if (!bist_hold) begin
      fail("input not held after BIST_ALLOW");
    end
    if (bist_active) begin
      fail("BIST granted with the datapath busy");
    end
    datapath_empty = 1'b1;
    tap_idle(MARCH_TCK);
    if (!bist_done || !bist_pass) begin
      fail("March did not pass");
    end
    apb(1'b0, 12'h008, 32'd0);
    if (last_data[3] !== 1'b1 || last_data[9] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h without LOST and BIST_ACTIVE", last_data));
    end
    if (lost_events != 1) begin
      fail($sformatf("%0d LOST events", lost_events));
    end
    check_result("first BIST", result_of(1'b1, 1'b1, 1'b1, '0));
    check_released("after RESULT");
    substreams_open = 1'b0;
    check_functional("after the BIST");
  endtask

  task automatic test_twice(input logic [NUM_MACROS-1:0] failed);
    apb(1'b1, 12'h004, 32'd1);
    run_bist("first BIST", failed);
    run_bist("second BIST", failed);
    load_ir(IDCODE);
    run_bist("third BIST", failed);
    check_result("RESULT read twice", result_of(1'b1, failed == '0, 1'b1, failed));
  endtask

  task automatic test_abort();
    apb(1'b1, 12'h004, 32'd1);

    // Test-Logic-Reset by TMS during the March
    load_ir(BIST);
    tap_idle(30);
    if (!bist_active || bist_done) begin
      fail("March not running");
    end
    tap_reset();
    check_released("TMS reset during the March");
    check_result("TMS reset during the March", result_of(1'b0, 1'b0, 1'b1, '0));
    check_functional("after the TMS reset");
    run_bist("BIST after the TMS reset", '0);

    // trst_n for 1 ns with tck stopped
    load_ir(BIST);
    tap_idle(40);
    @(negedge tck);
    tck_running = 1'b0;
    #25;
    trst_n = 1'b0;
    #1;
    trst_n = 1'b1;
    if (bist_req) begin
      fail("BIST request held through trst_n");
    end
    if (tap_tdo !== 1'b0) begin
      fail("tap_tdo high after trst_n");
    end
    check_released("trst_n during the March");
    #30;
    tck_running = 1'b1;
    tap_idle(2);
    check_result("trst_n during the March", 32'd0);
    run_bist("BIST after trst_n", '0);

    // Both after a finished March with the request held
    load_ir(BIST);
    tap_idle(MARCH_TCK);
    tap_reset();
    check_released("TMS reset after the March");
    check_result("TMS reset after the March", result_of(1'b1, 1'b1, 1'b1, '0));
    load_ir(BIST);
    tap_idle(MARCH_TCK);
    trst_n = 1'b0;
    #1;
    trst_n = 1'b1;
    check_released("trst_n after the March");
    tap_idle(2);
    check_result("trst_n after the March", 32'd0);

    // A request that falls before the grant
    datapath_empty = 1'b0;
    load_ir(BIST);
    tap_idle(4);
    if (!bist_hold) begin
      fail("input not held");
    end
    load_ir(IDCODE);
    check_released("request withdrawn before the grant");
    datapath_empty = 1'b1;
    tap_idle(10);
    if (bist_hold) begin
      fail("BIST started after its request fell");
    end

    // BIST_ALLOW cleared before the grant
    datapath_empty = 1'b0;
    load_ir(BIST);
    tap_idle(4);
    apb(1'b1, 12'h004, 32'd0);
    check_released("BIST_ALLOW cleared before the grant");
    datapath_empty = 1'b1;
    apb(1'b1, 12'h004, 32'd1);
    tap_idle(MARCH_TCK);
    if (!bist_done) begin
      fail("BIST not started when BIST_ALLOW returned");
    end
    tap_reset();
  endtask

  task automatic test_core_reset();
    apb(1'b1, 12'h004, 32'd1);

    // Core reset alone after a March, with the request dropped
    run_bist("BIST before a core reset", '0);
    rst_n_pin = 1'b0;
    #40;
    rst_n_pin = 1'b1;
    @(negedge rst);
    check_functional("first cycle after the core reset");
    tap_idle(20);
    if (bist_hold || bist_active) begin
      fail("core reset started a BIST without a request");
    end

    // Core reset after the March with the request still held: the level
    // stands, so the March runs again once BIST_ALLOW is back in the core
    load_ir(BIST);
    tap_idle(MARCH_TCK);
    rst_n_pin = 1'b0;
    #40;
    rst_n_pin = 1'b1;
    @(negedge rst);
    check_functional("first cycle after a core reset under a held request");
    tap_idle(MARCH_TCK);
    if (!bist_done || !bist_pass) begin
      fail("held request not served again after the core reset");
    end
    check_result("core reset after the March", result_of(1'b1, 1'b1, 1'b1, '0));
    check_released("after RESULT");

    // Core reset during the March
    load_ir(BIST);
    tap_idle(40);
    rst_n_pin = 1'b0;
    #40;
    rst_n_pin = 1'b1;
    @(negedge rst);
    check_functional("first cycle after a core reset in the March");
    tap_idle(MARCH_TCK);
    if (!bist_done || !bist_pass) begin
      fail("March not run again after a core reset");
    end
    check_result("core reset during the March", result_of(1'b1, 1'b1, 1'b1, '0));

    // APB reset alone drops BIST_ALLOW
    presetn_pin = 1'b0;
    #40;
    presetn_pin = 1'b1;
    load_ir(BIST);
    tap_idle(20);
    if (bist_hold) begin
      fail("BIST started after the APB reset cleared BIST_ALLOW");
    end
    tap_reset();
    run_bist_allowed();
  endtask

  task automatic run_bist_allowed();
    apb(1'b1, 12'h004, 32'd1);
    run_bist("BIST after the APB reset", '0);
  endtask

  // A reset pulse of minimum length at each offset from the end of the March,
  // with the TAP idling in Run-Test/Idle. The request stays high, so after a
  // core reset the March runs again and RESULT must give the rerun's result.
  // The buffer's fault can differ between the two Marches to tell them apart.
  localparam realtime SWEEP_STEP = 1.9;
  localparam int      SWEEP_STEPS = 33;
  localparam logic [NUM_MACROS-1:0] BUFFER_FAIL = NUM_MACROS'(1) << (NUM_MACROS - 1);

  task automatic wait_done(input string when);
    for (int i = 0; i < 2 * MARCH_TCK && !bist_done; i++) begin
      tap_idle(1);
    end
    if (!bist_done) begin
      fail($sformatf("%s: March not done", when));
    end
  endtask

  task automatic test_reset_sweep(input logic first_fault, input logic rerun_fault);
    string                 when;
    logic [NUM_MACROS-1:0] failed;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int apb_pin = 0; apb_pin < 2; apb_pin++) begin
        when   = $sformatf("%s reset %0.1f ns after done", apb_pin ? "APB" : "core", step * SWEEP_STEP);
        failed = (apb_pin ? first_fault : rerun_fault) ? BUFFER_FAIL : '0;
        u_buffer.u_macro.fault_on = first_fault;
        apb(1'b1, 12'h004, 32'd1);
        load_ir(BIST);
        fork
          wait_done(when);
          begin
            @(posedge bist_done);
            #(step * SWEEP_STEP);
            if (apb_pin) begin
              presetn_pin = 1'b0;
              #40;
              presetn_pin = 1'b1;
            end else begin
              rst_n_pin = 1'b0;
              #40;
              rst_n_pin = 1'b1;
              u_buffer.u_macro.fault_on = rerun_fault;
            end
          end
        join
        tap_idle(4);
        wait_done(when);
        tap_idle(4);
        check_result(when, result_of(1'b1, failed == '0, 1'b1, failed));
        check_released(when);
      end
    end
  endtask

  // Sequencing
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pass";
    end
    #0.5;
    trst_n = 1'b0;
    #3.3;
    trst_n = 1'b1;
    #10;
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    repeat (8) @(posedge pclk);
    checking = 1'b1;
    tap_reset();
    case (test_name)
      "idcode":        test_idcode();
      "pass":          test_pass();
      "fault":         test_twice(NUM_MACROS'(1) << (NUM_MACROS - 1));
      "regfile_fault": test_twice({1'b0, {(NUM_MACROS - 1){1'b1}}});
      "twice":         test_twice('0);
      "abort":         test_abort();
      "core_reset":    test_core_reset();
      "reset_sweep":   test_reset_sweep(1'b0, 1'b0);
      "reset_fault":   test_reset_sweep(1'b0, 1'b1);
      "reset_repair":  test_reset_sweep(1'b1, 1'b0);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(posedge tck);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
