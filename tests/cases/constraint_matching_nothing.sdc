# ============================================================================
# constraint_matching_nothing.sdc  Slice constraint naming a missing port
# ============================================================================

# The slice has no port of this name, so the constraint check must fail.
set_input_delay -clock clk -max 100 [get_ports fab_tuser]
