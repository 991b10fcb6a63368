# ============================================================================
# place.tcl  Repair, legalisation and timing repair after placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint 5_1_global
set_layers
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation 5 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

save_checkpoint 5_place
write_verilog $build/5_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage place
source [file dirname [info script]]/report.tcl

# Congestion from a trial global route, which is not kept
tee -file $reports/place_route.txt -quiet {global_route -allow_congestion -verbose}
set channel [open $reports/place_route.txt]
set route [read $channel]
close $channel
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route -> resource demand usage max_h max_v overflow
set channel [open $reports/place_summary.txt a]
puts $channel ""
puts $channel [format "%-28s %12s" "global route usage (%)" $usage]
puts $channel [format "%-28s %12s" "global route overflow" $overflow]
close $channel

# The image is written last, because the session ends with it.
save_image -web -width 1200 $reports/place.png
