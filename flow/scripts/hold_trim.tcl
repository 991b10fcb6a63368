# ============================================================================
# hold_trim.tcl  Removes hold chains that the routed wires made needless
# ============================================================================

# Earliest arrival (ps) at a pin for each corner and edge, as a dict keyed
# by corner,edge
proc trim_arrivals {pin} {
  set found [dict create]
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner,$edge] || $time < [dict get $found $corner,$edge]} {
        dict set found $corner,$edge $time
      }
    }
    $paths finish
  }
  return $found
}

# Worst hold slack (ps) at a pin for each corner and edge
proc trim_slacks {pin} {
  set found [dict create]
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $found $corner,$edge] || $slack < [dict get $found $corner,$edge]} {
        dict set found $corner,$edge $slack
      }
    }
    $paths finish
  }
  return $found
}

# Largest value of a Liberty property over the corners' views of a pin
proc trim_lib_value {iterm property} {
  set value 0.0
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  foreach port [get_lib_pins -quiet */$name] {
    set value [expr {max($value, [get_property $port $property])}]
  }
  return $value
}

# Hold buffers in chains, each buffer driving the next alone
proc trim_chains {} {
  set rule {^(hold[0-9]+|holdmend_[0-9]+|treemend_[0-9]+)$}
  set holds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $rule [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      dict set holds [$inst getName] $inst
    }
  }
  set next [dict create]
  set followed [dict create]
  dict for {name inst} $holds {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load  [lindex $loads 0]
    set other [[$load getInst] getName]
    if {[dict exists $holds $other] && [[$load getMTerm] getName] eq "A"} {
      dict set next $name $other
      dict set followed $other 1
    }
  }
  set chains {}
  dict for {name inst} $holds {
    if {[dict exists $followed $name]} continue
    set chain [list $inst]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain [dict get $holds $name]
    }
    lappend chains $chain
  }
  return [list [dict size $holds] $chains]
}

# The loads of a chain move to the net in front of the chain, or of its
# tail, where every load keeps hold slack of at least margin (ps) at both
# corners. The estimate takes the removed buffers' delay off each load's
# present slack on the same edge and leaves out the longer wire that the
# loads will then have, which only delays them. It also leaves out the
# library hold time, which rises as the load sees a sharper edge: a scan
# input on the global route read 5.9 ps against an estimate of 8 ps, so the
# margin must be larger than the repair's own. The driver that takes over
# the loads must keep setup_guard (ps) of setup slack once its delay grows
# by its drive resistance times the loads' pins and the removed nets' wire.
proc trim_pass {margin setup_guard} {
  set block [ord::get_db_block]
  lassign [trim_chains] holds chains

  # Nets that a chain must not touch
  set clock_nets [dict create]
  foreach iterm [clock_tree_pins] {
    dict set clock_nets [[$iterm getNet] getName] 1
  }

  # Requireds at every pin
  sta::worst_slack_cmd min
  sta::find_requireds
  set scene [sta::find_scene ss]

  set cuts {}
  set skipped [dict create]
  set covered [dict create]
  set heads [dict create]
  foreach chain $chains {
    set head   [lindex $chain 0]
    set last   [lindex $chain end]
    set input  [[$head findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      dict incr skipped unconnected
      continue
    }

    # Untouchable, clock and port nets
    set untouchable 0
    foreach net [concat [list $input] [lmap inst $chain {[$inst findITerm Y] getNet}]] {
      if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
          [dict exists $clock_nets [$net getName]]} {
        set untouchable 1
      }
    }
    foreach inst $chain {
      if {[$inst isDoNotTouch]} {
        set untouchable 1
      }
    }
    if {$untouchable} {
      dict incr skipped untouchable
      continue
    }
    if {[llength [$output getBTerms]] > 0 || [$input getFirstOutput] eq "NULL"} {
      dict incr skipped port
      continue
    }

    # Slack of each load and arrivals along the chain
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set slacks   [lmap iterm $loads {trim_slacks [get_pins [pin_name $iterm]]}]
    set arrivals [lmap inst $chain {trim_arrivals [get_pins [pin_name [$inst findITerm A]]]}]
    set end      [trim_arrivals [get_pins [pin_name [$last findITerm Y]]]]

    # Longest tail that the loads can do without
    set cut -1
    for {set index 0} {$index < [llength $chain] && $cut < 0} {incr index} {
      set start [lindex $arrivals $index]
      set met 1
      foreach key {ff,rise ff,fall ss,rise ss,fall} {
        if {![dict exists $start $key] || ![dict exists $end $key]} {
          set met 0
          break
        }
        set delay [expr {[dict get $end $key] - [dict get $start $key]}]
        foreach slack $slacks {
          if {![dict exists $slack $key] || [dict get $slack $key] - $delay < $margin} {
            set met 0
          }
        }
      }
      if {$met} {
        set cut $index
      }
    }
    if {$cut < 0} {
      dict incr skipped hold
      continue
    }

    # Setup through the driver that takes the loads
    set tail   [lrange $chain $cut end]
    set first  [[lindex $tail 0] findITerm A]
    set driver [[$first getNet] getFirstOutput]
    set added  [expr {-[trim_lib_value $first capacitance]}]
    foreach iterm $loads {
      set added [expr {$added + [trim_lib_value $iterm capacitance]}]
    }
    foreach inst $tail {
      set net [get_nets [[[$inst findITerm Y] getNet] getName]]
      set added [expr {$added + [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]}]
    }
    set growth [expr {[trim_lib_value $driver drive_resistance] * max($added, 0.0)}]
    set credit 0.0
    if {$cut > 0} {
      set start  [lindex $arrivals $cut]
      set credit [expr {min([dict get $end ss,rise] - [dict get $start ss,rise],
                            [dict get $end ss,fall] - [dict get $start ss,fall])}]
    }
    set setup [sta::time_sta_ui [get_property [get_pins [pin_name $driver]] slack_max]]
    if {$setup - $growth + $credit < $setup_guard} {
      dict incr skipped setup
      continue
    }

    # A chain in series with one already taken waits for the next pass,
    # because each estimate counts its own chain's delay alone
    set head_pin [pin_name $first]
    set cone [get_fanout -from [get_pins [pin_name [$last findITerm Y]]] -flat -trace_arcs timing]
    set series [dict exists $covered $head_pin]
    foreach pin $cone {
      if {[dict exists $heads [get_full_name $pin]]} {
        set series 1
        break
      }
    }
    if {$series} {
      dict incr skipped series
      continue
    }
    foreach pin $cone {
      dict set covered [get_full_name $pin] 1
    }
    dict set heads $head_pin 1
    lappend cuts $tail
  }

  # Loads to the net in front, buffers and their nets out
  set buffers 0
  foreach tail $cuts {
    set target [[[lindex $tail 0] findITerm A] getNet]
    set output [[[lindex $tail end] findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    foreach inst $tail {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr buffers
    }

    # The router connects the merged net afresh, since the ECO's own
    # unrouting sees only the cells that are still placed
    set wire [$target getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "hold trim pass: %d hold buffers in %d chains, %d chains and %d buffers removed, chains kept for %s" \
    $holds [llength $chains] [llength $cuts] $buffers $skipped]
  return [list [llength $cuts] $buffers]
}

proc trim_hold_buffers {margin {setup_guard 20}} {
  set chains  0
  set buffers 0
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [trim_pass $margin $setup_guard] taken removed
    incr chains $taken
    incr buffers $removed
    if {$taken == 0} break
  }
  puts [format "hold trim: %d chains and %d hold buffers removed at %.1f ps of margin, hold WNS %.1f ps at ff and %.1f ps at ss" \
    $chains $buffers $margin [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
  return $buffers
}
