# ============================================================================
# floorplan_top.tcl  Top outline, slice row, turned RAMs, pins, keep-outs
# ============================================================================

set margin     2.16
set north_gap  4.32
set pin_pitch  0.384
set m5_offset  0.012
set m5_pitch   0.048

proc on_m5_track {x} {
  return [expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
}

proc on_grid {value} {
  return [expr {ceil($value / 2.16) * 2.16}]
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
set channel $::env(CHANNEL)
set band    $::env(BAND)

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

# Four slices in a row with their channels set the width. The height holds
# the top's cells and RAMs at the planned utilisation outside the slices,
# and never less than the input band, a slice, the turned RAMs and the strip
# for the north port buffers.
set core_w  [expr {4 * $slice_w + 3 * $channel}]
set needed  [expr {($cell_area * $::env(GROWTH) + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
set ram     [[ord::get_db] findMaster fakeram7_2048x39]
set ram_h   [microns [$ram getWidth]]
set core_h  [expr {max(($needed + 4 * $slice_w * $slice_h) / $core_w, $band + $slice_h + $ram_h + $north_gap + 10.0)}]
set core_h  [on_grid $core_h]
set width   [expr {$core_w + 2 * $margin}]
set height  [expr {$core_h + 2 * $margin}]

initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# West to east along the south edge, above the band for the fabric input
# buffers, all in R0 so that every fabric port faces south
set slice_y [expr {$margin + $band}]
set slice_x {}
set index 0
foreach name [insts_of oht_slice] {
  set x [expr {$margin + $index * ($slice_w + $channel)}]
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

# The trace RAMs are taller than the die, so they lie turned 90 degrees side
# by side under the north edge, pins facing south to the strip of top logic
# above the slices. The defect RAM is turned too and stands beside them.
set defect  [[ord::get_db] findMaster fakeram7_256x32]
set ram_w   [microns [$ram getHeight]]
set defect_w [microns [$defect getHeight]]
set gap     2.16
set total   [expr {2 * $ram_w + $defect_w + 2 * $gap}]
set x       [expr {floor(($width - $total) / 2 / 0.432) * 0.432}]
set bottom  [expr {floor(($height - $margin - $north_gap - $ram_h) / 0.27) * 0.27}]

# place_macro does not turn a macro's outline, so the turned RAMs are set
# directly in the database.
proc place_turned {name x y} {
  set inst [$::block findInst $name]
  $inst setOrient R90
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

foreach name [insts_of fakeram7_2048x39] {
  place_turned $name $x $bottom
  set x [expr {$x + $ram_w + $gap}]
}
foreach name [insts_of fakeram7_256x32] {
  place_turned $name $x $bottom
}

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

set outside [expr {$core_w * $core_h - 4 * $slice_w * $slice_h}]
puts [format "top %.2f x %.2f um (%.2f:1), slices %.2f um, utilisation outside the slices %.1f %% at synthesis" \
  $width $height [expr {$width / $height}] $slice_w [expr {100.0 * ($cell_area + $macro_area) / $outside}]]
