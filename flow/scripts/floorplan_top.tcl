# ============================================================================
# floorplan_top.tcl  Top outline, slice row, upright RAMs, pins, keep-outs
# ============================================================================

set row_height 0.27
set slice_step 0.432
set pin_pitch  0.384
set m4_pitch   0.048
set m4_offset  0.012
set m5_offset  0.012
set m5_pitch   0.048

proc on_m5_track {x} {
  return [expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
}

proc rows_up {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}

proc pitch_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc pitch_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc insts_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc box_dbu {x1 y1 x2 y2} {
  return [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slice    [[ord::get_db] findMaster oht_slice]
set slice_w  [microns [$slice getWidth]]
set slice_h  [microns [$slice getHeight]]
set ram      [[ord::get_db] findMaster fakeram7_2048x39]
set ram_w    [microns [$ram getWidth]]
set ram_h    [microns [$ram getHeight]]
set defect   [[ord::get_db] findMaster fakeram7_256x32]
set defect_w [microns [$defect getWidth]]
set defect_h [microns [$defect getHeight]]

# The trace RAMs are too tall to stand above a slice and cannot be turned,
# because a turned pin has no access point. They stand upright at the two
# ends of the slice row, and slice 0 starts at the first slice step past
# the west RAM and its channel, which keeps every slice on the site and M5
# grids.
set channel $::env(CHANNEL_MIN)
if {$channel > $::env(CHANNEL_MAX)} {
  error "channel $channel um is wider than the [set ::env(CHANNEL_MAX)] um allowed between slices"
}
set row_x   [pitch_up [expr {$ram_w + $::env(RAM_CHANNEL)}] $slice_step]
set width   [expr {2 * $row_x + 4 * $slice_w + 3 * $channel}]

# The core keeps two rows free at the south and north edges. With one, the
# M5 straps ended 56 nm from the M5 pins right below them, and the router
# left 246 spacing faults between the two. A trace RAM's height sets the
# die's unless the slices and the strip need more.
set south   [expr {2 * $row_height}]
set north   [expr {2 * $row_height}]
# The RAMs are flipped north to south (below), so a pin's centre lies at
# ram_y + ram_h - c for its offset c in the macro. The first ram_y above the
# south edge that puts that centre on an M4 track puts every signal pin on
# one, since the pins share the track pitch.
set pin_c   [microns [[[$ram findMTerm {rd_out[0]}] getBBox] yCenter]]
set ram_y   [expr {$m4_offset + $pin_c - $ram_h}]
set ram_y   [expr {round(1000 * ($ram_y + [pitch_up [expr {$south - $ram_y}] $m4_pitch])) / 1000.0}]
set band    $::env(BAND)
set stack   [expr {$band + $slice_h + $defect_h + $::env(CROSSING)}]
set top     [rows_up [expr {max($ram_y + $ram_h, $stack)}]]
set height  [expr {$top + $north}]

initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" \
  -core_area "0 $south $width $top"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# West to east along the south edge, above the band for the fabric input
# buffers, all in R0 so that every fabric port faces south
set slice_y $band
set slice_x {}
set index 0
foreach name [insts_of oht_slice] {
  set x [expr {$row_x + $index * ($slice_w + $channel)}]
  place_macro -macro_name $name -location "$x $slice_y" -orientation R0 -exact
  lappend slice_x $x
  incr index
}
if {[llength $slice_x] != 4} {
  error "expected four oht_slice instances, found [llength $slice_x]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each slice's monitor corner stays closed on every routing layer here too,
# so that no top wire or strap crosses it.
set keepout [expr {double($::env(KEEPOUT))}]
set tech [ord::get_db_tech]
foreach x $slice_x {
  set box [box_dbu [expr {$x + $slice_w - $keepout}] $slice_y [expr {$x + $slice_w}] [expr {$slice_y + $keepout}]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}

# ----------------------------------------------------------------------------
# Trace RAMs
# ----------------------------------------------------------------------------

# The west RAM (received trace) is mirrored so that its pins face east to
# slice 0, and the east RAM (expected trace) faces west to slice 3. Both are
# flipped north to south, which puts the read-data pins (the macro's lowest
# 68 um) at the height of the strip, where the logic that reads them sits,
# and the write data, address and clock low beside the slice row, where
# their paths had over 300 ps of setup slack in run 38. Upright in R0, the
# expected RAM's read data ran down to the band under the slices and up the
# gaps between them, and setup missed by 18.2 ps (run 38, design review
# DR-40).
proc trace_ram {role} {
  set name [lsearch -inline [insts_of fakeram7_2048x39] *_$role.*]
  if {$name eq ""} {
    error "no fakeram7_2048x39 holds the $role trace"
  }
  return $name
}
place_macro -macro_name [trace_ram received] -location "0 $ram_y" -orientation R180 -exact
place_macro -macro_name [trace_ram expected] -location "[expr {$width - $ram_w}] $ram_y" -orientation MX -exact

# ----------------------------------------------------------------------------
# Fabric pins
# ----------------------------------------------------------------------------

# Each fabric pin lies right under the matching pin of its slice
foreach x $slice_x index {0 1 2 3} {
  foreach mterm [$slice getMTerms] {
    set name [$mterm getName]
    if {![regexp {^fab_(tvalid|tdata\[\d+\])$} $name -> field]} continue
    set pin_x [expr {$x + [microns [[$mterm getBBox] xCenter]]}]
    place_pin -pin_name fab${index}_$field -layer M5 -location "[on_m5_track $pin_x] 0" \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

# A group is centred on its x and returns the span of its tracks
set taken {}
proc pin_group {names centre} {
  set x [expr {$centre - [llength $names] * $::pin_pitch / 2}]
  set span {}
  foreach name $names {
    set track [on_m5_track $x]
    if {[lsearch -exact $::taken $track] >= 0} {
      error "north pin groups overlap at $track um"
    }
    lappend ::taken $track
    lappend span $track
    place_pin -pin_name $name -layer M5 -location "$track $::height" -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
  return [list [lindex $span 0] [lindex $span end]]
}

# APB at the west end, each backward indication above its slice, events in
# the middle with the core clock and reset beside them. The scan inputs
# stand above slice 0's own, where the chains begin, since the functional
# mode times them at the core clock. The rest of scan is at the east end.
set groups {}
pin_group [ports_matching {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
  [expr {[lindex $slice_x 0] + 0.3 * $slice_w}]
foreach x $slice_x index {0 1 2 3} {
  dict set groups bi$index [pin_group [ports_matching "bi${index}_*"] [expr {$x + $slice_w / 2}]]
}
dict set groups ev [pin_group [ports_matching {ev_*}] [expr {$width / 2}]]
dict set groups clock [pin_group [ports_matching {clk rst_n}] [expr {$width / 2 + 20.0}]]
set scan_x {}
foreach mterm [$slice getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    lappend scan_x [microns [[$mterm getBBox] xCenter]]
  }
}
pin_group [ports_matching {scan_in*}] [expr {[lindex $slice_x 0] + [tcl::mathop::+ {*}$scan_x] / [llength $scan_x]}]
pin_group [ports_matching {scan_en scan_out*}] [expr {[lindex $slice_x 3] + 0.7 * $slice_w}]

# ----------------------------------------------------------------------------
# Defect RAM
# ----------------------------------------------------------------------------

# The defect RAM stands upright against the north edge of the core, in the
# gap between the core clock pins and the BI pins of slice 2, with its pins
# facing west to the trace unit in the middle. Below it the crossing
# channel carries the strip's east-west wires on M2 and M4 (M5 and M6 pass
# over the RAM).
set defect_name [insts_of fakeram7_256x32]
set gap_west    [lindex [dict get $groups clock] 1]
set gap_east    [lindex [dict get $groups bi2] 0]
set defect_x    [expr {($gap_west + $gap_east - $defect_w) / 2}]
set defect_y    [pitch_down [expr {$top - $defect_h}] $m4_pitch]
place_macro -macro_name $defect_name -location "$defect_x $defect_y" -orientation R0 -exact
set crossing    [expr {$defect_y - $slice_y - $slice_h}]

# The rows are cut under the RAM and a halo on its east side, so that the
# crossing channel's M2 and M3 tracks serve the wires that pass. The west
# side is left open for the hold buffers at the pins. A placement blockage
# would not do, since the taps are placed in every row.
set halo    2.0
set site_w  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set cut_x1  [pitch_down $defect_x $site_w]
set cut_x2  [pitch_up [expr {$defect_x + $defect_w + $halo}] $site_w]
set cut_y1  [expr {$slice_y + $slice_h}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $cut_y1 - 1e-6 || [$box xMax] <= round($cut_x1 * $dbu) || [$box xMin] >= round($cut_x2 * $dbu)} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  set x1     [$box xMin]
  set x2     [$box xMax]
  set pitch  [$site getWidth]
  odb::dbRow_destroy $row
  foreach {part start end} [list west $x1 [expr {round($cut_x1 * $dbu)}] east [expr {round($cut_x2 * $dbu)}] $x2] {
    set sites [expr {($end - $start) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $start $y $orient HORIZONTAL $sites $pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $slice} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilisation outside the slices counts the top's grown cells and its RAMs
# over the die less the slices. The 55% target would need a die no larger
# than that area plus the slices, which the trace RAMs' height and the
# slice row's width exceed.
set used    [expr {$cell_area * $::env(GROWTH) + $macro_area}]
set slices  [expr {4 * $slice_w * $slice_h}]
set outside [expr {$width * $height - $slices}]
set inside  [expr {$width * ($top - $south) - $slices}]
set needed  [expr {$used / ($::env(UTILIZATION) / 100.0) + $slices}]
puts [format "top %.3f x %.3f um, aspect %.2f:1, slices %.2f x %.2f um from x %.3f um, channels %.3f um" \
  $width $height [expr {$width / $height}] $slice_w $slice_h $row_x $channel]
puts [format "trace RAM channels %.3f um, strip %.3f um, crossing channel under the defect RAM %.3f um" \
  [expr {$row_x - $ram_w}] [expr {$top - $slice_y - $slice_h}] $crossing]
puts [format "utilisation outside the slices %.1f %% of the die and %.1f %% of the core with cells grown by %.2f" \
  [expr {100.0 * $used / $outside}] [expr {100.0 * $used / $inside}] $::env(GROWTH)]
puts [format "a die of %.0f um2 would meet %s %%, this one is %.0f um2" $needed $::env(UTILIZATION) \
  [expr {$width * $height}]]
