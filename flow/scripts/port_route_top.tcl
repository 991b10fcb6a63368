# ============================================================================
# port_route_top.tcl  Top port registers balanced on a global route
# ============================================================================

# A session of its own between the clock session (clock_route.tcl) and the
# global route stage, which starts afresh from the database saved here. The
# clock session's sizing and repeaters move branches against the register
# mean: a repeater in front of a whole net whose one slow pin read 42.4 ps
# put two event merge skid registers 53.1 ps after the mean on the route's
# parasitics, where the tree stage had held them within 22 ps (run 48). On
# the route's parasitics the 108 port registers of run 46's fifth pass read
# 9.0 ps earlier against the mean than once routed (-12.9 to +14.5 ps), so
# they are held between 30 ps before and 25 ps after the mean here.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/port_balance.tcl
open_checkpoint 6_tree
set_layers

# The global route stage's layer adjustments and constraints
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15
estimate_parasitics -placement
read_built_constraints

proc route_again {} {
  tee -quiet -file $::reports/groute_ports.txt "global_route -congestion_iterations 50 -verbose"
  estimate_parasitics -global_routing
}
# The tree stage brings each slice's registers, at the insertion delay of
# its slow view behind the pin, within 15 ps of the register mean on the
# placement estimate. The slices' clock wires are the longest of the top,
# and the estimate runs them short unevenly, so a slice can stand 30 to 40
# ps before the mean on the route's parasitics. One BUFx4 in front of a
# slice's pin delays its registers by 25 to 30 ps. A slice that ends late
# makes the top's hold repair put a delay cell on each of its fabric bits,
# in series with the slice's own, and flat setup at SS then misses there:
# slices 0 and 1 of run 69, 14.0 and 15.4 ps late, took 1,388 such cells
# and missed by up to 56.7 ps, where slices at most 2 ps late in run 66
# took 21. A slice more than 25 ps early therefore gets one a round, which
# leaves every slice at most 25 ps early and at most 5 ps late.
proc balance_block_clocks {reestimate} {
  set insertion [block_insertion_delay]
  for {set round 0} {$round < 4} {incr round} {
    set mean  [mean_clock_arrival clk ss]
    set added 0
    foreach iterm [block_clock_pins] {
      set registers [expr {[mean_arrival [get_pins [pin_name $iterm]]] + $insertion}]
      set early [expr {$mean - $registers}]
      puts [format "block clock round %d: %s registers at %.1f ps, %.1f ps before the register mean %.1f ps" \
        $round [pin_name $iterm] $registers $early $mean]
      if {$early > 25.0} {
        delay_register_clock $iterm
        incr added
      }
    }
    if {$added == 0} break
    detailed_placement
    {*}$reestimate
  }
}

pin_access
route_again
balance_block_clocks route_again
balance_port_registers -30.0 25.0 route_again

save_checkpoint 6_tree
