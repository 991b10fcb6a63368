// ============================================================================
// fourstate_reset_sync_divided.sv  Reset synchroniser on an unreset divider
// ============================================================================

// The stages load on every second edge from a toggle flop with no reset. In
// silicon the reset still arrives, but in a four-state simulation the toggle
// flop never leaves x, so the reset never reaches the design.
module oht_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic phase;
  logic rst_q1;
  logic rst_q2;

  always_ff @(posedge clk) begin
    phase <= ~phase;
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      rst_q1 <= async_rst_n;
      rst_q2 <= rst_q1;
    end
  end

  assign sync_rst_n = rst_q2;

endmodule
