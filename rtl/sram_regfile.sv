// 64x64 register file with scan bypass and BIST compare
module sram_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Port select
  logic        bist_in_range;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign bist_in_range = bist_addr[7:6] == 2'b00;
  assign macro_ren     = bist_en ? bist_re & bist_in_range : rd_en;
  assign macro_raddr   = bist_en ? bist_addr[5:0] : rd_addr;
  assign macro_wen     = bist_en ? bist_we & bist_in_range : wr_en;
  assign macro_waddr   = bist_en ? bist_addr[5:0] : wr_addr;
  assign macro_wdata   = bist_en ? {64{bist_data}} : wr_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Scan bypass
  logic [63:0] bypass;

  always_ff @(posedge clk) begin
    if (test_mode && macro_wen) begin
      bypass <= macro_wdata;
    end
  end

  assign rd_data = test_mode ? bypass : macro_rdata;

  // BIST compare, two cycles after the read
  logic read_issued;
  logic read_returned;
  logic all_ones;
  logic all_zeros;

  always_ff @(posedge clk) begin
    read_issued   <= macro_ren & bist_en;
    read_returned <= read_issued;
    all_ones      <= &rd_data;
    all_zeros     <= ~|rd_data;
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && read_returned && (bist_expect ? !all_ones : !all_zeros)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
