// ============================================================================
// oht_ram_2048x39.sv  Wrapper of the 2048x39 single-port SRAM
// ============================================================================

module oht_ram_2048x39 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         en,
  input  logic         wr_en,
  input  logic [10:0]  addr,
  input  logic [38:0]  wr_data,
  output logic [38:0]  rd_data,
  input  logic         test_sel,
  input  logic         test_en,
  input  logic         test_wr_en,
  input  logic [10:0]  test_addr,
  input  logic [38:0]  test_wr_data
);

  logic         macro_clk;
  logic         macro_en;
  logic         macro_wr_en;
  logic [10:0]  macro_addr;
  logic [38:0]  macro_wr_data;

  // Functional or test port
  assign macro_en      = test_sel ? test_en      : en;
  assign macro_wr_en   = test_sel ? test_wr_en   : wr_en;
  assign macro_addr    = test_sel ? test_addr    : addr;
  assign macro_wr_data = test_sel ? test_wr_data : wr_data;

  // Clock only on an access
  oht_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (macro_en),
    .scan_en   (scan_en),
    .clk_gated (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_en),
    .we_in   (macro_wr_en),
    .addr_in (macro_addr),
    .wd_in   (macro_wr_data),
    .rd_out  (rd_data)
  );

endmodule
