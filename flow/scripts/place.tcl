# ============================================================================
# place.tcl  Repair, legalisation and timing repair after placement
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
open_checkpoint 5_1_global
set_layers
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation 5 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups on a regular grid over the free core, about 1% of the final cell
# area, for metal-only changes. The kit has no two-input mux, so an AO22
# stands in for one. Inputs share a tie-low cell of their group and outputs
# stay open. The gates are not to be touched, while the scan flop stays free
# for the tree builder, which stops on a flop that it may not touch. The
# flop takes the clock of the nearest register: on the ungated root, the
# spares spread that branch over the whole slice and lengthened every
# clock path by 35 ps before the tree's common delay was taken out.
set spare_group {
  inv0 INVx2_ASAP7_75t_L    inv1 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L    buf1 BUFx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L   nor1 NOR2x1_ASAP7_75t_L
  aoi AOI21x1_ASAP7_75t_L   mux AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set tielo  [[ord::get_db] findMaster [lindex $::env(TIE_LO) 0]]
set group_area [expr {double([$tielo getWidth]) * [$tielo getHeight]}]
foreach {role name} $spare_group {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
}

set cell_area 0.0
set obstacles {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend obstacles [$inst getBBox]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend registers [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
  }
}
if {[llength $registers] == 0} {
  error "no register with a clock to hang the spare flops on"
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set core       [$block getCoreArea]
set free_area  [expr {double([$core dx]) * [$core dy]}]
foreach box $obstacles {
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
}
set groups [expr {max(1, int(round($::env(SPARE_SHARE) / 100.0 * $cell_area * $::env(GROWTH) / $group_area)))}]

# A point within 2 um of a macro, block or keep-out takes no group, and the
# pitch shrinks until the free points hold every group. The rows along the
# south edge hold the fabric's input buffers, hold cells and ingress
# registers: a row of spares 9.7 um above the slice's edge pushed those
# registers up to 9.5 um from it, and the fabric paths then missed setup by
# 16.9 ps after the ECO.
set halo  [expr {2 * $dbu}]
lappend obstacles [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 15 * $dbu}]]
set pitch [expr {sqrt($free_area / $groups)}]
while {1} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set blocked 0
      foreach box $obstacles {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $groups} break
  set pitch [expr {0.99 * $pitch}]
  if {$pitch < 5 * $dbu} {
    error "the free core holds no grid of $groups spare groups"
  }
}

set count     0
set untouched {}
foreach point $points {
  lassign $point x y
  set nearest ""
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest   $distance
      set clock_net $net
    }
  }
  set prefix spare_$count
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tielo ${prefix}_tielo]
  [$tie findITerm [lindex $::env(TIE_LO) 1]] connect $tie_net
  set cells [list $tie]
  foreach {role name} $spare_group {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  set left [expr {int($x)}]
  foreach inst $cells {
    $inst setLocation $left [expr {int($y)}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      lappend untouched $inst
    }
    incr left [[$inst getMaster] getWidth]
  }
  $tie_net setDoNotTouch 1
  incr count
}
puts [format "%d spare groups of %.2f um2 at a pitch of %.1f um" $count [expr {$group_area / $dbu / $dbu}] [expr {$pitch / $dbu}]]

# The supply connection skips cells that are not to be touched
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

save_checkpoint 5_place
write_verilog $build/5_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage place
source [file dirname [info script]]/report.tcl

# Congestion from a trial global route, which is not kept
tee -file $reports/place_route.txt -quiet {global_route -allow_congestion -verbose}
set channel [open $reports/place_route.txt]
set route [read $channel]
close $channel
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route -> resource demand usage max_h max_v overflow
set channel [open $reports/place_summary.txt a]
puts $channel ""
puts $channel [format "%-28s %12s" "global route usage (%)" $usage]
puts $channel [format "%-28s %12s" "global route overflow" $overflow]
close $channel

# The image is written last, because the session ends with it.
save_image -web -width 1200 $reports/place.png
