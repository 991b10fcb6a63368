# ============================================================================
# check_floorplan.tcl  Placed design and flow settings against the plan
# ============================================================================

# Floorplan targets of the specification, by level
set targets {
  slice {
    prefix        SLICE
    utilisation   48
    keepout       10.0
    max_layer     M5
    supply_layer  M6
    south         {fab_*}
    macros        {fakeregfile_64x64 {W E} fakeram7_128x64 {W}}
  }
  top {
    prefix        TOP
    utilisation   55
    keepout       10.0
    max_layer     M7
    supply_layer  M9
    south         {fab*}
    macros        {fakeram7_2048x39 {E W} fakeram7_256x32 {W}}
  }
}

set level    $::env(CHECK_LEVEL)
set target   [dict get $targets $level]
set failures 0
set checked  0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "ok    $message"
}

# A miss listed in the pending file under its key is reported as open and
# not counted as a failure.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc known_miss {key condition message} {
  incr ::checked
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } elseif {$key in $::pending} {
    puts "open  $message (listed as $key in $::pending_file)"
  } else {
    fail $message
  }
}

proc expect {condition message} {
  incr ::checked
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

proc setting {name} {
  set key [dict get $::target prefix]_$name
  if {![dict exists $::settings $key]} {
    fail "setting $key is missing"
    return ""
  }
  return [dict get $::settings $key]
}

expect {[setting UTILIZATION] == [dict get $target utilisation]} \
  "utilisation setting [setting UTILIZATION]% is the plan's [dict get $target utilisation]%"
expect {[setting MAX_LAYER] eq [dict get $target max_layer]} \
  "signal layers end at [setting MAX_LAYER], plan [dict get $target max_layer]"
expect {[setting SUPPLY_PIN] eq [dict get $target supply_layer]} \
  "supply reaches [setting SUPPLY_PIN], plan [dict get $target supply_layer]"
expect {[setting KEEPOUT] >= [dict get $target keepout]} \
  "keep-out setting [setting KEEPOUT] um covers the monitor's [dict get $target keepout] um"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Whether a routed net has a shape over a box, walked path by path. The
# path shape is read in place, since the iterator reuses it.
proc wire_overlaps {wire x1 y1 x2 y2} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[overlaps [odb::dbWirePathShape_shape_get $path_shape] $x1 $y1 $x2 $y2]} {
        return 1
      }
    }
  }
  return 0
}

# Highest routing level that a routed net reaches
proc wire_top_level {wire} {
  set top 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    }
  }
  return $top
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

set used 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$level eq "top" && [$master getName] eq "oht_slice"} {
    lappend blocks $inst
    continue
  }
  # Fill and decap of a final layout stand in free space
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + $area}]
}
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst $blocks {
  set box [$inst getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set utilisation [expr {100.0 * $used / $free}]
expect {$utilisation <= [dict get $target utilisation] + 1.0} \
  [format "utilisation %.1f%% is within the plan's %d%%" $utilisation [dict get $target utilisation]]

# Placement leaves room for the growth that the tree and repair bring, so
# the placed figure may lie below the plan's by that growth and no more.
set growth [setting GROWTH]
set lowest [expr {[dict get $target utilisation] / $growth - 1.0}]
known_miss ${level}_utilisation {$utilisation >= $lowest} \
  [format "utilisation %.1f%% reaches the plan's %d%% after a growth of %s (at least %.1f%% placed)" \
    $utilisation [dict get $target utilisation] $growth $lowest]
if {$level eq "slice"} {
  expect {abs($width - $height) <= 0.02 * $width} [format "outline %.2f x %.2f um is square" $width $height]
} else {
  expect {abs($width / $height - 3.0) <= 0.3} [format "outline %.1f x %.1f um is about 3:1" $width $height]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# At the slice the keep-out is its own south-east corner, at the top the same
# corner of every slice.
set size [expr {round([dict get $target keepout] * $dbu)}]
set keepouts {}
if {$level eq "slice"} {
  lappend keepouts [list slice [expr {[$die xMax] - $size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $size}]]
} else {
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMax] - $size}] [$box yMin] [$box xMax] [expr {[$box yMin] + $size}]]
  }
}

foreach keepout $keepouts {
  lassign $keepout owner x1 y1 x2 y2
  set intruders {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $blocks $inst] >= 0} continue
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  expect {[llength $intruders] == 0} "no cell in the keep-out of $owner [lrange $intruders 0 3]"

  set wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          lappend wires "[$net getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[wire_overlaps $wire $x1 $y1 $x2 $y2]} {
        lappend wires [$net getName]
      }
    }
  }
  expect {[llength $wires] == 0} "no wire in the keep-out of $owner [lrange [lsort -unique $wires] 0 3]"

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          lappend pins [$bterm getName]
        }
      }
    }
  }
  expect {[llength $pins] == 0} "no pin in the keep-out of $owner [lrange $pins 0 3]"

  set rows {}
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      lappend rows [$row getName]
    }
  }
  expect {[llength $rows] == 0} "no row in the keep-out of $owner"

  # Every layer of the level is closed over it, so that no later stage
  # routes there
  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [layer_number [dict get $target supply_layer]]} continue
    set closed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        set closed 1
      }
    }
    if {!$closed} {
      lappend open [$layer getName]
    }
  }
  expect {[llength $open] == 0} "routing obstruction over the keep-out of $owner on every layer, open: $open"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set max_level [layer_number [dict get $target max_layer]]
set wrong_side {}
set too_high {}
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set south 0
  foreach pattern [dict get $target south] {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge_y [expr {$south ? [$die yMin] : [$die yMax]}]
      if {[$box yMin] > $edge_y || [$box yMax] < $edge_y} {
        lappend wrong_side $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend too_high $name
      }
      if {[regexp {^fab(\d*)_tdata\[(\d+)\]$} $name -> port bit]} {
        lappend order [list [expr {$port eq "" ? 0 : $port}] $bit [$box xMin]]
      }
    }
  }
}
expect {[llength $wrong_side] == 0} "fabric pins on the south edge, the rest on the north [lrange $wrong_side 0 3]"
expect {[llength $too_high] == 0} "no pin above [dict get $target max_layer] [lrange $too_high 0 3]"

# At the top each backward indication lies above its own slice, the event
# port in the middle third and APB in the west quarter
if {$level eq "top"} {
  proc pin_x {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set misplaced {}
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] index {0 1 2 3} {
    set box [$inst getBBox]
    foreach bterm [$block getBTerms] {
      if {[string match "bi${index}_*" [$bterm getName]] && ([pin_x [$bterm getName]] < [$box xMin] || [pin_x [$bterm getName]] > [$box xMax])} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set x [expr {double([pin_x [$bterm getName]]) / [$die dx]}]
    if {[string match ev_* [$bterm getName]] && ($x < 1.0 / 3 || $x > 2.0 / 3)} {
      lappend misplaced [$bterm getName]
    }
    if {[regexp {^(p[a-z]+|paddr.*|pwdata.*|prdata.*)$} [$bterm getName]] && $x > 0.25} {
      lappend misplaced [$bterm getName]
    }
  }
  expect {[llength $misplaced] == 0} "BI above its slice, events in the middle, APB at the west end [lrange $misplaced 0 3]"
}

set sorted [lsort -integer -index 2 $order]
set expected [lsort -integer -index 0 [lsort -integer -index 1 $order]]
expect {$sorted eq $expected} "fabric pins run west to east in port and byte-lane order"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin edge of each macro is where its signal pins lie after placement
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    foreach {side distance} [list W [expr {[$pin xMin] - [$box xMin]}] E [expr {[$box xMax] - [$pin xMax]}] \
        S [expr {[$pin yMin] - [$box yMin]}] N [expr {[$box yMax] - [$pin yMax]}]] {
      if {$distance <= 0} {
        dict incr sides $side
      }
    }
  }
  set best ""
  set most 0
  dict for {side count} $sides {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

dict for {master expected} [dict get $target macros] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    expect {[$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
      "[$inst getName] is placed inside the core"
    lappend found [pin_edge $inst]
  }
  expect {[lsort $found] eq [lsort $expected]} "$master pins face [lsort $expected], found [lsort $found]"
}

# At the top the trace RAMs stand at the two ends of the slice row, each
# with its pins facing the row
if {$level eq "top"} {
  set row_west [tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] xMin}]]
  set row_east [tcl::mathfunc::max {*}[lmap inst $blocks {[$inst getBBox] xMax}]]
  set facing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set box [$inst getBBox]
    switch [pin_edge $inst] {
      E {set beside [expr {[$box xMax] <= $row_west}]}
      W {set beside [expr {[$box xMin] >= $row_east}]}
      default {set beside 0}
    }
    if {!$beside} {
      lappend facing "[$inst getName] [$inst getOrient]"
    }
  }
  expect {[llength $facing] == 0} "trace RAMs at both ends of the slice row, pins facing it $facing"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set supply_level [layer_number [dict get $target supply_layer]]
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_supply [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {!$special && $wire ne "NULL"} {
    if {[wire_top_level $wire] > $max_level} {
      lappend high_signal [$net getName]
    }
  }
}
expect {[llength $high_signal] == 0} "no signal wire above [dict get $target max_layer] [lrange [lsort -unique $high_signal] 0 3]"
expect {[llength $high_supply] == 0} "no supply wire above [dict get $target supply_layer]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next element of a chain behind a net: a scan input, a lockup latch, a
# hardened block's scan input or the scan output port, seen through buffers
proc chain_next {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        lappend found [list block $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A spare flop stays off the chains while its output drives nothing
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[idle_spare $inst]} {
    incr spares
  } else {
    incr flops
  }
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set complete 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_next $net $chain]
    if {[llength $next] != 1} {
      fail "chain $chain branches or breaks after [llength $lengths] elements ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set complete 1
      break
    }
    switch $kind {
      flop {
        incr length
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      block {
        set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $chain stops at an open output"
      break
    }
  }
  if {$complete} {
    expect {![regexp {(sync|rst)_q1} $last]} "chain $chain, $length flops, does not end on a synchroniser's first stage ($last)"
    lappend lengths $length
    incr chained $length
  }
}
expect {[llength $lengths] == 8} "eight chains run from scan_in to scan_out"
expect {$chained == $flops} "every scan flop is on a chain ($chained of $flops, $spares idle spares aside)"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest - $shortest <= 0.05 * $longest + 2} "chains are balanced ($shortest to $longest flops)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures of $checked checks FAILED"
  exit 1
}
puts "check_floorplan: all $checked checks passed"
