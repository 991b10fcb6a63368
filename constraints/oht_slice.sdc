# ============================================================================
# oht_slice.sdc  Slice constraints for every mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 standard-cell Liberty.

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period     10000
  set fabric_budget  5000
  set bi_budget      5000
  set top_budget     5000
  set config_budget  5000
} else {
  set clk_period     1000
  set fabric_budget  600
  set bi_budget      550
  set top_budget     500
  set config_budget  670
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is static in each mode, so its value is fixed here.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell derate.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Fabric port
# ----------------------------------------------------------------------------

# The top's 500 ps budget plus 100 ps for its input buffer band, and half
# the period in shift mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $fabric_budget [get_ports {fab_tvalid fab_tdata[*]}]

# Placed in the top, the slice sees the fabric word earlier than a zero
# minimum allows, because the top's clock tree adds its own early and late
# spread. Flat timing of runs 16 and 26 puts the data up to 13.8, 20.7 and
# 38.0 ps early at FF, TT and SS. A sign-off session takes its corner's
# figure; the flow, which repairs hold at FF, takes the fast one.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set fabric_corner $::env(SIGNOFF_CORNER)
} else {
  set fabric_corner FF
}
set fabric_hold [dict get {FF -14 TT -21 SS -38} $fabric_corner]
set_input_delay {*}$outside -min $fabric_hold [get_ports {fab_tdata[*]}]

# The top puts no delay cell on the valid, whose path to the ingress gate
# enable has no setup to spare, so the slice meets that hold itself behind
# the fork to the gate. Without the top's cell the valid reached the slices
# of run 50 up to 61.2 and 76.2 ps before their register mean at FF and SS.
set_input_delay {*}$outside -min [dict get {FF -62 TT -70 SS -78} $fabric_corner] [get_ports fab_tvalid]

# ----------------------------------------------------------------------------
# Backward indication
# ----------------------------------------------------------------------------

# The top registers the word again right above the slice.
set_output_delay {*}$outside -max $bi_budget [get_ports {bi_tvalid bi_tdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bi_tvalid bi_tdata[*]}]

# ----------------------------------------------------------------------------
# Top interfaces: events, traces, configuration, defects, BIST, reset
# ----------------------------------------------------------------------------

set top_inputs [get_ports {rst_n ev_tready tti_tready cfg_req tim_defect[*] bist_run}]
set config_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set top_outputs [get_ports {ev_tvalid ev_tdata[*] tti_tvalid tti_tdata[*] cfg_ack cfg_rdata[*] bist_done bist_fail[*]}]

set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# The configuration bus crosses the top from its register file, and flat
# timing of runs 16 and 26 delivers it up to 668 ps after this slice's mean
# clock arrival at SS (cfg_wdata; cfg_addr 624 ps, cfg_we 575 ps).
set_input_delay {*}$outside -max $config_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
