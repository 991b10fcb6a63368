# ============================================================================
# cts.tcl  Clock tree and repair at the slow and fast corners
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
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
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# An SRAM clock pin loads its gate with 25 fF, which an ICGx2 drives with
# about 150 ps of slew at the slow corner. Each SRAM gate is upsized so that
# the pin stays under the limit.
set sram_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach entry $sram_pins {
  lassign $entry iterm net
  $iterm connect $net
  set gate [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $sram_gate
  }
}

# The clustering leaves some leaf nets far wider than its diameter (one
# ingress leaf spanned 82 um along the south edge), and their routed wire
# gave 85 ps of clock-pin slew at the slow corner. Each such leaf is split
# in two along its longer side, with a buffer at the centre of each half,
# so that every sink of the leaf keeps the same number of stages.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span_limit 40.0
set split 0
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend sinks [list [$box xCenter] [$box yCenter] [get_full_name $pin]]
  }
  if {[llength $sinks] < 4} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($dx, $dy) <= $span_limit} continue
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set name [get_full_name $net]
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] side {west east} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part] / double($dbu)}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $name -load_pins [lmap sink $part {lindex $sink 2}] \
      -location [list $x $y] -buffer_name clksplit_${split}_$side -net_name clknet_split_${split}_$side
  }
  incr split
}
puts "$split wide leaf nets split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
allow_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose

save_checkpoint 6_cts

estimate_parasitics -placement
write_figures cts
