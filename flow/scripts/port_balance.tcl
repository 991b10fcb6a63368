# ============================================================================
# port_balance.tcl  Registers at the top's ports clocked near the mean
# ============================================================================

# The sign-off holds every register on a port path within 50 ps of the
# register mean at every corner (port skew). The top's tree stage and its
# session at global route bring each such register inside a window around
# the mean on the parasitics of the session.
#
# A register is on a port path when a path from an input (clocks aside)
# ends at it, other than one under a maximum delay, or a path to an output
# starts at it, as the sign-off takes it.
proc port_register_clock_pins {arrivals} {
  set names [dict create]
  set inputs [all_inputs -no_clocks]
  # The paths are read to the end before any other query, since a slack
  # query frees the paths still to be read (the hold mend of the tree stage
  # stopped on SIGABRT so).
  set ends {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
      lappend ends [$end pin]
    }
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    set name [get_full_name [get_pins -quiet [pin_name [$inst findITerm CLK]]]]
    if {[dict exists $arrivals $name]} {
      dict set names $name 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# The buffers from a clock net up to the root, nearest first, up to the
# first one that is not a buffer (a gate, a port or a block pin); gated is
# set when a clock gate stands on the way
proc clock_ancestors {net gatedvar} {
  upvar $gatedvar gated
  set gated 0
  set chain {}
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![string match BUF* $master]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Ungated leaf nets of the register tree, by name: the net, its driver's
# place (database units), the mean arrival of its registers and their count
proc leaf_clock_nets {arrivals} {
  set found [dict create]
  dict for {name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
    dict lappend found [$net getName] $arrival
  }
  set leaves [dict create]
  set block [ord::get_db_block]
  dict for {name values} $found {
    set net [$block findNet $name]
    clock_ancestors $net gated
    if {$gated} continue
    set box [[$net getFirstOutput] getBBox]
    dict set leaves $name [list $net [$box xCenter] [$box yCenter] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength [net_loads $net]]]
  }
  return $leaves
}

proc pin_arrival {iterm} {
  return [mean_arrival [get_pins [pin_name $iterm]]]
}

# A late port register's leaf buffer takes its clock from further up its
# own branch, from the input net of the nearest buffer above it that is
# early enough and whose driver stands within 80 um, so that the leaf's
# registers arrive inside the window; an early port register takes a delay
# buffer in front of its clock pin, a round at a time. A register behind a
# clock gate stays on its branch.
proc balance_port_registers {early late reestimate} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set lifted  0
  set moved   0
  set delayed 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [register_arrivals]
    set mean     [mean_clock_arrival clk ss]
    set ports    [port_register_clock_pins $arrivals]
    set changed  0
    set outside  0
    set done     [dict create]
    unset -nocomplain leaves
    foreach name $ports {
      set offset [expr {[dict get $arrivals $name] - $mean}]
      if {$offset >= $early && $offset <= $late} continue
      incr outside
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      set own   [$iterm getNet]
      set chain [clock_ancestors $own gated]
      if {$offset < $early} {
        delay_register_clock $iterm
        incr delayed
        incr changed
        continue
      }
      if {$gated || [llength $chain] == 0} {
        puts [format "port register %s stays %.1f ps from the mean (gated)" $name $offset]
        continue
      }
      set leaf [lindex $chain 0]
      if {[dict exists $done [$leaf getName]]} continue
      dict set done [$leaf getName] 1
      set input [$leaf findITerm A]
      set base  [pin_arrival $input]
      set lbox  [$input getBBox]
      set lx    [$lbox xCenter]
      set ly    [$lbox yCenter]
      set target ""
      foreach above [lrange $chain 1 end] {
        set gain [expr {$base - [pin_arrival [$above findITerm A]]}]
        set source [[$above findITerm A] getNet]
        if {[$source getFirstOutput] eq "NULL"} break
        set dbox [[$source getFirstOutput] getBBox]
        set distance [expr {(abs([$dbox xCenter] - $lx) + abs([$dbox yCenter] - $ly)) / double($dbu)}]
        if {$distance > 80.0} break
        if {$offset - $gain <= $late - 5.0} {
          set target $source
          break
        }
      }
      if {$target eq ""} {
        # Else the register alone moves to the nearest ungated leaf within
        # 60 um whose registers stand inside the window.
        if {![info exists leaves]} {
          set leaves [leaf_clock_nets $arrivals]
        }
        set box [$iterm getBBox]
        set x   [$box xCenter]
        set y   [$box yCenter]
        set best ""
        set best_distance 1e9
        dict for {leaf_name info} $leaves {
          lassign $info net nx ny arrival count
          if {$net eq $own || $count >= 12} continue
          set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
          if {$distance > 60.0 || $distance >= $best_distance} continue
          if {$arrival - $mean >= $early + 3.0 && $arrival - $mean <= $late - 5.0} {
            set best $net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          puts [format "port register %s stays %.1f ps from the mean (no branch within reach)" $name $offset]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "port register %s (%.1f ps after the mean) now on %s, %.0f um away" $name $offset [$best getName] $best_distance]
        incr moved
        incr changed
        continue
      }
      $input disconnect
      $input connect $target
      puts [format "leaf %s of %s (%.1f ps after the mean) now on %s" [$leaf getName] $name $offset [$target getName]]
      incr lifted
      incr changed
    }
    puts [format "port register round %d: %d of %d outside %.0f to %.0f ps of the mean %.1f ps" \
      $round $outside [llength $ports] $early $late $mean]
    if {$changed == 0} break
    detailed_placement
    {*}$reestimate
  }
  set arrivals [register_arrivals]
  set mean     [mean_clock_arrival clk ss]
  set offsets  [lmap name [port_register_clock_pins $arrivals] {expr {[dict get $arrivals $name] - $mean}}]
  puts [format "%d leaf buffers moved up, %d registers moved, %d delay buffers; port registers %.1f to %.1f ps from the mean" \
    $lifted $moved $delayed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# A delay buffer in front of one register's clock pin, made in the database,
# since insert_buffer stopped on EST-0104 after a global route. The count
# starts again in each session, so it skips the names of earlier stages.
proc delay_register_clock {iterm} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index  [incr ::port_delays]
  while {[$block findInst clkport_$index] ne "NULL" || [$block findNet clknet_port_$index] ne "NULL"} {
    set index [incr ::port_delays]
  }
  set inst   [odb::dbInst_create $block $master clkport_$index]
  set net    [odb::dbNet_create $block clknet_port_$index]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "port delay buffer clkport_$index exists already"
  }
  $net setSigType CLOCK
  set own [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $own
  [$inst findITerm Y] connect $net
  $inst setLocation [$box xCenter] [$box yCenter]
  $inst setPlacementStatus PLACED
}
set port_delays 0
