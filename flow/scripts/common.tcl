# ============================================================================
# common.tcl  Libraries, corners and checkpoints for every stage
# ============================================================================

set design  $::env(DESIGN)
set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
suppress_message STA 1212

# The kit's newer RVT fast view gives XOR, XNOR and half-adder cells a
# non-unate arc where the slow view has two unate ones.
suppress_message STA 1111

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The macros have a typical view only, which is read once for each corner.
# The second read warns that the library exists but still serves its corner.
suppress_message STA 1140

define_corners ss ff
foreach lib [concat $::env(LIBS_SS) [env_list MACRO_LIBS] [env_list BLOCK_LIBS_SS]] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIBS_FF) [env_list MACRO_LIBS] [env_list BLOCK_LIBS_FF]] {
  read_liberty -corner ff $lib
}

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc read_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [env_list MACRO_LEFS] [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::design
  apply_dont_use
}

proc open_checkpoint {name} {
  read_db $::build/$name.odb
  apply_dont_use
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Tracks exist from the floorplan on
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }

  # The flow leaves scan_en free, so that its tree is buffered and both
  # shift and capture paths are repaired. Sign-off holds it in each mode.
  unset_case_analysis [get_ports scan_en]
}
