// Input register, skid buffer and engine select, plus the shared context initializer.
// Every beat is captured at the port without logic in front of the flops. A beat
// whose engine queue is full waits in a two-entry skid buffer, while later beats
// for other engines pass it, so one full queue never delays an idle engine by more
// than one cycle. The ready flop is cleared early enough that the skid buffer
// never overflows. The initializer writes the table contexts into one engine's
// banks at a time, 64 word pairs, serving the requests in engine order.
module cabac_distributor #(
  parameter int ENGINES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Input stream
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [255:0]         s_axis_tdata,
  input  logic [3:0]           s_axis_tdest,
  input  logic [23:0]          s_axis_tuser,
  input  logic                 s_axis_tlast,
  input  logic                 bist_hold,

  // Beat bus
  output logic                 beat_any,
  output logic [ENGINES-1:0]   beat_valid,
  output logic [ENGINES-1:0]   beat_waiting,
  output logic [255:0]         beat_data,
  output logic [23:0]          beat_user,
  output logic                 beat_last,
  input  logic [ENGINES-1:0]   queue_ready,

  // Initializer
  input  logic [ENGINES-1:0]   init_req,
  input  logic [6*ENGINES-1:0] init_qp,
  input  logic [2*ENGINES-1:0] init_type,
  output logic [ENGINES-1:0]   init_we,
  output logic [5:0]           init_addr,
  output logic [63:0]          init_data0,
  output logic [63:0]          init_data1,
  output logic [ENGINES-1:0]   init_done,

  // Status
  output logic                 dest_error,
  output logic                 empty
);

  localparam int BEAT = 256 + 24 + 1;
  localparam int INDEX = $clog2(ENGINES);

  // Port registers
  logic            port_valid;
  logic [BEAT-1:0] port_beat;
  logic [3:0]      port_dest;
  logic            ready_before;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
    port_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    port_dest <= s_axis_tdest;
  end

  // The ready of the previous cycle qualifies the captured valid.
  always_ff @(posedge clk) begin
    if (rst)
      ready_before <= 1'b0;
    else
      ready_before <= s_axis_tready;
  end

  logic arrived;
  logic arrived_ok;
  assign arrived = port_valid && ready_before;
  assign arrived_ok = arrived && ({1'b0, port_dest} < 5'(ENGINES));

  always_ff @(posedge clk) begin
    if (rst)
      dest_error <= 1'b0;
    else
      dest_error <= arrived && !arrived_ok;
  end

  // Skid buffer, entry 0 older
  logic            skid_valid [2];
  logic [BEAT-1:0] skid_beat [2];
  logic [3:0]      skid_dest [2];

  // Oldest beat whose queue has room
  logic ready0;
  logic ready1;
  logic ready_port;
  logic pick0;
  logic pick1;
  logic pick_port;

  assign ready0 = skid_valid[0] && queue_ready[skid_dest[0][INDEX-1:0]];
  assign ready1 = skid_valid[1] && queue_ready[skid_dest[1][INDEX-1:0]];
  assign ready_port = arrived_ok && queue_ready[port_dest[INDEX-1:0]];
  assign pick0 = ready0;
  assign pick1 = !ready0 && ready1;
  assign pick_port = !ready0 && !ready1 && ready_port;

  // Beat bus
  logic [BEAT-1:0] bus_beat;
  logic [3:0]      bus_dest;

  always_comb begin
    bus_beat = ({BEAT{pick0}} & skid_beat[0])
             | ({BEAT{pick1}} & skid_beat[1])
             | ({BEAT{pick_port}} & port_beat);
    bus_dest = ({4{pick0}} & skid_dest[0])
             | ({4{pick1}} & skid_dest[1])
             | ({4{pick_port}} & port_dest);
  end

  assign beat_any = ready0 || ready1 || ready_port;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      beat_valid[e] = beat_any && bus_dest == 4'(e);
  end

  // A beat held for an engine, taken or not, from flops alone
  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      beat_waiting[e] = (skid_valid[0] && skid_dest[0] == 4'(e))
                     || (skid_valid[1] && skid_dest[1] == 4'(e))
                     || (arrived_ok && port_dest == 4'(e));
  end

  assign beat_data = bus_beat[255:0];
  assign beat_user = bus_beat[279:256];
  assign beat_last = bus_beat[280];

  // Skid update keeps the entries in arrival order
  logic keep_port;
  logic valid0_next;
  logic valid1_next;
  logic [1:0] skid_count_next;

  assign keep_port = arrived_ok && !pick_port;

  always_comb begin
    if (pick0) begin
      valid0_next = skid_valid[1] || keep_port;
      valid1_next = skid_valid[1] && keep_port;
    end else if (pick1) begin
      valid0_next = 1'b1;
      valid1_next = keep_port;
    end else begin
      valid0_next = skid_valid[0] || keep_port;
      valid1_next = skid_valid[1] || (skid_valid[0] && keep_port);
    end
  end

  assign skid_count_next = {1'b0, valid0_next} + {1'b0, valid1_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
    end else begin
      skid_valid[0] <= valid0_next;
      skid_valid[1] <= valid1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pick0 && skid_valid[1]) begin
      skid_beat[0] <= skid_beat[1];
      skid_dest[0] <= skid_dest[1];
    end else if (keep_port && (pick0 || !skid_valid[0])) begin
      skid_beat[0] <= port_beat;
      skid_dest[0] <= port_dest;
    end
    if (keep_port && (pick1 || (pick0 && skid_valid[1]) || (!pick0 && skid_valid[0] && !skid_valid[1]))) begin
      skid_beat[1] <= port_beat;
      skid_dest[1] <= port_dest;
    end
  end

  // Ready stays high only while two more beats fit: one may already be on its
  // way into the port register and the next would follow it.
  always_ff @(posedge clk) begin
    if (rst)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= !bist_hold && (skid_count_next + {1'b0, s_axis_tready}) <= 2'd1;
  end

  // Initializer arbitration, round robin from the engine after the last served
  logic             init_busy;
  logic [INDEX-1:0] init_engine;
  logic [INDEX-1:0] init_last;
  logic [6:0]       init_count;
  logic [5:0]       init_qp_q;
  logic [1:0]       init_type_q;
  logic             grant_valid;
  logic [INDEX-1:0] grant_engine;

  logic [INDEX:0] candidate;

  assign grant_valid = init_req != '0;

  always_comb begin
    grant_engine = '0;
    candidate = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      candidate = {1'b0, init_last} + (INDEX+1)'(step);
      if (candidate >= (INDEX+1)'(ENGINES))
        candidate = candidate - (INDEX+1)'(ENGINES);
      if (init_req[candidate[INDEX-1:0]])
        grant_engine = candidate[INDEX-1:0];
    end
  end

  // Address counter. The cycle after a grant only takes the request's QP and
  // type, to keep the round robin out of the path to the table.
  logic init_setup;
  logic stage_valid;
  logic [5:0] stage_addr;
  logic stage_final;
  logic write_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_setup <= 1'b0;
      init_last <= INDEX'(ENGINES - 1);
      init_count <= '0;
    end else if (!init_busy) begin
      init_count <= '0;
      if (grant_valid) begin
        init_busy <= 1'b1;
        init_setup <= 1'b1;
        init_last <= grant_engine;
      end
    end else begin
      init_setup <= 1'b0;
      if (!init_setup && !init_count[6])
        init_count <= init_count + 7'd1;
      if (init_done != '0)
        init_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_busy && grant_valid)
      init_engine <= grant_engine;
    if (init_setup) begin
      init_qp_q <= init_qp[6*init_engine +: 6];
      init_type_q <= init_type[2*init_engine +: 2];
    end
  end

  // Table lookup, one stage
  logic [63:0] table_data0;
  logic [63:0] table_data1;

  cabac_init_table u_table (
    .clk       (clk),
    .qp        (init_qp_q),
    .init_type (init_type_q),
    .addr      (init_count[5:0]),
    .data0     (table_data0),
    .data1     (table_data1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_final <= 1'b0;
      write_final <= 1'b0;
    end else begin
      stage_valid <= init_busy && !init_setup && !init_count[6];
      stage_final <= init_busy && !init_setup && init_count == 7'd63;
      write_final <= stage_final;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= init_count[5:0];
  end

  // Write port to the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      init_we <= '0;
      init_done <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        init_we[e] <= stage_valid && init_engine == INDEX'(e);
        init_done[e] <= write_final && init_engine == INDEX'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    init_addr <= stage_addr;
    init_data0 <= table_data0;
    init_data1 <= table_data1;
  end

  // The ready rule keeps a third beat out of the skid buffer
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(skid_valid[1] && keep_port && !pick0 && !pick1));
  end

  // No beat held or on its way in, no initialization running
  assign empty = !s_axis_tready && !arrived && !skid_valid[0] && !init_busy;

endmodule
