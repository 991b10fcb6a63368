# ============================================================================
# global_place_top.tcl  The top's global placement, scan chains and port
#                       buffers: as global_place.tcl, with the band under
#                       the slice row closed while the logic is placed
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint 4_pdn
set_layers
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The band under the slice row is closed while the logic is placed. Logic
# between a trace RAM and the strip has its best place inside the slice
# row, and the placer pushed it out to whichever edge was nearer: 47
# trace-unit cells stood in the band in run 38, and their nets climbed the
# gaps between the slices, where no repeater can stand. The band opens
# again for the port buffers of the fabric inputs below.
set block [ord::get_db_block]
set x1 {}
set x2 {}
set y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(HARD_BLOCKS)} continue
  set box [$inst getBBox]
  lappend x1 [$box xMin]
  lappend x2 [$box xMax]
  lappend y1 [$box yMin]
}
if {[llength $x1] == 0} {
  error "no $::env(HARD_BLOCKS) instance to close the band under"
}
set core [$block getCoreArea]
set band_blockage [odb::dbBlockage_create $block [tcl::mathfunc::min {*}$x1] [$core yMin] \
  [tcl::mathfunc::max {*}$x2] [tcl::mathfunc::min {*}$y1]]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

odb::dbBlockage_destroy $band_blockage
set below 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getBBox] yMax] <= [tcl::mathfunc::min {*}$y1]} {
    incr below
  }
}
puts "band under the slices closed during global placement: $below placed cells below the slice row's south edge"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

save_checkpoint 5_1_global
