# ============================================================================
# floorplan.tcl  Outline, macros, pins and taps of one level
# ============================================================================

source [file dirname [info script]]/common.tcl
open_checkpoint 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_TCL)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set channel [open $reports/floorplan.txt w]
puts $channel [format "%-24s %.3f x %.3f um" die [microns [$die dx]] [microns [$die dy]]]
puts $channel [format "%-24s %.3f x %.3f um" core [microns [$core dx]] [microns [$core dy]]]
puts $channel [format "%-24s %10.1f um2" "cells and taps" $cell_area]
puts $channel [format "%-24s %10.1f um2" macros $macro_area]
puts $channel [format "%-24s %10.1f %%" utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel
puts [exec cat $reports/floorplan.txt]

save_checkpoint 3_floorplan
