# ============================================================================
# ir_workload.tcl  Static IR drop of one level at one workload
# ============================================================================

proc stop {message} {
  puts "IR FAIL  $message"
  exit 1
}

foreach name {IR_LEVEL IR_ODB IR_LIBS IR_SPEF IR_VOLTS IR_SHARE_PCT SDC_FILES CLOCKS WORKLOAD ACTIVITY FIGURES GATES_OPEN SRAM_MW REPORT_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach name {IR_VOLTS IR_SHARE_PCT} {
  if {![string is double -strict $::env($name)]} {
    stop "$name gives no number ('$::env($name)')"
  }
}
set level    $::env(IR_LEVEL)
set workload $::env(WORKLOAD)
set volts    $::env(IR_VOLTS)
set share    $::env(IR_SHARE_PCT)
set label    "$workload $level"
file mkdir $::env(REPORT_DIR)

foreach file [concat $::env(IR_ODB) $::env(IR_LIBS) $::env(ACTIVITY) $::env(FIGURES)] {
  if {![file exists $file]} {
    stop "$label: $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------

read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the extraction rules' values, as in the flow.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set parasitics "extracted"
if {$::env(IR_SPEF) eq ""} {
  set parasitics "none (trial)"
} else {
  if {![file exists $::env(IR_SPEF)]} {
    stop "$label: SPEF $::env(IR_SPEF) is missing"
  }
  read_spef $::env(IR_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# The slice is analysed as u_slice0, the slice that the quarter load drives
if {$level eq "slice"} {
  set scope oht_tb/dut/u_slice0
  set prefix u_slice0/
} else {
  set scope oht_tb/dut
  set prefix ""
}
if {[string match *.saif $::env(ACTIVITY)]} {
  read_saif -scope $scope $::env(ACTIVITY)
} else {
  read_vcd -scope $scope $::env(ACTIVITY)
}

# The gates are opened as in the power check, whose figures give the slices
if {$::env(GATES_OPEN)} {
  source [file join [file dirname [info script]] power_gates_open.tcl]
  lassign [open_clock_gates] pins gates
  if {$gates == 0} {
    stop "$label: no clock gate output carries a clock, so no gate was opened"
  }
  puts "IR NOTE  $label: every clock gate open, $gates gates and $pins clock pins at their clock's full rate"
}

# ----------------------------------------------------------------------------
# Powers that the timer does not give
# ----------------------------------------------------------------------------

set channel [open $::env(FIGURES)]
set figures [string trim [read $channel]]
close $channel
foreach key {srams_on cell_mw_by_level} {
  if {![dict exists $figures $key]} {
    stop "$label: $::env(FIGURES) has no $key"
  }
}

# Each enabled SRAM draws the specification's figure. At the top each slice
# draws its own cells' power of this workload and its enabled SRAMs.
proc add_power {name milliwatts} {
  if {![dict exists $::added $name]} {
    dict set ::added $name 0.0
  }
  dict set ::added $name [expr {[dict get $::added $name] + $milliwatts}]
}

set block [ord::get_db_block]
set added {}
foreach item [dict get $figures srams_on] {
  lassign $item name master
  set milliwatts [dict get $::env(SRAM_MW) $master]
  if {$level eq "slice" && [string first $prefix $name] == 0} {
    add_power [string range $name [string length $prefix] end] $milliwatts
  } elseif {$level eq "top" && [regexp {^(u_slice\d+)/} $name -> slice]} {
    add_power $slice $milliwatts
  } elseif {$level eq "top"} {
    add_power $name $milliwatts
  }
}
if {$level eq "top"} {
  dict for {name milliwatts} [dict get $figures cell_mw_by_level] {
    if {$name eq "top"} continue
    add_power $name $milliwatts
  }
}
dict for {name milliwatts} $added {
  if {[$block findInst $name] eq "NULL"} {
    stop "$label: no instance $name in $::env(IR_ODB)"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
}

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

# The slice is fed at its own supply pins. The top is fed at the points of
# the M9 straps under each bump pad, which its floorplan writes.
set sources {}
if {$level eq "top"} {
  if {![info exists ::env(IR_SOURCES)] || ![file exists $::env(IR_SOURCES)]} {
    stop "$label: the bump sources file is missing"
  }
  set channel [open $::env(IR_SOURCES)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*(\[.*\])\s*$} $line -> net points]} {
      dict set sources $net [regexp -all -inline {[-0-9.]+, *[-0-9.]+\]} $points]
    }
  }
  close $channel
}

set failed 0
set drops {}
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  set options {}
  if {$level eq "top"} {
    if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
      stop "$label: no bump source for $net in $::env(IR_SOURCES)"
    }
    set vsrc [file join $::env(REPORT_DIR) ${workload}_${level}_$net.vsrc]
    set channel [open $vsrc w]
    foreach point [dict get $sources $net] {
      lassign [split [string trim $point {]}] ","] x y
      puts $channel [format "%s, %s, 1.0, %s" [string trim $x] [string trim $y] $supply]
    }
    close $channel
    set options [list -vsrc $vsrc]
  }
  set voltages [file join $::env(REPORT_DIR) ${workload}_${level}_$net.csv]
  set log [file join $::env(REPORT_DIR) ${workload}_${level}_$net.log]
  tee -quiet -file $log [list analyze_power_grid -net $net -voltage_file $voltages {*}$options]

  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*V} $text -> drop]} {
    stop "$label: analyze_power_grid reported no worst drop for $net (log $log)"
  }
  set percent [expr {100.0 * $drop / $volts}]
  lappend drops $net $percent
  set result [expr {$percent <= $share ? "PASS" : "FAIL"}]
  if {$result ne "PASS"} {
    set failed 1
  }
  puts [format "IR %s  %-7s %-5s %-3s drop %.2f mV, %.3f%% of %.2f V, share %.1f%%, parasitics %s" \
    $result $workload $level $net [expr {$drop * 1e3}] $percent $volts $share $parasitics]
}

# Drops per rail for the sum of both levels
set channel [open [file join $::env(REPORT_DIR) ${workload}_${level}.drops] w]
puts $channel [list workload $workload level $level share_pct $share drop_pct $drops odb $::env(IR_ODB) activity $::env(ACTIVITY)]
close $channel
exit $failed
