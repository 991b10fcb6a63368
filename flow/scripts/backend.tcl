# ============================================================================
# backend.tcl  Constraints and figures for the stages after placement
# ============================================================================

# Margins of the repairs (ps). The hold margin covers the 4 to 6 ps by
# which hold inside a block reads worse in flat timing than alone.
set setup_margin 10
set hold_margin  8

# Hold repair may use the HB delay cells, which the flow's list of thin
# cells bars. Scan links miss hold by up to 50 ps at the fast corner after
# the tree, and plain buffers alone ran past the resizer's buffer limit.
proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# The SDC is read again once the tree exists, so that the port delays count
# from the registers' mean clock arrival. Parasitics must be present first.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Extraction drops the router's patch wires from the database in memory, so
# a stage writes its database before it extracts.
proc extract_spef {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  file delete $::design.totCap
  read_corner_spef $spef
}

# The kit has one set of extraction rules, read for each corner
proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# SRAM clock pins, the hardened blocks' pins aside
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in [env_list HARD_BLOCKS]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$port ne "" && [get_property $port is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc block_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [env_list HARD_BLOCKS]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$port ne "" && [get_property $port is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock arrival at a pin at the slow corner, midway between early and late.
# The pin's own arrival properties take the early time from the fast corner
# when both are loaded, which put the SRAM clocks 95 ps after the register
# mean at the slow corner.
proc mean_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk ss]]
}

# A block's registers lie between the earliest and latest clock tree path
# of its slow view. The midpoint stands for their mean.
proc block_insertion_delay {} {
  set channel [open [lindex $::env(BLOCK_LIBS_SS) 0]]
  set lib [read $channel]
  close $channel
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $lib -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $lib -> late]} {
    error "the block's slow view has no clock tree path"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock nets with a sink over the slew target at the slow corner
# Input pins of the clock tree: buffers, gates, registers, RAMs and blocks,
# found by walking from each clock port through buffers and gates
proc clock_tree_pins {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend found $iterm
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Nets of the tree with a load pin over the target slew at the slow corner.
# Every pin of the tree counts, since a long net between two tree buffers
# can lose its edge before the registers see it. A vertex gives the slew of
# the last timing update, so the timing is updated first: the caller has
# changed the tree and its parasitics since.
proc slow_clock_nets {target} {
  set scene [list [sta::find_scene ss]]
  sta::worst_slack_cmd max
  set nets [dict create]
  foreach iterm [clock_tree_pins] {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} continue
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 1]
    if {$slew ne "" && $slew > $target} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [$box xCenter] [$box yCenter] [pin_name $iterm]]
    }
  }
  return $loads
}

proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {double($span) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The loads are halved along the longer side
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
}

proc load_centre {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  return [list $x $y]
}

# A clock buffer is cloned rather than followed by two new ones, so its
# registers keep the stage count of their neighbours. A split leaf of the
# ingress tree had put eight port registers 45 ps after the others.
proc clone_clock_buffer {net loads} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  lassign [split_loads $loads] first second
  set index [incr ::clock_splits]
  set clone [odb::dbInst_create $block [$driver getMaster] clkclone_$index]
  set clone_net [odb::dbNet_create $block clknet_clone_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach load $second {
    set iterm [$block findITerm [lindex $load 2]]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation {*}[load_centre $second]
  $clone setPlacementStatus PLACED
  if {[$driver getPlacementStatus] eq "PLACED"} {
    $driver setLocation {*}[load_centre $first]
  }
}

# The loads are split in two with a buffer at the centre of each half, so
# that every load keeps the same number of stages.
proc split_clock_net {net loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach part [split_loads $loads] {
    lassign [load_centre $part] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set index [incr ::clock_splits]
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins [lmap load $part {lindex $load 2}] \
      -location [list $x $y] -buffer_name clksplit_$index -net_name clknet_split_$index
  }
}
set clock_splits 0

# The builder's clustering leaves some leaves far wider than its diameter,
# and routed wire then adds about 20 ps of slew to the placement estimate.
# A slow gate is upsized first. Otherwise a slow net that is wider than
# 20 um is split, a slow clock buffer is upsized, and a gate that drives one
# pin is moved to it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

# The next size of a clock gate in its own threshold voltage, or nothing
proc larger_gate {master} {
  if {![regexp {^(ICG[^_]+)(_ASAP7_75t_.*)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch $::clock_gate_sizes $size]
  if {$index < 0 || $index == [llength $::clock_gate_sizes] - 1} {
    return ""
  }
  return [lindex $::clock_gate_sizes [expr {$index + 1}]]$flavour
}

# Leaf nets drive registers, RAMs or blocks only
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# A wide slow leaf is cloned, which keeps the tree's depth. Inside the tree
# a slow driver is upsized first and cloned only at the largest size, since
# a split there adds a level to every branch below it and a clone loads the
# net above it.
proc repair_clock_slew {target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set names [slow_clock_nets $target]
    puts "clock slew round $round: [llength $names] nets over $target ps at ss"
    if {[llength $names] == 0} {
      return
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      set size   [lsearch $::clock_buffers $master]
      set loads  [net_loads $net]
      set wide   [expr {[llength $loads] >= 4 && [load_span $loads] > 20.0}]
      if {[larger_gate $master] ne ""} {
        replace_cell [$driver getName] [larger_gate $master]
      } elseif {$wide && [leaf_net $net]} {
        if {$size >= 0} {
          clone_clock_buffer $net $loads
        } else {
          split_clock_net $net $loads
        }
      } elseif {$size >= 0 && $size < [llength $::clock_buffers] - 1} {
        replace_cell [$driver getName] [lindex $::clock_buffers [expr {$size + 1}]]
      } elseif {$size >= 0 && [llength $loads] >= 2} {
        clone_clock_buffer $net $loads
      } elseif {[llength $loads] == 1 && [$driver getPlacementStatus] eq "PLACED"} {
        $driver setLocation {*}[lrange [lindex $loads 0] 0 1]
      } elseif {[llength $loads] >= 2} {
        split_clock_net $net $loads
      }
    }
    detailed_placement
  }
}

# Delay buffers go in front of a clock pin until the registers behind it
# (offset after the pin) are within one buffer of the target.
proc delay_clock_pin {pin driven offset target} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  while {$target - [mean_arrival $pin] - $offset > 15.0 && $count < 40} {
    set iterm [sta::sta_to_db_pin [get_pins $driven]]
    set box   [$iterm getBBox]
    set index [incr ::clock_delays]
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $driven] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name clkdelay_$index -net_name clknet_delay_$index
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay buffers, registers behind it at %.1f ps, register mean %.1f ps" \
    [get_full_name $pin] $count [expr {[mean_arrival $pin] + $offset}] $target]
}
set clock_delays 0

# ----------------------------------------------------------------------------
# Gated branch balance
# ----------------------------------------------------------------------------

# Register clock pins that a net reaches through clock buffers, and the
# clock gates on the way
proc clock_sinks {net} {
  set registers {}
  set gates {}
  if {$net eq "NULL"} {
    return [list $registers $gates]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]]} {
      lassign [clock_sinks [[[$iterm getInst] findITerm Y] getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend registers [string map {\\ {}} [pin_name $iterm]]
    }
  }
  return [list $registers $gates]
}

# Register clock arrival (ps) at the slow corner, by pin name
proc register_arrivals {} {
  set arrivals {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners ss]]
  }
  return $arrivals
}

proc mean_of {names arrivals} {
  set values {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The builder balances gated branches only coarsely. After the tree the
# registers behind the trace slot gates came up to 50 ps before those on the
# root's and the root gate's own nets, which hold most of the ungated and
# datapath registers and cannot be moved. Delay buffers go in front of each
# last-level gate whose registers are early, up to the mean of those two
# nets' registers.
proc balance_gated_clocks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set fixed {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    lassign [clock_sinks [[$inst findITerm GCLK] getNet]] registers gates
    if {[llength $gates] > 0} {
      lappend fixed {*}$registers
    } elseif {[llength $registers] > 0} {
      lappend leaves [list $inst $registers]
    }
  }
  lappend fixed {*}[lindex [clock_sinks [$block findNet clk]] 0]

  set step 22.0
  foreach round {0 1} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set target [mean_of $fixed $arrivals]
    set added 0
    foreach leaf $leaves {
      lassign $leaf gate registers
      set early [expr {$target - [mean_of $registers $arrivals]}]
      set count [expr {$round == 0 ? int($early / $step) : int(round($early / $step))}]
      set box [[$gate findITerm CLK] getBBox]
      set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      for {set i 0} {$i < $count} {incr i} {
        set index [incr ::clock_delays]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$gate findITerm CLK] getNet] getName] \
          -load_pins [list [$gate getName]/CLK] -location $location \
          -buffer_name clkdelay_$index -net_name clknet_delay_$index
        incr added
      }
    }
    puts [format "gated branch balance round %d: %d delay buffers in front of %d gates, target %.1f ps" \
      $round $added [llength $leaves] $target]
  }
}

# Registers below a gate, through the gates under it
proc gate_registers {gate} {
  lassign [clock_sinks [[$gate findITerm GCLK] getNet]] registers gates
  foreach below $gates {
    lappend registers {*}[gate_registers $below]
  }
  return $registers
}

# Timing repair swaps clock gates to faster cells: at the slice it gave the
# root gate an SLVT cell, which moved the 5,000 registers below it 27 ps
# ahead of the ungated ones on the clock root. After repair each gate on the
# root is delayed to the mean of those ungated registers, and every clock
# gate is then kept as it is.
proc balance_root_branches {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [clock_sinks [$block findNet clk]] free gates
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set target [mean_of $free $arrivals]
  if {$target eq ""} {
    return
  }
  set step 22.0
  foreach gate $gates {
    set mean [mean_of [gate_registers $gate] $arrivals]
    if {$mean eq ""} continue
    set count [expr {int(round(($target - $mean) / $step))}]
    set box [[$gate findITerm CLK] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      set index [incr ::clock_delays]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$gate findITerm CLK] getNet] getName] \
        -load_pins [list [$gate getName]/CLK] -location $location \
        -buffer_name clkdelay_$index -net_name clknet_delay_$index
    }
    puts [format "%s: registers at %.1f ps, ungated registers at %.1f ps, %d delay buffers" \
      [$gate getName] $mean $target [expr {max($count, 0)}]]
  }
  freeze_clock_gates
}

# ----------------------------------------------------------------------------
# Common clock delay
# ----------------------------------------------------------------------------

# The builder's delay buffers and the branch balance left at least 40 ps of
# delay buffers on every clock path of the slice (run 51). That delay moves
# every register alike, so it adds latency and hold repair and buys no skew.
# Each cut removes a whole delay buffer, and a buffer is cut only where every
# register below it keeps the delay that the others keep.
proc clock_delay_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
                [regexp {^(delaybuf_|clkdelay_)} [$inst getName]]}]
}

# The output that carries the clock on, or nothing for a sink
proc clock_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? [$inst findITerm GCLK] : ""}]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

# Delay that can leave every path below a net, with each buffer's own share.
# The builder's dummy loads are no registers and set no bound.
proc removable_clock_delay {net} {
  set least ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [clock_output $iterm]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} {
        set least 0.0
      } else {
        incr ::clock_dummy_loads
      }
      continue
    }
    set inst [$iterm getInst]
    set own  0.0
    if {[clock_delay_buffer $inst]} {
      set own [expr {[mean_arrival [get_pins [pin_name $output]]] - [mean_arrival [get_pins [pin_name $iterm]]]}]
    }
    set removable [expr {$own + [removable_clock_delay [$output getNet]]}]
    dict set ::clock_own_delay $inst $own
    lappend ::clock_children($net) $inst
    if {$least eq "" || $removable < $least} {
      set least $removable
    }
  }
  return [expr {$least eq "" ? 0.0 : $least}]
}

# Within a chain of single-load delay buffers, the one whose driver lies
# nearest its loads is cut, so that the cut adds the least wire.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc chain_cut {inst} {
  set best     $inst
  set shortest ""
  set current  $inst
  while {1} {
    set driver [[[$current findITerm A] getNet] getFirstOutput]
    set loads {}
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "NULL" && [llength $loads] > 0} {
      lassign [pin_point $driver] driver_x driver_y
      set length 0
      foreach load $loads {
        lassign [pin_point $load] load_x load_y
        incr length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      }
      if {($shortest eq "" || $length < $shortest) && $current ni $::clock_cuts} {
        set shortest $length
        set best     $current
      }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![clock_delay_buffer $next] ||
        ([dict exists $::clock_own_delay $next] && [dict get $::clock_own_delay $next] == 0)} break
    set current $next
  }
  return $best
}

proc pick_clock_cuts {net budget tolerance} {
  if {![info exists ::clock_children($net)]} return
  foreach inst $::clock_children($net) {
    set left $budget
    set own  [dict get $::clock_own_delay $inst]
    if {$own > 0 && $own <= $left + $tolerance} {
      lappend ::clock_cuts [chain_cut $inst]
      set left [expr {$left - $own}]
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    pick_clock_cuts [$output getNet] $left $tolerance
  }
}

proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "clock delay buffer [$inst getName] drives a port"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The margin stays as delay on the shortest path, and the tolerance lets a
# buffer go that is slightly longer than the budget left.
proc trim_clock_delay {margin tolerance} {
  estimate_parasitics -placement
  array unset ::clock_children
  set ::clock_own_delay  [dict create]
  set ::clock_cuts       {}
  set ::clock_dummy_loads 0
  set common [removable_clock_delay [[[ord::get_db_block] findBTerm clk] getNet]]
  set budget [expr {$common - $margin}]
  puts [format "common balancing delay %.1f ps on every clock path (%d dummy loads left out), %.1f ps taken out" \
    $common $::clock_dummy_loads [expr {max($budget, 0.0)}]]
  if {$budget <= 0} return
  pick_clock_cuts [[[ord::get_db_block] findBTerm clk] getNet] $budget $tolerance
  set ::clock_cuts [lsort -unique $::clock_cuts]
  puts "[llength $::clock_cuts] delay buffers taken out: [lmap inst $::clock_cuts {$inst getName}]"
  foreach inst $::clock_cuts {
    remove_clock_buffer $inst
  }
  estimate_parasitics -placement
}

# Once the branches are balanced, repair must not size the clock gates.
# Marking them as not to be touched also refused every buffer in front of
# an enable pin (RSZ-3006), so their cells are barred from use instead, and
# each later stage bars them again.
proc freeze_clock_gates {} {
  set_dont_use [get_lib_cells */ICG*]
}
proc repair_hold {margin setup_margin} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
}

# An SRAM gate has no register below it, so the builder leaves it near the
# root and clocks the SRAM long before the registers that talk to it (by
# 560 ps at the top). The builder also balances a block's pin to its latest
# register, not its mean. Both are delayed to the top's register mean.
proc balance_macro_clocks {} {
  set target [mean_clock_arrival clk ss]
  foreach iterm [sram_clock_pins] {
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    delay_clock_pin [get_pins [pin_name $iterm]] [$gate getName]/CLK 0.0 $target
  }
  set pins [block_clock_pins]
  if {[llength $pins] > 0} {
    set insertion [block_insertion_delay]
    foreach iterm $pins {
      delay_clock_pin [get_pins [pin_name $iterm]] [pin_name $iterm] $insertion $target
    }
  }
}

# Worst clock-pin slew (ps) of the registers, macros and blocks at a corner,
# after a timing update
proc clock_pin_slew {corner} {
  set scene [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 2])}]
    }
  }
  return $worst
}

# Physical figures with taps, fill and decap left out
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set cell_area  0.0
  set other_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] && $name in [env_list HARD_BLOCKS]} {
      set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock] || [string match TAPCELL* $name]} {
      set other_area [expr {$other_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $block_area}]
  return [list $cells $cell_area [expr {100.0 * ($cell_area + $other_area) / $core_area}] \
    [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc write_figures {stage} {
  set reports $::reports
  set names   $::corners

  # Paths and clocks
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  file delete $reports/${stage}_clock.txt
  foreach name $names {
    tee -quiet -append -file $reports/${stage}_clock.txt "report_clock_latency -scenes $name -digits 1"
    tee -quiet -append -file $reports/${stage}_clock.txt "report_clock_skew -setup -scenes $name -digits 1"
  }

  lassign [cell_figures] cells cell_area utilisation slvt
  set lines {}
  lappend lines [format "%-30s %10.1f" "setup WNS at ss (ps)" [sta::worst_slack -max -scene ss]]
  lappend lines [format "%-30s %10.1f" "setup TNS at ss (ps)" [sta::total_negative_slack -max -scene ss]]
  lappend lines [format "%-30s %10.1f" "hold WNS at ff (ps)" [sta::worst_slack -min -scene ff]]
  lappend lines [format "%-30s %10.1f" "hold TNS at ff (ps)" [sta::total_negative_slack -min -scene ff]]
  lappend lines [format "%-30s %10.1f" "setup WNS at ff (ps)" [sta::worst_slack -max -scene ff]]
  lappend lines [format "%-30s %10.1f" "hold WNS at ss (ps)" [sta::worst_slack -min -scene ss]]
  lappend lines [format "%-30s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
  lappend lines [format "%-30s %10d" "failing hold endpoints" [sta::endpoint_violation_count min]]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach name $names {
      lappend lines [format "%-30s %10.1f" "$clock_name mean latency at $name (ps)" [mean_clock_arrival $clock_name $name]]
    }
  }
  lappend lines [format "%-30s %10.1f" "worst setup skew (ps)" [sta::worst_clock_skew -setup]]
  lappend lines [format "%-30s %10.1f" "worst hold skew (ps)" [sta::worst_clock_skew -hold]]
  foreach name $names {
    lappend lines [format "%-30s %10.1f" "clock pin slew at $name (ps)" [clock_pin_slew $name]]
  }
  lappend lines [format "%-30s %10d" "slew violations" [sta::max_slew_violation_count]]
  lappend lines [format "%-30s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
  lappend lines [format "%-30s %10d" "cells (no taps or fill)" $cells]
  lappend lines [format "%-30s %10.1f" "cell area (um2)" $cell_area]
  lappend lines [format "%-30s %10.1f" "utilisation (%)" $utilisation]
  lappend lines [format "%-30s %10.1f" "SLVT share (%)" $slvt]

  set channel [open $reports/${stage}_summary.txt w]
  puts $channel "$::design at $stage, mode $::env(SIGNOFF_MODE), corners $names\n"
  puts $channel [join $lines \n]
  close $channel
  puts [exec cat $reports/${stage}_summary.txt]
}
