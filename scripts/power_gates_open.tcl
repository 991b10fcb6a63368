# ============================================================================
# power_gates_open.tcl  Clock network at its ungated toggle rate
# ============================================================================

# Every leaf pin that carries a clock (tree buffers and inverters, the clock
# gates' inputs and outputs, register and macro clock pins) is given two
# transitions per period of its fastest clock at a duty of one half, as if
# every gate were enabled in every cycle. Data pins keep the activity that
# was read, so the registers see the workload's data at the full clock rate.
proc open_clock_gates {} {
  set periods [dict create]
  foreach clock [get_clocks *] {
    dict set periods [get_name $clock] [get_property $clock period]
  }

  set changed 0
  set gates 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical]} continue
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    set period {}
    foreach clock $clocks {
      set value [dict get $periods [get_name $clock]]
      if {$period eq "" || $value < $period} {
        set period $value
      }
    }
    set density [expr {2.0 / [sta::time_ui_sta $period]}]
    sta::set_power_pin_activity $pin $density 0.5
    incr changed
    if {[string match ICG* [get_property [$pin instance] ref_name]] && [get_property $pin direction] eq "output"} {
      incr gates
    }
  }
  return [list $changed $gates]
}
