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

# Slow and fast corners by default. Views of a block are written one corner
# to a session, since a second corner taints the first one's arcs.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach lib [concat $::env(LIBS_$suffix) [env_list MACRO_LIBS] [env_list BLOCK_LIBS_$suffix]] {
    read_liberty -corner $corner $lib
  }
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

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Tracks exist from the floorplan on
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}
