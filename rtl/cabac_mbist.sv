// Memory BIST controller running March C- over every macro at the core clock.
// The request from the TAP is a level. With BIST_ALLOW set it first holds the
// input (bist_hold), and the macros are granted only once the datapath is
// empty. The March writes and reads all 256 addresses, so the 64-word register
// files take part in the low quarter. Done stays until the request falls, and
// a request that falls earlier aborts the March. Pass and the fail map are
// copied as done rises and hold until the next March ends.
module cabac_mbist #(
  parameter int ENGINES    = 8,
  parameter int NUM_MACROS = 3 * ENGINES + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  bist_req,
  input  logic                  bist_allow,
  input  logic                  datapath_empty,
  input  logic                  substreams_open,
  output logic                  bist_hold,
  output logic                  bist_active,
  output logic                  ev_lost,
  output logic                  bist_en,
  output logic                  bist_we,
  output logic                  bist_re,
  output logic [7:0]            bist_addr,
  output logic                  bist_data,
  output logic                  bist_cmp,
  output logic                  bist_expect,
  output logic                  bist_clear,
  input  logic [NUM_MACROS-1:0] bist_fail,
  output logic                  bist_done,
  output logic                  bist_pass,
  output logic [NUM_MACROS-1:0] bist_fail_map
);

  // Request from tck
  logic request_sync;
  logic request;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (request_sync)
  );

  assign request = request_sync & ~test_mode;

  // Controller, encoded so that hold, active and done are state bits
  typedef enum logic [3:0] {
    IDLE  = 4'b0000,
    HOLD  = 4'b0001,
    MARCH = 4'b0011,
    FLUSH = 4'b0111,
    DONE  = 4'b1011
  } bist_state_t;

  bist_state_t state;
  bist_state_t next_state;
  logic        grant;
  logic        march_end;
  logic        compare_idle;

  assign grant = state == HOLD && request && bist_allow && datapath_empty;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (request && bist_allow) begin
          next_state = HOLD;
        end
      end
      HOLD: begin
        if (!request || !bist_allow) begin
          next_state = IDLE;
        end else if (datapath_empty) begin
          next_state = MARCH;
        end
      end
      MARCH: begin
        if (!request) begin
          next_state = IDLE;
        end else if (march_end) begin
          next_state = FLUSH;
        end
      end
      FLUSH: begin
        if (!request) begin
          next_state = IDLE;
        end else if (compare_idle) begin
          next_state = DONE;
        end
      end
      DONE: begin
        if (!request) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Hold from the cycle in which request and allow meet, one edge before the
  // state reaches HOLD. The distributor registers its ready from the hold, so
  // state[0] alone opened the input for one cycle after a core reset that
  // ended with both high.
  assign bist_hold   = state[0] | (request & bist_allow);
  assign bist_active = state[1];
  assign bist_en     = state[1];
  assign bist_done   = state[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_lost    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      ev_lost    <= grant & substreams_open;
      bist_clear <= grant;
    end
  end

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0] element;
  logic       element_writes;
  logic       descending;
  logic       read_value;
  logic       last_address;

  assign element_writes  = element != 3'd5;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign last_address    = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign march_end       = element == 3'd5 && last_address;

  // Operation registers driving the BIST bus
  always_ff @(posedge clk) begin
    if (rst || next_state != MARCH) begin
      element   <= 3'd0;
      bist_we   <= 1'b0;
      bist_re   <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else if (state != MARCH) begin
      bist_we   <= 1'b1;
    end else if (bist_re && element_writes) begin
      bist_we   <= 1'b1;
      bist_re   <= 1'b0;
      bist_data <= ~read_value;
    end else if (last_address) begin
      element   <= element + 3'd1;
      bist_we   <= 1'b0;
      bist_re   <= 1'b1;
      bist_addr <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
    end else begin
      bist_we   <= element == 3'd0;
      bist_re   <= element != 3'd0;
      bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end
  end

  // Compare two cycles after each read
  logic compare_next;
  logic expect_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_next <= 1'b0;
      expect_next  <= 1'b0;
      bist_cmp     <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      compare_next <= bist_re;
      expect_next  <= read_value;
      bist_cmp     <= compare_next;
      bist_expect  <= expect_next;
    end
  end

  assign compare_idle = !compare_next && !bist_cmp;

  // Result of the last March, taken as done rises
  logic                  held_pass;
  logic [NUM_MACROS-1:0] held_fail;

  // No reset on purpose. A core reset drops done at once while the TAP may
  // still take the result for a few tck cycles, and the wrappers' flags are
  // cleared by the same reset, so the copy must outlive it.
  always_ff @(posedge clk) begin
    if (!rst && state == FLUSH && next_state == DONE) begin
      held_pass <= ~|bist_fail;
      held_fail <= bist_fail;
    end
  end

  assign bist_pass     = held_pass;
  assign bist_fail_map = held_fail;

endmodule
