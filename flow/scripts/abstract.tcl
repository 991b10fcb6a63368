# ============================================================================
# abstract.tcl  Abstract LEF and one corner's timing view of a block
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint $::env(CHECKPOINT)
set_layers

# The view must not carry the SDC's driving cell on the clock port, or every
# arc gains its delay and the top reads hold too optimistically.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $views/${design}_$::env(VIEW).lib

if {$::env(VIEW) ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The block uses nothing above its supply pins, so its abstract would leave
# the monitor keep-out open there. Close it on every higher layer.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set dbu     [$block getDbUnitsPerMicron]
set keepout [expr {$::env(KEEPOUT) * $dbu}]
set box     [format "%.3f %.3f %.3f %.3f" [expr {([$die xMax] - $keepout) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {([$die yMin] + $keepout) / $dbu}]]
set pin_level [[[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
set closure {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $pin_level} {
    append closure "    LAYER [$layer getName] ;\n     RECT $box ;\n"
  }
}

set channel [open $views/$design.lef]
set lef [read $channel]
close $channel
if {![regsub {\n  OBS\n} $lef "\n  OBS\n$closure" lef]} {
  error "the abstract has no obstruction section"
}
set channel [open $views/$design.lef w]
puts -nonewline $channel $lef
close $channel
