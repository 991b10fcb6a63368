# ============================================================================
# global_route.tcl  Global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
open_checkpoint 6_tree
set_layers

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# The placement's trial route, with no adjustment, put the demand on the
# lower layers: M2 and M3 at 29% and 27% of their tracks in the slice, M4
# and M5 at 8% and 1%. At the top M2 took 34% and M5 and M7 almost nothing.
# Holding back most of M2 and half of M3 keeps their tracks for pin access
# and pushes the long wires up to the free layers. At 0.50 and 0.35 the
# slice still had 84,000 units of wire on M2, and most of the detailed
# router's first-pass violations were M2 end-of-line keep-outs.
set_global_routing_layer_adjustment M2 0.70
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The constraints come first, so that the router knows the clock nets and
# keeps them on M4 and M5, whose resistance the tree was sized for. Routed
# as signals on M2 and M3, they raised the clock-pin slew at the slow
# corner from 45 to 66 ps.
estimate_parasitics -placement
read_built_constraints
set_max_transition -clock_path 60 [all_clocks]

pin_access
tee -quiet -file $reports/groute_first.txt "global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/groute_congestion.rpt"

estimate_parasitics -global_routing
write_figures groute_first

# ----------------------------------------------------------------------------
# Repair on the routed parasitics
# ----------------------------------------------------------------------------

freeze_clock_gates
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
allow_delay_cells
repair_hold $hold_margin $setup_margin

global_route -start_incremental
detailed_placement
tee -quiet -file $reports/groute.txt "global_route -end_incremental -verbose \
  -congestion_report_file $reports/groute_congestion.rpt"
check_placement -verbose

save_checkpoint 7_groute

estimate_parasitics -global_routing
write_figures groute
