# ============================================================================
# ir_levels.tcl  Static IR drop of both levels added per rail
# ============================================================================

# usage: tclsh ir_levels.tcl SLICE_REPORT TOP_REPORT IR_DIR
#
# The drops of the slice and the top add at a slice's cells, and the limit
# holds at 1.25 times the power, where a static drop scales with the
# current. The sum is taken once from the ir check of each level's sign-off
# run and once for each workload of ir-workloads (IR_DIR).

package require json

proc stop {message} {
  puts "IR FAIL  $message"
  exit 1
}

foreach name {IR_TOTAL_PCT IR_SCALE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    stop "$name gives no number"
  }
}
set limit $::env(IR_TOTAL_PCT)
set scale $::env(IR_SCALE)
if {![info exists ::env(IR_WORKLOADS)] || [llength $::env(IR_WORKLOADS)] == 0} {
  stop "IR_WORKLOADS names no workload"
}

if {[llength $argv] != 3} {
  stop "usage: ir_levels.tcl SLICE_REPORT TOP_REPORT IR_DIR"
}

# ----------------------------------------------------------------------------
# Drops of each level
# ----------------------------------------------------------------------------

proc level_drops {path} {
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    stop "$path holds no ir check"
  }
  set odb ""
  dict for {file hash} [dict get $report inputs] {
    if {[string match *.odb $file]} {
      set odb "$file [string range $hash 0 11]"
    }
  }
  puts [format "%-10s %s, verdict %s, ir %s, written %s, database %s" [dict get $report name] $path \
    [dict get $report verdict] [dict get $report checks ir status] \
    [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}] $odb]
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    if {![regexp {^([-0-9.eE+]+) %} [dict get $item text] -> share]} {
      stop "$path: no drop in '[dict get $item text]' of [dict get $item name]"
    }
    dict set drops $net $share
  }
  if {[dict size $drops] == 0} {
    stop "$path: the ir check gave no drop"
  }
  return $drops
}

set slice [level_drops [lindex $argv 0]]
set top   [level_drops [lindex $argv 1]]

proc workload_drops {folder workload level} {
  set path [file join $folder ${workload}_${level}.drops]
  if {![file exists $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set values [string trim [read $channel]]
  close $channel
  if {[catch {dict get $values drop_pct} drops] || [dict size $drops] == 0} {
    stop "$path gives no drop"
  }
  dict for {net share} $drops {
    if {![string is double -strict $share]} {
      stop "$path: no drop for $net"
    }
  }
  return $drops
}

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

proc add_levels {label slice top} {
  global limit scale failed
  foreach net [lsort -unique [concat [dict keys $slice] [dict keys $top]]] {
    foreach {level drops} [list slice $slice top $top] {
      if {![dict exists $drops $net]} {
        stop "$label: the $level gives no drop on $net"
      }
    }
    set sum [expr {[dict get $slice $net] + [dict get $top $net]}]
    set scaled [expr {$sum * $scale}]
    set result [expr {$scaled <= $limit ? "PASS" : "FAIL"}]
    if {$result ne "PASS"} {
      set failed 1
    }
    puts [format "IR %s  %-8s %-4s slice %.3f%% + top %.3f%% = %.3f%%, %.3f%% at %.2f times, limit %.1f%%" \
      $result $label $net [dict get $slice $net] [dict get $top $net] $sum $scaled $scale $limit]
  }
}

set failed 0
add_levels sign-off $slice $top
foreach workload $::env(IR_WORKLOADS) {
  add_levels $workload [workload_drops [lindex $argv 2] $workload slice] [workload_drops [lindex $argv 2] $workload top]
}
exit $failed
