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
  set ::clock_drivers_sized [llength [lsort -unique $sized]]
  puts "$::clock_drivers_sized clock drivers upsized, [llength $left] tree pins left over $target ps at ss"
  foreach item [lrange [lsort -real -decreasing -index 1 $left] 0 19] {
    puts [format "  %6.1f ps  %s" [lindex $item 1] [pin_name [lindex $item 0]]]
  }
  return [llength $left]
}

# Spans of a list of loads along x and y, in database units
proc load_span_x {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}
proc load_span_y {loads} {
  set ys [lmap load $loads {lindex $load 1}]
  return [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net of the tree whose slow pins stand far from its driver is slow for
# its wire, not for its driver: on the top's strip a BUFx24 with 20 ps at
# its output gave 90 ps at leaf buffers 60 to 75 um away (make flat-timing
# in run 43). The slow pins of such a net, with the loads within 25 um of
# them, get a chain of repeaters from the driver, one at most every 60 um,
# the last at their centre. A lone load gets none beside it: one BUFx12
# input at the end of 60 um of M4 is about 30 ps of slew at SS. Loads that
# stand by the driver keep it, so the net is split rather than delayed
# whole where it can be. With whole set, only a net whose loads all go
# behind the repeaters gets them, so that no load is delayed against its
# neighbours on the net. Each round reads the parasitics of the session as
# the caller set them, and the caller's command renews them between rounds.
proc repeat_slow_clock_loads {target buffer prefix reestimate {rounds 3} {whole 0}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "no clock repeater cell $buffer"
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set over [clock_slew_pins $target]
    set nets [dict create]
    foreach item $over {
      set iterm [lindex $item 0]
      dict lappend nets [[$iterm getNet] getName] [pin_name $iterm]
    }
    set added 0
    dict for {name slow} $nets {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set box [$driver getBBox]
      set x0  [expr {[$box xCenter] / double($dbu)}]
      set y0  [expr {[$box yCenter] / double($dbu)}]
      # The slow pins are taken in clusters along the longer side, each
      # cluster with every load of the net within 25 um of its centre.
      set slow_loads {}
      foreach load [net_loads $net] {
        if {[lindex $load 2] in $slow} {
          lappend slow_loads $load
        }
      }
      set wide [expr {[load_span_x $slow_loads] >= [load_span_y $slow_loads]}]
      set clusters {}
      set cluster {}
      foreach load [lsort -integer -index [expr {$wide ? 0 : 1}] $slow_loads] {
        if {[llength $cluster] > 0 && abs([lindex $load [expr {$wide ? 0 : 1}]] - \
              [lindex [lindex $cluster 0] [expr {$wide ? 0 : 1}]]) > 30.0 * $dbu} {
          lappend clusters $cluster
          set cluster {}
        }
        lappend cluster $load
      }
      if {[llength $cluster] > 0} {
        lappend clusters $cluster
      }
      set taken [dict create]
      foreach cluster $clusters {
        lassign [load_centre $cluster] cx cy
        set cx [expr {$cx / double($dbu)}]
        set cy [expr {$cy / double($dbu)}]
        set group {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [pin_name $iterm]
          if {[dict exists $taken $pin]} continue
          set lbox [$iterm getBBox]
          set lx [expr {[$lbox xCenter] / double($dbu)}]
          set ly [expr {[$lbox yCenter] / double($dbu)}]
          if {abs($lx - $cx) + abs($ly - $cy) <= 25.0 || $pin in [lmap load $cluster {lindex $load 2}]} {
            lappend group $iterm
            dict set taken $pin 1
          }
        }
        if {[llength $group] == 0} continue
        if {$whole && [llength $group] < [llength [net_loads $net]]} continue
        set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
        if {[llength $group] == 1} {
          set count [expr {int(ceil($distance / 60.0)) - 1}]
          set parts [expr {$count + 1}]
        } else {
          set count [expr {max(1, int(ceil($distance / 60.0)))}]
          set parts $count
        }
        if {$count < 1 || $distance < 20.0} continue
        # From the loads back to the driver, each repeater driving the
        # last, every one of them on the slow net itself. The cells are
        # made in the database, since insert_buffer stopped on EST-0104
        # after a global route.
        set loads $group
        for {set k $count} {$k >= 1} {incr k -1} {
          set x [expr {$x0 + ($cx - $x0) * $k / double($parts)}]
          set y [expr {$y0 + ($cy - $y0) * $k / double($parts)}]
          set index [incr ::clock_repeaters]
          set repeater [odb::dbInst_create $block $master ${prefix}_$index]
          set output   [odb::dbNet_create $block clknet_${prefix}_$index]
          if {$repeater eq "NULL" || $output eq "NULL"} {
            error "clock repeater ${prefix}_$index exists already"
          }
          $output setSigType CLOCK
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
          }
          [$repeater findITerm A] connect $net
          [$repeater findITerm Y] connect $output
          $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          $repeater setPlacementStatus PLACED
          set loads [list [$repeater findITerm A]]
          incr added
        }
      }
    }
    puts "clock repeater round $round: [dict size $nets] nets over $target ps at ss, $added repeaters"
    incr inserted $added
    if {$added == 0 || $round == $rounds - 1} break
    detailed_placement
    if {$reestimate ne ""} {
      {*}$reestimate
    }
  }
  puts "$inserted clock repeaters, [llength [clock_slew_pins $target]] tree pins left over $target ps at ss"
  return $inserted
}
set clock_repeaters 0
