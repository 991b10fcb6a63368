# ============================================================================
# cts.tcl  Clock tree and repair at the slow and fast corners
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/clock_slew.tcl
open_checkpoint 5_place
set_layers
read_constraints

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# The platform estimates every clock wire at the M1 to M3 resistance of
# 51 ohm/um. The trunks run on M5 (19 ohm/um), so the tree is sized for it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock-pin slew must stay within 60 ps at typical. The tree is built to it
# at the slow corner, which leaves the typical slew well inside.
set clock_slew 60
set_max_transition -clock_path $clock_slew [all_clocks]

# SRAM clock pins are taken off the tree, or the builder balances them on a
# macro tree of their own, apart from the registers. Each pin goes back on
# its gate's net once the tree is built.
set sram_pins {}
foreach iterm [sram_clock_pins] {
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The gates stay where the RTL put them: the ingress gate on the pin's own
# tree in the south band (held by its FIRM placement), the root gate and the
# stage and entry gates below it. The builder balances each gated branch by
# the insertion delay of the tree below it.
#
# The ingress gate's enable comes from the fabric port at the end of the
# port budget, while its clock arrives a whole subtree ahead of its
# registers. It missed setup by 1.7 ps with the RVT gate's 73 ps of setup
# time (run 16), and the SLVT gate needs about 25 ps less.
set ingress_gate [[ord::get_db_block] findInst u_ctrl.u_ingress_gate.u_icg]
if {$ingress_gate eq "NULL"} {
  error "the ingress clock gate is missing"
}
replace_cell [$ingress_gate getName] ICGx2_ASAP7_75t_SL

# The tree's nets get no non-default rule. The builder gives double spacing
# to the upper half of every gated tree, which was 560 nets here, and the
# detailed router then took three times the work for its first pass.
clock_tree_synthesis \
  -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# An SRAM clock pin loads its gate with 25 fF, which an ICGx2 drives with
# about 150 ps of slew at the slow corner. Each SRAM gate is upsized so that
# the pin stays under the limit.
foreach entry $sram_pins {
  lassign $entry iterm net
  $iterm connect $net
  set gate [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    replace_cell [$gate getName] ICGx8DC_ASAP7_75t_R
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement

# ----------------------------------------------------------------------------
# Clock slew and branch balance
# ----------------------------------------------------------------------------

# The slew target leaves room for the routed wire, which added up to 20 ps
# at the slow corner over the placement estimate. Balancing the gated
# branches and the macros adds buffers that are repaired in the second pass.
set slew_target 45
repair_clock_slew $slew_target

# The M5 estimate put the tree's inner pins up to 20 ps under the routed
# slew: the ingress tree's root buffer (BUFx12) left 62 to 69 ps at four of
# its loads in flat timing (run 43). On the M3 estimate, which came within
# 7% of the routed slew on average at the top, the drivers of the inner
# pins are sized before the gated branches are balanced, so that the
# balance and the repair after it see the sizes.
set_wire_rc -clock -layer M3
estimate_parasitics -placement
strengthen_clock_drivers $slew_target
set_wire_rc -clock -layer M5
estimate_parasitics -placement
balance_gated_clocks
estimate_parasitics -placement
balance_macro_clocks
repair_clock_slew $slew_target
detailed_placement

# The builder puts its root buffer at the centre of the registers, so the
# clock port's own net ran 75 um from the pin at the north edge to it, and
# the root buffer's input read 72 ps at SS across the hierarchy, behind the
# top's tree (make flat-timing in run 43). A buffer at the pin drives the
# port's whole net, which delays every branch alike. It goes in once the
# tree is repaired and balanced, since the slew repair had cloned it on the
# port's net and moved it to the root buffer; the global route stage sizes
# and repeats its net.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "the clock port clk is missing"
}
set port_box [$clock_port getBBox]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$clock_port getNet] getName] \
  -location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]] \
  -buffer_name clkport -net_name clknet_port

detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_built_constraints
set_max_transition -clock_path $clock_slew [all_clocks]
write_figures cts_tree

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
balance_root_branches
estimate_parasitics -placement

# The common delay goes once the branches are balanced. The port delays
# count from the mean clock arrival, so the constraints are read again. The
# port net's slew repair is not run again here, since it strung clock split
# buffers in series on that net (run 51).
trim_clock_delay 5.0 6.0
detailed_placement
estimate_parasitics -placement
read_built_constraints
set_max_transition -clock_path $clock_slew [all_clocks]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
allow_delay_cells
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose

save_checkpoint 6_cts

estimate_parasitics -placement
write_figures cts
