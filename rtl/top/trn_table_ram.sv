// Trained table, one 64 x 28 single-port SRAM on a clock gated by its chip enable.
module trn_table_ram
  import trn_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic [TABLE_ADDR-1:0] addr,
  input  logic                  we,
  input  logic [TABLE_WORD-1:0] wd,
  input  logic                  ce,
  output logic [TABLE_WORD-1:0] rd
);

  logic ram_clk;

  // The macro does nothing in a cycle without ce and its output holds the last read, so an edge
  // that the gate removes changes nothing. ce is decoded from ck_quarter registers in the cycle
  // before its edge.
  trn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x28 u_sram (
    .clk     (ram_clk),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .ce_in   (ce),
    .rd_out  (rd)
  );

endmodule
