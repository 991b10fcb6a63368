# ============================================================================
# open.tcl  Loads a checkpoint with its constraints for inspection
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint $::env(CHECKPOINT)
set_layers
read_constraints
estimate_parasitics -placement

if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
  source $::env(RUN)
  exit
}
