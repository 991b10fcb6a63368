# ============================================================================
# report.tcl  Timing, area, cell and Vt figures of a stage
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical.txt

set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set failing [sta::endpoint_violation_count max]

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set cells      0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set block_area 0.0
set units      {}
set flavours   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] && $name in [env_list HARD_BLOCKS]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # Unit from the instance name, Vt from the cell's suffix
  set unit (flow)
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> prefix]} {
    set unit $prefix
  } elseif {[regexp {^(g[0-9]+|_[0-9]+_)$|\$_} [$inst getName]]} {
    set unit (top)
  }
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $block_area}]
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set channel [open $reports/${report_stage}_summary.txt w]
puts $channel "$design at $report_stage, mode $::env(SIGNOFF_MODE), corners ss (setup) and ff"
puts $channel ""
puts $channel [format "%-28s %12s" "setup WNS (ps)" $wns]
puts $channel [format "%-28s %12s" "setup TNS (ps)" $tns]
puts $channel [format "%-28s %12d" "failing endpoints" $failing]
puts $channel [format "%-28s %12d" "cells (no taps)" $cells]
puts $channel [format "%-28s %12.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-28s %12.1f" "macro area (um2)" $macro_area]
puts $channel [format "%-28s %12.1f" "core area (um2)" $core_area]
if {$block_area > 0} {
  puts $channel "  core area and utilisation count outside the hardened blocks"
}
puts $channel [format "%-28s %12.1f" "utilisation (%)" $utilisation]
puts $channel ""
puts $channel "Vt mix"
foreach flavour {L R SL} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $channel [format "  %-26s %12d %6.1f %%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $channel ""
puts $channel "Cells by unit"
foreach unit [lsort [dict keys $units]] {
  puts $channel [format "  %-26s %12d" $unit [dict get $units $unit]]
}
close $channel
puts [exec cat $reports/${report_stage}_summary.txt]
