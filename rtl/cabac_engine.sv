// One substream: beat queue, control, binarizer and coder.
// The control takes beats from the queue head. Groups go straight to the
// binarizer, while START, SAVE and END first wait for the pipeline to empty.
// START restarts the coder and has the distributor write the initial contexts,
// a CONTEXT set overwrites them four words a beat, SAVE writes the coder's held
// words back and reads both banks out through the packer, and END issues the
// terminating bin. The engine's clock is gated off while it is drained and
// nothing is on its way in.
module cabac_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,

  // Beat bus
  input  logic        beat_any,
  input  logic        beat_valid,
  input  logic        beat_waiting,
  input  logic [255:0] beat_data,
  input  logic [23:0] beat_user,
  input  logic        beat_last,
  output logic        queue_ready,

  // Initialization
  output logic        init_req,
  output logic [5:0]  init_qp,
  output logic [1:0]  init_type,
  input  logic        init_we,
  input  logic [5:0]  init_addr,
  input  logic [63:0] init_data0,
  input  logic [63:0] init_data1,
  input  logic        init_done,

  // Words to the merger
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_ctx,
  output logic        word_last,
  output logic [3:0]  word_bytes,
  input  logic        word_ready,
  output logic [3:0]  bins_coded,

  // Status
  output logic        drained,
  output logic        open,
  output logic        format_error,
  input  logic        bist_active,

  // Memory BIST, fail flags of bank 0, bank 1 and the magnitude memory
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  localparam logic [2:0] KIND_GROUP = 3'd0;
  localparam logic [2:0] KIND_START = 3'd1;
  localparam logic [2:0] KIND_CONTEXT = 3'd2;
  localparam logic [2:0] KIND_SAVE = 3'd3;
  localparam logic [2:0] KIND_END = 3'd4;

  typedef enum logic [3:0] {
    CLOSED,
    START_WAIT,
    INIT,
    OPEN,
    SAVE_WAIT,
    SAVE_FLUSH,
    SAVE_WRITE,
    SAVE_READ,
    SAVE_SEND0,
    SAVE_SEND1,
    END_WAIT,
    END_TERM
  } control_state_t;

  // Clock gate. It stays open for two cycles after reset, so that flops whose
  // idle value differs from their reset value (the queue's ready) settle.
  logic       gclk;
  logic       asleep;
  logic       gate_enable;
  logic [1:0] reset_tail;

  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], rst};
  end

  // A beat that waits for this engine opens the gate before its queue takes
  // it. The queue's push depends on every engine's ready, which would make
  // the gate's enable a path across the block to a clock pin near the root.
  assign gate_enable = !asleep || beat_waiting || rst || reset_tail != 2'b00 || bist_en;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Beat queue
  logic         head_valid;
  logic [280:0] head;
  logic         pop;
  logic [255:0] head_data;
  logic [2:0]   head_kind;

  cabac_beat_queue #(
    .WIDTH (281)
  ) u_queue (
    .clk        (gclk),
    .rst        (rst),
    .bus_valid  (beat_any),
    .push       (beat_valid),
    .push_data  ({beat_last, beat_user, beat_data}),
    .ready      (queue_ready),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign head_data = head[255:0];
  assign head_kind = head[258:256];

  // Pipeline signals
  logic       grp_valid;
  logic       grp_ready;
  logic       block_reset;
  logic       dq_enable;
  logic       term_req;
  logic       term_ack;
  logic       binarizer_busy;
  logic       coder_busy;
  logic       coder_start;

  logic       op_valid;
  logic [1:0] op_kind;
  logic [7:0] op_ctx0;
  logic       op_bin0;
  logic       op_pair;
  logic [7:0] op_ctx1;
  logic       op_bin1;
  logic [3:0] op_count;
  logic [7:0] op_bits;
  logic       op_hold;

  logic        ext_we;
  logic [5:0]  ext_addr;
  logic [63:0] ext_data0;
  logic [63:0] ext_data1;
  logic        save_re;
  logic [63:0] save_data0;
  logic [63:0] save_data1;
  logic        ctx_word_valid;
  logic [63:0] ctx_word_data;
  logic        ctx_word_last;
  logic        ctx_word_ready;

  // Control
  control_state_t state;
  logic [5:0]     word_address;
  logic           context_allowed;
  logic           context_write;
  logic           pipeline_empty;
  logic           error_now;

  assign pipeline_empty = !binarizer_busy && !coder_busy;
  assign context_write = state == OPEN && head_valid && head_kind == KIND_CONTEXT && context_allowed;

  // A context set that stops before its 32nd beat leaves the address off zero
  logic set_broken;
  assign set_broken = word_address != 6'd0;

  always_comb begin
    pop = 1'b0;
    grp_valid = 1'b0;
    error_now = 1'b0;
    if (head_valid) begin
      case (state)
        CLOSED: begin
          pop = 1'b1;
          error_now = head_kind != KIND_START;
        end
        OPEN: begin
          case (head_kind)
            KIND_GROUP: begin
              grp_valid = 1'b1;
              pop = grp_ready;
              error_now = grp_ready && context_allowed && set_broken;
            end
            KIND_CONTEXT: begin
              pop = !context_allowed || word_address[0];
              error_now = !context_allowed;
            end
            KIND_START: begin
              pop = 1'b1;
              error_now = 1'b1;
            end
            KIND_SAVE, KIND_END: begin
              pop = 1'b1;
              error_now = context_allowed && set_broken;
            end
            default: begin
              pop = 1'b1;
              error_now = 1'b1;
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  logic take_start;
  assign take_start = head_valid && (state == CLOSED || state == OPEN) && head_kind == KIND_START;

  // A local copy of the BIST level keeps its fanout out of the control's paths.
  // The macros are only granted with every engine drained, so a cycle late is soon enough.
  logic bist_seen;

  always_ff @(posedge gclk) begin
    if (rst)
      bist_seen <= 1'b0;
    else
      bist_seen <= bist_active;
  end

  always_ff @(posedge gclk) begin
    if (rst || bist_seen) begin
      state <= CLOSED;
      context_allowed <= 1'b0;
      word_address <= '0;
    end else begin
      case (state)
        CLOSED: begin
          if (take_start)
            state <= START_WAIT;
        end
        START_WAIT: begin
          word_address <= '0;
          if (pipeline_empty)
            state <= INIT;
        end
        INIT: begin
          if (init_done) begin
            state <= OPEN;
            context_allowed <= 1'b1;
          end
        end
        OPEN: begin
          if (head_valid) begin
            if (context_write) begin
              word_address <= word_address + 6'd1;
              if (word_address == 6'd63)
                context_allowed <= 1'b0;
            end else if (head_kind != KIND_CONTEXT && pop) begin
              context_allowed <= 1'b0;
            end
            if (take_start)
              state <= START_WAIT;
            else if (head_kind == KIND_SAVE)
              state <= SAVE_WAIT;
            else if (head_kind == KIND_END)
              state <= END_WAIT;
          end
        end
        SAVE_WAIT: begin
          word_address <= '0;
          if (pipeline_empty)
            state <= SAVE_FLUSH;
        end
        SAVE_FLUSH: begin
          state <= SAVE_WRITE;
        end
        SAVE_WRITE: begin
          state <= SAVE_READ;
        end
        SAVE_READ: begin
          state <= SAVE_SEND0;
        end
        SAVE_SEND0: begin
          if (ctx_word_ready)
            state <= SAVE_SEND1;
        end
        SAVE_SEND1: begin
          if (ctx_word_ready) begin
            word_address <= word_address + 6'd1;
            state <= (word_address == 6'd63) ? OPEN : SAVE_READ;
          end
        end
        END_WAIT: begin
          if (!binarizer_busy)
            state <= END_TERM;
        end
        END_TERM: begin
          if (term_ack)
            state <= CLOSED;
        end
        default: begin
          state <= CLOSED;
        end
      endcase
    end
  end

  // Substream parameters from START
  always_ff @(posedge gclk) begin
    if (take_start) begin
      init_qp <= head_data[5:0];
      init_type <= head_data[7:6];
      dq_enable <= head_data[8];
    end
  end

  // Coder restart, one pulse as the pipeline is found empty
  assign coder_start = state == START_WAIT && pipeline_empty;
  assign block_reset = coder_start;
  assign init_req = state == INIT;
  assign term_req = state == END_TERM;

  always_ff @(posedge gclk) begin
    if (rst)
      format_error <= 1'b0;
    else
      format_error <= error_now;
  end

  // Bank access: table words, a context beat's two word pairs, or the save reads
  logic [255:0] context_words;
  assign context_words = head_data;

  assign ext_we = init_we || context_write;
  assign ext_addr = (state == INIT) ? init_addr : word_address;
  assign ext_data0 = (state == INIT) ? init_data0 : (word_address[0] ? context_words[191:128] : context_words[63:0]);
  assign ext_data1 = (state == INIT) ? init_data1 : (word_address[0] ? context_words[255:192] : context_words[127:64]);
  assign save_re = state == SAVE_READ;

  // The coder's held words go back to the banks before the first read
  logic flush;
  assign flush = state == SAVE_FLUSH;

  // The bank output holds until the next read, and nothing else reads during a save.
  assign ctx_word_valid = state == SAVE_SEND0 || state == SAVE_SEND1;
  assign ctx_word_data = (state == SAVE_SEND0) ? save_data0 : save_data1;
  assign ctx_word_last = state == SAVE_SEND1 && word_address == 6'd63;

  // Binarizer and coder
  cabac_binarizer u_binarizer (
    .clk         (gclk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_data    (head_data),
    .grp_user    (head[279:256]),
    .grp_last    (head[280]),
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
    .busy        (binarizer_busy),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  cabac_coder u_coder (
    .clk            (gclk),
    .rst            (rst),
    .test_mode      (test_mode),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_ctx0        (op_ctx0),
    .op_bin0        (op_bin0),
    .op_pair        (op_pair),
    .op_ctx1        (op_ctx1),
    .op_bin1        (op_bin1),
    .op_count       (op_count),
    .op_bits        (op_bits),
    .op_hold        (op_hold),
    .start          (coder_start),
    .flush          (flush),
    .ext_we         (ext_we),
    .ext_addr       (ext_addr),
    .ext_data0      (ext_data0),
    .ext_data1      (ext_data1),
    .save_re        (save_re),
    .save_data0     (save_data0),
    .save_data1     (save_data1),
    .ctx_word_valid (ctx_word_valid),
    .ctx_word_data  (ctx_word_data),
    .ctx_word_last  (ctx_word_last),
    .ctx_word_ready (ctx_word_ready),
    .busy           (coder_busy),
    .bins_coded     (bins_coded),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ctx       (word_ctx),
    .word_last      (word_last),
    .word_bytes     (word_bytes),
    .word_ready     (word_ready),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail0     (bist_fail[0]),
    .bist_fail1     (bist_fail[1])
  );

  // Status
  assign open = state != CLOSED;
  assign drained = !head_valid && pipeline_empty && !word_valid && (state == CLOSED || state == OPEN);

  // Asleep only when a clock edge would change nothing, the pulse outputs included
  assign asleep = drained && !format_error && bins_coded == 4'd0;

endmodule
