# ============================================================================
# checks.mk  Four-state reset, scan shift and SLVT share checks
# ============================================================================

CHECKS_BUILD    := $(BUILD_DIR)/checks
CHECKS_STAGE    ?= 5_place

.PHONY: fourstate fourstate-selftest scan-shift scan-shift-selftest vt-share vt-share-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# FOURSTATE_ARGS can swap an RTL file for another (-swap OLD=NEW)
FOURSTATE_ARGS  ?=

fourstate:
	OUT=$(CHECKS_BUILD)/fourstate scripts/fourstate_reset.sh $(FOURSTATE_ARGS)

# The check must reject a reset synchroniser that never leaves x
fourstate-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@if OUT=$(CHECKS_BUILD)/fourstate_selftest scripts/fourstate_reset.sh $(FOURSTATE_ARGS) \
	    -swap rtl/common/oht_reset_sync.sv=tests/cases/fourstate_reset_sync_divided.sv \
	    > $(CHECKS_BUILD)/fourstate_selftest.log 2>&1; then \
	  echo "fourstate passed a reset synchroniser that never leaves x"; exit 1; \
	fi
	@grep "^FOURSTATE FAIL  .* samples of control outputs unknown after reset" $(CHECKS_BUILD)/fourstate_selftest.log \
	  || { tail -n 5 $(CHECKS_BUILD)/fourstate_selftest.log; echo "fourstate failed for another reason"; exit 1; }
	@echo "fourstate rejects a reset synchroniser that never leaves x, as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# At the top the slice netlist is linked in for the whole chains
LEVEL           ?= slice
NETLIST         ?= $(BUILD_DIR)/oht_$(LEVEL)/$(CHECKS_STAGE).v
SLICE_NETLIST   ?= $(SLICE_BUILD)/$(CHECKS_STAGE).v

scan-shift:
	@CELL_LIBS="$(LIBS_TT)" OUT=$(CHECKS_BUILD)/scan_$(LEVEL) \
	  scripts/scan_shift.sh $(LEVEL) $(NETLIST) $(SLICE_NETLIST)

# The check must reject a chain whose flop has its scan enable tied low
scan-shift-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@if CELL_LIBS="$(LIBS_TT)" OUT=$(CHECKS_BUILD)/scan_selftest \
	    scripts/scan_shift.sh slice tests/cases/scan_slice_enable_tied.v \
	    > $(CHECKS_BUILD)/scan_shift_selftest.log 2>&1; then \
	  echo "scan-shift passed a chain with a scan enable tied low"; exit 1; \
	fi
	@grep "^SCAN FAIL  1 of 8 chains do not shift the pattern" $(CHECKS_BUILD)/scan_shift_selftest.log \
	  || { tail -n 5 $(CHECKS_BUILD)/scan_shift_selftest.log; echo "scan-shift failed for another reason"; exit 1; }
	@echo "scan-shift rejects a chain with a scan enable tied low, as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

ODB             ?= $(SLICE_BUILD)/$(CHECKS_STAGE).odb $(TOP_BUILD)/$(CHECKS_STAGE).odb

vt-share:
	@[ -n "$(strip $(ODB))" ] || { echo "VT FAIL  ODB names no database"; exit 1; }
	@status=0; \
	for database in $(ODB); do \
	  VT_ODB=$$database $(OPENROAD) -no_splash -no_init -exit scripts/vt_share.tcl || status=1; \
	done; \
	exit $$status

# The check must reject a netlist with three SLVT cells in eight
vt-share-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@if VT_NETLIST=tests/cases/vt_share_slvt_heavy.v $(OPENROAD) -no_splash -no_init -exit scripts/vt_share.tcl \
	    > $(CHECKS_BUILD)/vt_share_selftest.log 2>&1; then \
	  echo "vt-share passed a netlist with 37.5% SLVT"; exit 1; \
	fi
	@grep "^VT FAIL  vt_share_slvt_heavy SLVT 37.50% of 8 cells" $(CHECKS_BUILD)/vt_share_selftest.log \
	  || { tail -n 5 $(CHECKS_BUILD)/vt_share_selftest.log; echo "vt-share failed for another reason"; exit 1; }
	@echo "vt-share rejects a netlist with 37.5% SLVT, as it must"
