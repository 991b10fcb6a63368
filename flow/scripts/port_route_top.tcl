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
pin_access
route_again
balance_port_registers -30.0 25.0 route_again

save_checkpoint 6_tree
