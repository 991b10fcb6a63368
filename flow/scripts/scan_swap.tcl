# ============================================================================
# scan_swap.tcl  Replaces every flip-flop with its scan twin
# ============================================================================

source [file dirname [info script]]/common.tcl
read_netlist $build/synth/$design.v

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN both drive QN, so the data path keeps its polarity.
# The scan input SI stays open until the chains are stitched after placement.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped [$twin getName]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}

set channel [open $reports/scan_swap.txt w]
dict for {master count} $swapped {
  puts $channel [format "%-24s %6d" $master $count]
}
puts $channel [format "%-24s %6d" "not swapped" [llength $plain]]
close $channel
puts [exec cat $reports/scan_swap.txt]

if {[llength $plain] > 0} {
  error "flip-flops without a scan twin: [lrange $plain 0 9]"
}

save_checkpoint 2_scan
