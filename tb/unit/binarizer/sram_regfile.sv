// Behavioural stand-in for the magnitude memory wrapper, unit bench only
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

  logic [63:0] memory [64];

  // Read data changes only on a read, and a read on the edge of a write to the
  // same word returns the old word.
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= memory[rd_addr];
    end
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
  end

  // Scramble the contents at start so that a read of a word never written shows.
  initial begin
    for (int i = 0; i < 64; i++) begin
      memory[i] = {$urandom(), $urandom()};
    end
    rd_data = {$urandom(), $urandom()};
  end

  assign bist_fail = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{1'b0, rst, test_mode, bist_en, bist_we, bist_re, bist_addr, bist_data, bist_cmp,
                    bist_expect, bist_clear};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
