// ============================================================================
// power_window.sv  Activity over the testbench's power window
// ============================================================================

`timescale 1ns / 1ps

module power_window;

  real   start_ns;
  string dump;

  // The testbench sets window_from_ns at the first cycle in which every
  // loaded port carries a cell (full, quarter) or once the queues have
  // drained (idle), and window_to_ns at the last cycle of the window. The
  // simulation ends with the window, because Verilator's SAIF has no
  // $dumpoff and counts every toggle until the file closes.
  initial begin
    if (!$value$plusargs("dump=%s", dump)) dump = "activity.saif";
    wait (oht_tb.window_from_ns > 0.0);
    start_ns = $realtime;
    $dumpfile(dump);
    $dumpvars(0, oht_tb.dut);
    wait (!oht_tb.window_open && oht_tb.window_to_ns > oht_tb.window_from_ns);
    $display("POWER WINDOW from_ns %0d to_ns %0d bench_from_ns %0d bench_to_ns %0d", longint'(start_ns),
             longint'($realtime), longint'(oht_tb.window_from_ns), longint'(oht_tb.window_to_ns));
    $finish;
  end

endmodule

// The window rides on the testbench, which stays the only top, so that the
// cell models that no netlist uses are not built.
bind oht_tb power_window u_power_window ();
