# ============================================================================
# power.tcl  Power of one workload on both levels' netlists
# ============================================================================

proc stop {message} {
  puts "POWER FAIL  $message"
  exit 1
}

foreach name {WORKLOAD ACTIVITY WINDOW POWER_LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILES CLOCKS SRAM_MW GATES_OPEN REPORT_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set workload $::env(WORKLOAD)
set sram_mw  $::env(SRAM_MW)
if {[dict size $sram_mw] != 4} {
  stop "$workload: SRAM_MW gives [dict size $sram_mw] macros, not 4"
}
file mkdir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach file [concat $::env(POWER_LIBS) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(ACTIVITY) $::env(WINDOW)] {
  if {![file exists $file]} {
    stop "$workload: $file is missing"
  }
}

suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design oht_top]} {
  stop "$workload: oht_top does not link"
}

set slices [get_cells -filter "ref_name == oht_slice" *]
if {[llength $slices] != 4} {
  stop "$workload: [llength $slices] instances of oht_slice at the top, not 4"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set parasitics "extracted"
if {$::env(TOP_SPEF) eq "" && $::env(SLICE_SPEF) eq ""} {
  set parasitics "none (trial)"
} else {
  foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file exists $spef]} {
      stop "$workload: SPEF '$spef' is missing"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints and activity
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
foreach sdc $::env(SDC_FILES) {
  if {![file exists $sdc]} {
    stop "$workload: constraint file $sdc is missing"
  }
  read_sdc $sdc
}

set channel [open $::env(WINDOW)]
lassign [string trim [read $channel]] from_ns to_ns bench_from_ns bench_to_ns
close $channel
if {![string is integer -strict $from_ns] || ![string is integer -strict $to_ns] || $to_ns <= $from_ns} {
  stop "$workload: $::env(WINDOW) gives no window"
}
set window_ns [expr {$to_ns - $from_ns}]

if {[string match *.saif $::env(ACTIVITY)]} {
  read_saif -scope oht_tb/dut $::env(ACTIVITY)
} else {
  read_vcd -scope oht_tb/dut $::env(ACTIVITY)
}

# Every leaf pin that the netlist drives or loads must carry the
# simulation's activity, or the figure rests on propagated guesses.
set pins 0
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical]} continue
  set direction [get_property $pin direction]
  if {$direction ni {input output bidirect}} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] in {vcd saif}} {
    incr annotated
  } elseif {[llength $missing] < 5} {
    lappend missing [get_full_name $pin]
  }
}
if {$pins == 0} {
  stop "$workload: the netlist has no leaf pin"
}
set coverage [expr {100.0 * $annotated / $pins}]
if {$coverage < 98.0} {
  stop [format "%s: only %.2f%% of %d pins have simulated activity, for example %s" $workload $coverage $pins $missing]
}

# ----------------------------------------------------------------------------
# Every clock gate open
# ----------------------------------------------------------------------------

set opened {0 0}
if {$::env(GATES_OPEN)} {
  source [file join [file dirname [info script]] power_gates_open.tcl]
  set opened [open_clock_gates]
  if {[lindex $opened 1] == 0} {
    stop "$workload: no clock gate output carries a clock, so no gate was opened"
  }
}

# ----------------------------------------------------------------------------
# SRAM enables
# ----------------------------------------------------------------------------

# An SRAM is enabled when one of its enables is high in any cycle of the
# window. The cycles come from the time each enable was high.
set period_ns [expr {round([sta::time_ui_sta [get_property [get_clocks clk] period]] * 1e15) / 1e6}]
set sram_cycles [dict create]
set enabled {}
set idle {}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {![dict exists $sram_mw $master]} continue
  set name [get_full_name $inst]
  set cycles [dict create]
  set on 0
  foreach port {ce_in ren_in wen_in} {
    set pin [get_pins -quiet $name/$port]
    if {$pin eq ""} continue
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {vcd saif}} {
      stop "$workload: $name/$port has no simulated activity"
    }
    set count [expr {round($duty * $window_ns / $period_ns)}]
    dict set cycles $port $count
    if {$count > 0 || $density > 0.0} {
      set on 1
    }
  }
  if {[dict size $cycles] == 0} {
    stop "$workload: $name ($master) has none of the enables ce_in, ren_in, wen_in"
  }
  dict set sram_cycles $name $cycles
  if {$on || $::env(GATES_OPEN)} {
    lappend enabled [list $name $master]
  } else {
    lappend idle $name
  }
}
set macros [expr {[llength $enabled] + [llength $idle]}]
if {$macros != 15} {
  stop "$workload: $macros SRAMs found, not 15"
}

set sram 0.0
foreach item $enabled {
  set sram [expr {$sram + [dict get $sram_mw [lindex $item 1]]}]
}

# ----------------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------------

# Tree buffers, inverters and clock gates are the cells that drive a clock
set clock_cells [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
  if {[get_property $pin clocks] ne ""} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}

# The SRAM views carry no power tables, so what the timer gives a macro is
# only the switching of the nets that it drives. Those are left out with
# the macro itself, and the specification's figure stands in for each
# enabled SRAM.
set scene [sta::cmd_scene]
set internal 0.0
set switching 0.0
set leakage 0.0
set clock 0.0
set cells 0
set by_level [dict create top 0.0]
foreach slice $slices {
  dict set by_level [get_full_name $slice] 0.0
}
foreach inst [sta::network_leaf_instances] {
  if {[dict exists $sram_mw [get_property $inst ref_name]]} continue
  lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage
  set total [expr {$cell_internal + $cell_switching + $cell_leakage}]
  set internal  [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage   [expr {$leakage + $cell_leakage}]
  incr cells

  set name [get_full_name $inst]
  if {[dict exists $clock_cells $name]} {
    set clock [expr {$clock + $total}]
  }

  # Per slice instance and for the top's own cells, for the IR analysis
  set level top
  regexp {^(u_slice\d+)/} $name -> level
  dict set by_level $level [expr {[dict get $by_level $level] + $total}]
}

report_power > [file join $::env(REPORT_DIR) ${workload}_report_power.txt]

set mw 1e3
set figures [dict create workload $workload \
  internal_mw [expr {$internal * $mw}] switching_mw [expr {$switching * $mw}] leakage_mw [expr {$leakage * $mw}] \
  cell_mw [expr {($internal + $switching + $leakage) * $mw}] clock_mw [expr {$clock * $mw}] sram_mw $sram \
  srams_enabled [llength $enabled] srams $macros \
  cells $cells coverage_pct $coverage parasitics $parasitics \
  from_ns $from_ns to_ns $to_ns bench_from_ns $bench_from_ns bench_to_ns $bench_to_ns period_ns $period_ns \
  gates_open $::env(GATES_OPEN) clock_pins_opened [lindex $opened 0] gates_opened [lindex $opened 1] \
  cell_mw_by_level [dict map {level watts} $by_level {expr {$watts * $mw}}] \
  srams_on $enabled sram_cycles $sram_cycles \
  top_netlist $::env(TOP_NETLIST) slice_netlist $::env(SLICE_NETLIST) activity $::env(ACTIVITY)]
set channel [open [file join $::env(REPORT_DIR) $workload.figures] w]
puts $channel $figures
close $channel

puts [format "POWER %-7s window %d to %d ns (%d ns), bench window %d to %d ns" \
  $workload $from_ns $to_ns $window_ns $bench_from_ns $bench_to_ns]
if {$::env(GATES_OPEN)} {
  puts [format "POWER %-7s every clock gate open: %d gates, %d clock pins at their clock's full rate" \
    $workload [lindex $opened 1] [lindex $opened 0]]
}
puts [format "POWER %-7s standard cells %8.3f mW (internal %.3f, switching %.3f, leakage %.3f, clock tree and gates %.3f) over %d cells, %.2f%% of pins simulated, parasitics %s" \
  $workload [dict get $figures cell_mw] [dict get $figures internal_mw] [dict get $figures switching_mw] \
  [dict get $figures leakage_mw] [dict get $figures clock_mw] $cells $coverage $parasitics]
puts [format "POWER %-7s SRAMs %d of %d enabled, %.1f mW (estimate: the specification's fixed figures)" \
  $workload [llength $enabled] $macros $sram]
