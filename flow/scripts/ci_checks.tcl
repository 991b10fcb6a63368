# ============================================================================
# ci_checks.tcl  Constraints, legality and supply of a placed level
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint $::env(CHECKPOINT)
set_layers

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the SDC names must exist. The SDC is read as sign-off
# reads it, with scan_en held in the mode.
tee -file $reports/ci_sdc.txt {read_constraints 1}
set channel [open $reports/ci_sdc.txt]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} [read $channel]]
close $channel
if {$unmatched > 0} {
  lappend failures "$unmatched constraint objects match nothing"
}

# Every endpoint constrained, every input and output given a delay
tee -file $reports/ci_setup.txt {check_setup -verbose}
set channel [open $reports/ci_setup.txt]
set findings [regexp -all -line {^Warning: } [read $channel]]
close $channel
if {$findings > 0} {
  lappend failures "check_setup reports $findings kinds of finding"
}

# ----------------------------------------------------------------------------
# Placement and supply
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $reports/ci_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/ci_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ci_checks: constraints, placement and grid of $design are clean"
