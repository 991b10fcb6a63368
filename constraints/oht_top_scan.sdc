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

set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]
