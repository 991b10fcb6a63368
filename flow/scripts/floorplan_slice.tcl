# ============================================================================
# floorplan_slice.tcl  Slice outline, keep-out, macros, pins, ingress gate
# ============================================================================

set margin     1.08
set m5_offset  0.012
set m5_pitch   0.048

proc on_m5_track {x} {
  return [expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A square core holding the scan netlist's cells, grown by the tree and
# repair, and the macros at the planned utilisation. The side is a multiple
# of 2.16 um (whole sites, rows and M5 tracks), so that every copy of the
# slice lands on the top's grids.
set core_side [expr {sqrt(($cell_area * $::env(GROWTH) + $macro_area) / ($::env(UTILIZATION) / 100.0))}]
set side      [expr {ceil(($core_side + 2 * $margin) / 2.16) * 2.16}]
set far       [expr {$side - $margin}]

# The north to south side may grow by whole steps where the square misses
# the utilisation, so that the width and the top's columns stay as they are.
set length    [expr {$side + $::env(OUTLINE_STEPS) * 2.16}]
set far_y     [expr {$length - $margin}]

initialize_floorplan -site $::env(SITE) -die_area "0 0 $side $length" -core_area "$margin $margin $far $far_y"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# The south-east corner is kept for a process and voltage monitor: no cells,
# and an obstruction on every layer of the slice so that no wire or strap
# enters. The abstract closes the layers above as well.
set keepout [expr {double($::env(KEEPOUT))}]
set keepout_box [list [expr {$side - $keepout}] 0 $side $keepout]
create_blockage -region $keepout_box

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
  }
}

# Rows under the keep-out are shortened, so that no rail or tap enters it.
# The tap cell does not cut rows at a placement blockage.
set row_end [expr {round(($side - $keepout) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout * $dbu) || [$box xMax] <= $row_end} continue
  set site   [$row getSite]
  set origin [$row getOrigin]
  set sites  [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set centre_x [expr {$side / 2}]
set centre_y [expr {$length / 2}]

# The two context regfiles stand back to back in the middle, pins facing out
# to the context engine on either side.
set regfiles [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
set bottom [expr {$centre_y - $height / 2}]

place_macro -macro_name [lindex $regfiles 0] -location "[expr {$centre_x - $width}] $bottom" -orientation R0
place_macro -macro_name [lindex $regfiles 1] -location "$centre_x $bottom" -orientation MY

# The counter RAM sits under the north edge with its pins facing the PM
# logic in the middle. The gap to the edge leaves the north pins free.
set north_gap 6.0
set master [[ord::get_db] findMaster fakeram7_128x64]
set height [microns [$master getHeight]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  place_macro -macro_name [$inst getName] \
    -location "[expr {$centre_x + 12.0}] [expr {$far_y - $north_gap - $height}]" -orientation R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc spread_pins {names y first last} {
  set count [llength $names]
  set step  [expr {($last - $first) / $count}]
  set x     [expr {$first + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location "[on_m5_track $x] $y" -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Fabric cell bus in byte-lane order along the south edge, west of the
# keep-out, with the valid in the middle beside the ingress gate
set fabric [ports_matching fab_tdata*]
set half   [expr {[llength $fabric] / 2}]
set south  [concat [lrange $fabric 0 [expr {$half - 1}]] fab_tvalid [lrange $fabric $half end]]
spread_pins $south 0 $margin [expr {$side - $keepout - $margin}]

# Everything else along the north edge, grouped by interface
set north {}
foreach pattern {cfg_* tim_defect* rst_n clk scan_en scan_in* scan_out* bist_* ev_* tti_* bi_*} {
  lappend north {*}[ports_matching $pattern]
}
spread_pins $north $length $margin $far

# ----------------------------------------------------------------------------
# Ingress gate
# ----------------------------------------------------------------------------

# fab_tvalid arrives too late to open a gate far from its pin, so the clock
# gate that it enables is placed in the first row right above the pin and
# held there. A fence of one cell makes the global placer diverge.
set gates {}
set nets  [list [[$block findBTerm fab_tvalid] getNet]]
for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend gates $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
if {[llength $gates] == 0} {
  error "no clock gate is enabled from fab_tvalid"
}

set pin_x [[[$block findBTerm fab_tvalid] getBBox] xCenter]
set lowest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && [$box xMax] > $pin_x && ($lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin])} {
    set lowest $row
  }
}
set origin [$lowest getOrigin]
set site_w [[$lowest getSite] getWidth]
set x [expr {[lindex $origin 0] + (($pin_x - [lindex $origin 0]) / $site_w) * $site_w}]
foreach gate $gates {
  $gate setOrient [$lowest getOrient]
  $gate setLocation $x [lindex $origin 1]
  $gate setPlacementStatus FIRM
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  puts "ingress gate [$gate getName] placed above fab_tvalid"
}
