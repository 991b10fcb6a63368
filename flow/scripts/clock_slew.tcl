# ============================================================================
# clock_slew.tcl  Slew at every pin of the clock tree, and drivers sized to it
# ============================================================================

# make flat-timing reads the slew at every pin of the tree (buffers, gates
# and clock pins), rise and fall, at the slow corner, against the 60 ps of
# set_max_transition -clock_path. These procedures read the same pins in
# the current session, on its parasitics, after a timing update, so that a
# size changed in the previous round is seen.

proc clock_slew_pins {target} {
  set scene [list [sta::find_scene ss]]
  sta::worst_slack_cmd max
  set over {}
  foreach iterm [clock_tree_pins] {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} continue
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scene max 0 2]
      if {[string is double -strict $slew] && $slew > $target} {
        lappend over [list $iterm $slew]
        break
      }
    }
  }
  return $over
}

# The driver of a pin over the target takes the next size of its clock
# buffer or gate, until no pin is over or no driver can grow. A size changes
# the delay of every branch below the driver alike, so, unlike a repeater or
# a clone, it moves no load against its neighbours.
proc strengthen_clock_drivers {target} {
  set sized {}
  for {set round 0} {$round < 4} {incr round} {
    set over [clock_slew_pins $target]
    puts "tree slew round $round: [llength $over] tree pins over $target ps at ss"
    set grown 0
    set drivers [dict create]
    foreach item $over {
      set driver [[[lindex $item 0] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set next   [larger_gate $master]
      if {$next eq "" && [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        set index [lsearch -glob $::clock_buffers ${size}_*]
        if {$index >= 0 && $index < [llength $::clock_buffers] - 1} {
          regsub {_ASAP7_75t_\w+$} [lindex $::clock_buffers [expr {$index + 1}]] _ASAP7_75t_$flavour next
        }
      }
      if {$next eq "" || [[ord::get_db] findMaster $next] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $next]
      lappend sized $name
      incr grown
    }
    if {$grown == 0} break
  }
  set left [clock_slew_pins $target]
  puts "[llength [lsort -unique $sized]] clock drivers upsized, [llength $left] tree pins left over $target ps at ss"
  foreach item [lrange [lsort -real -decreasing -index 1 $left] 0 19] {
    puts [format "  %6.1f ps  %s" [lindex $item 1] [pin_name [lindex $item 0]]]
  }
  return [llength $left]
}
