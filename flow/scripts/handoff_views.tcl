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

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# write_timing_model ranks the clock pins by their whole latency, a slice
# view's own clock tree path included, but writes only the arrival at the
# pin that it picked. Where a slice's registers are the earliest or latest,
# the path then lacks the slice's own tree, as the minimum did in runs 32
# and 43. Each path is written again with the whole latency, and without
# the derates, which the model also sets aside.
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced group at $start"
}

unset_timing_derate
set library $handoff/${design}_$view.lib
set channel [open $library]
set liberty [read $channel]
close $channel

foreach clock [all_clocks] {
  set port  [get_full_name [lindex [get_property $clock sources] 0]]
  set start [string first "pin(\"$port\")" $liberty]
  if {$start < 0} {
    error "the view has no pin $port for clock [get_name $clock]"
  }
  set end [group_end $liberty $start]

  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set latency [dict create]
  foreach line [split $report "\n"] {
    regexp {^(rise|fall) -> (rise|fall)$} $line -> from to
    if {[regexp {^ *([-0-9.]+) +([-0-9.]+) latency$} $line -> early late]} {
      dict set latency min_clock_tree_path $from $to $early
      dict set latency max_clock_tree_path $from $to $late
    }
  }

  # A positive unate path holds rise to rise and fall to fall, a negative
  # unate one the opposite edges, each under the edge at the register.
  set written 0
  foreach {sense from_rise from_fall} {positive_unate rise fall negative_unate fall rise} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set found [regexp -indices -start $start "timing_sense : $sense;\\s*timing_type : $type;" $liberty match]
      if {!$found || [lindex $match 0] > $end} continue
      set group_start [string last "timing()" $liberty [lindex $match 0]]
      set group_stop  [group_end $liberty $group_start]
      set group [string range $liberty $group_start $group_stop]
      foreach {table from to} [list cell_rise $from_rise rise cell_fall $from_fall fall] {
        set value [string map [list TABLE $table] {(TABLE\(scalar\) \{\s*values\(")([^"]*)}]
        if {![regexp $value $group -> head old]} continue
        if {![dict exists $latency $type $from $to]} {
          error "report_clock_latency gives no $from to $to latency of [get_name $clock] for its $type"
        }
        set new [dict get $latency $type $from $to]
        regsub $value $group "\\1$new" group
        puts [format "%s %s %s %s: %.1f ps, write_timing_model %.1f ps" $port $type $sense $table $new $old]
        incr written
      }
      set liberty [string replace $liberty $group_start $group_stop $group]
      set end [group_end $liberty $start]
    }
  }
  if {$written == 0} {
    error "the view has no clock tree path on $port"
  }
}

set channel [open $library w]
puts -nonewline $channel $liberty
close $channel
