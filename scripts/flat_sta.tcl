# ============================================================================
# flat_sta.tcl  Flat timing and clock-tree slew of both levels
# ============================================================================

proc stop {message} {
  puts "FLAT FAIL  $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS TOP_NETLIST SLICE_NETLIST SDC_FILES CLOCKS CLOCK_SLEW_PS REPORT_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set label    "$corner $mode"
set judge_timing [expr {[info exists ::env(FLAT_TIMING)] && $::env(FLAT_TIMING)}]
set slew_limit $::env(CLOCK_SLEW_PS)
if {![string is double -strict $slew_limit]} {
  stop "CLOCK_SLEW_PS '$slew_limit' is no number"
}
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) flat_${corner}_${mode}.txt]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach file [concat $::env(FLAT_LIBS) $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file]} {
    stop "$label: $file is missing"
  }
}

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design oht_top]} {
  stop "$label: oht_top does not link"
}

set slices [get_cells -filter "ref_name == oht_slice" *]
if {[llength $slices] != 4} {
  stop "$label: [llength $slices] instances of oht_slice at the top, not 4"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each slice instance gets the slice's own extraction under its path. With
# no SPEF named, the run is a trial without wires and says so.
set parasitics "extracted"
if {$::env(TOP_SPEF) eq "" && $::env(SLICE_SPEF) eq ""} {
  set parasitics "none (trial)"
} else {
  foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file exists $spef]} {
      stop "$label: SPEF '$spef' is missing"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }

  # A copy whose SPEF missed its path would be timed without wires. Only
  # the tree's dummy loads, whose outputs drive nothing, may stay bare.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    stop "$label: no parasitic annotation summary"
  }
  set loaded_bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      stop "$label: unparsed annotation line '$name'"
    }
    if {$net eq ""} {
      stop "$label: no net on the unannotated driver $name"
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loaded_bare $name
        break
      }
    }
  }
  if {[llength $loaded_bare]} {
    stop "$label: [llength $loaded_bare] loaded nets without parasitics, first [lindex $loaded_bare 0]"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC picks the mode from SIGNOFF_MODE and propagates the clocks once
# the tree is built. Its corner figures apply only where the slices are read
# as blocks, and stay unused here.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) [string toupper $corner]
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
foreach sdc $::env(SDC_FILES) {
  if {![file exists $sdc]} {
    stop "$label: constraint file $sdc is missing"
  }
  read_sdc $sdc
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
if {abs($setup_wns) > 1e-3 || abs($hold_wns) > 1e-3} {
  stop "$label: no constrained path found (worst slack $setup_wns s)"
}

set channel [open $report w]
puts $channel "Flat timing of oht_top at $corner in $mode, parasitics $parasitics, clocks $::env(CLOCKS)"
puts $channel "Top netlist   $::env(TOP_NETLIST)"
puts $channel "Slice netlist $::env(SLICE_NETLIST)"
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report

# Every failing endpoint, one a line
set failing {}
foreach side {max min} {
  sta::with_output_to_variable endpoints [list report_checks -path_delay $side -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1]
  set channel [open $report a]
  puts $channel "\nFailing endpoints, $side delay"
  puts -nonewline $channel $endpoints
  close $channel
  lappend failing [regexp -all -line {\(VIOLATED\)$} $endpoints]
}

if {$judge_timing} {
  set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
  puts [format "FLAT %s  %-2s %-5s setup WNS %8s ps TNS %10s ps on %d endpoints, hold WNS %8s ps TNS %10s ps on %d endpoints, parasitics %s" \
    [expr {$met ? "PASS" : "FAIL"}] $corner $mode [ps $setup_wns] [ps $setup_tns] [lindex $failing 0] \
    [ps $hold_wns] [ps $hold_tns] [lindex $failing 1] $parasitics]
}

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------

# Every leaf pin that carries a clock: buffers, inverters, clock gates,
# muxes, register and macro clock pins, and the slices' clock ports.
set scene [sta::cmd_scene]
set worst 0.0
set worst_pin ""
set over {}
set counted 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
  incr counted
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list $scene] max 0 2]
    if {![string is double -strict $value]} {
      stop "$label: no slew at [get_full_name $pin] ($value)"
    }
    set slew [expr {max($slew, $value)}]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$counted == 0} {
  stop "$label: no pin carries a clock"
}

set channel [open $report a]
puts $channel "\nClock-tree pins over $slew_limit ps: [llength $over] of $counted"
foreach item [lsort -real -decreasing -index 1 $over] {
  puts $channel [format "%10.1f  %s" [lindex $item 1] [lindex $item 0]]
}
close $channel

puts [format "SLEW %s  %-2s %-5s worst clock-tree pin slew %6.1f ps at %s, %d of %d pins over %s ps" \
  [expr {[llength $over] == 0 ? "PASS" : "FAIL"}] $corner $mode $worst $worst_pin [llength $over] $counted $slew_limit]
