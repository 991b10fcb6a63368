# ============================================================================
# oht_top_scan.sdc  Top scan port constraints
# ============================================================================

if {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_mode $::env(SIGNOFF_MODE)
} else {
  set scan_mode func
}

# Half the 10 ns shift period each way, and the core budget in the other modes.
if {$scan_mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget 500
}

# Counted from the whole design's mean arrival, as the core ports are: the
# top's own mean lies hold_lag and setup_lag after it where the slices are
# read as blocks (oht_top.sdc).
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -min [expr {-$hold_lag}] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_clock -max [expr {$scan_budget + $setup_lag}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]
