# ============================================================================
# eco.tcl  Timing and electrical ECO on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/clock_slew.tcl

# The SDC sets no fanout limit, and the fanout count crashes without one
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A pin as the timing reports print it, brackets unescaped
proc find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set owner [string range $name 0 [expr {$split - 1}]]
  set inst  [$block findInst $owner]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
  }
  if {$inst eq "NULL"} {
    error "pin $name of the timing report is not in the database"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# The resizer sizes a net's driver from its own wire estimate, which on
# the top's 120 um runs from the RAMs to the trace strip read 173 ps where
# the routed wire gave 399 ps. A buffer or inverter that drives a pin over
# the slew limit on the routed wires takes the family's strongest size.
proc strengthen_drivers {} {
  set block  [ord::get_db_block]
  set report $::reports/eco_slew_routed.txt
  tee -quiet -file $report {report_check_types -max_slew -violators -digits 1}
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set swapped {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set iterm [[$iterm getNet] getFirstOutput]
      if {$iterm eq "NULL"} continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> family flavour]} continue
    set strongest [expr {$family eq "BUF" ? "BUFx12f" : "INVx11"}]_ASAP7_75t_$flavour
    if {[[$inst getMaster] getName] eq $strongest || [$inst getName] in $swapped} continue
    # The buffers above BUFx12f drive more already and keep their size
    if {[regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    lappend swapped [$inst getName]
  }
  puts "[llength $swapped] drivers of nets over the slew limit took the strongest size: $swapped"
}

# Sizing left the counter store's entry registers 0.4 to 1.5 ps short of
# setup behind u_counters.u_drain_arbiter (run 77 and its ECO trials). A
# register that still misses the margin takes the SLVT flavour of its own
# cell, which has the same footprint and pins, so nothing moves or is
# routed again. The swap is undone where the register's setup does not
# improve or the design's hold falls below the margin.
proc speed_up_capture_registers {setup_margin hold_margin} {
  set db [ord::get_db]
  set swapped {}
  set ends [lmap path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {$path pin}]
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} continue
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set setup [get_property $pin slack_max]
    set hold  [sta::worst_slack -min]
    set own   [$inst getMaster]
    $inst swapMaster $faster
    if {[get_property $pin slack_max] <= $setup || [sta::worst_slack -min] < min($hold, $hold_margin)} {
      $inst swapMaster $own
      continue
    }
    lappend swapped [$inst getName]
  }
  puts [format "%d registers short of setup took the SLVT flavour, setup WNS %.1f ps, hold WNS %.1f ps: %s" \
    [llength $swapped] [sta::worst_slack -max] [sta::worst_slack -min] $swapped]
}

# Hold repair can leave endpoints whose driver also feeds tight paths
# (RSZ-0064). A delay cell goes in front of each such endpoint pin alone
# where that pin has the setup slack to spare, up to three per pin.
proc mend_hold {margin setup_margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    # The paths are read to the end before any other query, since a slack
    # query updates the search and frees the paths still to be read (the
    # top's tree stage stopped on SIGABRT so on the placement of run 40).
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {$path pin}]
    set pins {}
    foreach pin $ends {
      if {![get_property $pin is_port] && [get_property $pin slack_max] >= $setup_margin &&
          ![[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
        lappend pins $pin
      }
    }
    set block [ord::get_db_block]
    foreach pin $pins {
      set box   [[sta::sta_to_db_pin $pin] getBBox]
      set index [incr ::hold_mends]
      while {[$block findInst holdmend_$index] ne "NULL"} {
        set index [incr ::hold_mends]
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name holdmend_$index -net_name holdmend_net_$index
    }
    if {[llength $pins] == 0} break
    incr mended [llength $pins]
  }
  puts [format "%d delay cells in front of hold endpoints, hold WNS %.1f ps" $mended [sta::worst_slack -min]]
}

set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

# Round N of the re-check (eco.sh) repairs setup and hold again on the
# routed and extracted database of the round before
set recheck [expr {[info exists ::env(ECO_RECHECK)] ? $::env(ECO_RECHECK) : 0}]

# eco.sh reads these lines to decide on another round
proc write_routed_slack {} {
  set channel [open $::reports/eco_slack.txt w]
  puts $channel [format "setup WNS on the extracted wires (ps) %.4f" [sta::worst_slack -max]]
  puts $channel [format "hold WNS on the extracted wires (ps) %.4f" [sta::worst_slack -min]]
  close $channel
}

# Sizing and threshold voltage alone, which move few cells. Buffers made
# here are built from global routes, which the routed nets lack (RSZ-0074).
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
}

# The setup slack that a hold endpoint needs for a delay cell of its own:
# 60 ps unless the stage sets less (both levels do, in the make file)
set mend_setup [expr {[info exists ::env(ECO_MEND_SETUP)] ? $::env(ECO_MEND_SETUP) : 60}]

# With ECO_MEND_FIRST set, the delay cells also go in ahead of hold repair.
# At the top, repair_hold's own changes to the event merge's input path were
# undone in its last iteration, and the setup slack that the session read
# afterwards left all but one skid register unmended (run 46).
set mend_first [expr {[info exists ::env(ECO_MEND_FIRST)] ? $::env(ECO_MEND_FIRST) : 0}]

# Setup is repaired with 5 ps of margin unless ECO_SETUP_MARGIN says
# otherwise. The rerouted nets of the top's ECO took 1.1 ps from the
# received RAM's gate enable after its repair had met it (run 48), so the
# top asks for more.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# ----------------------------------------------------------------------------
# Clock port net (attempt 0, a session of its own)
# ----------------------------------------------------------------------------

# The slice's port buffer stands at the clock pin on the north edge, and its
# net runs 98.7 um to the tree builder's root buffer at the registers'
# centre, whose input read 63.1 ps at SS routed against the 60 ps of
# set_max_transition -clock_path (make flat-timing in run 57). The same
# repeater at the tree stage or in the global route's clock session moved
# the timing that the later stages build on past the floor for detailed
# routing (DR-59). Here it goes in on the routed database, where only the
# port net and its own wires are routed again, and the repair below then
# works on the extracted wires of the changed tree. A load of a clock port
# buffer's net over ECO_PORT_SLEW at SS gets a repeater halfway between
# the buffer and the load. The repeater delayed the register mean by 8.3 ps
# against the net's other load, a delay buffer beside the pin that clocks
# the early port registers, and the slice's port skew went from 43.6 to
# 52.7 ps against 50 (run 58's first trial). The loads left by the buffer
# therefore go behind a repeater of their own, so that both branches take
# a buffer's delay. The far branch's repeater delays the root buffer by
# 10.1 ps at SS and 4.0 ps at FF, where a BUFx16f on the short near
# branch took 21.8 ps at SS and left the port registers 11 ps later than
# before against the rest (second trial). The near one is therefore a
# BUFx6f, the kit's fastest buffer on a light load at SS (15.9 ps at 2 fF
# against 20.2 ps of the BUFx16f). Without ECO_PORT_SLEW (the top)
# nothing changes.
proc add_port_repeater {master port_net iterms x y name} {
  set block    [ord::get_db_block]
  set repeater [odb::dbInst_create $block $master $name]
  set output   [odb::dbNet_create $block clknet_$name]
  if {$repeater eq "NULL" || $output eq "NULL"} {
    error "clock port repeater $name exists already"
  }
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$repeater findITerm A] connect $port_net
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
  puts [format "clock port repeater %s (%s) at (%.1f, %.1f) in front of %s" $name [$master getName] \
    [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] \
    [join [lmap iterm $iterms {pin_name $iterm}] ", "]]
}

proc repeat_clock_port_loads {target} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set scene  [list [sta::find_scene ss]]
  # A vertex keeps the slews of the last timing update
  sta::worst_slack_cmd max
  set added  {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
      foreach port_in [[$bterm getNet] getITerms] {
        set buffer [$port_in getInst]
        if {![$port_in isInputSignal] || ![string match clkport* [$buffer getName]]} continue
        set port_net [[$buffer findITerm Y] getNet]
        set type     [[$buffer getMaster] getName]
        if {![regexp {_ASAP7_75t_(\w+)$} $type -> flavour]} {
          error "clock port buffer [$buffer getName] is not a kit cell: $type"
        }
        set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
        set near_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
        set driver_box [[$buffer findITerm Y] getBBox]
        set far  {}
        set near {}
        foreach iterm [$port_net getITerms] {
          if {![$iterm isInputSignal]} continue
          set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
          set slew 0.0
          foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $scene max 0 2]
            if {![string is double -strict $value]} {
              error "no slew at SS on clock port load [pin_name $iterm]"
            }
            set slew [expr {max($slew, $value)}]
          }
          set box [$iterm getBBox]
          puts [format "clock port load %s: %.1f ps at SS, %.1f um from the port buffer" [pin_name $iterm] $slew \
            [expr {(abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])) / double($dbu)}]]
          if {$slew > $target} {
            lappend far $iterm
          } else {
            lappend near $iterm
          }
        }
        if {[llength $far] == 0} continue
        foreach iterm $far {
          set box  [$iterm getBBox]
          set name clkport_rep_[llength $added]
          add_port_repeater $master $port_net [list $iterm] \
            [expr {([$driver_box xCenter] + [$box xCenter]) / 2.0}] [expr {([$driver_box yCenter] + [$box yCenter]) / 2.0}] $name
          lappend added $name
        }
        if {[llength $near] > 0} {
          set xs [lmap iterm $near {[$iterm getBBox] xCenter}]
          set ys [lmap iterm $near {[$iterm getBBox] yCenter}]
          set name clkport_rep_[llength $added]
          add_port_repeater $near_master $port_net $near \
            [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $name
          lappend added $name
        }
      }
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Clock tree slew (attempt 0, with the clock port net)
# ----------------------------------------------------------------------------

# make flat-timing found the input of each slice's clkclone_3 at 66.3 ps at
# SS, 63.1 ps at TT and 63.0 ps at FF, 46.9 um from its BUFx24 driver on the
# root net of the register tree, and two leaf buffer inputs of the
# ungated tree at 60.7 and 60.3 ps (run 78), where the tree stages had
# sized the tree on the placement and global route estimates. A slew that
# hardly changes with the corner comes from the wire, not from
# the driver, so a pin over ECO_TREE_SLEW at SS on the extracted wires is
# mended here, on the routed database:
#
# - A driver that has a larger clock size takes it. A size changes every
#   branch below the driver alike.
# - Otherwise a clock buffer whose input is slow moves halfway along the
#   line to its driver and takes the next clock buffer size, so that its
#   input wire halves and its own, stronger output drives the length that
#   it left behind. Its branch keeps its stage count, unlike a repeater,
#   which would delay it by a buffer against its neighbours.
# - A register, clock gate or macro pin is left as it is and listed.
#
# The nets of the changed cells are routed again with the port net's.
proc next_clock_buffer {master} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -glob $::clock_buffers ${size}_*]
  if {$index < 0 || $index == [llength $::clock_buffers] - 1} {
    return ""
  }
  regsub {_ASAP7_75t_\w+$} [lindex $::clock_buffers [expr {$index + 1}]] _ASAP7_75t_$flavour next
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

proc repair_tree_slew {target} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set over  [clock_slew_pins $target]
  puts "clock tree: [llength $over] pins over $target ps at SS on the extracted wires"
  set nets [dict create]
  foreach item $over {
    lassign $item iterm slew
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    puts [format "  %6.1f ps  %s on %s" $slew [pin_name $iterm] [$net getName]]
    # A net driven by a port is the constraints', and the port buffer's own
    # net is the port session's
    if {$driver eq "NULL" || [string match clkport* [[$driver getInst] getName]]} {
      puts "clock tree: [pin_name $iterm] left to the port"
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  set changed {}
  dict for {name iterms} $nets {
    set net    [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set next   [larger_gate $master]
    if {$next eq ""} {
      set next [next_clock_buffer $master]
    }
    if {$next ne "" && [[ord::get_db] findMaster $next] ne "NULL"} {
      $driver swapMaster [[ord::get_db] findMaster $next]
      puts "clock tree: driver [$driver getName] of $name from $master to $next"
      lappend changed [$driver getName]
      continue
    }
    set out [[$driver getFirstOutput] getBBox]
    set dx  [$out xCenter]
    set dy  [$out yCenter]
    foreach iterm $iterms {
      set load  [$iterm getInst]
      set lmaster [[$load getMaster] getName]
      if {![regexp {^BUFx} $lmaster] || [$load getPlacementStatus] ne "PLACED" || [$load getName] in $changed} {
        puts "clock tree: [pin_name $iterm] left as it is ($lmaster, [$load getPlacementStatus])"
        continue
      }
      set box [$iterm getBBox]
      lassign [$load getLocation] x y
      set shift_x [expr {round(([$box xCenter] - $dx) / 2.0)}]
      set shift_y [expr {round(([$box yCenter] - $dy) / 2.0)}]
      $load setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
      set grown [next_clock_buffer $lmaster]
      if {$grown ne ""} {
        $load swapMaster [[ord::get_db] findMaster $grown]
      } else {
        set grown $lmaster
      }
      puts [format "clock tree: %s moved %.1f um towards %s, %s to %s" [$load getName] \
        [expr {(abs($shift_x) + abs($shift_y)) / double($dbu)}] [$driver getName] $lmaster $grown]
      lappend changed [$load getName]
    }
  }
  return [lsort -unique $changed]
}

# Wires of every net of a cell that is new, resized or moved since the
# snapshot are removed, so that the router connects them afresh
proc unroute_changed {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

proc placement_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $before
}

# Legalisation moves only the cells that are new, resized or moved since the
# snapshot
proc legalise_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc router_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $markers
}

# The router prints a pin's name as the database holds it, brackets escaped
proc unroute_pins_without_access {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "pin $pin named by the router is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $pins]
}

# The router can stop on a pin without an access point here too. The
# session then runs again from the placed repeaters, as the repair's attempts
# 2 and on do below (ECO_PORT_RETRY).
set port_retry [expr {[info exists ::env(ECO_PORT_RETRY)] ? $::env(ECO_PORT_RETRY) : 0}]

if {$attempt == 0 && $port_retry > 0} {
  open_checkpoint 8_eco_port_placed
  set_layers
  read_built_constraints
  set removed [unroute_pins_without_access $reports/eco_port_no_access.txt]
  puts "clock port session, retry $port_retry: wires of $removed nets with a pin without access removed"
  set added {}
  foreach cell [get_cells clkport_rep_*] {
    lappend added [get_full_name $cell]
  }
} elseif {$attempt == 0} {
  open_checkpoint 8_route
  set_layers
  read_corner_spef $build/8_route.spef
  read_built_constraints
  set port_slew [expr {[info exists ::env(ECO_PORT_SLEW)] ? $::env(ECO_PORT_SLEW) : ""}]
  set tree_slew [expr {[info exists ::env(ECO_TREE_SLEW)] ? $::env(ECO_TREE_SLEW) : ""}]
  set before [placement_snapshot]
  global_route -start_incremental
  set added {}
  set tree_changed {}
  if {$tree_slew ne ""} {
    set tree_changed [repair_tree_slew $tree_slew]
  }
  if {$port_slew ne ""} {
    set added [repeat_clock_port_loads $port_slew]
  }
  if {[llength $added] == 0 && [llength $tree_changed] == 0} {
    puts "clock port and tree nets: no pin over the targets, the routed database goes on as it is"
    save_checkpoint 8_eco_port
    file copy -force $build/8_route.spef $build/8_eco_port.spef
    exit
  }
  legalise_changed $before
  puts "[unroute_changed $before] nets rerouted for [llength $added] clock port repeaters and [llength $tree_changed] tree cells"
  global_route -end_incremental -allow_congestion
  save_checkpoint 8_eco_port_placed
}

if {$attempt == 0} {
  detailed_route -output_drc $reports/eco_port_drc.rpt -verbose 1
  set markers [router_markers $reports/eco_port_drc.rpt]
  if {$markers > 0} {
    error "$markers router violations left after the clock port repeaters"
  }
  set violations [check_antennas -report_file $reports/eco_port_antennas.txt]
  if {$violations > 0} {
    error "$violations antenna violations after the clock port repeaters"
  }
  save_checkpoint 8_eco_port
  extract_spef $build/8_eco_port.spef
  set scene [list [sta::find_scene ss]]
  sta::worst_slack_cmd max
  foreach limit {60 55} {
    set left [clock_slew_pins $limit]
    puts "after the clock port and tree session: [llength $left] tree pins over $limit ps at SS"
    foreach item [lsort -real -decreasing -index 1 $left] {
      puts [format "  %6.1f ps  %s" [lindex $item 1] [pin_name [lindex $item 0]]]
    }
  }
  foreach name $added {
    foreach pin [list $name/A $name/Y] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
        puts [format "after the repeaters: %s %s ps at SS" [pin_name $iterm] [$vertex slew_scenes_string rise $scene max 0 2]]
      }
    }
  }
  exit
}

if {$attempt == 1 && $recheck > 0} {

  # --------------------------------------------------------------------------
  # Re-check
  # --------------------------------------------------------------------------

  # The nets routed again after the repair lose part of its margin (5.05 ps
  # of hold on the top's u_trace.tim_defect[74]/SI in run 69), so setup and
  # hold are repaired again where the extracted wires leave them short.
  open_checkpoint 8_eco
  set_layers
  read_corner_spef $build/8_eco.spef
  read_built_constraints
  puts [format "re-check round %d: setup WNS %.2f ps, hold WNS %.2f ps on the extracted wires" \
    $recheck [sta::worst_slack -max] [sta::worst_slack -min]]
  set block [ord::get_db_block]
  set before [placement_snapshot]
  freeze_clock_gates
  global_route -start_incremental
  if {[sta::worst_slack -max] < 0} {
    repair_setup $eco_setup_margin
    speed_up_capture_registers $eco_setup_margin 5
  }
  allow_delay_cells
  if {$mend_first} {
    mend_hold 5 $mend_setup
  }
  repair_hold 5 20
  mend_hold 5 $mend_setup
  legalise_changed $before
  puts "[unroute_changed $before] nets rerouted"
  global_route -end_incremental -allow_congestion
  save_checkpoint 8_eco_placed

} elseif {$attempt == 1} {
  open_checkpoint 8_eco_port
  set_layers

  # The route stage wrote its SPEF before extraction could touch its
  # database; attempt 0 passes it on or extracts its own
  read_corner_spef $build/8_eco_port.spef
  read_built_constraints

  set setup_wns  [sta::worst_slack -max]
  set hold_wns   [sta::worst_slack -min]
  set electrical [electrical_violations]
  puts [format "routed: setup WNS %.1f ps, hold WNS %.1f ps over both corners, %d slew or capacitance violations" \
    $setup_wns $hold_wns $electrical]
  if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0} {
    puts "no ECO needed, the routed database is kept as it is"
    save_checkpoint 8_eco
    file copy -force $build/8_eco_port.spef $build/8_eco.spef
    write_figures eco
    write_routed_slack
    exit
  }

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  set block [ord::get_db_block]
  set before [placement_snapshot]

  # Slew and capacitance first, by buffering and sizing on the
  # extracted wires. Setup is then repaired by sizing and threshold voltage
  # alone, which moves few cells, and hold by delay cells. Every rerouted
  # net costs a pass of the router over its region. Hold repair keeps 20 ps
  # of setup slack, since the rerouted nets can lose that much: a delay cell
  # on the top's reset synchroniser output left a gate enable 22.7 ps short
  # once routed.
  freeze_clock_gates
  global_route -start_incremental

  # A net split here has no parasitics in this session (EST-0027), so a
  # repeater is sized as if its wire were free. Run 32's BUFx2 then drove
  # 36 fF of routed wire at 457 ps, so the weak buffers are barred.
  strengthen_drivers
  set_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  repair_design -slew_margin 5 -cap_margin 5
  unset_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  puts "[electrical_violations] slew or capacitance violations left by repair_design"
  repair_setup $eco_setup_margin
  speed_up_capture_registers $eco_setup_margin 5
  allow_delay_cells
  if {$mend_first} {
    mend_hold 5 $mend_setup
  }
  repair_hold 5 20
  mend_hold 5 $mend_setup

  # Only new and resized cells may move in legalisation, and the wires of
  # every net whose pins were added, resized or moved are removed, so that
  # the router connects them afresh.
  legalise_changed $before
  puts "[unroute_changed $before] nets rerouted"
  # The incremental route counts the routed wires of the whole design
  # against the grid and stopped on congestion (GRT-0116) for the 102 nets
  # of run 42's ECO, where the global route stage had no overflow. The
  # detailed router then settles the few guides that overflow, and the
  # final stage reports its DRC count.
  global_route -end_incremental -allow_congestion
  save_checkpoint 8_eco_placed

} else {

  # --------------------------------------------------------------------------
  # Pins without access
  # --------------------------------------------------------------------------

  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the ECO did not touch, and a second route in the same session left
  # shorts far from the ECO. The stage runs again in a new session from the
  # repaired database, with the wires of those pins' nets removed as well.
  open_checkpoint 8_eco_placed
  set_layers
  set block [ord::get_db_block]
  set removed [unroute_pins_without_access $reports/eco_no_access.txt]
  puts "attempt $attempt: wires of $removed nets with a pin without access removed"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set markers [router_markers $reports/eco_drc.rpt]
if {$markers > 0} {
  error "$markers router violations left after the ECO"
}

set violations [check_antennas -report_file $reports/eco_antennas.txt]
if {$violations > 0} {
  error "$violations antenna violations after the ECO"
}

save_checkpoint 8_eco

extract_spef $build/8_eco.spef
if {$attempt > 1} {
  read_built_constraints
}
write_figures eco
write_routed_slack
