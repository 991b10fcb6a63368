# ============================================================================
# cts_top.tcl  Top clock tree, balanced to the slices and RAMs
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/port_balance.tcl
open_checkpoint 5_place

# A pin's arrival is read from the timing paths at its vertex, which each
# inserted delay buffer leaves out of date, so timing is updated first.
proc mean_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk ss]]
}
set_layers
read_constraints

# The top's tree is repaired at the pins that its registers, RAMs and slices
# present, as in run 26. Two rebuilds that also repaired every inner pin of
# the tree went wrong on its 500 um trunks: clones loaded the nets above
# them up to 535 ps of slew at SS, and repeaters and splits delayed the core
# reset synchroniser's clock by 400 ps, which left setup 50.8 ps short at
# global route (run 31). Slew at the inner pins stays open. The slews are
# read after a timing update, since a vertex keeps those of the last one.
proc slow_clock_pins {target} {
  set scene [list [sta::find_scene ss]]
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  foreach iterm [concat [sram_clock_pins] [block_clock_pins]] {
    lappend pins [get_pins [pin_name $iterm]]
  }
  set nets [dict create]
  foreach pin $pins {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 1]
    if {$slew ne "" && $slew > $target} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}
proc repair_trunk_slew {target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set names [slow_clock_pins $target]
    puts "clock slew round $round: [llength $names] nets over $target ps at ss"
    if {[llength $names] == 0} {
      return
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      set size   [lsearch $::clock_buffers [[$driver getMaster] getName]]
      set loads  [net_loads $net]
      if {[llength $loads] >= 4 && [load_span $loads] > 20.0} {
        if {$size >= 0} {
          clone_clock_buffer $net $loads
        } else {
          split_clock_net $net $loads
        }
      } elseif {$size >= 0 && $size < [llength $::clock_buffers] - 1} {
        replace_cell [$driver getName] [lindex $::clock_buffers [expr {$size + 1}]]
      } elseif {[llength $loads] == 1 && [$driver getPlacementStatus] eq "PLACED"} {
        $driver setLocation {*}[lrange [lindex $loads 0] 0 1]
      } elseif {[llength $loads] >= 2} {
        split_clock_net $net $loads
      }
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# The platform estimates every clock wire at the M1 to M3 resistance of
# 51 ohm/um. The trunks run on M5 (19 ohm/um), so the tree is sized for it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock-pin slew must stay within 60 ps at typical. The tree is built to it
# at the slow corner, which leaves the typical slew well inside.
set clock_slew 60
set_max_transition -clock_path $clock_slew [all_clocks]

# SRAM clock pins are taken off the tree, or the builder balances them on a
# macro tree of their own, apart from the registers. Each pin goes back on
# its gate's net once the tree is built.
set sram_pins {}
foreach iterm [sram_clock_pins] {
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The top's own gates are few (the trace unit's pipeline and dTIM gates and
# the three RAM gates), so no gated branch needs balancing beyond the
# builder's. The slices and the RAMs are balanced by hand below.
#
# The builder stops dividing its H-tree once a branch holds fewer than 16
# leaf clusters. The strip is 500 um long and a few rows deep, so with
# clusters of 16 registers the dTIM gate's 256 registers made 16 clusters,
# and one buffer at the last branch drove 8 leaf buffers spread over
# 170 um: 176 ps at a leaf buffer's input at SS before repair, and 216.9 ps
# once routed (make flat-timing in run 39). Clusters of 4 registers within
# 30 um give the H-tree two more levels, and the last branches span about
# 40 um (62 ps before repair on the placement of run 40).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 4 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# An SRAM clock pin loads its gate with 25 fF, which an ICGx2 drives with
# about 150 ps of slew at the slow corner. Each SRAM gate is upsized so that
# the pin stays under the limit.
foreach entry $sram_pins {
  lassign $entry iterm net
  $iterm connect $net
  set gate [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    replace_cell [$gate getName] ICGx8DC_ASAP7_75t_R
  }
}

# The trace RAMs stand with their clock pins at the south end of the RAM
# channels, and each RAM gate sits in the strip by the logic that enables
# it, 110 to 200 um away. The gate's own net to the RAM gets a repeater
# 4 um from the RAM's pin and then one every 40 um along the channel, so
# that the tree's slew repair does not move the gate down to the RAM pin
# and take the macro tree with it: that
# put 170 ps of slew on the delay chain in front of the west RAM's gate and
# 160 ps on a trunk split in the east channel (a tree stage trial on the
# placement of run 40). The RAM's branch is balanced below, after the
# repeaters, which it absorbs.
proc repeat_sram_clock_nets {spacing near} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach iterm [sram_clock_pins] {
    set gate_box [[[$iterm getNet] getFirstOutput] getBBox]
    set pin_box  [$iterm getBBox]
    set x0 [expr {[$gate_box xCenter] / double($dbu)}]
    set y0 [expr {[$gate_box yCenter] / double($dbu)}]
    set x1 [expr {[$pin_box xCenter] / double($dbu)}]
    set y1 [expr {[$pin_box yCenter] / double($dbu)}]
    set rise   [expr {abs($y0 - $y1)}]
    set length [expr {$rise + abs($x0 - $x1)}]
    if {$length <= $spacing} continue
    set repeaters [expr {int(ceil(($length - $near) / $spacing))}]
    # From the RAM pin up its channel, then along the strip to the gate,
    # each repeater driving the one before it. The first stands by the pin,
    # whose 25 fF at the end of 35 um of wire read 68 ps behind a BUFx24.
    set load $iterm
    for {set k 1} {$k <= $repeaters} {incr k} {
      set d [expr {$near + ($length - $near) * ($k - 1) / $repeaters}]
      if {$d <= $rise} {
        set x $x1
        set y [expr {$y1 + ($y0 > $y1 ? $d : -$d)}]
      } else {
        set x [expr {$x1 + ($x0 > $x1 ? 1 : -1) * ($d - $rise)}]
        set y $y0
      }
      estimate_parasitics -placement
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$load getNet] getName] -load_pins [list [pin_name $load]] \
        -location [list $x $y] -buffer_name clkram_[incr ::sram_repeaters] -net_name clknet_ram_$::sram_repeaters
      set load [[[$load getNet] getFirstOutput] getInst]
      lappend ::sram_repeater_insts $load
      set load [$load findITerm A]
      incr count
    }
  }
  puts "$count repeaters on the RAM gates' nets"
}
set sram_repeaters 0
set sram_repeater_insts {}
repeat_sram_clock_nets 40.0 4.0

# The gate of an SRAM clock pin, behind its repeaters
proc sram_gate {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {$inst in $::sram_repeater_insts} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# As balance_macro_clocks of the back end, with each RAM's delay put in
# front of its gate behind the repeaters. The RAMs are clocked 50 ps after
# the register mean. Their write data, address and enables come down the
# RAM channels from the strip, and the expected RAM's address missed setup
# by 2.6 ps at global route when it was clocked at the mean (run 42's first
# pass), where its read data had 182 ps of setup slack at placement.
proc balance_top_macro_clocks {} {
  set target [mean_clock_arrival clk ss]
  foreach iterm [sram_clock_pins] {
    delay_clock_pin [get_pins [pin_name $iterm]] [[sram_gate $iterm] getName]/CLK 0.0 [expr {$target + 50.0}]
  }
  set insertion [block_insertion_delay]
  foreach iterm [block_clock_pins] {
    delay_clock_pin [get_pins [pin_name $iterm]] [pin_name $iterm] $insertion $target
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement

# The repeaters stay where they are spaced until the macros are balanced,
# since the slew repair below moves the driver of a slow net with one load
# onto its load.
foreach inst $sram_repeater_insts {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock slew and macro balance
# ----------------------------------------------------------------------------

# The slew target leaves room for the routed wire, which added up to 20 ps
# at the slow corner over the placement estimate. Each slice's clock pin is
# delayed until its registers, at the insertion delay of its slow view
# behind the pin, reach the top's register mean, and each RAM's gate until
# the RAM does. The buffers this adds are repaired in the second pass.
set slew_target 45
repair_trunk_slew $slew_target

# The repair above reads the pins of registers, RAMs and slices against the
# M5 estimate, which put the tree's inner pins 20 to 45 ps under their
# routed slew (make flat-timing in run 43, against the estimate on its
# final layout). The M3 estimate came within 27 ps of the routed slew at
# every pin over 45 ps, 7% over it on average, so inner pins far from their
# drivers get repeaters on it, before the macros are balanced.
# The registers at the top's ports must be clocked within 50 ps of the
# register mean (the sign-off's port skew). Repeaters in front of the
# clusters of three backward-indication port registers put them 54.4 ps
# after the mean (run 46's first pass), so no repeater goes in front of a
# port register or of a leaf buffer that clocks one. A register is at a
# port when its output reaches an output port, or an input port reaches
# its data, through at most four logic cells.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set front [list $net]
    for {set depth 0} {$depth < 5 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach n $front {
        foreach iterm [$n getITerms] {
          if {$output == [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
              if {[$other getNet] ne "NULL" && [lsearch {POWER GROUND CLOCK} [[$other getNet] getSigType]] < 0} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front [lsort -unique $next]
    }
  }
  return $found
}
set port_regs [port_registers]
puts "[dict size $port_regs] port registers kept free of repeaters"
proc keeps_port_register {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::port_regs [$inst getName]]} {
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [dict exists $::port_regs [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}
rename clock_slew_pins all_clock_slew_pins
proc clock_slew_pins {target} {
  set kept {}
  foreach item [all_clock_slew_pins $target] {
    if {![keeps_port_register [lindex $item 0]]} {
      lappend kept $item
    }
  }
  return $kept
}
set_wire_rc -clock -layer M3
estimate_parasitics -placement
repeat_slow_clock_loads $slew_target BUFx12_ASAP7_75t_L clkrep {estimate_parasitics -placement}
rename clock_slew_pins {}
rename all_clock_slew_pins clock_slew_pins

set_wire_rc -clock -layer M5
estimate_parasitics -placement
balance_top_macro_clocks
repair_trunk_slew $slew_target
foreach inst $sram_repeater_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement

# The repair above reads the pins of registers, RAMs and slices. The inner
# pins of the tree (buffers and gates) are held to the same target by sizing
# their drivers alone, since repeaters and clones there delayed single
# branches against their neighbours (runs 31 and 37).
estimate_parasitics -placement
strengthen_clock_drivers $slew_target
detailed_placement

# The last splits of the macro tree come from the repair after the balance,
# and the sizing above leaves them as they are where the driver is at its
# largest: one BUFx24 drove a split 110 um away and another by its side, at
# 60.6 ps on this estimate, 71.4 ps on the global route's parasitics and
# 60.4 ps once routed at the branch to the expected RAM (run 46's fifth
# pass); the clock session of global route repeats whole nets alone. The
# macro tree's nets (those that clock only RAMs and slices, through buffers
# and gates) get repeaters in front of their slow loads on the M3 estimate
# here. Such a repeater delays the RAMs and slices behind it against the
# balance above by about one buffer: in run 48 the one repeater went in
# front of the branch to slice 3 and the expected RAM, and the routed top
# clocked slice 3 11.3 to 21.4 ps after the other slices and the expected
# RAM 25.2 ps after the register mean, where the balance aims at 50 ps;
# flat timing and the sign-off met both (run 49).
proc macro_only {net {depth 0}} {
  if {$net eq "NULL" || $depth > 40} {
    return 0
  }
  set any 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set any 1
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {![macro_only [$output getNet] [expr {$depth + 1}]]} {
        return 0
      }
      set any 1
    } else {
      return 0
    }
  }
  return $any
}
rename clock_slew_pins all_clock_slew_pins
proc clock_slew_pins {target} {
  set kept {}
  foreach item [all_clock_slew_pins $target] {
    if {[macro_only [[lindex $item 0] getNet]]} {
      lappend kept $item
    }
  }
  return $kept
}
set_wire_rc -clock -layer M3
estimate_parasitics -placement
repeat_slow_clock_loads $slew_target BUFx12_ASAP7_75t_L clkmacro {estimate_parasitics -placement}
rename clock_slew_pins {}
rename all_clock_slew_pins clock_slew_pins
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Registers at the ports
# ----------------------------------------------------------------------------

# The sign-off holds every register on a port path within 50 ps of the
# register mean (port skew). The repeaters above stand in front of some of
# them and not of their neighbours: in run 46's fifth pass the backward
# indication and trace access registers behind one or two repeaters came
# out up to 62.1 ps after the mean on the routed top, and a trace register
# 52.1 ps before it, where this estimate had read them up to 73.7 ps after
# it. From this estimate to the routed top the 108 port registers of that
# pass moved 10.8 ps later against the mean on average (-15.9 to +19.6 ps),
# so they are held here between 28 ps before and 22 ps after the mean
# (port_balance.tcl), and again on the global route's parasitics.
estimate_parasitics -placement
balance_port_registers -28.0 22.0 {estimate_parasitics -placement}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_built_constraints
set_max_transition -clock_path $clock_slew [all_clocks]
write_figures cts_tree

# Hold repair leaves endpoints whose driver also feeds paths with less
# setup slack, such as ev_tready to the event merge's output register
# (-17.0 ps at FF at global route in run 37). A delay cell goes
# in front of each such endpoint pin alone where setup has the margin to
# spare, up to three rounds.
proc mend_hold_endpoints {margin setup_margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    # The paths are read to the end before any other query, since a slack
    # query updates the search and frees the paths still to be read (the
    # top's tree stage stopped on SIGABRT so on the placement of run 40).
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {$path pin}]
    set pins {}
    foreach pin $ends {
      if {![get_property $pin is_port] && [get_property $pin slack_max] >= $setup_margin &&
          ![[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch]} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set box   [[sta::sta_to_db_pin $pin] getBBox]
      set index [incr ::hold_mends]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name treemend_$index -net_name treemend_net_$index
    }
    if {[llength $pins] == 0} break
    incr mended [llength $pins]
  }
  puts [format "%d delay cells in front of hold endpoints, hold WNS %.1f ps" $mended [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# Hold buffers keep 60 ps of setup slack here. The wires from the trace
# control to the far RAM lose up to that much from this estimate to the
# global route, and a delay cell that hold repair had put on the control's
# shared output then left those paths 118 ps short.
#
# No wire runs over 60 um without a repeater. The address and write data of
# the trace RAMs run about 150 um down the RAM channels, where the
# placement estimate saw no slew to repair: one BUFx16f drove 31.6 fF to a
# BUFx10 that then took 170 ps, and the routed top missed setup by 58.9 ps
# on the received RAM's address (run 42's second pass). The channels have
# rows for the repeaters.
repair_design -max_wire_length 60
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# The fabric valid reaches each slice's ingress gate enable, whose setup the
# slice's view reads 3.2 ps optimistic against flat timing (run 52). A
# delay cell on that net costs the enable's setup at SS, so no repair here
# or later puts one there. The slice meets that hold behind its own fork.
foreach slice [[ord::get_db_block] getInsts] {
  if {[[$slice getMaster] getName] ne "oht_slice"} continue
  set net [[$slice findITerm fab_tvalid] getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "oht_slice"} {
      [[[$iterm getInst] findITerm A] getNet] setDoNotTouch 1
    }
  }
}
allow_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -verbose
mend_hold_endpoints $hold_margin 60
detailed_placement
check_placement -verbose

save_checkpoint 6_cts

estimate_parasitics -placement
write_figures cts
