# ============================================================================
# scan_stitch.tcl  Eight scan chains per level, ordered by location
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
proc by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[$inst getLocation] $inst [[[$inst findITerm CLK] getNet] getName]]
  }
  return $keyed
}

# Cut the level into vertical strips of equal count, then snake through each
# strip from north to south in bands of 5 um. Within a band, the flops of
# each 5 um tile follow each other by clock branch, starting with the branch
# of the tile before. A shift path between two gated branches meets their
# skew and needs a hold buffer, and by location alone 2,338 of the slice's
# 3,498 hold buffers were on such links (run 27). Ordering the flops by
# branch across the whole level instead left only 56 of them, but its
# longer links raised the global route's wire by 18% and the clock-pin slew
# there from 58 to 218 ps (run 29).
set tile $band
set ordered {}
foreach root [concat [lsearch -all -inline -not -exact [dict keys $domains] clk] clk] {
  set keyed [lsort -integer -index 0 [by_location [dict get $domains $root]]]
  set size  [expr {int(ceil(double([llength $keyed]) / $chain_count))}]

  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set members [lrange $keyed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set bands {}
    foreach item $members {
      dict lappend bands [expr {[lindex $item 1] / $band}] $item
    }
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $bands]] {
      set tiles {}
      foreach item [dict get $bands $row] {
        dict lappend tiles [expr {[lindex $item 0] / $tile}] $item
      }
      set columns [lsort -integer [dict keys $tiles]]
      if {!$forward} {
        set columns [lreverse $columns]
      }
      set last ""
      foreach column $columns {
        set items [lsort -index 3 [lsort -integer -index 0 [dict get $tiles $column]]]
        if {!$forward} {
          set items [lreverse $items]
        }
        set items [concat [lsearch -all -inline -index 3 -exact $items $last] \
                          [lsearch -all -inline -index 3 -not -exact $items $last]]
        foreach item $items {
          lappend ordered [list $root [lindex $item 2]]
        }
        set last [lindex $items end 3]
      }
      set forward [expr {!$forward}]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc sync_first_stage {member} {
  regexp {(sync|rst)_q1} [[lindex $member 1] getName]
}

proc sync_first_stages_inside {members} {
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    set member [lindex $members $i]
    set root   [lindex $member 0]
    if {![sync_first_stage $member]} continue
    if {$i < [llength $members] - 1 && [lindex $members $i+1 0] eq $root} continue
    # The nearest flop before it, of the same clock and no first stage
    # itself, moves to just behind it.
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      if {[lindex $members $j 0] ne $root} {
        set j -1
        break
      }
      if {![sync_first_stage [lindex $members $j]]} break
    }
    if {$j < 0} {
      error "scan stitch: synchroniser stage [[lindex $member 1] getName] has no flop of its own clock to feed"
    }
    set moved   [lindex $members $j]
    set members [linsert [lreplace $members $j $j] $i $moved]
  }
  return $members
}

set total [llength $ordered]
set size  [expr {int(ceil(double($total) / $chain_count))}]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set report {}
set listing [open $reports/scan_chains.tsv w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

  # The first stage of a synchroniser feeds one flip-flop of its own clock
  # and nothing else, so its scan output goes to a flop of the same clock:
  # never to a lockup latch, which the crossing check counts as a load on
  # the stage (the APB acknowledge synchroniser in front of chain 0's
  # lockup, run 55), nor to the chain's tail. Such a stage trades places
  # with the flop before it, until none is left in front of a clock change.
  set members [sync_first_stages_inside $members]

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
