// Unit testbench of the register block and its clock crossings
`timescale 1ns / 1ps

module csr_tb;

  localparam int ENGINES = 8;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONTROL    = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] BIN_BUDGET = 12'h00C;
  localparam logic [11:0] BIN_COUNT  = 12'h010;
  localparam logic [11:0] ENGINES_R  = 12'h014;

  // Clocks and reset pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic test_mode = 1'b0;

  always #0.4165 clk = ~clk;
  always #5 pclk = ~pclk;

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

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Core side
  logic        bist_allow;
  logic [31:0] bin_budget;
  logic        count_clear;
  logic [31:0] bin_count;
  logic        budget_exceeded;
  logic        ev_dest_error = 1'b0;
  logic        ev_format_error = 1'b0;
  logic        ev_lost = 1'b0;
  logic        bist_active = 1'b0;

  cabac_csr #(
    .ENGINES (ENGINES)
  ) dut (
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
    .bin_count       (bin_count),
    .budget_exceeded (budget_exceeded),
    .ev_dest_error   (ev_dest_error),
    .ev_format_error (ev_format_error),
    .ev_lost         (ev_lost),
    .bist_active     (bist_active)
  );

  // Bin counter standing in for the merger
  logic counting = 1'b0;
  int   clears = 0;

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      bin_count <= 32'd0;
    end else if (counting && bin_count != 32'hFFFF_FFFF) begin
      bin_count <= bin_count + 32'd3;
    end
    if (count_clear) begin
      clears <= clears + 1;
    end
  end

  assign budget_exceeded = bin_count > bin_budget;

  // Checks
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endtask

  // Read data stays zero outside a read's access phase
  always @(negedge pclk) begin
    if (prdata !== 32'd0 && !(psel && penable && !pwrite && pready)) begin
      fail($sformatf("prdata 0x%08h outside a read's access phase", prdata));
    end
  end

  // APB master
  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;
  logic        chain = 1'b0;
  logic        bus_held = 1'b0;

  // With chain set the next transfer's setup phase follows at once
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    if (!bus_held) begin
      @(posedge pclk);
      #0.1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #0.1;
    penable    = 1'b1;
    last_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      last_waits++;
      if (last_waits > 1000) begin
        fail("transfer never completes");
        break;
      end
    end
    last_data  = prdata;
    last_error = pslverr;
    @(posedge pclk);
    #0.1;
    bus_held = chain;
    psel     = chain;
    penable  = 1'b0;
    pwrite   = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb(1'b0, address, 32'd0);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] wanted, input logic error);
    apb_read(address);
    expect_equal($sformatf("read 0x%03h", address), last_data, wanted);
    if (last_error !== error) begin
      fail($sformatf("read 0x%03h pslverr %b, expected %b", address, last_error, error));
    end
    if (last_waits != 0) begin
      fail($sformatf("read 0x%03h took %0d wait states", address, last_waits));
    end
  endtask

  // Longest handshake: 4 pclk and 4 clk cycles, so four pclk wait states
  task automatic check_core_write(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    if (last_error !== 1'b0) begin
      fail($sformatf("write 0x%03h refused", address));
    end
    if (last_waits < 1 || last_waits > 4) begin
      fail($sformatf("write 0x%03h took %0d wait states", address, last_waits));
    end
  endtask

  task automatic wait_idle();
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS);
      polls++;
    end while ((last_data[10] || last_data[8]) && polls < 100);
    if (polls >= 100) begin
      fail("STATUS stays busy or in core reset");
    end
  endtask

  task automatic check_copies(input string when);
    logic [31:0] control;
    logic [31:0] budget;
    wait_idle();
    apb_read(CONTROL);
    control = last_data;
    apb_read(BIN_BUDGET);
    budget = last_data;
    if (bist_allow !== control[0]) begin
      fail($sformatf("%s: core BIST_ALLOW %b, APB reads %b", when, bist_allow, control[0]));
    end
    if (bin_budget !== budget) begin
      fail($sformatf("%s: core budget 0x%08h, APB reads 0x%08h", when, bin_budget, budget));
    end
  endtask

  task automatic pulse_event(input int which);
    @(posedge clk);
    #0.05;
    case (which)
      1: ev_dest_error = 1'b1;
      2: ev_format_error = 1'b1;
      default: ev_lost = 1'b1;
    endcase
    @(posedge clk);
    #0.05;
    ev_dest_error   = 1'b0;
    ev_format_error = 1'b0;
    ev_lost         = 1'b0;
  endtask

  // Resets at the minimum length of 4 pclk and 16 clk cycles (40 ns)
  task automatic core_reset();
    rst_n_pin = 1'b0;
    #40;
    rst_n_pin = 1'b1;
  endtask

  task automatic apb_reset();
    presetn_pin = 1'b0;
    #40;
    presetn_pin = 1'b1;
  endtask

  // The core's copies keep the APB values through a core reset
  logic watch_copies = 1'b0;
  logic watched_allow;
  logic [31:0] watched_budget;

  always @(posedge clk) begin
    if (watch_copies && (bist_allow !== watched_allow || bin_budget !== watched_budget)) begin
      fail("core copies changed during a core reset");
      watch_copies = 1'b0;
    end
  end

  // Tests
  task automatic test_registers();
    check_read(ID, 32'h4D43_0100, 1'b0);
    check_read(CONTROL, 32'd0, 1'b0);
    check_read(STATUS, 32'd0, 1'b0);
    check_read(BIN_BUDGET, 32'hFFFF_FFFF, 1'b0);
    check_read(BIN_COUNT, 32'd0, 1'b0);
    check_read(ENGINES_R, ENGINES, 1'b0);
    check_read(12'h018, 32'd0, 1'b0);
    check_read(12'hFFC, 32'd0, 1'b0);
    check_read(12'h003, 32'h4D43_0100, 1'b0);

    // Read-only and undefined addresses ignore writes
    apb_write(ID, 32'h1234_5678);
    apb_write(ENGINES_R, 32'd3);
    apb_write(12'h020, 32'hFFFF_FFFF);
    if (last_error !== 1'b0 || last_waits != 0) begin
      fail("write to an undefined address not completed at once");
    end
    check_read(ID, 32'h4D43_0100, 1'b0);
    check_read(ENGINES_R, ENGINES, 1'b0);

    // Core registers wait for the handshake
    check_core_write(CONTROL, 32'hFFFF_FFF9);
    $display("CONTROL write took %0d wait states", last_waits);
    expect_equal("core BIST_ALLOW", {31'd0, bist_allow}, 32'd1);
    check_read(CONTROL, 32'd1, 1'b0);
    check_core_write(BIN_BUDGET, 32'h0000_1000);
    $display("BIN_BUDGET write took %0d wait states", last_waits);
    expect_equal("core budget", bin_budget, 32'h0000_1000);
    check_read(BIN_BUDGET, 32'h0000_1000, 1'b0);
    check_core_write(CONTROL, 32'd0);
    expect_equal("core BIST_ALLOW", {31'd0, bist_allow}, 32'd0);

    // Back-to-back transfers without an idle cycle
    chain = 1'b1;
    check_core_write(BIN_BUDGET, 32'h0000_2000);
    check_core_write(BIN_BUDGET, 32'h0000_3000);
    check_core_write(CONTROL, 32'd1);
    apb_read(BIN_BUDGET);
    chain = 1'b0;
    apb_read(CONTROL);
    expect_equal("CONTROL after back-to-back writes", last_data, 32'd1);
    expect_equal("core budget after back-to-back writes", bin_budget, 32'h0000_3000);
    check_core_write(CONTROL, 32'd0);

    // Busy clears once the handshake has returned to idle
    apb_read(STATUS);
    wait_idle();
    check_read(STATUS, 32'd0, 1'b0);
    check_copies("after writes");
  endtask

  task automatic test_count();
    int clears_before;
    check_core_write(BIN_BUDGET, 32'hFFFF_FFFF);
    counting = 1'b1;
    repeat (20) @(posedge pclk);
    apb_read(BIN_COUNT);
    if (last_data == 0 || last_data > bin_count) begin
      fail($sformatf("BIN_COUNT snapshot 0x%08h against 0x%08h", last_data, bin_count));
    end

    // Snapshot renewed at least every 8 pclk cycles
    begin
      logic [31:0] first;
      first = last_data;
      repeat (8) @(posedge pclk);
      apb_read(BIN_COUNT);
      if (last_data == first) begin
        fail("BIN_COUNT snapshot not renewed");
      end
    end

    // A write clears the count, and no older snapshot reappears
    clears_before = clears;
    check_core_write(BIN_COUNT, 32'h1234_5678);
    $display("BIN_COUNT write took %0d wait states", last_waits);
    if (clears != clears_before + 1) begin
      fail("count_clear did not pulse once");
    end
    begin
      logic [31:0] previous;
      apb_read(BIN_COUNT);
      if (last_data > 32'd400) begin
        fail($sformatf("BIN_COUNT 0x%08h just after the clear", last_data));
      end
      previous = last_data;
      for (int i = 0; i < 8; i++) begin
        apb_read(BIN_COUNT);
        if (last_data < previous) begin
          fail($sformatf("BIN_COUNT fell from 0x%08h to 0x%08h after the clear", previous, last_data));
        end
        previous = last_data;
      end
    end

    // Budget status and interrupt
    check_core_write(BIN_BUDGET, 32'd100);
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (!last_data[0]) begin
      fail("STATUS.BUDGET not set over the budget");
    end
    if (irq) begin
      fail("interrupt without IRQ_BUDGET");
    end
    check_core_write(CONTROL, 32'd2);
    repeat (2) @(posedge pclk);
    if (!irq) begin
      fail("no budget interrupt");
    end
    counting = 1'b0;

    // BUDGET is a level, so a write of 1 leaves it and the interrupt set
    fork
      apb_write(STATUS, 32'd1);
      begin
        bit dropped;
        dropped = 1'b0;
        repeat (12) begin
          @(negedge pclk);
          dropped |= !irq;
        end
        if (dropped) begin
          fail("budget interrupt dropped by a write of 1 to STATUS.BUDGET");
        end
      end
    join
    apb_read(STATUS);
    if (!last_data[0] || !irq) begin
      fail("STATUS.BUDGET or the interrupt cleared by a write of 1");
    end

    // Falls within a snapshot period of a budget raise
    check_core_write(BIN_BUDGET, 32'hFFFF_FFFF);
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (last_data[0] || irq) begin
      fail("STATUS.BUDGET or the interrupt still set after the budget was raised");
    end

    // Set again by a lower budget, cleared with the count
    check_core_write(BIN_BUDGET, 32'd0);
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (!last_data[0] || !irq) begin
      fail("STATUS.BUDGET or the interrupt not set after the budget was lowered");
    end
    check_core_write(BIN_COUNT, 32'd0);
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (last_data[0] || irq) begin
      fail("STATUS.BUDGET or the interrupt still set after BIN_COUNT was cleared");
    end
    check_core_write(BIN_BUDGET, 32'hFFFF_FFFF);
    check_core_write(CONTROL, 32'd0);
  endtask

  task automatic test_events();
    check_core_write(CONTROL, 32'd4);
    for (int which = 1; which <= 3; which++) begin
      pulse_event(which);
      repeat (10) @(posedge pclk);
      apb_read(STATUS);
      if (last_data[3:0] != 4'(1 << which)) begin
        fail($sformatf("STATUS 0x%08h after event %0d", last_data, which));
      end
      repeat (2) @(posedge pclk);
      if (!irq) begin
        fail($sformatf("no error interrupt after event %0d", which));
      end
      apb_write(STATUS, 32'(1 << which));
      repeat (2) @(posedge pclk);
      apb_read(STATUS);
      if (last_data[3:0] != 4'd0 || irq) begin
        fail($sformatf("event %0d not cleared", which));
      end
    end

    // Events on one edge, no interrupt without IRQ_ERROR
    check_core_write(CONTROL, 32'd0);
    @(posedge clk);
    #0.05;
    ev_dest_error   = 1'b1;
    ev_format_error = 1'b1;
    ev_lost         = 1'b1;
    @(posedge clk);
    #0.05;
    ev_dest_error   = 1'b0;
    ev_format_error = 1'b0;
    ev_lost         = 1'b0;
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    expect_equal("STATUS after three events", last_data & 32'hF, 32'hE);
    if (irq) begin
      fail("error interrupt with IRQ_ERROR clear");
    end
    apb_write(STATUS, 32'hF);
    apb_read(STATUS);
    expect_equal("STATUS after W1C", last_data & 32'hF, 32'h0);

    // BIST_ACTIVE follows the core
    bist_active = 1'b1;
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (!last_data[9]) begin
      fail("STATUS.BIST_ACTIVE not set");
    end
    bist_active = 1'b0;
    repeat (10) @(posedge pclk);
    apb_read(STATUS);
    if (last_data[9]) begin
      fail("STATUS.BIST_ACTIVE not cleared");
    end
  endtask

  task automatic test_core_reset();
    check_core_write(CONTROL, 32'd5);
    check_core_write(BIN_BUDGET, 32'h0000_0ABC);
    counting = 1'b1;
    repeat (10) @(posedge pclk);

    // During the reset
    watched_allow  = 1'b1;
    watched_budget = 32'h0000_0ABC;
    watch_copies   = 1'b1;
    rst_n_pin = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(STATUS);
    if (!last_data[8]) begin
      fail("STATUS.CORE_RESET not set");
    end
    apb_write(CONTROL, 32'd0);
    if (last_error !== 1'b1 || last_waits != 0) begin
      fail("CONTROL write during core reset not refused at once");
    end
    apb_write(BIN_BUDGET, 32'd0);
    if (last_error !== 1'b1) begin
      fail("BIN_BUDGET write during core reset not refused");
    end
    apb_write(BIN_COUNT, 32'd0);
    if (last_error !== 1'b1) begin
      fail("BIN_COUNT write during core reset not refused");
    end
    check_read(BIN_COUNT, 32'd0, 1'b1);
    check_read(CONTROL, 32'd5, 1'b0);
    check_read(BIN_BUDGET, 32'h0000_0ABC, 1'b0);
    check_read(ID, 32'h4D43_0100, 1'b0);
    apb_write(STATUS, 32'hF);
    if (last_error !== 1'b0) begin
      fail("STATUS write refused during core reset");
    end
    rst_n_pin = 1'b1;
    repeat (8) @(posedge pclk);
    watch_copies = 1'b0;
    check_copies("after core reset");
    counting = 1'b0;
  endtask

  task automatic test_apb_reset();
    check_core_write(CONTROL, 32'd7);
    check_core_write(BIN_BUDGET, 32'd77);

    // An access during the reset waits for its release
    fork
      apb_reset();
      begin
        #15;
        apb_read(ID);
      end
    join
    expect_equal("read across the APB reset", last_data, 32'h4D43_0100);
    if (bist_allow !== 1'b0 || bin_budget !== 32'hFFFF_FFFF) begin
      fail("core copies not cleared by the APB reset");
    end
    if (last_waits < 4) begin
      fail($sformatf("read across the APB reset waited only %0d cycles", last_waits));
    end
    check_read(CONTROL, 32'd0, 1'b0);
    check_read(BIN_BUDGET, 32'hFFFF_FFFF, 1'b0);
    check_copies("after APB reset");

    // Both at once
    check_core_write(CONTROL, 32'd1);
    check_core_write(BIN_BUDGET, 32'd55);
    fork
      apb_reset();
      core_reset();
    join
    check_copies("after both resets");
    check_read(CONTROL, 32'd0, 1'b0);
  endtask

  // Odd and even numbers of writes, each followed by a core reset alone
  task automatic test_write_counts();
    for (int count = 1; count <= 4; count++) begin
      for (int i = 0; i < count; i++) begin
        check_core_write(CONTROL, 32'(i & 1));
        check_core_write(BIN_BUDGET, 32'(1000 * count + i));
      end
      core_reset();
      check_copies($sformatf("after %0d writes and a core reset", count));
    end
  endtask

  // A core reset in each clk cycle of a write's handshake
  task automatic test_reset_in_flight();
    int clears_before;
    for (int offset = 0; offset < 84; offset++) begin
      clears_before = clears;
      fork
        apb_write(BIN_BUDGET, 32'(offset + 1));
        begin
          @(posedge psel);
          repeat (offset) @(posedge clk);
          core_reset();
        end
      join
      check_copies($sformatf("reset %0d clk cycles into a write", offset));
      if (clears != clears_before) begin
        fail("count cleared by a BIN_BUDGET write");
      end
    end

    // APB reset in each cycle of a write's handshake
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_write(CONTROL, 32'd1);
        begin
          @(posedge psel);
          repeat (offset) @(posedge pclk);
          #2;
          apb_reset();
        end
      join
      check_copies($sformatf("APB reset %0d pclk cycles into a write", offset));
    end
  endtask

  // An access in the first cycle after each reset has ended inside
  task automatic test_first_access();
    core_reset();
    @(negedge rst);
    apb_read(ID);
    expect_equal("first read after core reset", last_data, 32'h4D43_0100);
    apb_reset();
    @(negedge prst);
    apb_read(BIN_BUDGET);
    expect_equal("first read after APB reset", last_data, 32'hFFFF_FFFF);
    apb_write(CONTROL, 32'd1);
    if (last_error) begin
      fail("first write after APB reset refused");
    end
    if (last_waits > 4) begin
      fail($sformatf("first write after APB reset took %0d wait states", last_waits));
    end
    check_copies("first write after APB reset");
  endtask

  // Sequencing
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    #3.3;
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    repeat (8) @(posedge pclk);
    if (test_name == "registers" || test_name == "all") test_registers();
    if (test_name == "count" || test_name == "all") test_count();
    if (test_name == "events" || test_name == "all") test_events();
    if (test_name == "core_reset" || test_name == "all") test_core_reset();
    if (test_name == "apb_reset" || test_name == "all") test_apb_reset();
    if (test_name == "write_counts" || test_name == "all") test_write_counts();
    if (test_name == "in_flight" || test_name == "all") test_reset_in_flight();
    if (test_name == "first_access" || test_name == "all") test_first_access();
    repeat (4) @(posedge pclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
