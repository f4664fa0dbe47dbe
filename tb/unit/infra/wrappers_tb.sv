// Unit testbench of the SRAM wrappers, reset synchronizer, synchronizers and clock gate
`timescale 1ns / 1ps

module wrappers_tb;

  logic clk = 1'b0;

  always #0.4165 clk = ~clk;

  logic test_mode = 1'b0;
  logic rst = 1'b1;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Stimulus changes just after the rising edge
  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  // Register file
  logic        rd_en = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [5:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        regfile_fail;

  sram_regfile u_regfile (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (regfile_fail)
  );

  // Buffer
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic        buffer_fail;

  sram_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (buffer_fail)
  );

  task automatic regfile_write(input logic [5:0] address, input logic [63:0] data);
    wr_en   = 1'b1;
    wr_addr = address;
    wr_data = data;
    step();
    wr_en = 1'b0;
  endtask

  task automatic test_regfile();
    logic [63:0] word [64];
    for (int a = 0; a < 64; a++) begin
      word[a] = {$urandom, $urandom};
      regfile_write(6'(a), word[a]);
    end

    // Read, then hold until the next read
    rd_en   = 1'b1;
    rd_addr = 6'd5;
    step();
    rd_en = 1'b0;
    if (rd_data !== word[5]) begin
      fail("register file read");
    end
    rd_addr = 6'd9;
    regfile_write(6'd5, 64'd0);
    step();
    if (rd_data !== word[5]) begin
      fail("register file read data did not hold");
    end
    word[5] = 64'd0;

    // Read and write of one address on one edge return the old word
    rd_en   = 1'b1;
    rd_addr = 6'd33;
    wr_en   = 1'b1;
    wr_addr = 6'd33;
    wr_data = 64'h0123_4567_89AB_CDEF;
    step();
    rd_en = 1'b0;
    wr_en = 1'b0;
    if (rd_data !== word[33]) begin
      fail("same-edge read did not return the old word");
    end
    word[33] = 64'h0123_4567_89AB_CDEF;
    rd_en = 1'b1;
    step();
    rd_en = 1'b0;
    if (rd_data !== word[33]) begin
      fail("write on a read edge lost");
    end

    // Test mode reads the bypass register, which holds the last write
    test_mode = 1'b1;
    regfile_write(6'd40, 64'hDEAD_BEEF_0000_FFFF);
    step();
    if (rd_data !== 64'hDEAD_BEEF_0000_FFFF) begin
      fail("register file bypass");
    end
    rd_en = 1'b1;
    rd_addr = 6'd1;
    step();
    rd_en = 1'b0;
    if (rd_data !== 64'hDEAD_BEEF_0000_FFFF) begin
      fail("register file bypass changed by a read");
    end
    test_mode = 1'b0;
    #0.01;
    if (rd_data !== word[1]) begin
      fail("register file read in test mode");
    end
  endtask

  task automatic test_buffer();
    logic [63:0] word [256];
    for (int a = 0; a < 256; a++) begin
      word[a] = {$urandom, $urandom};
      en    = 1'b1;
      we    = 1'b1;
      addr  = 8'(a);
      wdata = word[a];
      step();
    end
    we = 1'b0;
    for (int a = 255; a >= 0; a -= 37) begin
      addr = 8'(a);
      step();
      if (rdata !== word[a]) begin
        fail($sformatf("buffer read of %0d", a));
      end
    end

    // Holds through idle and write cycles
    addr  = 8'd3;
    step();
    en    = 1'b1;
    we    = 1'b1;
    addr  = 8'd4;
    wdata = 64'd0;
    step();
    en = 1'b0;
    we = 1'b0;
    step();
    if (rdata !== word[3]) begin
      fail("buffer read data did not hold");
    end

    // Bypass
    test_mode = 1'b1;
    en    = 1'b1;
    we    = 1'b1;
    wdata = 64'hFEED_0000_1111_2222;
    step();
    en = 1'b0;
    we = 1'b0;
    step();
    if (rdata !== 64'hFEED_0000_1111_2222) begin
      fail("buffer bypass");
    end
    test_mode = 1'b0;
  endtask

  // BIST port: a write, a read two cycles before its compare, and the range limit
  task automatic bist_write(input logic [7:0] address, input logic value);
    bist_we   = 1'b1;
    bist_re   = 1'b0;
    bist_addr = address;
    bist_data = value;
    step();
    bist_we = 1'b0;
  endtask

  task automatic bist_check(input logic [7:0] address, input logic value);
    bist_re   = 1'b1;
    bist_addr = address;
    step();
    bist_re = 1'b0;
    step();
    bist_cmp    = 1'b1;
    bist_expect = value;
    step();
    bist_cmp = 1'b0;
  endtask

  task automatic test_bist_port();
    bist_en    = 1'b1;
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    bist_write(8'd10, 1'b1);
    bist_write(8'd11, 1'b0);
    bist_check(8'd10, 1'b1);
    bist_check(8'd11, 1'b0);
    if (regfile_fail || buffer_fail) begin
      fail("BIST compare failed on good data");
    end

    // Above 63 the register file neither writes nor compares, while its
    // read data still holds the 1 of address 10
    bist_write(8'd74, 1'b0);
    bist_check(8'd10, 1'b1);
    if (regfile_fail) begin
      fail("register file wrote address 74 into 10");
    end
    bist_check(8'd74, 1'b0);
    if (regfile_fail || buffer_fail) begin
      fail("compare of address 74");
    end
    bist_check(8'd74, 1'b1);
    if (regfile_fail !== 1'b0 || buffer_fail !== 1'b1) begin
      fail("mismatch at address 74");
    end

    // Sticky until cleared, and a wrong value is caught in the register file
    bist_check(8'd11, 1'b0);
    if (!buffer_fail) begin
      fail("buffer fail flag not sticky");
    end
    bist_check(8'd11, 1'b1);
    if (!regfile_fail) begin
      fail("register file mismatch missed");
    end
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    if (regfile_fail || buffer_fail) begin
      fail("fail flags not cleared");
    end

    // The compare reads after the bypass mux
    test_mode = 1'b1;
    bist_write(8'd12, 1'b1);
    bist_check(8'd13, 1'b1);
    if (regfile_fail || buffer_fail) begin
      fail("compare does not read the bypass register");
    end
    test_mode = 1'b0;

    // Functional ports are ignored while the BIST owns the macros
    wr_en   = 1'b1;
    wr_addr = 6'd10;
    wr_data = 64'd0;
    en      = 1'b1;
    we      = 1'b1;
    addr    = 8'd10;
    wdata   = 64'd0;
    step();
    wr_en = 1'b0;
    en    = 1'b0;
    we    = 1'b0;
    bist_check(8'd10, 1'b1);
    if (regfile_fail || buffer_fail) begin
      fail("functional write reached a macro during the BIST");
    end
    bist_en = 1'b0;

    // Reset clears the flags
    bist_en = 1'b1;
    bist_check(8'd10, 1'b0);
    bist_en = 1'b0;
    rst = 1'b1;
    step();
    rst = 1'b0;
    if (regfile_fail || buffer_fail) begin
      fail("fail flags not reset");
    end
  endtask

  // Reset synchronizer
  logic pin_n = 1'b1;
  logic sync_rst;
  logic sync_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_pin (pin_n),
    .test_mode (test_mode),
    .rst       (sync_rst),
    .rst_n     (sync_rst_n)
  );

  task automatic test_reset_sync();
    int edges;
    repeat (6) step();

    // Asserted on the second edge after the pin falls, released on the fourth after it rises
    #0.2;
    pin_n = 1'b0;
    edges = 0;
    while (!sync_rst && edges < 10) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges != 2) begin
      fail($sformatf("reset asserted %0d edges after the pin fell", edges));
    end
    repeat (4) step();
    #0.2;
    pin_n = 1'b1;
    edges = 0;
    while (sync_rst && edges < 10) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges != 4) begin
      fail($sformatf("reset released %0d edges after the pin rose", edges));
    end
    if (sync_rst_n !== ~sync_rst) begin
      fail("rst_n is not the inverse of rst");
    end

    // A pulse shorter than a cycle is still caught
    #0.1;
    pin_n = 1'b0;
    #0.2;
    pin_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.01;
    if (!sync_rst) begin
      fail("short reset pulse lost");
    end
    repeat (6) step();

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    pin_n = 1'b0;
    #0.01;
    if (!sync_rst || sync_rst_n) begin
      fail("test mode does not pass the pin through");
    end
    pin_n = 1'b1;
    #0.01;
    if (sync_rst || !sync_rst_n) begin
      fail("test mode release does not pass through");
    end
    test_mode = 1'b0;
    repeat (6) step();
  endtask

  // Synchronizers
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       clear_n = 1'b1;
  logic [1:0] clear_q;

  sync_bit #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  sync_bit_clear #(
    .WIDTH (2)
  ) u_sync_clear (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (sync_d[1:0]),
    .q       (clear_q)
  );

  task automatic test_sync();
    sync_d = 3'b101;
    step();
    if (sync_q == 3'b101) begin
      fail("synchronizer passed in one edge");
    end
    step();
    if (sync_q !== 3'b101 || clear_q !== 2'b01) begin
      fail("synchronizer did not pass in two edges");
    end
    sync_d = 3'b010;
    repeat (2) step();
    if (sync_q !== 3'b010 || clear_q !== 2'b10) begin
      fail("synchronizer did not follow");
    end
    clear_n = 1'b0;
    #0.01;
    if (clear_q !== 2'b00) begin
      fail("synchronizer not cleared at once");
    end
    clear_n = 1'b1;
  endtask

  // Clock gate
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic test_clock_gate();
    int before_edges;
    before_edges = gated_edges;
    repeat (4) step();
    if (gated_edges != before_edges) begin
      fail("clock gate passed edges while disabled");
    end
    enable = 1'b1;
    repeat (4) step();
    enable = 1'b0;
    if (gated_edges != before_edges + 4) begin
      fail($sformatf("clock gate passed %0d edges for 4 enabled cycles", gated_edges - before_edges));
    end
    before_edges = gated_edges;
    scan_en = 1'b1;
    repeat (3) step();
    scan_en = 1'b0;
    repeat (2) step();
    if (gated_edges != before_edges + 3) begin
      fail("clock gate not transparent in scan");
    end
  endtask

  initial begin
    repeat (3) step();
    rst = 1'b0;
    test_regfile();
    test_buffer();
    test_bist_port();
    test_reset_sync();
    test_sync();
    test_clock_gate();
    repeat (2) step();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
