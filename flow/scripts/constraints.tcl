# ============================================================================
# constraints.tcl  Reads the level's SDC for the flow
# ============================================================================

proc read_constraints {{as_written 0}} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  if {$as_written} {
    return
  }

  # The flow leaves scan_en free, so that its tree is buffered and shift
  # paths are timed and repaired. Its own paths are cut: it is static in the
  # functional modes and has half the shift period in shift mode, which
  # sign-off times with the SDC as written.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
