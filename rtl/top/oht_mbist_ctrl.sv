// ============================================================================
// oht_mbist_ctrl.sv  Memory BIST sequencing of all 15 macros
// ============================================================================

module oht_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // Slices 0 to 3 at bits 0 to 3, trace unit at bit 4
  output logic [4:0]  bist_run,
  input  logic [4:0]  bist_done,
  input  logic [14:0] bist_fail_in,

  output logic        busy,
  output logic        done,
  output logic [14:0] fail
);

  logic [4:0]  done_q;
  logic [14:0] fail_q;
  logic        all_done;
  logic        busy_next;
  logic [4:0]  run_q;

  // Unit status, registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= bist_fail_in;
  end

  // Each unit holds its done and fail bits from the end of its test until
  // bist_run falls.
  assign all_done  = &done_q;
  assign busy_next = busy ? !all_done : start;

  // Run registers
  // One copy per unit, each placed beside the unit that it drives. Each has
  // its own process marked keep to stop synthesis from merging them.
  for (genvar unit = 0; unit < 5; unit++) begin : g_run
    (* keep *) always_ff @(posedge clk) begin
      run_q[unit] <= rst_n && busy_next;
    end
  end

  assign bist_run = run_q;

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= '0;
      end
    end else if (all_done) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= fail_q;
    end
  end

endmodule
