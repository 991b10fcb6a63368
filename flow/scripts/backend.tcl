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

# Worst clock-pin slew (ps) of the registers, macros and blocks at a corner
proc clock_pin_slew {corner} {
  set scene [list [sta::find_scene $corner]]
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
