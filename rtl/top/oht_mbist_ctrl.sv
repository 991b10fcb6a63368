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
  logic [4:0]  done_previous;
  logic [14:0] fail_q;
  logic [4:0]  finished;
  logic [4:0]  unit_done;
  logic        all_finished;
  logic        busy_next;
  logic [4:0]  run_q;

  // Unit done and fail, registered on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q        <= '0;
      done_previous <= '0;
    end else begin
      done_q        <= bist_done;
      done_previous <= done_q;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= bist_fail_in;
  end

  // A unit has finished on the rising edge of its done, which holds for a
  // level that stays up until bist_run falls and for a one-cycle pulse.
  assign unit_done    = done_q & ~done_previous;
  assign all_finished = &finished;

  // Run registers
  // One copy per unit, each placed beside the unit that it drives. Each has
  // its own process marked keep to stop synthesis from merging them.
  assign busy_next = busy ? !all_finished : start;

  for (genvar unit = 0; unit < 5; unit++) begin : g_run
    (* keep *) always_ff @(posedge clk) begin
      run_q[unit] <= rst_n && busy_next;
    end
  end

  assign bist_run = run_q;

  // Run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      finished <= '0;
      fail     <= '0;
    end else if (!busy) begin
      if (start) begin
        busy     <= 1'b1;
        done     <= 1'b0;
        finished <= '0;
        fail     <= '0;
      end
    end else if (all_finished) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else begin
      finished <= finished | unit_done;
      for (int unit = 0; unit < 5; unit++) begin
        if (unit_done[unit] && !finished[unit]) begin
          fail[3*unit +: 3] <= fail_q[3*unit +: 3];
        end
      end
    end
  end

endmodule
