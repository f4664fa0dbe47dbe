`timescale 1ps/1ps
// Unit testbench of the coder and packer against the reference model's vectors.
// Inputs are driven on the falling edge and outputs sampled on the rising edge.
module coder_tb;

  localparam int MAX_COMMANDS = 1 << 17;
  localparam int MAX_SET_WORDS = 1 << 14;
  localparam int MAX_WORDS = 1 << 16;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = !clk;

  // Ports
  logic        op_valid = 1'b0;
  logic [1:0]  op_kind = 2'd0;
  logic [7:0]  op_ctx0 = 8'd0;
  logic        op_bin0 = 1'b0;
  logic        op_pair = 1'b0;
  logic [7:0]  op_ctx1 = 8'd0;
  logic        op_bin1 = 1'b0;
  logic [3:0]  op_count = 4'd0;
  logic [7:0]  op_bits = 8'd0;
  logic        op_hold;
  logic        start = 1'b0;
  logic        ext_we = 1'b0;
  logic [5:0]  ext_addr = 6'd0;
  logic [63:0] ext_data0 = 64'd0;
  logic [63:0] ext_data1 = 64'd0;
  logic        flush = 1'b0;
  logic        save_re = 1'b0;
  logic [63:0] save_data0;
  logic [63:0] save_data1;
  logic        ctx_word_valid = 1'b0;
  logic [63:0] ctx_word_data = 64'd0;
  logic        ctx_word_last = 1'b0;
  logic        ctx_word_ready;
  logic        busy;
  logic [3:0]  bins_coded;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ctx;
  logic        word_last;
  logic [3:0]  word_bytes;
  logic        word_ready = 1'b0;
  logic        bist_fail0;
  logic        bist_fail1;

  cabac_coder dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_ctx0(op_ctx0),
    .op_bin0(op_bin0),
    .op_pair(op_pair),
    .op_ctx1(op_ctx1),
    .op_bin1(op_bin1),
    .op_count(op_count),
    .op_bits(op_bits),
    .op_hold(op_hold),
    .start(start),
    .ext_we(ext_we),
    .ext_addr(ext_addr),
    .ext_data0(ext_data0),
    .ext_data1(ext_data1),
    .flush(flush),
    .save_re(save_re),
    .save_data0(save_data0),
    .save_data1(save_data1),
    .ctx_word_valid(ctx_word_valid),
    .ctx_word_data(ctx_word_data),
    .ctx_word_last(ctx_word_last),
    .ctx_word_ready(ctx_word_ready),
    .busy(busy),
    .bins_coded(bins_coded),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ctx(word_ctx),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .word_ready(word_ready),
    .bist_en(1'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_cmp(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail0(bist_fail0),
    .bist_fail1(bist_fail1)
  );

  // Vectors
  logic [63:0] meta [6];
  logic [63:0] commands [MAX_COMMANDS];
  logic [63:0] sets [MAX_SET_WORDS];
  logic [63:0] saves [MAX_SET_WORDS];
  logic [71:0] words [MAX_WORDS];
  string       folder;

  initial begin
    if (!$value$plusargs("dir=%s", folder))
      $fatal(1, "BENCH FAIL: no +dir=FOLDER");
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/commands.hex"}, commands);
    if (meta[1] != 0)
      $readmemh({folder, "/sets.hex"}, sets);
    if (meta[2] != 0)
      $readmemh({folder, "/saves.hex"}, saves);
    $readmemh({folder, "/words.hex"}, words);
  end

  // Cycle count and the bins issued in each cycle
  int unsigned cycle = 0;
  logic [3:0]  issued_bins [int unsigned];
  int          errors = 0;
  longint      bins_total = 0;
  int          data_words = 0;
  int          ctx_words_seen = 0;
  logic [63:0] ctx_expected [$];
  int          hold_cycles = 0;
  int unsigned terminate_cycles [$];
  logic        head_seen = 1'b0;
  int          close_latency = 1 << 30;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Output checks
  always @(posedge clk) begin
    if (!rst) begin
      logic [3:0] expected_bins;
      expected_bins = 4'd0;
      if (cycle >= LATENCY && issued_bins.exists(cycle - LATENCY))
        expected_bins = issued_bins[cycle - LATENCY];
      if (bins_coded !== expected_bins)
        error($sformatf("bins %0d, expected %0d", bins_coded, expected_bins));
      bins_total += longint'(bins_coded);
      if (op_hold)
        hold_cycles++;

      // Cycles from a terminating op to the first showing of its last word
      if (word_valid && !word_ctx && word_last && !head_seen && terminate_cycles.size() != 0) begin
        int latency;
        latency = int'(cycle - terminate_cycles.pop_front());
        if (latency < close_latency)
          close_latency = latency;
      end
      head_seen = word_valid && !(word_valid && word_ready);

      if (word_valid && word_ready) begin
        if (word_ctx) begin
          if (ctx_expected.size() == 0) begin
            error("context word with none expected");
          end else begin
            logic [63:0] expected;
            expected = ctx_expected.pop_front();
            if (word_data !== expected || word_bytes !== 4'd8)
              error($sformatf("context word %0d is %h, expected %h", ctx_words_seen, word_data, expected));
            if (word_last !== (ctx_words_seen % 128 == 127))
              error($sformatf("context word %0d last %b", ctx_words_seen, word_last));
          end
          ctx_words_seen++;
        end else begin
          if (data_words >= int'(meta[3])) begin
            error("data word beyond the expected ones");
          end else begin
            logic [71:0] expected;
            expected = words[data_words];
            if (word_last !== expected[68] || word_bytes !== expected[67:64]
                || word_data !== expected[63:0])
              error($sformatf("data word %0d is %b %0d %h, expected %b %0d %h", data_words,
                              word_last, word_bytes, word_data, expected[68], expected[67:64], expected[63:0]));
          end
          data_words++;
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Coverage of the hazards and corner cases that the vectors aim at
  localparam int COVER = 12;
  int    covered [COVER];
  string cover_name [COVER] = '{"near forwarding", "far forwarding", "same-context pair", "same-word pair",
                                "carry", "carry over outstanding ones", "first chunk with skip",
                                "group over several cycles", "full word queue", "context words over packed bits",
                                "two words of one bank", "held word written back"};

  // bank reads of the op in the state stage that take a word written back ahead of it
  logic read_near;
  logic read_far;

  always_comb begin
    logic ctx_op;
    ctx_op = dut.state_valid && dut.state_kind == 2'd0;
    read_near = ctx_op && ((!dut.state_held0 && (dut.state_bank0 ? dut.state_near1 : dut.state_near0))
                           || (dut.state_pair && !dut.state_held1 && (dut.state_bank1 ? dut.state_near1 : dut.state_near0)));
    read_far = ctx_op && ((!dut.state_held0 && (dut.state_bank0 ? dut.state_far1 && !dut.state_near1
                                                                : dut.state_far0 && !dut.state_near0))
                          || (dut.state_pair && !dut.state_held1 && (dut.state_bank1 ? dut.state_far1 && !dut.state_near1
                                                                                     : dut.state_far0 && !dut.state_near0)));
  end

  initial begin
    for (int i = 0; i < COVER; i++)
      covered[i] = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (read_near)
        covered[0]++;
      if (read_far)
        covered[1]++;
      if (dut.state_valid && dut.state_kind == 2'd0 && dut.state_same)
        covered[2]++;
      if (dut.state_valid && dut.state_kind == 2'd0 && dut.state_pair && !dut.state_same
          && dut.state_bank0 == dut.state_bank1)
        covered[3]++;
      if (dut.low_stage.valid && dut.low_stage.carry)
        covered[4]++;
      if (dut.low_stage.valid && dut.low_stage.carry && dut.low_stage.ones != 16'd0)
        covered[5]++;
      if (dut.low_stage.valid && dut.low_stage.first_chunk && dut.low_stage.has_zero
          && dut.low_stage.last_zero == 4'd11)
        covered[6]++;
      if (dut.packer.step && !dut.packer.done)
        covered[7]++;
      if (!dut.packer.room)
        covered[8]++;
      if (ctx_word_valid && ctx_word_ready && dut.packer.fill != 6'd0)
        covered[9]++;
      if (dut.state_valid && dut.state_kind == 2'd0 && dut.state_pair && dut.state_bank0 == dut.state_bank1
          && !dut.state_same_word)
        covered[10]++;
      if (flush && (dut.held_valid0 || dut.held_valid1))
        covered[11]++;
    end
  end

  // Backpressure from the merger, in phases of random length
  int ready_percent = 100;
  logic full_ready = 1'b0;

  initial
    full_ready = $test$plusargs("full_ready");

  always @(negedge clk) begin
    if (!full_ready && $urandom_range(0, 299) == 0) begin
      case ($urandom_range(0, 4))
        0: ready_percent = 100;
        1: ready_percent = 60;
        2: ready_percent = 20;
        3: ready_percent = 3;
        default: ready_percent = 0;
      endcase
    end
    word_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Driver
  logic hold_seen = 1'b0;

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic clear_op();
    op_valid = 1'b0;
    op_kind = 2'd0;
    op_pair = 1'b0;
  endtask

  task automatic wait_idle();
    clear_op();
    issued_bins[cycle] = 4'd0;
    hold_seen = op_hold;
    next_cycle();
    while (busy) begin
      issued_bins[cycle] = 4'd0;
      hold_seen = op_hold;
      next_cycle();
    end
  endtask

  task automatic issue_op(input logic [63:0] entry);
    while (hold_seen) begin
      clear_op();
      issued_bins[cycle] = 4'd0;
      hold_seen = op_hold;
      next_cycle();
    end
    op_valid = 1'b1;
    op_kind = entry[49:48];
    op_ctx0 = entry[47:40];
    op_bin0 = entry[36];
    op_pair = entry[32];
    op_ctx1 = entry[31:24];
    op_bin1 = entry[20];
    op_count = entry[19:16];
    op_bits = entry[7:0];
    case (entry[49:48])
      2'd0: issued_bins[cycle] = entry[32] ? 4'd2 : 4'd1;
      2'd1: issued_bins[cycle] = entry[19:16];
      default: begin
        issued_bins[cycle] = 4'd1;
        terminate_cycles.push_back(cycle);
      end
    endcase
    hold_seen = op_hold;
    next_cycle();
    clear_op();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      issued_bins[cycle] = 4'd0;
      hold_seen = op_hold;
      next_cycle();
    end
  endtask

  task automatic load_set(input int index);
    wait_idle();
    for (int address = 0; address < 64; address++) begin
      ext_we = 1'b1;
      ext_addr = 6'(address);
      ext_data0 = sets[128*index + 2*address];
      ext_data1 = sets[128*index + 2*address + 1];
      issued_bins[cycle] = 4'd0;
      next_cycle();
    end
    ext_we = 1'b0;
  endtask

  task automatic save_set(input int index);
    logic [63:0] saved [128];
    wait_idle();
    flush = 1'b1;
    issued_bins[cycle] = 4'd0;
    next_cycle();
    flush = 1'b0;
    wait_idle();
    for (int address = 0; address <= 64; address++) begin
      save_re = address < 64;
      ext_addr = 6'(address);
      issued_bins[cycle] = 4'd0;
      next_cycle();
      if (address < 64) begin
        saved[2*address] = save_data0;
        saved[2*address + 1] = save_data1;
      end
    end
    save_re = 1'b0;
    for (int j = 0; j < 128; j++) begin
      if (saved[j] !== saves[128*index + j])
        error($sformatf("saved set %0d word %0d is %h, expected %h", index, j, saved[j], saves[128*index + j]));
    end
    for (int j = 0; j < 128; j++) begin
      logic taken;
      ctx_word_valid = 1'b1;
      ctx_word_data = saved[j];
      ctx_word_last = j == 127;
      ctx_expected.push_back(saved[j]);
      taken = 1'b0;
      while (!taken) begin
        taken = ctx_word_ready;
        issued_bins[cycle] = 4'd0;
        next_cycle();
      end
    end
    ctx_word_valid = 1'b0;
    ctx_word_last = 1'b0;
  endtask

  initial begin
    int position;
    int stall;
    repeat (4) next_cycle();
    rst = 1'b0;
    next_cycle();
    position = 0;
    while (commands[position][63:60] != 4'd15) begin
      logic [63:0] entry;
      entry = commands[position];
      case (entry[63:60])
        4'd0: issue_op(entry);
        4'd1: begin
          wait_idle();
          start = 1'b1;
          issued_bins[cycle] = 4'd0;
          next_cycle();
          start = 1'b0;
        end
        4'd2: load_set(int'(entry[31:0]));
        4'd3: save_set(int'(entry[31:0]));
        4'd4: idle(int'(entry[31:0]));
        default: error($sformatf("unknown command %h", entry));
      endcase
      position++;
    end
    wait_idle();
    stall = 0;
    while ((data_words < int'(meta[3]) || ctx_expected.size() != 0) && stall < 100000) begin
      issued_bins[cycle] = 4'd0;
      next_cycle();
      stall++;
    end
    idle(20);
    if (data_words != int'(meta[3]))
      error($sformatf("%0d data words, expected %0d", data_words, meta[3]));
    if (ctx_expected.size() != 0)
      error($sformatf("%0d context words missing", ctx_expected.size()));
    if (bins_total != longint'(meta[4]))
      error($sformatf("%0d bins, expected %0d", bins_total, meta[4]));
    for (int i = 0; i < COVER; i++) begin
      $display("cover %s: %0d", cover_name[i], covered[i]);
      if (covered[i] == 0)
        error($sformatf("never covered: %s", cover_name[i]));
    end
    $display("bins counted %0d cycles after the op, last word shown %0d cycles after the terminating op",
             LATENCY, close_latency);
    $display("commands %0d data words %0d context words %0d bins %0d long runs %0d hold cycles %0d cycles %0d",
             position, data_words, ctx_words_seen, bins_total, meta[5], hold_cycles, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000000;
    $display("BENCH FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
