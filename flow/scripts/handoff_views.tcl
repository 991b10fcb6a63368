# ============================================================================
# handoff_views.tcl  Hand-off views of a level from its final database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl
open_checkpoint final/$design
set_layers

set final   $build/final
set handoff $::env(HANDOFF)
set view    $::env(VIEW)
file mkdir $handoff

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(WRITE) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

  # Each slice's monitor keep-out is closed on every layer above the supply
  # pins as well, so that no bump or wire of the parent lands on it.
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set size    [expr {$::env(KEEPOUT) * $dbu}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [env_list HARD_BLOCKS]} continue
    set box [$inst getBBox]
    lappend keepouts [format "%.3f %.3f %.3f %.3f" [expr {([$box xMax] - $size) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {([$box yMin] + $size) / $dbu}]]
  }
  if {[llength $keepouts] == 0} {
    error "no hardened block is placed, so no keep-out can be closed"
  }
  set channel [open $handoff/$design.lef]
  set lef [read $channel]
  close $channel

  # The slices' own closures make the abstract count those layers as used
  # and obstruct them over the whole block, bump layer included. Only the
  # keep-outs stay obstructed there, so that bumps can land on the straps.
  set tech    [ord::get_db_tech]
  set highest [[$tech findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
  set closure ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $highest} continue
    regsub "\n    LAYER [$layer getName] ;\n     RECT  \[^\n\]*" $lef "" lef
    append closure "    LAYER [$layer getName] ;\n"
    foreach keepout $keepouts {
      append closure "      RECT $keepout ;\n"
    }
  }
  if {![regsub {\n  OBS\n} $lef "\n  OBS\n$closure" lef]} {
    error "the abstract has no obstruction section"
  }
  set channel [open $handoff/$design.lef w]
  puts -nonewline $channel $lef
  close $channel
  puts "closed [llength $keepouts] keep-outs above $::env(SUPPLY_PIN_LAYER)"
  exit
}

if {[llength $corners] != 1} {
  error "a timing view needs exactly one corner in its session, not $corners"
}
read_corner_spef $final/$design.spef

# ----------------------------------------------------------------------------
# Constraints of one mode at one corner
# ----------------------------------------------------------------------------

# As sign-off reads them, with the driving cells, the mode's case analysis
# and the corner's own figures. The port delays count from the register
# nearest the mean clock arrival at this corner: chosen over all three
# corners at once, the top's sat 27 ps before the mean at FF.
if {$::env(WRITE) eq "sdc"} {
  set ::clock_tree_built 1
  read_constraints 1
  write_sdc -no_timestamp $handoff/${design}_$::env(SIGNOFF_MODE)_$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model must not carry the SDC's driving cells, or every arc gains the
# clock port's (12 to 22 ps at the top's outputs at SS) and the parent reads
# hold too optimistically.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_built_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
