# ============================================================================
# floorplan_top.tcl  Top outline, slice row, turned RAMs, pins, keep-outs
# ============================================================================

set row_height 0.27
set slice_step 0.432
set pin_pitch  0.384
set m5_offset  0.012
set m5_pitch   0.048

proc on_m5_track {x} {
  return [expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
}

proc rows_up {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}

proc rows_down {value} {
  return [expr {floor($value / $::row_height + 1e-6) * $::row_height}]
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slice   [[ord::get_db] findMaster oht_slice]
set slice_w [microns [$slice getWidth]]
set slice_h [microns [$slice getHeight]]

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

# Die area for the top's grown cells and its RAMs at the planned
# utilisation outside the slices, plus the slices themselves
set used   [expr {$cell_area * $::env(GROWTH) + $macro_area}]
set slices [expr {4 * $slice_w * $slice_h}]
set area   [expr {$used / ($::env(UTILIZATION) / 100.0) + $slices}]

# The channels widen from their minimum only as far as an outline of that
# area at the planned aspect ratio needs, and stay on the slice grid.
set channel [expr {(sqrt($::env(ASPECT) * $area) - 4 * $slice_w) / 3}]
set channel [expr {min(max($channel, $::env(CHANNEL_MIN)), $::env(CHANNEL_MAX))}]
set channel [expr {floor($channel / $slice_step + 1e-6) * $slice_step}]
set width   [expr {4 * $slice_w + 3 * $channel}]

# The core stops one row short of the north edge and two short of the south
# edge, since pdngen drops the rail vias on the die edge and those that
# would touch the ends of the fabric pins.
set south   [expr {2 * $row_height}]
set north   $row_height

# The height holds that area, but never less than the stack of input band,
# slice, strip and turned RAMs, with a pitch to spare for moving the RAMs
# onto the tracks. Any extra height goes to the strip.
set ram     [[ord::get_db] findMaster fakeram7_2048x39]
set ram_h   [microns [$ram getWidth]]
set band    $::env(BAND)
set stack   [expr {[rows_up [expr {$band + $slice_h + $::env(STRIP)}]] + $ram_h + $m5_pitch}]
set height  [rows_up [expr {max($area / $width, $stack + $north)}]]

initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" \
  -core_area "0 $south $width [expr {$height - $north}]"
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
  set x [expr {$index * ($slice_w + $channel)}]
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
  set box [list [expr {$x + $slice_w - $keepout}] $slice_y [expr {$x + $slice_w}] [expr {$slice_y + $keepout}]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
  }
}

# ----------------------------------------------------------------------------
# RAMs
# ----------------------------------------------------------------------------

# The trace RAMs are taller than the die, so they lie turned 90 degrees at
# the two ends of the north edge with their pins facing south. The east one
# is mirrored, so that both read ports face the room between them, which
# holds the trace unit. The defect RAM is turned too and stands in that room
# against the west RAM.
set defect   [[ord::get_db] findMaster fakeram7_256x32]
set ram_w    [microns [$ram getHeight]]
set defect_w [microns [$defect getHeight]]
set defect_h [microns [$defect getWidth]]
set gap      2.16

# place_macro does not turn a macro's outline, so the turned RAMs are set
# directly in the database. Each is then moved by less than a pitch, east
# or west as given and always north, until its pins sit on the M5 and M4
# tracks.
proc place_turned {name x y orient direction} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  set pin    [[$inst findITerm clk] getBBox]
  set pitch  [expr {round($::m5_pitch * $::dbu)}]
  set offset [expr {round($::m5_offset * $::dbu)}]
  set dx [expr {($offset - [$pin xCenter]) % $pitch}]
  if {$direction eq "west" && $dx > 0} {
    set dx [expr {$dx - $pitch}]
  }
  set dy [expr {($offset - [$pin yCenter]) % $pitch}]
  $inst setLocation [expr {round($x * $::dbu) + $dx}] [expr {round($y * $::dbu) + $dy}]
  $inst setPlacementStatus FIRM
}

lassign [insts_of fakeram7_2048x39] west east
set bottom [rows_down [expr {$height - $north - $ram_h - $m5_pitch}]]
place_turned $west 0 $bottom R90 east
place_turned $east [expr {$width - $ram_w}] $bottom MXR90 west
place_turned [insts_of fakeram7_256x32] [expr {$ram_w + $gap}] \
  [rows_down [expr {$height - $north - $defect_h - $m5_pitch}]] R90 east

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

set taken {}
proc pin_group {names centre} {
  set x [expr {$centre - [llength $names] * $::pin_pitch / 2}]
  foreach name $names {
    set track [on_m5_track $x]
    if {[lsearch -exact $::taken $track] >= 0} {
      error "north pin groups overlap at $track um"
    }
    lappend ::taken $track
    place_pin -pin_name $name -layer M5 -location "$track $::height" -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

# APB at the west end, each backward indication above its slice, events in
# the middle with the core clock and reset beside them, scan at the east end
set centres {}
foreach x $slice_x {
  lappend centres [expr {$x + $slice_w / 2}]
}
pin_group [ports_matching {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
  [expr {[lindex $slice_x 0] + 0.3 * $slice_w}]
foreach centre $centres index {0 1 2 3} {
  pin_group [ports_matching "bi${index}_*"] $centre
}
pin_group [ports_matching {ev_*}] [expr {$width / 2}]
pin_group [ports_matching {clk rst_n}] [expr {$width / 2 + 20.0}]
pin_group [ports_matching {scan_*}] [expr {[lindex $slice_x 3] + 0.7 * $slice_w}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set strip   [expr {[microns [[[$block findInst $west] getBBox] yMin]] - $slice_y - $slice_h}]
set outside [expr {$width * $height - $slices}]
set inside  [expr {$width * ($height - $south - $north) - $slices}]
puts [format "top %.3f x %.3f um, aspect %.2f:1, slices %.2f x %.2f um, channels %.3f um, strip %.2f um" \
  $width $height [expr {$width / $height}] $slice_w $slice_h $channel $strip]
puts [format "utilisation outside the slices %.1f %% of the die and %.1f %% of the core with cells grown by %.2f" \
  [expr {100.0 * $used / $outside}] [expr {100.0 * $used / $inside}] $::env(GROWTH)]
