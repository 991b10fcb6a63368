# ============================================================================
# scan_stitch.tcl  Eight scan chains per level, ordered by clock branch
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set band [expr {5 * [$block getDbUnitsPerMicron]}]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc place_beside {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
}
if {![dict exists $domains clk]} {
  error "no scan flop on clk"
}

# APB flops first, then the core flops, so that every chain ends on clk and
# a chain changes clock at most twice, each time through a lockup latch.
#
# Within a clock, the flops of one clock gate follow each other, so that
# almost every shift path stays inside one gated branch. Paths between
# branches meet the skew between gates, and ordered by location alone they
# took about 2,300 hold buffers in the slice.
proc snake {keyed band} {
  set bands {}
  foreach item $keyed {
    dict lappend bands [expr {int([lindex $item 1] / $band)}] $item
  }
  set forward 1
  set ordered {}
  foreach row [lsort -integer -decreasing [dict keys $bands]] {
    set items [lsort -real -index 0 [dict get $bands $row]]
    if {!$forward} {
      set items [lreverse $items]
    }
    lappend ordered {*}$items
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[$inst getLocation] $inst]
  }
  return $keyed
}

set ordered {}
foreach root [concat [lsearch -all -inline -not -exact [dict keys $domains] clk] clk] {
  set branches {}
  foreach inst [dict get $domains $root] {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Branches in a snake of 10 um bands by their centre, flops of each
  # branch in a snake of 5 um bands
  set centres {}
  dict for {name insts} $branches {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
  }
  # Each branch is entered from the end nearer the last flop, which keeps
  # the link between branches short.
  set last ""
  foreach centre [snake $centres [expr {2 * $band}]] {
    set items [snake [by_location [dict get $branches [lindex $centre 2]]] $band]
    if {$last ne ""} {
      lassign $last x y
      lassign [lindex $items 0] x0 y0
      lassign [lindex $items end] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
        set items [lreverse $items]
      }
    }
    foreach item $items {
      lappend ordered [list $root [lindex $item 2]]
    }
    set last [lrange [lindex $items end] 0 1]
  }
  puts "[dict size $branches] clock branches on $root"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set total [llength $ordered]
set size  [expr {int(ceil(double($total) / $chain_count))}]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set report {}
set listing [open $reports/scan_chains.tsv w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

  # A chain never ends on the first stage of a synchroniser
  set last [lindex $members end 1]
  if {[regexp {(sync|rst)_q1} [$last getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # Head: the scan input port, or at the top the last slice's scan output
  set head_bterm [$block findBTerm "scan_in\[$chain\]"]
  set head [$head_bterm getNet]
  set head_root clk
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm "scan_out\[$chain\]"]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] > 0 && [[lindex $bterms 0] getName] eq "scan_out\[$chain\]"} {
        set head [new_net scan_link_$chain]
        $iterm disconnect
        $iterm connect $head
      }
    }
  }
  if {$head eq "NULL"} {
    set head [new_net scan_in_net_$chain]
    $head_bterm connect $head
  }

  set previous_net  $head
  set previous_root $head_root
  set previous_inst ""
  set lockups 0
  set position 0
  foreach member $members {
    lassign $member root inst

    # A lockup latch, open while the launching clock is low, joins two clocks
    if {$root ne $previous_root} {
      set launch [[$block findBTerm $previous_root] getNet]
      if {$previous_inst ne ""} {
        set launch [[$previous_inst findITerm CLK] getNet]
      }
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $launch
      set previous_net [new_net ${name}_q]
      [$latch findITerm Q] connect $previous_net
      place_beside $latch $inst
      incr lockups
      puts $listing "$chain\t$position\t$name\tlatch"
      incr position
    }

    [$inst findITerm SI] connect $previous_net
    puts $listing "$chain\t$position\t[$inst getName]\tinverting"
    incr position
    set previous_net  [output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
  }

  # Tail: a buffer from the last flop drives the scan output port
  set tail_bterm [$block findBTerm "scan_out\[$chain\]"]
  set tail [$tail_bterm getNet]
  if {$tail eq "NULL"} {
    set tail [new_net scan_out_net_$chain]
    $tail_bterm connect $tail
  }
  foreach iterm [$tail getITerms] {
    if {![$iterm isOutputSignal]} continue
    set old [$iterm getInst]
    $iterm disconnect
    if {[string match BUF* [[$old getMaster] getName]]} {
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $tail
  place_beside $buffer $previous_inst

  lappend report [list $chain [llength $members] $lockups [[lindex $members 0 1] getName] [$previous_inst getName]]
}
close $listing

# Tie cells left without a load by the old scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}

set channel [open $reports/scan_chains.txt w]
puts $channel [format "%-6s %7s %8s  %-40s %s" chain flops lockups first last]
foreach row $report {
  puts $channel [format "%-6s %7d %8d  %-40s %s" {*}$row]
}
close $channel
puts [exec cat $reports/scan_chains.txt]
