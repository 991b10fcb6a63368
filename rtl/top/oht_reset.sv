// ============================================================================
// oht_reset.sv  Reset synchronisers and slice reset pipelines
// ============================================================================

module oht_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       core_apb_rst_n,
  output logic [3:0] slice_rst_n
);

  // --------------------------------------------------------------------------
  // Own domains
  // --------------------------------------------------------------------------

  oht_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  oht_reset_sync u_apb_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // APB reset on clk
  // --------------------------------------------------------------------------

  // Taken from the synchronised APB reset, so that the crossing leaves a
  // flip-flop.
  oht_reset_sync u_apb_to_core_sync (
    .clk         (clk),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (core_apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Slice reset pipelines
  // --------------------------------------------------------------------------

  // One chain per slice, each placed beside its slice. The copies are
  // identical in logic, so each has its own process marked keep to stop
  // synthesis from merging them.
  logic [3:0] slice_rst_q1;
  logic [3:0] slice_rst_q2;

  for (genvar s = 0; s < 4; s++) begin : g_slice_chain
    (* keep *) always_ff @(posedge clk) begin
      slice_rst_q1[s] <= core_rst_n;
      slice_rst_q2[s] <= slice_rst_q1[s];
    end
  end

  assign slice_rst_n = slice_rst_q2;

endmodule
