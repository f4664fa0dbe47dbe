`timescale 1ns/100fs
// Four-state reset check: every control output known after reset, from an unknown start
module reset_x_tb;

  // Clocks, with tck held still until the bench starts it
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b0;

  initial begin
    #0.13;
    forever begin
      #0.4166 clk = 1'b1;
      #0.4167 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  initial begin
    #7.1;
    forever begin
      #10;
      if (tck_run) tck = ~tck;
    end
  end

  // Inputs, with data unknown wherever the protocols leave it free
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = 'x;
  logic [3:0]   s_axis_tdest = 'x;
  logic [23:0]  s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'bx;
  logic [31:0]  scan_in = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // Outputs
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tdest;
  logic         m_axis_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         tap_tdo;
  logic [31:0]  scan_out;

  maribo_cabac dut (
    .clk           (clk),
    .pclk          (pclk),
    .tck           (tck),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .trst_n        (trst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Minimum reset lengths of the specification
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime APB_RESET_NS  = 40.0;
  localparam realtime TAP_RESET_NS  = 1.0;

  localparam logic [31:0] ID_VALUE     = 32'h4D43_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h0CAB_A001;

  // Error log, one line at the first miss of each check and a count at the end
  int errors = 0;
  int samples = 0;
  int miss_count [string];
  realtime miss_first [string];
  realtime miss_last [string];

  function automatic void fail(string check, string detail = "");
    errors++;
    if (!miss_count.exists(check)) begin
      miss_count[check] = 0;
      miss_first[check] = $realtime;
      $display("%0.3f ns  %s %s", $realtime, check, detail);
    end
    miss_count[check]++;
    miss_last[check] = $realtime;
  endfunction

  // Windows in which each domain's reset has acted
  logic core_checked = 1'b0;
  logic core_held = 1'b0;
  logic apb_checked = 1'b0;
  logic tap_checked = 1'b0;

  // One known check of an output
  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value))
      fail({name, " unknown"}, $sformatf("(%0h)", value));
  endtask

  // Core domain outputs, sampled on both clock edges
  always @(clk) begin
    if (core_checked) begin
      samples++;
      check_known("s_axis_tready", 64'(s_axis_tready));
      check_known("m_axis_tvalid", 64'(m_axis_tvalid));
      check_known("m_axis_tlast", 64'(m_axis_tlast));
      check_known("m_axis_tkeep", 64'(m_axis_tkeep));
      check_known("m_axis_tuser", 64'(m_axis_tuser));
      check_known("m_axis_tdest", 64'(m_axis_tdest));
      check_known("scan_out", 64'(scan_out));
      if (m_axis_tvalid === 1'b1)
        check_known("m_axis_tdata with m_axis_tvalid high", m_axis_tdata);
    end
    if (core_held && s_axis_tready !== 1'b0)
      fail("s_axis_tready not 0 in core reset", $sformatf("(%b)", s_axis_tready));
    if (core_held && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid not 0 in core reset", $sformatf("(%b)", m_axis_tvalid));
  end

  // APB outputs, with read data zero outside a read's access phase
  always @(pclk) begin
    if (apb_checked) begin
      samples++;
      check_known("apb_pready", 64'(apb_pready));
      check_known("apb_pslverr", 64'(apb_pslverr));
      check_known("apb_irq", 64'(apb_irq));
      check_known("apb_prdata", 64'(apb_prdata));
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
        fail("apb_prdata not 0 outside a read", $sformatf("(%h)", apb_prdata));
    end
  end

  // TDO and the BIST request into the core, also while tck is still
  always @(clk or tck) begin
    if (tap_checked) begin
      samples++;
      check_known("tap_tdo", 64'(tap_tdo));
      check_known("BIST request", 64'(dut.bist_req));
      if (test_mode && dut.bist_req !== 1'b0)
        fail("BIST request not 0 in test mode", $sformatf("(%b)", dut.bist_req));
    end
  end

  // APB read, inputs changing shortly after the rising edge as from a register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #0.1;
    apb_paddr  = address;
    apb_pwrite = 1'b0;
    apb_psel   = 1'b1;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && !$isunknown(apb_pready));
    data  = apb_prdata;
    error = apb_pslverr;
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
    apb_pwrite  = 1'bx;
  endtask

  // TAP cycle: TMS and TDI change on the falling edge, TDO is taken on the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Shifts up to 32 bits of the selected data register, from Run-Test/Idle
  task automatic tap_shift_dr(input int length, output logic [31:0] data);
    logic bit_out;
    data = 'x;
    tap_step(1'b1, 1'bx, bit_out);
    tap_step(1'b0, 1'bx, bit_out);
    tap_step(1'b0, 1'bx, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == 31, 1'b1, bit_out);
      data[i] = bit_out;
    end
  endtask

  task automatic tap_read_idcode(string where);
    logic [31:0] data;
    logic        bit_out;
    tap_step(1'b0, 1'bx, bit_out);
    tap_shift_dr(32, data);
    tap_step(1'b1, 1'bx, bit_out);
    tap_step(1'b0, 1'bx, bit_out);
    if (data !== IDCODE_VALUE)
      fail({"IDCODE ", where}, $sformatf("%h, expected %h", data, IDCODE_VALUE));
  endtask

  // trst_n alone for its minimum length, tck still at its present level
  task automatic tap_reset_pulse();
    trst_n = 1'b0;
    tap_checked = 1'b1;
    #(TAP_RESET_NS);
    if (tap_tdo !== 1'b0)
      fail("tap_tdo not 0 in trst_n with tck still", $sformatf("(%b)", tap_tdo));
    trst_n = 1'b1;
  endtask

  function automatic void expect_idle(string where);
    if (test_mode) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, apb_irq, tap_tdo, scan_out}))
        fail({"unknown output ", where}, $sformatf("tready %b tvalid %b irq %b tdo %b scan_out %h",
             s_axis_tready, m_axis_tvalid, apb_irq, tap_tdo, scan_out));
    end else if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0 || apb_irq !== 1'b0 ||
                 tap_tdo !== 1'b0 || scan_out !== 32'd0) begin
      fail({"idle outputs ", where}, $sformatf("tready %b tvalid %b irq %b tdo %b scan_out %h",
           s_axis_tready, m_axis_tvalid, apb_irq, tap_tdo, scan_out));
    end
  endfunction

  // Run time bound
  initial begin
    #20us;
    fail("bench timed out");
    $error("four-state check timed out");
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin : main
    logic [31:0] data;
    logic        error;
    logic        bit_out;

    test_mode = $test$plusargs("test_mode");
    $display("four-state reset check, test_mode %b, scan_en %b", test_mode, scan_en);

    // Every state unknown and clocks running, with tck still. The resets fall
    // before the first clock edge, because a core that ran out of reset with
    // unknown state would only trip the RTL's own assertions.
    #0.04;
    if (!$isunknown(m_axis_tvalid) || !$isunknown(tap_tdo))
      fail("registers known before any reset, so the run is not four-state");
    #0.01;

    // All three resets at their minimum lengths, trst_n inside the others
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #1.2;
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
      begin
        #2.9;
        tap_reset_pulse();
      end
      begin
        repeat (4) @(posedge clk);
        core_checked = 1'b1;
        core_held = 1'b1;
        wait (rst_n);
        core_held = 1'b0;
      end
      begin
        @(negedge presetn);
        repeat (4) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join

    // Idle with tck still
    repeat (400) @(posedge clk);
    expect_idle("after 400 idle cycles with tck still");

    // Idle with tck running in Test-Logic-Reset
    tck_run = 1'b1;
    repeat (5) tap_step(1'b1, 1'bx, bit_out);
    repeat (200) @(posedge clk);
    expect_idle("after 200 idle cycles with tck running");

    // ID over APB and IDCODE over the TAP
    apb_read(12'h000, data, error);
    if (data !== ID_VALUE || error !== 1'b0)
      fail("APB read of ID", $sformatf("%h pslverr %b, expected %h pslverr 0", data, error, ID_VALUE));
    apb_read(12'h008, data, error);
    if ($isunknown({data, error}) || (!test_mode && (data !== 32'd0 || error !== 1'b0)))
      fail("APB read of STATUS", $sformatf("%h pslverr %b", data, error));
    tap_read_idcode("after reset");

    // trst_n again with tck stopped high in the middle of Shift-DR, while
    // TDO drives IDCODE bit 13, a 1
    tap_step(1'b0, 1'bx, bit_out);
    tap_shift_dr(14, data);
    tck_run = 1'b0;
    #3.3;
    if (tap_tdo !== 1'b1)
      fail("tap_tdo not 1 at IDCODE bit 13", $sformatf("(%b)", tap_tdo));
    tap_reset_pulse();
    repeat (40) @(posedge clk);
    if (tap_tdo !== 1'b0)
      fail("tap_tdo not 0 after trst_n in Shift-DR", $sformatf("(%b)", tap_tdo));
    tck_run = 1'b1;
    repeat (2) tap_step(1'b1, 1'bx, bit_out);
    tap_read_idcode("after trst_n in Shift-DR");

    repeat (200) @(posedge clk);
    expect_idle("at the end");

    foreach (miss_count[check])
      $display("miss: %s, %0d samples from %0.3f ns to %0.3f ns", check, miss_count[check],
               miss_first[check], miss_last[check]);
    $display("%0d samples, %0d errors", samples, errors);
    if (errors == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("four-state check failed");
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
