# ============================================================================
# clock_route_top.tcl  The top's clock session: the tree's slew, then the
#                      RAMs and slices balanced again, on a global route
# ============================================================================

# The tree stage balances the trace RAMs and the slices on the placement
# estimate. After the clock session of global route had sized the tree on
# the route's parasitics, the expected RAM was clocked 23 ps before the
# register mean where the tree stage had put it 50 ps after, and its address
# from the trace control missed setup by 29.3 ps once routed; the ECO's
# sizing could not repair it (run 46). The RAMs and slices are balanced
# again here, on the route's parasitics, and the tree is routed again.

source [file dirname [info script]]/clock_route.tcl

# The gate of an SRAM clock pin, behind the repeaters of the tree stage
proc routed_sram_gate {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[string match clkram_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# BUFx4 delay cells go in front of a clock pin (driven) until the registers
# behind the pin (offset after it) are within 15 ps of the target. The
# cells are made in the database, since insert_buffer stops on EST-0104
# once the tree has been routed again in the session, and the tree is routed
# again after each round.
proc delay_routed_pin {pin driven offset target} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set need   [expr {$target - [mean_arrival $pin] - $offset}]
  set count  [expr {$need > 15.0 ? int(round($need / 23.0)) : 0}]
  set iterm  [sta::sta_to_db_pin [get_pins $driven]]
  set box    [$iterm getBBox]
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::routed_delays]
    set cell  [odb::dbInst_create $block $master clkdelay_route_$index]
    set net   [odb::dbNet_create $block clknet_delay_route_$index]
    $net setSigType CLOCK
    set above [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm A] connect $above
    [$cell findITerm Y] connect $net
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
  puts [format "%s: %d delay cells for %.1f ps, register mean %.1f ps" [get_full_name $pin] $count $need $target]
  return $count
}
set routed_delays 0

for {set round 0} {$round < 2} {incr round} {
  set target [mean_clock_arrival clk ss]
  set added 0
  foreach iterm [sram_clock_pins] {
    incr added [delay_routed_pin [get_pins [pin_name $iterm]] [[routed_sram_gate $iterm] getName]/CLK 0.0 \
      [expr {$target + 50.0}]]
  }
  set insertion [block_insertion_delay]
  foreach iterm [block_clock_pins] {
    incr added [delay_routed_pin [get_pins [pin_name $iterm]] [pin_name $iterm] $insertion $target]
  }
  if {$added == 0} break
  detailed_placement
  tee -quiet -file $reports/groute_balance_$round.txt "global_route -congestion_iterations 50 -verbose"
  estimate_parasitics -global_routing
}
write_figures groute_balance

save_checkpoint 6_tree
