# ============================================================================
# clock_route.tcl  Clock-tree slew on a global route's parasitics
# ============================================================================

# A session of its own ahead of global_route.tcl: the repair commands of
# the resizer stopped on EST-0104 in a session whose tree had been edited
# and routed again, so the global route stage starts afresh from the
# database that this session saves.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/clock_slew.tcl
open_checkpoint 6_cts
set_layers

# The global route stage's layer adjustments and constraints
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15
estimate_parasitics -placement
read_built_constraints
set_max_transition -clock_path 60 [all_clocks]

# Clock port net
# The slice's port buffer stands at the pin, and its net runs on to the
# builder's root buffer at the registers' centre, 98.7 um away on the
# stepped outline, which read 63.2 ps at SS in flat timing (run 55). The
# rounds below repeat whole nets only, and this net has a second load
# beside the pin. A load of the port buffer's net more than 60 um from it
# gets a repeater halfway here. At the tree stage the same repeater moved
# the tree's common delay cut and left the fabric valid bit 17.9 ps short
# of hold at global route (run 57's first pass).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffer ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkport* [[$iterm getInst] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer ne ""} {
  set port_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] px py
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] lx ly
    set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
    if {$distance <= 60.0} continue
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkport_rep]
    set output   [odb::dbNet_create $block clknet_port_rep]
    if {$repeater eq "NULL" || $output eq "NULL"} {
      error "clock port repeater clkport_rep exists already"
    }
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$repeater findITerm A] connect $port_net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {round(($px + $lx) / 2.0)}] [expr {round(($py + $ly) / 2.0)}]
    $repeater setPlacementStatus PLACED
    puts [format "clock port net: repeater halfway to %s, %.1f um from the port buffer" [pin_name $iterm] $distance]
  }
  detailed_placement
  estimate_parasitics -placement
}

pin_access
tee -quiet -file $reports/groute_tree_first.txt "global_route -congestion_iterations 50 -verbose"
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Clock-tree slew on the routed parasitics
# ----------------------------------------------------------------------------

# The tree stage sizes the tree on a placement estimate, which put leaf
# buffer inputs of the top at 56 ps where the routed wires gave 90 ps at SS
# (make flat-timing in run 43). The global route's parasitics came within
# 15 ps of the routed ones at most pins of that run, so every pin of the
# tree is brought under 42 ps here: the driver of a slow pin grows, and a
# net whose loads all stand far from its driver gets repeaters. A repeater
# in front of part of a net's loads delays them against the rest: one in
# the slice's ingress tree put 35 ps between the fabric registers, and the
# global route stage then missed setup by 18.4 ps and hold by 10.6 ps on
# the fabric inputs (run 44's first pass). The global route stage's timing
# repair sees the changed arrivals. The tree is routed again whole
# after each round.
# The rounds stop once no pin is over, or nothing changed.
for {set round 0} {$round < 3} {incr round} {
  set left  [strengthen_clock_drivers 42]
  set added 0
  if {$left > 0} {
    set added [repeat_slow_clock_loads 42 BUFx12_ASAP7_75t_L clkrep_route_$round "" 1 1]
  }
  if {$::clock_drivers_sized == 0 && $added == 0} break
  detailed_placement
  tee -quiet -file $reports/groute_tree_$round.txt "global_route -congestion_iterations 50 -verbose"
  estimate_parasitics -global_routing
  if {$left == 0} break
}
write_figures groute_tree

save_checkpoint 6_tree
