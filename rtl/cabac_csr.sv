// APB registers and their crossings to the core clock.
// Writes to core registers go to clk over a four-phase level handshake and
// hold apb_pready low until the core has taken them. The core's copies are
// cleared by the APB reset, seen through a synchronizer, and never by the core
// reset, so they always hold the values that APB reads back and nothing has
// to be sent again. A second four-phase handshake brings a snapshot of the
// core's count and events back to pclk every six pclk cycles. Both receivers
// follow the request level through a reset, so no reset creates a transfer.
module cabac_csr #(
  parameter int ENGINES = 8
) (
  input  logic        pclk,
  input  logic        prst,
  // The byte lane bits are ignored. Every transfer starts from psel and is
  // answered once, so the access phase needs no decode of penable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  output logic        bist_allow,
  output logic [31:0] bin_budget,
  output logic        count_clear,
  input  logic [31:0] bin_count,
  input  logic        budget_exceeded,
  input  logic        ev_dest_error,
  input  logic        ev_format_error,
  input  logic        ev_lost,
  input  logic        bist_active
);

  localparam logic [9:0]  ADDR_ID         = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL    = 10'h001;
  localparam logic [9:0]  ADDR_STATUS     = 10'h002;
  localparam logic [9:0]  ADDR_BIN_BUDGET = 10'h003;
  localparam logic [9:0]  ADDR_BIN_COUNT  = 10'h004;
  localparam logic [9:0]  ADDR_ENGINES    = 10'h005;
  localparam logic [31:0] ID_VALUE        = 32'h4D43_0100;

  // Crossings into pclk
  logic config_req;
  logic config_ack;
  logic snapshot_req;
  logic snapshot_ack;
  logic core_reset_seen;
  logic config_ack_sync;
  logic snapshot_ack_sync;

  sync_bit #(
    .WIDTH (3)
  ) u_pclk_sync (
    .clk (pclk),
    .d   ({core_in_reset, snapshot_ack, config_ack}),
    .q   ({core_reset_seen, snapshot_ack_sync, config_ack_sync})
  );

  // Transfer decode
  logic [9:0] word_address;
  logic       ready_q;
  logic       write_waiting;
  logic       transfer_start;
  logic       core_register;
  logic       core_write;
  logic       write_pending;
  logic       write_status;

  assign word_address   = apb_paddr[11:2];
  assign transfer_start = apb_psel & ~ready_q & ~write_waiting;
  assign core_register  = word_address == ADDR_CONTROL || word_address == ADDR_BIN_BUDGET ||
                          word_address == ADDR_BIN_COUNT;
  assign core_write     = transfer_start & apb_pwrite & core_register & ~core_reset_seen;
  assign write_pending  = write_waiting | core_write;
  assign write_status   = transfer_start & apb_pwrite & (word_address == ADDR_STATUS);

  // Configuration handshake, pclk side
  logic        config_start;
  logic        config_done;
  logic        count_cleared;
  logic [2:0]  control;
  logic [31:0] budget;
  logic        send_allow;
  logic [31:0] send_budget;
  logic        send_clear;

  assign config_start  = ~config_req & ~config_ack_sync & write_pending;
  assign config_done   = config_req & config_ack_sync;
  assign count_cleared = config_done & send_clear;

  // The send registers change only when a handshake starts, so the data
  // stay stable for the core even when an APB reset drops the request.
  always_ff @(posedge pclk) begin
    if (config_start) begin
      send_allow  <= word_address == ADDR_CONTROL ? apb_pwdata[0] : control[0];
      send_budget <= word_address == ADDR_BIN_BUDGET ? apb_pwdata : budget;
      send_clear  <= word_address == ADDR_BIN_COUNT;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      control <= 3'b000;
      budget  <= 32'hFFFF_FFFF;
    end else if (config_start) begin
      if (word_address == ADDR_CONTROL) begin
        control <= apb_pwdata[2:0];
      end
      if (word_address == ADDR_BIN_BUDGET) begin
        budget <= apb_pwdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst || config_done) begin
      config_req <= 1'b0;
    end else if (config_start) begin
      config_req <= 1'b1;
    end
  end

  // Snapshot handshake, pclk side
  logic snapshot_copy;

  assign snapshot_copy = snapshot_req & snapshot_ack_sync;

  always_ff @(posedge pclk) begin
    if (prst || snapshot_copy) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_ack_sync) begin
      snapshot_req <= 1'b1;
    end
  end

  // Snapshot registers
  logic [31:0] held_count;
  logic [2:0]  held_events;
  logic        held_budget;
  logic        held_active;
  logic [3:0]  status;
  logic        active_copy;
  logic [31:0] count_copy;
  logic        discard_count;

  // Events stay until written with 1. BUDGET is a level that follows every
  // snapshot and ignores writes.
  always_ff @(posedge pclk) begin
    if (prst) begin
      status <= 4'b0000;
    end else begin
      status[3:1] <= (status[3:1] & ~(write_status ? apb_pwdata[3:1] : 3'b000)) |
                     (snapshot_copy ? held_events : 3'b000);
      if (snapshot_copy) begin
        status[0] <= held_budget;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      active_copy <= 1'b0;
    end else if (snapshot_copy) begin
      active_copy <= held_active;
    end
  end

  // A snapshot in flight when BIN_COUNT is cleared may predate the clear,
  // so its count is dropped.
  always_ff @(posedge pclk) begin
    if (prst || core_reset_seen || count_cleared) begin
      count_copy <= 32'd0;
    end else if (snapshot_copy && !discard_count) begin
      count_copy <= held_count;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      discard_count <= 1'b0;
    end else if (count_cleared) begin
      discard_count <= snapshot_req & ~snapshot_copy;
    end else if (snapshot_copy) begin
      discard_count <= 1'b0;
    end
  end

  // APB response
  logic        error_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        irq_q;

  always_comb begin
    case (word_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {29'd0, control};
      ADDR_STATUS:     read_value = {21'd0, config_req | config_ack_sync, active_copy, core_reset_seen, 4'd0, status};
      ADDR_BIN_BUDGET: read_value = budget;
      ADDR_BIN_COUNT:  read_value = count_copy;
      ADDR_ENGINES:    read_value = ENGINES;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      ready_q       <= 1'b0;
      error_q       <= 1'b0;
      rdata_q       <= 32'd0;
      write_waiting <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
      if (transfer_start) begin
        if (!apb_pwrite) begin
          ready_q <= 1'b1;
          rdata_q <= read_value;
          error_q <= word_address == ADDR_BIN_COUNT && core_reset_seen;
        end else if (core_write) begin
          write_waiting <= 1'b1;
        end else begin
          ready_q <= 1'b1;
          error_q <= core_register;
        end
      end
      if (config_done) begin
        ready_q       <= 1'b1;
        write_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (status[0] & control[1]) | (|status[3:1] & control[2]);
    end
  end

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;
  assign apb_irq     = irq_q;

  // Crossings into clk
  logic apb_reset_seen;
  logic config_req_sync;
  logic snapshot_req_sync;

  sync_bit #(
    .WIDTH (3)
  ) u_clk_sync (
    .clk (clk),
    .d   ({prst, snapshot_req, config_req}),
    .q   ({apb_reset_seen, snapshot_req_sync, config_req_sync})
  );

  // Both acknowledges follow their request with no reset, so each
  // handshake completes on its own whatever the core's reset does.
  always_ff @(posedge clk) begin
    config_ack   <= config_req_sync;
    snapshot_ack <= snapshot_req_sync;
  end

  // Core copies, taken on the request's rising edge. A write in flight
  // across a core reset still lands, and an APB reset returns the copies to
  // the reset values of the registers they mirror.
  logic config_take;

  assign config_take = config_req_sync & ~config_ack;

  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      bist_allow <= 1'b0;
      bin_budget <= 32'hFFFF_FFFF;
    end else if (config_take) begin
      bist_allow <= send_allow;
      bin_budget <= send_budget;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= config_take & send_clear;
    end
  end

  // Events since the last snapshot
  logic       snapshot_take;
  logic [2:0] events;
  logic [2:0] pending_events;

  assign snapshot_take = snapshot_req_sync & ~snapshot_ack;
  assign events        = {ev_lost, ev_format_error, ev_dest_error};

  always_ff @(posedge clk) begin
    if (rst || snapshot_take) begin
      pending_events <= 3'b000;
    end else begin
      pending_events <= pending_events | events;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      held_count  <= bin_count;
      held_events <= pending_events | events;
      held_budget <= budget_exceeded;
      held_active <= bist_active;
    end
  end

endmodule
