// Word collection, substream buffer, output register and bin count.
// Each cycle one engine's word is taken round robin into a collect register and
// written to that substream's queue in the shared single-port buffer on a later
// cycle. Queues are read round robin into a small output FIFO that feeds the
// output register. Word tags are kept as a short FIFO per substream of segment
// ends (a run of data or context words ends at a last word or a kind change),
// so the buffer needs no tag bits. The bin counter sums every engine's bins
// through a pipelined adder tree into a saturating 32-bit count.
module cabac_merger #(
  parameter int ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // Engine words
  input  logic [ENGINES-1:0]     word_valid,
  input  logic [64*ENGINES-1:0]  word_data,
  input  logic [ENGINES-1:0]     word_ctx,
  input  logic [ENGINES-1:0]     word_last,
  input  logic [4*ENGINES-1:0]   word_bytes,
  output logic [ENGINES-1:0]     word_ready,

  // Bin count
  input  logic [4*ENGINES-1:0]   engine_bins,
  input  logic                   count_clear,
  input  logic [31:0]            bin_budget,
  output logic [31:0]            bin_count,
  output logic                   budget_exceeded,

  // Output stream
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic [3:0]             m_axis_tdest,
  output logic                   m_axis_tuser,

  // BIST
  input  logic                   bist_en,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_cmp,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic                   bist_fail,

  output logic                   empty
);

  localparam int INDEX = $clog2(ENGINES);
  localparam int PTR = (ENGINES > 8) ? 4 : 5;
  localparam int DEPTH = 1 << PTR;
  localparam int TAGS = 4;

  // Queue of substream e at buffer addresses {e, pointer}
  if (INDEX + PTR != 8) begin : g_size_check
    $error("ENGINES must be 5 to 9");
  end

  typedef struct packed {
    logic [PTR-1:0] position;
    logic           ctx;
    logic           last;
    logic [3:0]     bytes;
  } segment_end_t;

  // Queue state per substream
  logic [PTR-1:0]  write_ptr [ENGINES];
  logic [PTR-1:0]  read_ptr [ENGINES];
  logic [PTR:0]    count [ENGINES];
  logic            open_valid [ENGINES];
  logic            open_ctx [ENGINES];
  segment_end_t    tag [ENGINES][TAGS];
  logic [2:0]      tag_write [ENGINES];
  logic [2:0]      tag_read [ENGINES];
  logic            tag_empty [ENGINES];
  logic            tag_full [ENGINES];

  // Collect register
  logic             collect_valid;
  logic [INDEX-1:0] collect_engine;
  logic [7:0]       collect_addr;
  logic [63:0]      collect_data;

  // Read pipeline and output FIFO
  logic             read_valid;
  logic [INDEX-1:0] read_engine;
  logic             read_ctx;
  logic             read_last;
  logic [3:0]       read_bytes;
  logic [63:0]      buffer_rdata;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  dest;
    logic        ctx;
    logic        last;
    logic [3:0]  bytes;
  } out_word_t;

  out_word_t  fifo [2];
  logic       fifo_write;
  logic       fifo_read;
  logic [1:0] fifo_count;

  // Buffer port arbitration
  logic             want_write;
  logic             want_read;
  logic             do_write;
  logic             do_read;
  logic             read_turn;
  logic [ENGINES-1:0] readable;
  logic             read_pick_valid;
  logic [INDEX-1:0] read_pick;
  logic [INDEX-1:0] read_last_served;

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      readable[e] = count[e] > ((collect_valid && collect_engine == INDEX'(e)) ? (PTR+1)'(1) : (PTR+1)'(0));
  end

  // Round robin from the substream after the last one read
  logic [INDEX:0] read_candidate;

  always_comb begin
    read_pick_valid = 1'b0;
    read_pick = '0;
    read_candidate = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      read_candidate = {1'b0, read_last_served} + (INDEX+1)'(step);
      if (read_candidate >= (INDEX+1)'(ENGINES))
        read_candidate = read_candidate - (INDEX+1)'(ENGINES);
      if (readable[read_candidate[INDEX-1:0]]) begin
        read_pick_valid = 1'b1;
        read_pick = read_candidate[INDEX-1:0];
      end
    end
  end

  // Credit counts the output FIFO and the read in flight, without this cycle's
  // output transfer, to keep the port's ready out of the buffer address path.
  assign want_write = collect_valid;
  assign want_read = read_pick_valid && ({1'b0, fifo_count} + {2'b00, read_valid}) < 3'd2;
  assign do_write = want_write && (!want_read || !read_turn);
  assign do_read = want_read && (!want_write || read_turn);

  always_ff @(posedge clk) begin
    if (rst)
      read_turn <= 1'b0;
    else if (want_write && want_read)
      read_turn <= !read_turn;
  end

  // Tags of the word being read
  logic         read_has_tag;
  segment_end_t read_head;
  logic         read_at_end;

  // Tag pointers carry a wrap bit, so full and empty need no count
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      tag_empty[e] = tag_write[e] == tag_read[e];
      tag_full[e] = tag_write[e] == {!tag_read[e][2], tag_read[e][1:0]};
    end
  end

  assign read_has_tag = !tag_empty[read_pick];
  assign read_head = tag[read_pick][tag_read[read_pick][1:0]];
  assign read_at_end = read_has_tag && read_head.position == read_ptr[read_pick];

  // Collect arbitration
  logic [ENGINES-1:0] candidate_ok;
  logic [ENGINES-1:0] close_needed;
  logic               collect_free;
  logic               grant_valid;
  logic [INDEX-1:0]   grant;
  logic [INDEX-1:0]   collect_last_served;
  logic               grant_take;

  assign collect_free = !collect_valid || do_write;

  // A kind change closes the open segment with a tag, unless all of its words
  // have left the buffer, in which case its end position is stale.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic [PTR:0] unread;
      unread = count[e] - ((do_read && read_pick == INDEX'(e)) ? (PTR+1)'(1) : (PTR+1)'(0));
      close_needed[e] = open_valid[e] && open_ctx[e] != word_ctx[e] && unread != '0;
      candidate_ok[e] = word_valid[e] && count[e] != (PTR+1)'(DEPTH) && !tag_full[e];
    end
  end

  logic [INDEX:0] collect_candidate;

  always_comb begin
    grant_valid = 1'b0;
    grant = '0;
    collect_candidate = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      collect_candidate = {1'b0, collect_last_served} + (INDEX+1)'(step);
      if (collect_candidate >= (INDEX+1)'(ENGINES))
        collect_candidate = collect_candidate - (INDEX+1)'(ENGINES);
      if (candidate_ok[collect_candidate[INDEX-1:0]]) begin
        grant_valid = 1'b1;
        grant = collect_candidate[INDEX-1:0];
      end
    end
  end

  // A last word that also closes the other kind's segment waits a cycle, so
  // that only one tag is pushed per cycle.
  assign grant_take = grant_valid && collect_free && !(close_needed[grant] && word_last[grant]);

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      word_ready[e] = grant_take && grant == INDEX'(e);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid <= 1'b0;
      collect_last_served <= INDEX'(ENGINES - 1);
    end else begin
      if (grant_take)
        collect_valid <= 1'b1;
      else if (do_write)
        collect_valid <= 1'b0;
      if (grant_valid && collect_free)
        collect_last_served <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      collect_engine <= grant;
      collect_addr <= {grant, write_ptr[grant]};
      collect_data <= word_data[64*grant +: 64];
    end
  end

  // Queue pointers, counts, open segments and tags
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last_served <= INDEX'(ENGINES - 1);
      for (int e = 0; e < ENGINES; e++) begin
        write_ptr[e] <= '0;
        read_ptr[e] <= '0;
        count[e] <= '0;
        open_valid[e] <= 1'b0;
        open_ctx[e] <= 1'b0;
        tag_write[e] <= '0;
        tag_read[e] <= '0;
      end
    end else begin
      if (do_read)
        read_last_served <= read_pick;
      for (int e = 0; e < ENGINES; e++) begin
        logic taken;
        logic drained;
        logic pushed;
        logic popped;
        taken = grant_take && grant == INDEX'(e);
        drained = do_read && read_pick == INDEX'(e);
        pushed = grant_valid && collect_free && grant == INDEX'(e) && (close_needed[e] || (word_last[e] && grant_take));
        popped = drained && read_at_end;
        if (taken)
          write_ptr[e] <= write_ptr[e] + PTR'(1);
        if (drained)
          read_ptr[e] <= read_ptr[e] + PTR'(1);
        count[e] <= count[e] + (PTR+1)'(taken) - (PTR+1)'(drained);
        if (taken) begin
          open_valid[e] <= !word_last[e];
          open_ctx[e] <= word_ctx[e];
        end else if (pushed) begin
          open_valid[e] <= 1'b0;
        end
        if (pushed)
          tag_write[e] <= tag_write[e] + 3'd1;
        if (popped)
          tag_read[e] <= tag_read[e] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (grant_valid && collect_free && grant == INDEX'(e)) begin
        if (close_needed[e])
          tag[e][tag_write[e][1:0]] <= '{position: write_ptr[e] - PTR'(1), ctx: open_ctx[e], last: 1'b0, bytes: 4'd8};
        else if (word_last[e])
          tag[e][tag_write[e][1:0]] <= '{position: write_ptr[e], ctx: word_ctx[e], last: 1'b1,
                                    bytes: word_ctx[e] ? 4'd8 : word_bytes[4*e +: 4]};
      end
    end
  end

  // Substream buffer
  sram_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .en          (do_write || do_read),
    .we          (do_write),
    .addr        (do_write ? collect_addr : {read_pick, read_ptr[read_pick]}),
    .wdata       (collect_data),
    .rdata       (buffer_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // Read pipeline
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= do_read;
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_engine <= read_pick;
      read_ctx <= read_has_tag ? read_head.ctx : open_ctx[read_pick];
      read_last <= read_at_end && read_head.last;
      read_bytes <= (read_at_end && read_head.last) ? read_head.bytes : 4'd8;
    end
  end

  // Output FIFO
  logic fifo_write_ptr;
  logic fifo_read_ptr;

  assign fifo_write = read_valid;
  assign fifo_read = fifo_count != 2'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write_ptr <= 1'b0;
      fifo_read_ptr <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_write) - 2'(fifo_read);
      if (fifo_write)
        fifo_write_ptr <= !fifo_write_ptr;
      if (fifo_read)
        fifo_read_ptr <= !fifo_read_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write)
      fifo[fifo_write_ptr] <= '{data: buffer_rdata, dest: 4'(read_engine), ctx: read_ctx, last: read_last, bytes: read_bytes};
  end

  // Output register, held while the sink is not ready
  out_word_t head;
  assign head = fifo[fifo_read_ptr];

  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else if (!m_axis_tvalid || m_axis_tready)
      m_axis_tvalid <= fifo_count != 2'd0;
  end

  // The side fields get a reset so that no control output is unknown before
  // the first word; the data field needs none.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= 4'd0;
      m_axis_tuser <= 1'b0;
    end else if (fifo_read) begin
      m_axis_tkeep <= 8'((9'd1 << head.bytes) - 9'd1);
      m_axis_tlast <= head.last;
      m_axis_tdest <= head.dest;
      m_axis_tuser <= head.ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      m_axis_tdata <= head.data;
    end
  end

  // Bin count: register the engines' counts, add in two stages, accumulate
  localparam int GROUPS = (ENGINES + 3) / 4;

  logic [4*ENGINES-1:0] bins_q;
  logic [5:0]           partial [GROUPS];
  logic [6:0]           total;

  always_ff @(posedge clk) begin
    if (rst)
      bins_q <= '0;
    else
      bins_q <= engine_bins;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < GROUPS; g++)
        partial[g] <= '0;
      total <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [5:0] group_sum;
        group_sum = '0;
        for (int i = 4 * g; i < 4 * g + 4 && i < ENGINES; i++)
          group_sum = group_sum + 6'(bins_q[4*i +: 4]);
        partial[g] <= group_sum;
      end
      begin
        logic [6:0] all_sum;
        all_sum = '0;
        for (int g = 0; g < GROUPS; g++)
          all_sum = all_sum + 7'(partial[g]);
        total <= all_sum;
      end
    end
  end

  // The low seven bits add the total, the rest only increments on their carry,
  // so the saturation test needs no full carry chain.
  logic [7:0]  low_sum;
  logic [24:0] high_next;
  logic        saturate;

  assign low_sum = {1'b0, bin_count[6:0]} + {1'b0, total};
  assign high_next = bin_count[31:7] + 25'd1;
  assign saturate = low_sum[7] && &bin_count[31:7];

  always_ff @(posedge clk) begin
    if (rst || count_clear)
      bin_count <= '0;
    else if (saturate)
      bin_count <= '1;
    else
      bin_count <= {low_sum[7] ? high_next : bin_count[31:7], low_sum[6:0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      budget_exceeded <= 1'b0;
    else
      budget_exceeded <= bin_count > bin_budget;
  end

  // Nothing collected, buffered, in flight or on the port
  logic counts_zero;

  always_comb begin
    counts_zero = 1'b1;
    for (int e = 0; e < ENGINES; e++)
      if (count[e] != '0)
        counts_zero = 1'b0;
  end

  assign empty = !collect_valid && counts_zero && !read_valid && fifo_count == 2'd0 && !m_axis_tvalid;

endmodule
