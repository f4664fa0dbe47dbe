// Unit testbench of cabac_binarizer against the reference model's bin lists
`timescale 1ns / 1ps

module binarizer_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_BINS = 1 << 21;
  // First op after the group is presented to an idle binarizer. A group that
  // codes no level needs no below word and moves one cycle earlier.
  localparam int FIRST_OP_DELAY = 5;
  localparam int FIRST_OP_DELAY_SKIP = 4;

  localparam int FLAG_DQ = 0;
  localparam int FLAG_START = 1;
  localparam int FLAG_RESET = 2;
  localparam int FLAG_TERM = 3;
  localparam int FLAG_MEASURE = 4;
  localparam int FLAG_EARLY_TERM = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         grp_valid = 1'b0;
  logic         grp_ready;
  logic [255:0] grp_data = '0;
  logic [23:0]  grp_user = '0;
  logic         grp_last = 1'b0;
  logic         dq_enable = 1'b0;
  logic         block_reset = 1'b0;
  logic         op_valid;
  logic [1:0]   op_kind;
  logic [7:0]   op_ctx0;
  logic         op_bin0;
  logic         op_pair;
  logic [7:0]   op_ctx1;
  logic         op_bin1;
  logic [3:0]   op_count;
  logic [7:0]   op_bits;
  logic         op_hold = 1'b0;
  logic         term_req = 1'b0;
  logic         term_ack;
  logic         busy;
  logic         bist_fail;

  always #0.5 clk = !clk;

  // cycle count, stable at every falling edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cabac_binarizer dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_data    (grp_data),
    .grp_user    (grp_user),
    .grp_last    (grp_last),
    .dq_enable   (dq_enable),
    .block_reset (block_reset),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_ctx0     (op_ctx0),
    .op_bin0     (op_bin0),
    .op_pair     (op_pair),
    .op_ctx1     (op_ctx1),
    .op_bin1     (op_bin1),
    .op_count    (op_count),
    .op_bits     (op_bits),
    .op_hold     (op_hold),
    .term_req    (term_req),
    .term_ack    (term_ack),
    .busy        (busy),
    .bist_en     (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (bist_fail)
  );

  logic [287:0] beats [MAX_BEATS];
  logic [11:0]  expected_bins [MAX_BINS];
  logic [63:0]  meta [6];

  int           beat_count;
  int           bin_count;
  int           bin_index = 0;
  int           op_total = 0;
  int           errors = 0;
  longint       cycle = 0;
  bit           hold_random = 1'b1;
  bit           hold_before = 1'b0;

  // latency probe of a group accepted by an idle binarizer
  bit           probe_armed = 1'b0;
  longint       probe_cycle = 0;
  int           probe_delay = FIRST_OP_DELAY;

  // The ready depends on op_hold, which this bench changes on the falling edge,
  // so acceptance is taken at the rising edge.
  bit           accepted = 1'b0;

  always @(posedge clk)
    accepted <= grp_valid && grp_ready;
  int           probes = 0;

  // measured section
  bit           measuring = 1'b0;
  longint       measure_start = 0;
  longint       measure_end = 0;
  int           measure_ops = 0;
  int           measure_bins = 0;

  function automatic void check_bin(input int kind, input int ctx, input int value);
    logic [11:0] expected;
    if (bin_index >= bin_count) begin
      errors++;
      $display("ERROR cycle %0d: bin %0d beyond the %0d expected (kind %0d ctx %0d value %0d)",
               cycle, bin_index, bin_count, kind, ctx, value);
      return;
    end
    expected = expected_bins[bin_index];
    if (int'(expected[10:9]) != kind || int'(expected[8]) != value
        || (kind == 0 && int'(expected[7:0]) != ctx)) begin
      errors++;
      if (errors < 20)
        $display("ERROR cycle %0d: bin %0d is kind %0d ctx %0d value %0d, expected kind %0d ctx %0d value %0d",
                 cycle, bin_index, kind, ctx, value, expected[10:9], expected[7:0], expected[8]);
    end
    bin_index++;
  endfunction

  // op monitor and hold driver, on the falling edge
  always @(negedge clk) begin
    if (!rst) begin
      if (hold_before && op_valid) begin
        errors++;
        $display("ERROR cycle %0d: op issued in the cycle after op_hold", cycle);
      end
      if (op_valid) begin
        op_total++;
        if (probe_armed) begin
          probe_armed = 1'b0;
          probes++;
          if (cycle - probe_cycle != longint'(probe_delay)) begin
            errors++;
            $display("ERROR cycle %0d: first op %0d cycles after acceptance, expected %0d",
                     cycle, cycle - probe_cycle, probe_delay);
          end
        end
        if (measuring && op_kind != 2'd2) begin
          measure_ops++;
          measure_end = cycle;
        end
        case (op_kind)
          2'd0: begin
            check_bin(0, int'(op_ctx0), int'(op_bin0));
            if (measuring)
              measure_bins++;
            if (op_pair) begin
              check_bin(0, int'(op_ctx1), int'(op_bin1));
              if (measuring)
                measure_bins++;
            end
          end
          2'd1: begin
            if (op_count == 4'd0 || op_count > 4'd8) begin
              errors++;
              $display("ERROR cycle %0d: bypass op with %0d bins", cycle, op_count);
            end
            for (int i = int'(op_count) - 1; i >= 0; i--) begin
              check_bin(1, 0, int'(op_bits[i]));
            end
            if (measuring)
              measure_bins += int'(op_count);
          end
          2'd2: begin
            check_bin(2, 0, 1);
          end
          default: begin
            errors++;
            $display("ERROR cycle %0d: op kind 3", cycle);
          end
        endcase
      end
    end
    if (hold_random && !probe_armed)
      op_hold = ($urandom_range(0, 99) < 25);
    else
      op_hold = 1'b0;
    hold_before = op_hold;
  end

  // watchdog: no op for 20000 cycles while bins are outstanding
  longint last_progress = 0;

  always @(negedge clk) begin
    if (op_valid || rst)
      last_progress = cycle;
    if (cycle - last_progress > 20000) begin
      $display("ERROR cycle %0d: no op for 20000 cycles, bin %0d of %0d, busy %0b ready %0b valid %0b",
               cycle, bin_index, bin_count, busy, grp_ready, grp_valid);
      $display("  read step %0d, group %0b, phase %0d, generator finished %0b, bins %0d done %0b",
               dut.u_read.step, dut.g_valid, dut.u_scheduler.phase, dut.gen_finished, dut.bypass_count,
               dut.bypass_done);
      $display("  generator g1 %0b g2 %0b g3 %0b total %0d remaining %h signs %0b",
               dut.u_bypass.g1_valid, dut.u_bypass.g2_valid, dut.u_bypass.g3_valid, dut.u_bypass.total,
               dut.u_bypass.remaining, dut.u_bypass.signs_taken);
      $fatal(1);
    end
  end

  task automatic wait_idle();
    while (busy || op_valid)
      @(negedge clk);
  endtask

  task automatic terminate(input bit early);
    if (!early)
      wait_idle();
    term_req = 1'b1;
    @(negedge clk);
    while (!term_ack)
      @(negedge clk);
    // the engine control drops its request one cycle after the acknowledge
    @(negedge clk);
    term_req = 1'b0;
  endtask

  initial begin
    string  folder;
    string  label;
    longint timeout;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "vectors";
    if (!$value$plusargs("label=%s", label))
      label = "dense";
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/bins.hex"}, expected_bins);
    $readmemh({folder, "/meta.hex"}, meta);
    beat_count = int'(meta[0]);
    bin_count = int'(meta[1]);
    if (beat_count == 0 || bin_count == 0 || beat_count > MAX_BEATS || bin_count > MAX_BINS) begin
      $display("ERROR: vectors in %s missing or too large", folder);
      $fatal(1);
    end

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int b = 0; b < beat_count; b++) begin
      logic [7:0] flags;
      bit         idle;
      flags = beats[b][287:280];

      if (flags[FLAG_START]) begin
        wait_idle();
        dq_enable = flags[FLAG_DQ];
        if (flags[FLAG_RESET]) begin
          block_reset = 1'b1;
          @(negedge clk);
          block_reset = 1'b0;
        end
        @(negedge clk);
      end

      if (flags[FLAG_MEASURE] && !measuring) begin
        wait_idle();
        hold_random = 1'b0;
        measuring = 1'b1;
        measure_start = cycle;
      end

      if (!flags[FLAG_MEASURE] && $urandom_range(0, 9) < 3)
        repeat ($urandom_range(1, 12)) @(negedge clk);

      idle = !busy && !op_valid && !op_hold && !hold_before && !term_req;
      grp_valid = 1'b1;
      grp_user = beats[b][279:256];
      grp_data = beats[b][255:0];
      grp_last = (grp_user[13:8] == 6'd0);
      // latency counts from the cycle the group is presented to an idle binarizer
      if (idle && !probe_armed && !flags[FLAG_MEASURE]) begin
        probe_armed = 1'b1;
        probe_cycle = cycle;
        if (!grp_user[3] && grp_user[13:8] != 6'd0 && grp_data == 256'd0)
          probe_delay = FIRST_OP_DELAY_SKIP;
        else
          probe_delay = FIRST_OP_DELAY;
      end
      @(negedge clk);
      while (!accepted) begin
        @(negedge clk);
      end
      grp_valid = 1'b0;

      if (flags[FLAG_TERM])
        terminate(flags[FLAG_EARLY_TERM]);
    end

    timeout = cycle + 100000;
    while (bin_index < bin_count && cycle < timeout)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (bin_index != bin_count) begin
      errors++;
      $display("ERROR: %0d bins seen, %0d expected", bin_index, bin_count);
    end
    if (op_total != int'(meta[2])) begin
      errors++;
      $display("ERROR: %0d ops issued, the model's schedule has %0d", op_total, meta[2]);
    end
    if (measure_ops != int'(meta[5])) begin
      errors++;
      $display("ERROR: %0d ops in the measured section, the model's schedule has %0d", measure_ops, meta[5]);
    end
    if (probes == 0) begin
      errors++;
      $display("ERROR: no group was accepted by an idle binarizer");
    end

    $display("groups %0d, bins %0d, ops %0d (model %0d), first-op latency checked on %0d groups",
             beat_count, bin_index, op_total, meta[2], probes);
    $display("FIGURE %s_groups %0d", label, meta[3]);
    $display("FIGURE %s_cycles %0d", label, measure_end - measure_start);
    $display("FIGURE %s_cycles_per_group %.2f", label, real'(measure_end - measure_start) / real'(meta[3]));
    $display("FIGURE %s_bins_per_cycle %.3f", label, real'(measure_bins) / real'(measure_end - measure_start));
    $display("FIGURE %s_ops %0d (model %0d)", label, measure_ops, meta[5]);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    if (errors != 0)
      $fatal(1);
    $finish;
  end

endmodule
