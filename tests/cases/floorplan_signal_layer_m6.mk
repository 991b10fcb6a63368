# ============================================================================
# floorplan_signal_layer_m6.mk  Slice setting that routes signals on M6
# ============================================================================

# The slice grid owns M6, so the floorplan check must reject this.
SLICE_MAX_LAYER   := M6
