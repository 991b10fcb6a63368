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

if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
