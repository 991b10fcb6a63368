# ============================================================================
# floorplan_spare_flops.tcl  Placed slice with one spare flop idle or in use
# ============================================================================

# Writes two copies of the placed slice, each with one more scan flop named
# as a spare: SPARE_IDLE_DB with its output open, SPARE_USED_DB with its
# output driving an inverter. The scan rule of check_floorplan.tcl must pass
# the first and fail the second.

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set anchor ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set anchor $inst
    break
  }
}
if {$anchor eq ""} {
  error "the placed slice holds no scan flop"
}

set spare [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_test_flop]
$spare setLocation {*}[$anchor getLocation]
$spare setPlacementStatus PLACED
[$spare findITerm CLK] connect [[$anchor findITerm CLK] getNet]
write_db $::env(SPARE_IDLE_DB)

set output [odb::dbNet_create $block spare_test_out]
[$spare findITerm QN] connect $output
set load [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] spare_test_load]
$load setLocation {*}[$anchor getLocation]
$load setPlacementStatus PLACED
[$load findITerm A] connect $output
write_db $::env(SPARE_USED_DB)
