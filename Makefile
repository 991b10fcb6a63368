# ============================================================================
# Makefile  Build, flow and sign-off targets of burzil-oht
# ============================================================================

include flow/config.mk
include flow/slice.mk

.DEFAULT_GOAL := slice-place

.PHONY: model ci-flow check-floorplan check-floorplan-selftest

model:
	$(MAKE) -C model/murphi
