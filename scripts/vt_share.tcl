# ============================================================================
# vt_share.tcl  SLVT share of the standard cells of one level
# ============================================================================

proc stop {message} {
  puts "VT FAIL  $message"
  exit 1
}

if {![info exists ::env(SLVT_CAP_PCT)] || ![string is double -strict $::env(SLVT_CAP_PCT)]} {
  stop "SLVT_CAP_PCT gives no cap"
}
set cap $::env(SLVT_CAP_PCT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A database is read as it stands. A netlist is linked against the LEFs of
# the kit and of any macros and blocks that it holds.
if {[info exists ::env(VT_ODB)] && $::env(VT_ODB) ne ""} {
  set source $::env(VT_ODB)
  if {![file exists $source]} {
    stop "database $source is missing"
  }
  read_db $source
} elseif {[info exists ::env(VT_NETLIST)] && $::env(VT_NETLIST) ne ""} {
  set source $::env(VT_NETLIST)
  if {![file exists $source]} {
    stop "netlist $source is missing"
  }
  set extra_lefs {}
  if {[info exists ::env(VT_EXTRA_LEFS)]} {
    set extra_lefs $::env(VT_EXTRA_LEFS)
  }
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $extra_lefs] {
    read_lef $lef
  }
  read_verilog $source
  set channel [open $source]
  regexp {module\s+(\S+)} [read $channel] -> top
  close $channel
  link_design $top
} else {
  stop "neither VT_ODB nor VT_NETLIST names a design"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$source holds no design"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decap carry no logic and are set aside. Macros and hardened
# blocks are no standard cells. Every other cell counts, tie cells, clock
# gates, lockup latches and clock and repair buffers included.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set aside [dict create tap 0 fill 0 decap 0 macro 0]
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || [string match BLOCK* $type]} {
    dict incr aside macro
  } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
    dict incr aside tap
  } elseif {[string match DECAP* $name]} {
    dict incr aside decap
  } elseif {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
    dict incr aside fill
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    dict incr counts [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour]
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  stop "[llength $unknown] cells of no known threshold voltage, for example [lsort -unique $unknown]"
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts SRAM]}]
if {$total == 0} {
  stop "[$block getName] in $source holds no standard cell"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set result [expr {$share <= $cap ? "PASS" : "FAIL"}]

puts "Standard cells of [$block getName] in $source ([clock format [file mtime $source] -format {%Y-%m-%d %H:%M}])"
puts [format "%-20s %8s %8s %8s %8s %8s %8s %6s  %s" level cells LVT RVT SLVT SRAM "SLVT %" "cap %" result]
puts [format "%-20s %8d %8d %8d %8d %8d %8.2f %6.1f  %s" [$block getName] $total \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts SRAM] \
  $share $cap $result]
puts [format "Set aside: %d taps, %d fill, %d decap, %d macros and blocks" \
  [dict get $aside tap] [dict get $aside fill] [dict get $aside decap] [dict get $aside macro]]
puts "VT $result  [$block getName] SLVT [format %.2f $share]% of $total cells, cap $cap%"

if {$result ne "PASS"} {
  exit 1
}
