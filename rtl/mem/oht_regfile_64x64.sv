// ============================================================================
// oht_regfile_64x64.sv  Wrapper of the 64x64 1R1W register file
// ============================================================================

module oht_regfile_64x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [63:0]  rd_data,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         test_sel,
  input  logic         test_rd_en,
  input  logic         test_wr_en,
  input  logic [5:0]   test_addr,
  input  logic [63:0]  test_wr_data
);

  logic         read_clk;
  logic         write_clk;
  logic         macro_rd_en;
  logic         macro_wr_en;
  logic [5:0]   macro_rd_addr;
  logic [5:0]   macro_wr_addr;
  logic [63:0]  macro_wr_data;

  // Functional or test port
  assign macro_rd_en   = test_sel ? test_rd_en   : rd_en;
  assign macro_wr_en   = test_sel ? test_wr_en   : wr_en;
  assign macro_rd_addr = test_sel ? test_addr    : rd_addr;
  assign macro_wr_addr = test_sel ? test_addr    : wr_addr;
  assign macro_wr_data = test_sel ? test_wr_data : wr_data;

  // Clock each port only on an access
  oht_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_rd_en),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  oht_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (macro_wr_en),
    .scan_en   (scan_en),
    .clk_gated (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
