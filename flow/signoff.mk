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
SRAM_POWER_LIBS   := $(foreach m,$(SRAM_MACROS),$(OWN_LIBERTY)/$(m).lib)

# Flat timing reads the sequential cells with the clock gates' enabled
# arcs unconditional, as the sign-off does. They are the only plain .lib
# files among the kit's lists.
flat_libs          = $(filter %.gz,$(LIBS_$(1))) \
                     $(patsubst $(LIB_DIR)/%,$(OWN_LIBERTY)/%,$(filter %.lib,$(LIBS_$(1)))) \
                     $(SRAM_TIMING_LIBS)
FLAT_SEQ_COPIES   := $(foreach c,SS TT FF,$(patsubst $(LIB_DIR)/%,$(OWN_LIBERTY)/%,$(filter %.lib,$(LIBS_$(c)))))

$(OWN_LIBERTY)/fake%.lib: $(LIB_DIR)/fake%.lib scripts/liberty_copy.tcl
	@tclsh scripts/liberty_copy.tcl no_power $< $@

$(OWN_LIBERTY)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib scripts/liberty_copy.tcl
	@tclsh scripts/liberty_copy.tcl open_gates $< $@

# ----------------------------------------------------------------------------
# Power of the three workloads
# ----------------------------------------------------------------------------

POWER_WORKLOADS   := full quarter idle
POWER_WINDOW_NS   ?= 500
POWER_OUT         := $(OWN_BUILD)/power
POWER_LIBS         = $(LIBS_TT) $(SRAM_POWER_LIBS)
SRAM_MW           := fakeregfile_64x64 1.0 fakeram7_128x64 0.9 fakeram7_2048x39 2.0 fakeram7_256x32 0.6
POWER_ENV          = POWER_LIBS="$(POWER_LIBS)" TOP_NETLIST=$(FINAL_TOP_V) SLICE_NETLIST=$(FINAL_SLICE_V) \
                     TOP_SPEF=$(FINAL_TOP_SPEF) SLICE_SPEF=$(FINAL_SLICE_SPEF) SDC_FILES="$(TOP_SDC)" \
                     CLOCKS=$(CLOCKS) SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(POWER_OUT)

.PHONY: power-workloads power-selftest

power-workloads: $(SRAM_POWER_LIBS)
	@CELL_LIBS="$(LIBS_TT)" OUT=$(POWER_OUT) WINDOW_NS=$(POWER_WINDOW_NS) \
	  scripts/power_sim.sh $(FINAL_TOP_V) $(FINAL_SLICE_V) $(POWER_WORKLOADS)
	@status=0; \
	for workload in $(POWER_WORKLOADS); do \
	  rm -f $(POWER_OUT)/$$workload.figures; \
	  env $(POWER_ENV) WORKLOAD=$$workload VCD=$(POWER_OUT)/$$workload.vcd \
	    sta -no_splash -exit scripts/power.tcl > $(POWER_OUT)/$$workload.sta.log 2>&1; \
	  grep "^POWER" $(POWER_OUT)/$$workload.sta.log || { tail -n 5 $(POWER_OUT)/$$workload.sta.log; echo "POWER FAIL  $$workload: sta gave no figure"; }; \
	  [ -f $(POWER_OUT)/$$workload.figures ] || status=1; \
	done; \
	tclsh scripts/power_summary.tcl $(POWER_OUT) || status=1; \
	exit $$status

# The summary must reject an idle load at 20% of full load
power-selftest:
	@mkdir -p $(OWN_BUILD)
	@if tclsh scripts/power_summary.tcl tests/cases/power_idle_over > $(OWN_BUILD)/power_selftest.log 2>&1; then \
	  echo "power summary passed an idle load at 20% of full load"; exit 1; \
	fi
	@grep "^POWER FAIL  idle standard-cell power .* is 20.0% of full load" $(OWN_BUILD)/power_selftest.log \
	  || { tail -n 5 $(OWN_BUILD)/power_selftest.log; echo "power summary failed for another reason"; exit 1; }
	@echo "power summary rejects an idle load at 20% of full load, as it must"

# ----------------------------------------------------------------------------
# Static IR drop of each level at each workload
# ----------------------------------------------------------------------------

# The sign-off judges the full load at each level. These reports give all
# three workloads with the same activity and SRAM figures as the power check.
# Each level's share is the locked limit of its sign-off.
IR_VOLTS          := 0.70
IR_SLICE_PCT      := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/oht_slice.limits.toml)
IR_TOP_PCT        := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/oht_top.limits.toml)
IR_OUT            := $(OWN_BUILD)/ir
IR_SESSIONS       := $(foreach w,$(POWER_WORKLOADS),$(foreach l,slice top,ir-$(w)-$(l)))

ir_level_env       = $(if $(filter slice,$(1)), \
                       IR_ODB=$(FINAL_SLICE_ODB) IR_SPEF=$(FINAL_SLICE_SPEF) IR_SHARE_PCT=$(IR_SLICE_PCT) \
                       IR_LIBS="$(LIBS_TT) $(filter %/fakeregfile_64x64.lib %/fakeram7_128x64.lib,$(SRAM_POWER_LIBS))" \
                       SDC_FILES="$(SLICE_SDC)", \
                       IR_ODB=$(FINAL_TOP_ODB) IR_SPEF=$(FINAL_TOP_SPEF) IR_SHARE_PCT=$(IR_TOP_PCT) \
                       IR_LIBS="$(LIBS_TT) $(filter %/fakeram7_2048x39.lib %/fakeram7_256x32.lib,$(SRAM_POWER_LIBS)) $(SLICE_VIEWS)/oht_slice_typical.lib" \
                       IR_SOURCES=$(TOP_BUILD)/oht_top_sources.toml SDC_FILES="$(TOP_SDC)")

.PHONY: ir-workloads ir-workloads-selftest $(IR_SESSIONS)

# Reads the activity and figures that power-workloads leaves
ir-workloads: $(SRAM_POWER_LIBS)
	@mkdir -p $(IR_OUT)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 2 -k $(IR_SESSIONS) > $(IR_OUT)/sessions.log 2>&1; \
	status=$$?; \
	for session in $(IR_SESSIONS); do \
	  grep -h "^IR" $(IR_OUT)/$$session.log 2>/dev/null \
	    || { echo "IR FAIL  $$session gave no result (log $(IR_OUT)/$$session.log)"; status=1; }; \
	done; \
	exit $$status

$(IR_SESSIONS): ir-%:
	@env IR_LEVEL=$(word 2,$(subst -, ,$*)) WORKLOAD=$(word 1,$(subst -, ,$*)) \
	  $(call ir_level_env,$(word 2,$(subst -, ,$*))) \
	  VCD=$(POWER_OUT)/$(word 1,$(subst -, ,$*)).vcd FIGURES=$(POWER_OUT)/$(word 1,$(subst -, ,$*)).figures \
	  IR_VOLTS=$(IR_VOLTS) CLOCKS=$(CLOCKS) SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(IR_OUT) \
	  $(OPENROAD) -no_splash -exit scripts/ir_workload.tcl > $(IR_OUT)/$@.log 2>&1 \
	  && ! grep -q "^IR FAIL" $(IR_OUT)/$@.log

# The top must fail with 5 W drawn by one slice. It needs a top database
# with its grid, FINAL_TOP_ODB or an earlier stage.
ir-workloads-selftest: $(SRAM_POWER_LIBS)
	@mkdir -p $(OWN_BUILD)/ir_selftest
	@if env IR_LEVEL=top WORKLOAD=hot $(call ir_level_env,top) IR_SPEF= \
	    VCD=tests/cases/ir_top_hot/hot.vcd FIGURES=tests/cases/ir_top_hot/hot.figures \
	    IR_VOLTS=$(IR_VOLTS) CLOCKS=ideal SRAM_MW="$(SRAM_MW)" REPORT_DIR=$(OWN_BUILD)/ir_selftest \
	    $(OPENROAD) -no_splash -exit scripts/ir_workload.tcl > $(OWN_BUILD)/ir_workloads_selftest.log 2>&1; then \
	  echo "ir-workloads passed a slice drawing 5 W"; exit 1; \
	fi
	@grep "^IR FAIL  hot     top   VDD drop" $(OWN_BUILD)/ir_workloads_selftest.log \
	  || { tail -n 5 $(OWN_BUILD)/ir_workloads_selftest.log; echo "ir-workloads failed for another reason"; exit 1; }
	@echo "ir-workloads rejects a slice drawing 5 W, as it must"

# ----------------------------------------------------------------------------
# Static IR drop of both levels together
# ----------------------------------------------------------------------------

IR_TOTAL_PCT      := 3.0
IR_SCALE          := 1.25
IR_RUN             = env IR_TOTAL_PCT=$(IR_TOTAL_PCT) IR_SCALE=$(IR_SCALE) tclsh scripts/ir_levels.tcl

.PHONY: ir-levels ir-levels-selftest

ir-levels:
	@$(IR_RUN) $(SIGNOFF_SLICE_OUT)/report.json $(SIGNOFF_TOP_OUT)/report.json

# The sum must reject a top drop of 2.1% over a slice drop of 0.48%
ir-levels-selftest:
	@mkdir -p $(OWN_BUILD)
	@if $(IR_RUN) tests/cases/ir_slice_report.json tests/cases/ir_top_over_report.json \
	    > $(OWN_BUILD)/ir_levels_selftest.log 2>&1; then \
	  echo "ir-levels passed 3.225% at 1.25 times full load"; exit 1; \
	fi
	@grep "^IR FAIL  VDD .* 3.225% at 1.25 times" $(OWN_BUILD)/ir_levels_selftest.log \
	  || { tail -n 5 $(OWN_BUILD)/ir_levels_selftest.log; echo "ir-levels failed for another reason"; exit 1; }
	@echo "ir-levels rejects 3.225% at 1.25 times full load, as it must"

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
