# ============================================================================
# power_summary.tcl  Workload power against full load
# ============================================================================

# usage: tclsh power_summary.tcl FIGURES_DIR [SLICE_REPORT TOP_REPORT]
#
# Each workload's figures come from power.tcl. The shares compare
# standard-cell power alone, without the SRAMs. The sign-off reports, when
# given, are only set beside the full-load figure and judge nothing.

package require json

proc stop {message} {
  puts "POWER FAIL  $message"
  exit 1
}

set folder [lindex $argv 0]
set targets [dict create idle 15.0 quarter 40.0]
set workloads {full quarter idle open}
set keys {cell_mw internal_mw switching_mw leakage_mw clock_mw sram_mw srams_enabled srams parasitics
          from_ns to_ns period_ns cell_mw_by_level sram_cycles gates_open}

set figures [dict create]
foreach workload $workloads {
  set path [file join $folder $workload.figures]
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set values [string trim [read $channel]]
  close $channel
  foreach key $keys {
    if {[catch {dict get $values $key} value]} {
      stop "$path has no $key"
    }
  }
  dict set figures $workload $values
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts "Power at the typical corner, func mode, from the testbench's activity on the netlists below"
puts [format "%-8s %13s %9s %9s %9s %9s %9s %7s %10s %10s" \
  workload "window ns" internal switching leakage "clock" cells SRAMs "SRAM mW" "total mW"]
foreach workload $workloads {
  set values [dict get $figures $workload]
  puts [format "%-8s %6d-%-6d %9.3f %9.3f %9.3f %9.3f %9.3f %3d/%-3d %10.1f %10.3f" $workload \
    [dict get $values from_ns] [dict get $values to_ns] \
    [dict get $values internal_mw] [dict get $values switching_mw] [dict get $values leakage_mw] \
    [dict get $values clock_mw] [dict get $values cell_mw] [dict get $values srams_enabled] [dict get $values srams] \
    [dict get $values sram_mw] [expr {[dict get $values cell_mw] + [dict get $values sram_mw]}]]
}
puts "Clock is the tree buffers, inverters and clock gates, and is part of the cells column."
puts "The open row is the full load's activity with every clock gate open and every SRAM counted."
puts "SRAM power and every total that includes it are estimates: each enabled SRAM counts at the specification's fixed figure."

puts ""
puts "Standard-cell power of each level, mW"
set levels [dict keys [dict get $figures full cell_mw_by_level]]
puts [format "%-8s %s" workload [join [lmap level $levels {format %9s $level}] " "]]
foreach workload $workloads {
  set by_level [dict get $figures $workload cell_mw_by_level]
  puts [format "%-8s %s" $workload [join [lmap level $levels {format %9.3f [dict get $by_level $level]}] " "]]
}
puts ""
puts "Cycles with an enable high, added over the enables of each SRAM (ce_in, or ren_in and wen_in)"
puts [format "%-34s %10s %10s %10s" SRAM full quarter idle]
foreach sram [lsort [dict keys [dict get $figures full sram_cycles]]] {
  set row [format "%-34s" $sram]
  foreach workload {full quarter idle} {
    set total 0
    if {[dict exists $figures $workload sram_cycles $sram]} {
      dict for {pin count} [dict get $figures $workload sram_cycles $sram] {
        incr total $count
      }
    }
    append row [format " %10d" $total]
  }
  puts $row
}
puts ""
foreach key {top_netlist slice_netlist parasitics activity} {
  if {[dict exists $figures full $key]} {
    puts "[string totitle [string map {_ " "} $key]]: [dict get $figures full $key]"
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

puts ""
set full [dict get $figures full cell_mw]
if {$full <= 0.0} {
  stop "full-load standard-cell power is $full mW"
}

set failed 0
foreach workload {quarter idle} {
  set share [expr {100.0 * [dict get $figures $workload cell_mw] / $full}]
  set limit [dict get $targets $workload]
  set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$result ne "PASS"} {
    set failed 1
  }
  puts [format "POWER %s  %s standard-cell power %.3f mW is %.1f%% of full load %.3f mW, target %.0f%%" \
    $result $workload [dict get $figures $workload cell_mw] $share $full $limit]
}

# Each SRAM's enabled cycles in the idle window, per enable pin
set idle [dict get $figures idle]
set window [expr {[dict get $idle to_ns] - [dict get $idle from_ns]}]
set cycles [dict get $idle sram_cycles]
if {[dict size $cycles] != [dict get $idle srams]} {
  stop "idle figures count enables of [dict size $cycles] SRAMs, not [dict get $idle srams]"
}
set enabled 0
dict for {sram pins} $cycles {
  set total 0
  dict for {pin count} $pins {
    incr total $count
  }
  if {$total > 0} {
    incr enabled
    puts "POWER FAIL  idle enables $sram in $total cycles ($pins)"
  }
}
if {$enabled > 0 || [dict get $idle srams_enabled] > 0} {
  set failed 1
  set result FAIL
} else {
  set result PASS
}
puts [format "POWER %s  idle has %d of %d SRAMs enabled over %d cycles (%d ns), target none" \
  $result [dict get $idle srams_enabled] [dict get $idle srams] \
  [expr {round($window / [dict get $idle period_ns])}] $window]

# ----------------------------------------------------------------------------
# Sign-off's full-load figure
# ----------------------------------------------------------------------------

# The sign-off counts each slice at its own run's power, which includes the
# fakeram views' own power tables besides the fixed figures, and adds the
# fixed figure to every SRAM whether enabled or not.
proc power_figures {path} {
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  set values {}
  foreach key {power_mw macro_power_mw} {
    if {![dict exists $report figures $key]} {
      return ""
    }
    set value [dict get $report figures $key]
    if {[llength $value] > 1 && [dict exists $value value]} {
      set value [dict get $value value]
    }
    lappend values $value
  }
  return $values
}

if {[llength $argv] == 3} {
  lassign [lrange $argv 1 2] slice_report top_report
  set slice_values ""
  set top_values ""
  if {[file exists $slice_report] && [file exists $top_report]} {
    set slice_values [power_figures $slice_report]
    set top_values [power_figures $top_report]
  }
  if {$slice_values eq "" || $top_values eq ""} {
    puts "POWER NOTE  no sign-off power figures in $slice_report and $top_report, so no comparison"
  } else {
    lassign $slice_values slice_mw slice_macro_mw
    lassign $top_values top_mw top_macro_mw
    set slice_cells [expr {$slice_mw - $slice_macro_mw}]
    set top_cells [expr {$top_mw - $top_macro_mw}]
    set signoff_cells [expr {$top_cells + 4 * $slice_cells}]
    set signoff_srams [expr {$top_mw - $signoff_cells}]
    set fixed [dict get $figures open sram_mw]
    set own_top [dict get $figures full cell_mw_by_level top]
    set own_slice [dict get $figures full cell_mw_by_level u_slice0]
    puts ""
    puts [format "Sign-off full load %.2f mW: standard cells %.2f mW (top %.2f, slice %.2f four times), SRAMs %.2f mW" \
      $top_mw $signoff_cells $top_cells $slice_cells $signoff_srams]
    puts [format "  of which %.2f mW are the fixed figures of all %d SRAMs and %.2f mW the fakeram views' own tables" \
      $fixed [dict get $figures open srams] [expr {$signoff_srams - $fixed}]]
    puts [format "Own full load %.2f mW: standard cells %.2f mW (top %.2f, u_slice0 %.2f), SRAMs %.2f mW (estimate)" \
      [expr {$full + [dict get $figures full sram_mw]}] $full $own_top $own_slice [dict get $figures full sram_mw]]
    puts [format "POWER NOTE  standard cells %+.2f%% against the sign-off (top %+.2f%%, slice %+.2f%%)" \
      [expr {100.0 * ($full - $signoff_cells) / $signoff_cells}] \
      [expr {100.0 * ($own_top - $top_cells) / $top_cells}] \
      [expr {100.0 * ($own_slice - $slice_cells) / $slice_cells}]]
  }
}

exit $failed
