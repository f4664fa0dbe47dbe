`timescale 1ns/1ps
// Smoke bench of the whole top: one test case through the ports, words checked per substream
module top_smoke_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4165 clk = ~clk;
  always #5 pclk = ~pclk;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tdest = '0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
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
    .tck           (1'b0),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .trst_n        (1'b0),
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
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // Case files
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 8192;

  logic [287:0] beats [MAX_BEATS];
  logic [83:0]  words [MAX_WORDS];
  logic [63:0]  meta [7];
  string        name;
  int           beat_count;
  int           word_count;

  // Expected words per substream and kind
  logic [83:0] expected [16][2][$];

  int errors = 0;
  int received = 0;
  int in_gap = 0;
  int out_ready = 100;
  int sent = 0;
  int cycles = 0;

  // Output checks
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (m_axis_tvalid && m_axis_tready) begin
      int dest;
      int kind;
      logic [83:0] want;
      dest = m_axis_tdest;
      kind = m_axis_tuser;
      received <= received + 1;
      if (expected[dest][kind].size() == 0) begin
        errors <= errors + 1;
        $display("unexpected word dest %0d kind %0d %h", dest, kind, m_axis_tdata);
      end else begin
        want = expected[dest][kind].pop_front();
        if (want[72] !== m_axis_tlast || want[71:64] !== m_axis_tkeep || want[63:0] !== m_axis_tdata) begin
          errors <= errors + 1;
          $display("mismatch dest %0d kind %0d: got last %b keep %h data %h, want last %b keep %h data %h",
                   dest, kind, m_axis_tlast, m_axis_tkeep, m_axis_tdata, want[72], want[71:64], want[63:0]);
        end
      end
    end
  end

  // Backpressure on the output
  always @(negedge clk)
    m_axis_tready <= $urandom_range(0, 99) < out_ready;

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "dr4";
    void'($value$plusargs("gap=%d", in_gap));
    void'($value$plusargs("ready=%d", out_ready));
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    beat_count = int'(meta[0]);
    word_count = int'(meta[1]);
    $readmemh({"tests/cases/", name, ".in.hex"}, beats, 0, beat_count - 1);
    $readmemh({"tests/cases/", name, ".out.hex"}, words, 0, word_count - 1);
    for (int i = 0; i < word_count; i++)
      expected[words[i][83:80]][words[i][76]].push_back(words[i]);

    // Resets, longer than the minimum lengths
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);

    // Input beats in file order, the transfer on the edge after a negedge with ready high
    for (int i = 0; i < beat_count; i++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      while (in_gap != 0 && $urandom_range(0, 99) < in_gap)
        @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = beats[i][287:284];
      s_axis_tuser = beats[i][283:260];
      s_axis_tlast = beats[i][256];
      s_axis_tdata = beats[i][255:0];
      while (!s_axis_tready)
        @(negedge clk);
      sent = sent + 1;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;

    // Drain
    for (int wait_cycles = 0; wait_cycles < 200000 && received < word_count; wait_cycles++)
      @(posedge clk);
    repeat (50) @(posedge clk);

    if (received != word_count) begin
      errors++;
      $display("received %0d of %0d words", received, word_count);
    end
    if (dut.bin_count != meta[2][31:0]) begin
      errors++;
      $display("bin count %0d, want %0d", dut.bin_count, meta[2]);
    end
    $display("case %s: %0d beats, %0d of %0d words, %0d bins, %0d cycles", name, sent, received, word_count,
             dut.bin_count, cycles);
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
