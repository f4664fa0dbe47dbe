// 256x64 single-port buffer with scan bypass and BIST compare
module sram_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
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
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign macro_ce    = bist_en ? bist_we | bist_re : en;
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Scan bypass
  logic [63:0] bypass;

  always_ff @(posedge clk) begin
    if (test_mode && macro_ce && macro_we) begin
      bypass <= macro_wdata;
    end
  end

  assign rdata = test_mode ? bypass : macro_rdata;

  // BIST compare, two cycles after the read
  logic all_ones;
  logic all_zeros;

  always_ff @(posedge clk) begin
    all_ones  <= &rdata;
    all_zeros <= ~|rdata;
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && (bist_expect ? !all_ones : !all_zeros)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
