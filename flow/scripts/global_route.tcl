# ============================================================================
# global_route.tcl  Global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
open_checkpoint 6_cts
set_layers

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# The placement's trial route, with no adjustment, put the demand on the
# lower layers: M2 and M3 at 29% and 27% of their tracks in the slice, M4
# and M5 at 8% and 1%. At the top M2 took 34% and M5 and M7 almost nothing.
# Holding back half of M2 and a third of M3 keeps their tracks for pin
# access, and pushes the long wires up to the free layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_LAYER) 0.15

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

pin_access
tee -quiet -file $reports/groute_first.txt "global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/groute_congestion.rpt"

estimate_parasitics -global_routing
read_built_constraints
set_max_transition -clock_path 60 [all_clocks]
write_figures groute_first

# ----------------------------------------------------------------------------
# Repair on the routed parasitics
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
allow_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

global_route -start_incremental
detailed_placement
tee -quiet -file $reports/groute.txt "global_route -end_incremental -verbose \
  -congestion_report_file $reports/groute_congestion.rpt"
check_placement -verbose

save_checkpoint 7_groute

estimate_parasitics -global_routing
write_figures groute
