# ============================================================================
# oht_top.sdc  Top constraints for every mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 standard-cell Liberty.

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is static in each mode. The BIST select is a register, so no
# mode fixes it and its paths stay timed at speed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk pclk}]
set data_inputs [lsearch -inline -all -not -exact [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]] [get_ports pclk]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The trace and defect RAMs have a typical view only, so they carry twice the cell derate.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Slices read as blocks
# ----------------------------------------------------------------------------

# Flat timing of runs 16 and 26 is the reference for what follows. Where the
# slices are read as their netlists, nothing here applies.
set slices_as_blocks [llength [get_lib_cells -quiet */oht_slice]]

# A sign-off session takes its corner's figures. The flow, with both corners
# in one session, takes the fast corner's for hold and the slow one's for
# setup, where each binds.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set hold_corner  $::env(SIGNOFF_CORNER)
  set setup_corner $::env(SIGNOFF_CORNER)
} else {
  set hold_corner  FF
  set setup_corner SS
}

# The slice's views keep one value for each arc and check, and so lose the
# early side of the 5% spread on the slice's own tree and paths. To match
# the flat arrivals at the slices' outputs, the arcs need an early derate
# of 0.898 at FF and 0.892 at SS, and take 0.89. Checks at the slices'
# inputs read up to 17, 21 and 29 ps less hold slack flat at FF, TT and SS,
# which is added to the 8 ps hold uncertainty at the slices' clock pins; a
# pin's uncertainty replaces the clock's, so setup keeps its 30 ps there.
if {$slices_as_blocks} {
  set_timing_derate -early 0.89 -cell_delay [get_lib_cells */oht_slice]
  set_clock_uncertainty -setup 30 [get_pins u_slice*/clk]
  set_clock_uncertainty -hold [expr {8 + [dict get {FF 17 TT 21 SS 29} $hold_corner]}] [get_pins u_slice*/clk]
}

# The views also hide most of the slices' registers, so the mean arrival of
# the top's own registers, from which the core port budgets count, lies 16
# to 28 ps before that of the whole design (runs 57, 58 and 60). The sign-off
# holds the budgets at that mean too. Flat timing, which counts them from
# the whole design's mean, judges the ports across the levels.

# ----------------------------------------------------------------------------
# Core ports
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

if {$mode eq "shift"} {
  set fabric_budget 5000
  set event_budget 5000
  set bi_budget 5000
  set core_budget 5000
} else {
  set fabric_budget 500
  set event_budget 400
  set bi_budget 450
  set core_budget 500
}

set fabric_ports [get_ports {fab*_tvalid fab*_tdata[*]}]
set_input_delay {*}$core_clock -max $fabric_budget $fabric_ports
set_input_delay {*}$core_clock -min 0 $fabric_ports

set event_ports [get_ports {ev_tvalid ev_tdata[*]}]
set_output_delay {*}$core_clock -max $event_budget $event_ports
set_output_delay {*}$core_clock -min 0 $event_ports

set bi_ports [get_ports {bi*_tvalid bi*_tdata[*]}]
set_output_delay {*}$core_clock -max $bi_budget $bi_ports
set_output_delay {*}$core_clock -min 0 $bi_ports

set_input_delay {*}$core_clock -max $core_budget [get_ports {ev_tready rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {ev_tready rst_n}]

# ----------------------------------------------------------------------------
# APB ports
# ----------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

set_input_delay {*}$apb_clock -max $core_budget [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The APB request, acknowledge and resets cross through two-stage
# synchronisers, and the held transfer fields are sampled only after the
# synchronised request. One core period bounds every such path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning across unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous reset pins
# ----------------------------------------------------------------------------

# Each reset pin feeds only its two-stage synchroniser, so one period of the
# mode bounds it, outside delay included, in place of a synchronous budget.
# The bound keeps the clock latency, because the outside delay counts from
# the mean clock arrival; without it the propagated tree put rst_n 343 ps
# over.
set_max_delay $clk_period -from [get_ports {rst_n presetn}]
# The synchroniser resolves any phase, so the pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]
