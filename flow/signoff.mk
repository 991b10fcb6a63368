# ============================================================================
# signoff.mk  Whole sign-off run and the project's own final checks
# ============================================================================

OWN_BUILD         := $(BUILD_DIR)/ownchecks
OWN_LIBERTY       := $(OWN_BUILD)/liberty

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

FINAL_SLICE_ODB   ?= $(SLICE_BUILD)/final/oht_slice.odb
FINAL_SLICE_V     ?= $(SLICE_BUILD)/final/oht_slice.v
FINAL_SLICE_SPEF  ?= $(SLICE_BUILD)/final/oht_slice.spef
FINAL_TOP_ODB     ?= $(TOP_BUILD)/final/oht_top.odb
FINAL_TOP_V       ?= $(TOP_BUILD)/final/oht_top.v
FINAL_TOP_SPEF    ?= $(TOP_BUILD)/final/oht_top.spef

# A trial on a database without a tree sets CLOCKS=ideal and empty SPEFs
CLOCKS            ?= propagated

SIGNOFF_SLICE_OUT := $(BUILD_DIR)/signoff/oht_slice
SIGNOFF_TOP_OUT   := $(BUILD_DIR)/signoff/oht_top

# ----------------------------------------------------------------------------
# Liberty copies
# ----------------------------------------------------------------------------

SRAM_MACROS       := fakeregfile_64x64 fakeram7_128x64 fakeram7_2048x39 fakeram7_256x32
SRAM_TIMING_LIBS  := $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)

# Flat timing reads the sequential cells with the clock gates' enabled
# arcs unconditional, as the sign-off does. They are the only plain .lib
# files among the kit's lists.
flat_libs          = $(filter %.gz,$(LIBS_$(1))) \
                     $(patsubst $(LIB_DIR)/%,$(OWN_LIBERTY)/%,$(filter %.lib,$(LIBS_$(1)))) \
                     $(SRAM_TIMING_LIBS)
FLAT_SEQ_COPIES   := $(foreach c,SS TT FF,$(patsubst $(LIB_DIR)/%,$(OWN_LIBERTY)/%,$(filter %.lib,$(LIBS_$(c)))))

$(OWN_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib scripts/liberty_copy.tcl
	@tclsh scripts/liberty_copy.tcl open_gates $< $@

# ----------------------------------------------------------------------------
# Power of the three workloads
# ----------------------------------------------------------------------------

# The SRAM figures and the levels' IR shares are the locked limits' own
LIMITS_SLICE      := signoff/oht_slice.limits.toml
LIMITS_TOP        := signoff/oht_top.limits.toml
SRAM_MW           := $(shell awk '/^\[/ {table = ($$1 == "[power.macro_mw]")} table && $$2 == "=" {print $$1, $$3}' \
                       $(LIMITS_SLICE) $(LIMITS_TOP))
limit_value        = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(2))

POWER_BUILD       := $(BUILD_DIR)/power
POWER_OUT         := $(POWER_BUILD)/workloads
POWER_LIBERTY     := $(POWER_BUILD)/liberty
POWER_JOBS        ?= 4
POWER_WORKLOADS   := full quarter idle
POWER_CASES       := $(POWER_WORKLOADS) open
POWER_SESSIONS    := $(foreach w,$(POWER_CASES),power-$(w))
POWER_SRAM_LIBS   := $(foreach m,$(SRAM_MACROS),$(POWER_LIBERTY)/$(m).lib)
POWER_LIBS         = $(LIBS_TT) $(POWER_SRAM_LIBS)
POWER_ENV          = POWER_LIBS="$(POWER_LIBS)" TOP_NETLIST=$(FINAL_TOP_V) SLICE_NETLIST=$(FINAL_SLICE_V) \
                     TOP_SPEF=$(FINAL_TOP_SPEF) SLICE_SPEF=$(FINAL_SLICE_SPEF) SDC_FILES="$(TOP_SDC)" \
                     CLOCKS=$(CLOCKS) SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(POWER_OUT)

# The open case is the full load's activity with every clock gate open
activity_of        = $(if $(filter open,$(1)),full,$(1))
gates_open         = $(if $(filter open,$(1)),1,0)

$(POWER_LIBERTY)/fake%.lib: $(LIB_DIR)/fake%.lib scripts/liberty_copy.tcl
	@tclsh scripts/liberty_copy.tcl no_power $< $@

.PHONY: power-workloads power-selftest $(POWER_SESSIONS)

power-workloads: $(POWER_SRAM_LIBS)
	@CELL_LIBS="$(LIBS_TT)" OUT=$(POWER_OUT) JOBS=$(POWER_JOBS) \
	  scripts/power_sim.sh $(FINAL_TOP_V) $(FINAL_SLICE_V) $(POWER_WORKLOADS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(POWER_JOBS) -k $(POWER_SESSIONS) \
	  > $(POWER_OUT)/sessions.log 2>&1; \
	status=$$?; \
	for case in $(POWER_CASES); do \
	  grep -h "^POWER" $(POWER_OUT)/$$case.sta.log 2>/dev/null \
	    || { tail -n 5 $(POWER_OUT)/$$case.sta.log 2>/dev/null; echo "POWER FAIL  $$case gave no figure"; status=1; }; \
	done; \
	tclsh scripts/power_summary.tcl $(POWER_OUT) $(SIGNOFF_SLICE_OUT)/report.json $(SIGNOFF_TOP_OUT)/report.json \
	  > $(POWER_OUT)/summary.txt || status=1; \
	cat $(POWER_OUT)/summary.txt; \
	exit $$status

$(POWER_SESSIONS): power-%:
	@rm -f $(POWER_OUT)/$*.figures
	@env $(POWER_ENV) WORKLOAD=$* GATES_OPEN=$(call gates_open,$*) \
	  ACTIVITY=$(POWER_OUT)/$(call activity_of,$*).saif WINDOW=$(POWER_OUT)/$(call activity_of,$*).window \
	  sta -no_splash -exit scripts/power.tcl > $(POWER_OUT)/$*.sta.log 2>&1 \
	  && [ -f $(POWER_OUT)/$*.figures ]

# The summary must reject an idle load at 20% of full load, and an SRAM
# enabled in the idle window
power-selftest:
	@mkdir -p $(POWER_BUILD)
	@for case in power_idle_over power_idle_sram_on; do \
	  if tclsh scripts/power_summary.tcl tests/cases/$$case > $(POWER_BUILD)/$${case}_selftest.log 2>&1; then \
	    echo "power summary passed tests/cases/$$case"; exit 1; \
	  fi; \
	done
	@grep "^POWER FAIL  idle standard-cell power .* is 20.0% of full load" $(POWER_BUILD)/power_idle_over_selftest.log \
	  || { tail -n 5 $(POWER_BUILD)/power_idle_over_selftest.log; echo "power summary failed for another reason"; exit 1; }
	@grep "^POWER FAIL  idle enables u_slice2/u_regfile1.u_macro in 3 cycles" $(POWER_BUILD)/power_idle_sram_on_selftest.log \
	  && grep "^POWER FAIL  idle has 1 of 15 SRAMs enabled" $(POWER_BUILD)/power_idle_sram_on_selftest.log \
	  || { tail -n 5 $(POWER_BUILD)/power_idle_sram_on_selftest.log; echo "power summary failed for another reason"; exit 1; }
	@echo "power summary rejects an idle load at 20% of full load and an SRAM enabled in idle, as it must"

# ----------------------------------------------------------------------------
# Static IR drop of each level at each workload
# ----------------------------------------------------------------------------

# The sign-off judges the full load at each level. These reports give every
# workload with the same activity and SRAM figures as the power check.
IR_VOLTS          := 0.70
IR_SLICE_PCT      := $(call limit_value,ir_drop_pct,$(LIMITS_SLICE))
IR_TOP_PCT        := $(call limit_value,ir_drop_pct,$(LIMITS_TOP))
IR_OUT            := $(POWER_BUILD)/ir
IR_SESSIONS       := $(foreach w,$(POWER_CASES),$(foreach l,slice top,ir-$(w)-$(l)))

ir_level_env       = $(if $(filter slice,$(1)), \
                       IR_ODB=$(FINAL_SLICE_ODB) IR_SPEF=$(FINAL_SLICE_SPEF) IR_SHARE_PCT=$(IR_SLICE_PCT) \
                       IR_LIBS="$(LIBS_TT) $(filter %/fakeregfile_64x64.lib %/fakeram7_128x64.lib,$(POWER_SRAM_LIBS))" \
                       SDC_FILES="$(SLICE_SDC)", \
                       IR_ODB=$(FINAL_TOP_ODB) IR_SPEF=$(FINAL_TOP_SPEF) IR_SHARE_PCT=$(IR_TOP_PCT) \
                       IR_LIBS="$(LIBS_TT) $(filter %/fakeram7_2048x39.lib %/fakeram7_256x32.lib,$(POWER_SRAM_LIBS)) $(SLICE_VIEWS)/oht_slice_typical.lib" \
                       IR_SOURCES=$(TOP_BUILD)/oht_top_sources.toml SDC_FILES="$(TOP_SDC)")

.PHONY: ir-workloads ir-workloads-selftest $(IR_SESSIONS)

# Reads the activity and figures that power-workloads leaves
ir-workloads: $(POWER_SRAM_LIBS)
	@mkdir -p $(IR_OUT)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(POWER_JOBS) -k $(IR_SESSIONS) > $(IR_OUT)/sessions.log 2>&1; \
	status=$$?; \
	for session in $(IR_SESSIONS); do \
	  grep -h "^IR" $(IR_OUT)/$$session.log 2>/dev/null \
	    || { echo "IR FAIL  $$session gave no result (log $(IR_OUT)/$$session.log)"; status=1; }; \
	done; \
	exit $$status

$(IR_SESSIONS): ir-%:
	@rm -f $(IR_OUT)/$(subst -,_,$*).drops
	@env IR_LEVEL=$(word 2,$(subst -, ,$*)) WORKLOAD=$(word 1,$(subst -, ,$*)) \
	  $(call ir_level_env,$(word 2,$(subst -, ,$*))) \
	  ACTIVITY=$(POWER_OUT)/$(call activity_of,$(word 1,$(subst -, ,$*))).saif \
	  FIGURES=$(POWER_OUT)/$(word 1,$(subst -, ,$*)).figures GATES_OPEN=$(call gates_open,$(word 1,$(subst -, ,$*))) \
	  IR_VOLTS=$(IR_VOLTS) CLOCKS=$(CLOCKS) SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(IR_OUT) \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/ir_workload.tcl > $(IR_OUT)/$@.log 2>&1 \
	  && ! grep -q "^IR FAIL" $(IR_OUT)/$@.log

# The top must fail with 5 W drawn by one slice. It needs a top database
# with its grid, FINAL_TOP_ODB or an earlier stage.
ir-workloads-selftest: $(POWER_SRAM_LIBS)
	@mkdir -p $(POWER_BUILD)/ir_selftest
	@if env IR_LEVEL=top WORKLOAD=hot $(call ir_level_env,top) IR_SPEF= \
	    ACTIVITY=tests/cases/ir_top_hot/hot.vcd FIGURES=tests/cases/ir_top_hot/hot.figures GATES_OPEN=0 \
	    IR_VOLTS=$(IR_VOLTS) CLOCKS=ideal SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(POWER_BUILD)/ir_selftest \
	    $(OPENROAD) -no_splash -exit -threads 1 scripts/ir_workload.tcl > $(POWER_BUILD)/ir_workloads_selftest.log 2>&1; then \
	  echo "ir-workloads passed a slice drawing 5 W"; exit 1; \
	fi
	@grep "^IR FAIL  hot     top   VDD drop" $(POWER_BUILD)/ir_workloads_selftest.log \
	  || { tail -n 5 $(POWER_BUILD)/ir_workloads_selftest.log; echo "ir-workloads failed for another reason"; exit 1; }
	@echo "ir-workloads rejects a slice drawing 5 W, as it must"

# ----------------------------------------------------------------------------
# Static IR drop of both levels together
# ----------------------------------------------------------------------------

IR_TOTAL_PCT      := 3.0
IR_SCALE          := 1.25
IR_RUN             = env IR_TOTAL_PCT=$(IR_TOTAL_PCT) IR_SCALE=$(IR_SCALE) IR_WORKLOADS="$(POWER_CASES)" \
                     tclsh scripts/ir_levels.tcl

.PHONY: ir-levels ir-levels-selftest

ir-levels:
	@$(IR_RUN) $(SIGNOFF_SLICE_OUT)/report.json $(SIGNOFF_TOP_OUT)/report.json $(IR_OUT)

# The sum must reject a sign-off top drop of 2.1% over a slice drop of
# 0.48%, and own drops of 0.9% and 1.7% with every gate open
ir-levels-selftest:
	@mkdir -p $(POWER_BUILD)
	@if $(IR_RUN) tests/cases/ir_slice_report.json tests/cases/ir_top_over_report.json tests/cases/ir_levels_open_over \
	    > $(POWER_BUILD)/ir_levels_selftest.log 2>&1; then \
	  echo "ir-levels passed 3.225% and 3.250% at 1.25 times"; exit 1; \
	fi
	@grep "^IR FAIL  sign-off VDD .* 3.225% at 1.25 times" $(POWER_BUILD)/ir_levels_selftest.log \
	  && grep "^IR FAIL  open     VDD .* 3.250% at 1.25 times" $(POWER_BUILD)/ir_levels_selftest.log \
	  && grep -q "^IR PASS  full " $(POWER_BUILD)/ir_levels_selftest.log \
	  || { tail -n 5 $(POWER_BUILD)/ir_levels_selftest.log; echo "ir-levels failed for another reason"; exit 1; }
	@echo "ir-levels rejects 3.225% and 3.250% at 1.25 times, as it must"

# ----------------------------------------------------------------------------
# Flat timing and clock-tree slew
# ----------------------------------------------------------------------------

# Setup, hold and clock-tree slew are judged at every corner, as the
# sign-off judges slack. The slew limit is the tree's clock-pin slew, held
# at every pin of the tree.
FLAT_CORNERS      := ss tt ff
SLEW_CORNERS      := ss tt ff
FLAT_MODES        := func shift mbist
CLOCK_SLEW_PS     := 60
FLAT_OUT          := $(OWN_BUILD)/flat
FLAT_STA           = sta -no_splash -exit scripts/flat_sta.tcl

flat_env           = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TIMING=$(if $(filter $(1),$(FLAT_CORNERS)),1,0) \
                     FLAT_LIBS="$(call flat_libs,$(call upper,$(1)))" CLOCKS=$(CLOCKS) \
                     CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) REPORT_DIR=$(FLAT_OUT)
upper              = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

FLAT_SESSIONS     := $(foreach c,$(SLEW_CORNERS),$(foreach m,$(FLAT_MODES),flat-$(c)-$(m)))

.PHONY: flat-timing flat-timing-selftest $(FLAT_SESSIONS)

# Two sessions run side by side, each with one corner and one mode
flat-timing: $(FLAT_SEQ_COPIES)
	@mkdir -p $(FLAT_OUT)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 2 -k $(FLAT_SESSIONS) > $(FLAT_OUT)/sessions.log 2>&1; \
	status=$$?; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h "^FLAT\|^SLEW" $(FLAT_OUT)/$$session.log 2>/dev/null \
	    || { echo "FLAT FAIL  $$session gave no result (log $(FLAT_OUT)/$$session.log)"; status=1; }; \
	done; \
	exit $$status

$(FLAT_SESSIONS): flat-%:
	@env $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  TOP_NETLIST=$(FINAL_TOP_V) SLICE_NETLIST=$(FINAL_SLICE_V) \
	  TOP_SPEF=$(FINAL_TOP_SPEF) SLICE_SPEF=$(FINAL_SLICE_SPEF) SDC_FILES="$(TOP_SDC)" \
	  $(FLAT_STA) > $(FLAT_OUT)/$@.log 2>&1 && ! grep -q "^FLAT FAIL\|^SLEW FAIL" $(FLAT_OUT)/$@.log

# Both measures must reject slices with a path of 120 inverters, clocked
# through a heavily loaded inverter, and the parasitics check a SPEF that
# holds one net
flat-timing-selftest: $(FLAT_SEQ_COPIES)
	@mkdir -p $(OWN_BUILD)/flat_selftest
	@if env $(call flat_env,ss,func) TOP_NETLIST=tests/cases/flat_sta_long_path.v \
	    SLICE_NETLIST=tests/cases/flat_sta_long_path.v TOP_SPEF= SLICE_SPEF= \
	    SDC_FILES=tests/cases/flat_sta_long_path.sdc REPORT_DIR=$(OWN_BUILD)/flat_selftest \
	    $(FLAT_STA) > $(OWN_BUILD)/flat_selftest.log 2>&1 \
	    && ! grep -q "FAIL" $(OWN_BUILD)/flat_selftest.log; then \
	  echo "flat-timing passed a path of 120 inverters in 1 ns"; exit 1; \
	fi
	@grep "^FLAT FAIL  ss func  setup WNS  *-" $(OWN_BUILD)/flat_selftest.log \
	  && grep "^SLEW FAIL  ss func  worst clock-tree pin slew" $(OWN_BUILD)/flat_selftest.log \
	  || { tail -n 5 $(OWN_BUILD)/flat_selftest.log; echo "flat-timing failed for another reason"; exit 1; }
	@echo "flat-timing rejects a path of 120 inverters and an overloaded clock, as it must"
	@if env $(call flat_env,ss,func) TOP_NETLIST=tests/cases/flat_sta_long_path.v \
	    SLICE_NETLIST=tests/cases/flat_sta_long_path.v TOP_SPEF=tests/cases/flat_sta_unannotated.spef \
	    SLICE_SPEF=tests/cases/flat_sta_unannotated.spef SDC_FILES=tests/cases/flat_sta_long_path.sdc \
	    REPORT_DIR=$(OWN_BUILD)/flat_selftest $(FLAT_STA) > $(OWN_BUILD)/flat_selftest_spef.log 2>&1 \
	    && ! grep -q "FAIL" $(OWN_BUILD)/flat_selftest_spef.log; then \
	  echo "flat-timing passed nets without parasitics"; exit 1; \
	fi
	@grep "^FLAT FAIL  ss func: .* loaded nets without parasitics" $(OWN_BUILD)/flat_selftest_spef.log \
	  || { tail -n 5 $(OWN_BUILD)/flat_selftest_spef.log; echo "flat-timing failed for another reason"; exit 1; }
	@echo "flat-timing rejects a SPEF that leaves loaded nets bare, as it must"

# ----------------------------------------------------------------------------
# Floorplan figures of the final layouts
# ----------------------------------------------------------------------------

.PHONY: floorplan-final

floorplan-final:
	@status=0; \
	CHECK_SETTINGS="flow/config.mk flow/slice.mk" env CHECK_LEVEL=slice CHECK_DB=$(FINAL_SLICE_ODB) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	CHECK_SETTINGS="flow/config.mk flow/top.mk" env CHECK_LEVEL=top CHECK_DB=$(FINAL_TOP_ODB) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory vt-share ODB="$(FINAL_SLICE_ODB) $(FINAL_TOP_ODB)" || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift through the final netlists
# ----------------------------------------------------------------------------

.PHONY: scan-final

scan-final:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift LEVEL=slice NETLIST=$(FINAL_SLICE_V) || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=top NETLIST=$(FINAL_TOP_V) SLICE_NETLIST=$(FINAL_SLICE_V) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-selftest

signoff-selftest: power-selftest ir-workloads-selftest ir-levels-selftest flat-timing-selftest

signoff:
	@THREADS=$(THREADS) scripts/signoff.sh
