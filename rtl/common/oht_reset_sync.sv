// ============================================================================
// oht_reset_sync.sv  Two-stage synchroniser of a reset level
// ============================================================================

module oht_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // The scan flops of the library have no asynchronous clear, so assertion
  // is synchronous too and takes two edges of clk to reach sync_rst_n.
  logic rst_q1;
  logic rst_q2;

  always_ff @(posedge clk) begin
    rst_q1 <= async_rst_n;
    rst_q2 <= rst_q1;
  end

  assign sync_rst_n = rst_q2;

endmodule
