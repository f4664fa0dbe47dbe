// IEEE 1149.1 test access port that starts the memory BIST and reads its result.
// The BIST instruction holds a request level into the core from Update-IR until
// the next instruction, Test-Logic-Reset or trst_n. Grant and result are kept
// in the tck domain until the next BIST instruction, so they stay readable
// under RESULT after the request has fallen. Every flop is cleared by trst_n.
module cabac_tap #(
  parameter int ENGINES    = 8,
  parameter int NUM_MACROS = 3 * ENGINES + 1
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tap_tms,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,
  input  logic                  test_mode,
  output logic                  bist_req,
  input  logic                  bist_done,
  input  logic                  bist_granted,
  input  logic                  bist_pass,
  input  logic [NUM_MACROS-1:0] bist_fail_map
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0CAB_A001;
  localparam logic [3:0]  INSTR_IDCODE = 4'b0001;
  localparam logic [3:0]  INSTR_BIST   = 4'b1000;
  localparam logic [3:0]  INSTR_RESULT = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // Controller
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction shift register
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // Instruction and BIST request, updated on the falling edge as the
  // standard requires. The request has its own flop, so a change between
  // two other instructions cannot glitch it.
  logic [3:0] instruction;
  logic       request;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
      request     <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
      request     <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      request     <= instruction_shift == INSTR_BIST;
    end
  end

  assign bist_req = request & ~test_mode;

  // Core status into tck
  logic done_sync;
  logic granted_sync;

  sync_bit_clear #(
    .WIDTH (2)
  ) u_status_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .d       ({bist_granted, bist_done}),
    .q       ({granted_sync, done_sync})
  );

  // Result held in tck, cleared when a new request is loaded. The core's
  // pass and fail map change only as done rises, and a March lies between
  // done falling and rising again, so they are stable whenever the
  // synchronized done is high. They are copied once for every rise of done,
  // so a March run again after a core reset replaces the result.
  logic                  new_request;
  logic                  done_taken;
  logic                  copy_result;
  logic                  result_granted;
  logic                  result_done;
  logic                  result_pass;
  logic [NUM_MACROS-1:0] result_fail;

  assign new_request = state == UPDATE_IR && instruction_shift == INSTR_BIST;
  assign copy_result = request && done_sync && !done_taken;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_taken <= 1'b0;
    end else if (new_request || !done_sync) begin
      done_taken <= 1'b0;
    end else if (copy_result) begin
      done_taken <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_granted <= 1'b0;
    end else if (new_request) begin
      result_granted <= 1'b0;
    end else if (request && granted_sync) begin
      result_granted <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_done <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= '0;
    end else if (new_request) begin
      result_done <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= '0;
    end else if (copy_result) begin
      result_done <= 1'b1;
      result_pass <= bist_pass;
      result_fail <= bist_fail_map;
    end
  end

  logic [27:0] result_field;
  logic [31:0] result_word;

  assign result_field = 28'(result_fail);
  assign result_word  = {result_field, 1'b0, result_granted, result_pass, result_done};

  // Data registers
  logic        wide_selected;
  logic [31:0] data_shift;
  logic        bypass_bit;

  assign wide_selected = instruction == INSTR_IDCODE || instruction == INSTR_RESULT;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
      bypass_bit <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= instruction == INSTR_RESULT ? result_word : IDCODE_VALUE;
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR) begin
      data_shift <= {tap_tdi, data_shift[31:1]};
      bypass_bit <= tap_tdi;
    end
  end

  // TDO launched on the falling edge, low outside the shift states
  logic tdo;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= wide_selected ? data_shift[0] : bypass_bit;
    end else begin
      tdo <= 1'b0;
    end
  end

  assign tap_tdo = tdo;

endmodule
