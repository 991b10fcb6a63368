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
