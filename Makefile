# ============================================================================
# Makefile  Build, flow and sign-off targets of burzil-oht
# ============================================================================

include flow/config.mk
include flow/slice.mk
include flow/top.mk
include flow/backend.mk
include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk

.DEFAULT_GOAL := slice-place

.PHONY: model ci-flow ci-checks-selftest check-floorplan check-floorplan-top check-floorplan-selftest

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CHECK_STAGE ?= 5_1_global
CHECK_SLICE  = env CHECK_LEVEL=slice CHECK_DB=$(SLICE_BUILD)/$(CHECK_STAGE).odb \
               $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

CI_CHECKS    = $(OPENROAD) -no_splash -exit $(SCRIPTS)/ci_checks.tcl

ci-flow: slice-global
	env $(SLICE_ENV) CHECKPOINT=5_1_global $(CI_CHECKS)
	$(MAKE) --no-print-directory ci-checks-selftest check-floorplan check-floorplan-selftest

# The constraint check must reject a constraint that matches nothing
ci-checks-selftest:
	@if env $(SLICE_ENV) CHECKPOINT=5_1_global SDC_FILES="$(SLICE_SDC) tests/cases/constraint_matching_nothing.sdc" \
	    $(CI_CHECKS) > $(SLICE_BUILD)/logs/ci_checks_selftest.log 2>&1; then \
	  echo "ci_checks passed a constraint on a missing port"; exit 1; \
	fi
	@grep -q "^FAIL  .* constraint objects match nothing" $(SLICE_BUILD)/logs/ci_checks_selftest.log
	@echo "ci_checks rejects a constraint on a missing port, as it must"

CHECK_TOP    = env CHECK_LEVEL=top CHECK_DB=$(TOP_BUILD)/$(CHECK_STAGE).odb \
               $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_SETTINGS="flow/config.mk flow/slice.mk" $(CHECK_SLICE)

check-floorplan-top:
	CHECK_SETTINGS="flow/config.mk flow/top.mk" $(CHECK_TOP)

# The check must reject a setting that breaks one rule
check-floorplan-selftest:
	@if CHECK_SETTINGS="flow/config.mk flow/slice.mk tests/cases/floorplan_signal_layer_m6.mk" \
	    $(CHECK_SLICE) > $(SLICE_BUILD)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "check_floorplan passed a slice routed on M6"; exit 1; \
	fi
	@grep -q "^FAIL  signal layers end at M6" $(SLICE_BUILD)/logs/check_floorplan_selftest.log
	@echo "check_floorplan rejects a slice routed on M6, as it must"
	@env CHECK_DB=$(SLICE_BUILD)/$(CHECK_STAGE).odb SPARE_IDLE_DB=$(SLICE_BUILD)/spare_idle.odb \
	  SPARE_USED_DB=$(SLICE_BUILD)/spare_used.odb $(OPENROAD) -no_splash -exit tests/cases/floorplan_spare_flops.tcl \
	  > $(SLICE_BUILD)/logs/check_floorplan_spares.log 2>&1
	@CHECK_SETTINGS="flow/config.mk flow/slice.mk" env CHECK_LEVEL=slice CHECK_DB=$(SLICE_BUILD)/spare_idle.odb \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SLICE_BUILD)/logs/check_floorplan_spare_idle.log 2>&1 || true
	@grep -q "^ok    every scan flop is on a chain (.*, 1 idle spares aside)" $(SLICE_BUILD)/logs/check_floorplan_spare_idle.log \
	  || { echo "check_floorplan did not set an idle spare flop aside"; exit 1; }
	@CHECK_SETTINGS="flow/config.mk flow/slice.mk" env CHECK_LEVEL=slice CHECK_DB=$(SLICE_BUILD)/spare_used.odb \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SLICE_BUILD)/logs/check_floorplan_spare_used.log 2>&1 || true
	@grep -q "^FAIL  every scan flop is on a chain (.*, 0 idle spares aside)" $(SLICE_BUILD)/logs/check_floorplan_spare_used.log \
	  || { echo "check_floorplan passed a spare flop that drives logic off the chains"; exit 1; }
	@echo "check_floorplan sets an idle spare flop aside and rejects one in use, as it must"

# ----------------------------------------------------------------------------
# Landing tests
# ----------------------------------------------------------------------------

.PHONY: test
test:
	THREADS=$(THREADS) scripts/test.sh
