# ============================================================================
# slice.mk  Settings and stages of the oht_slice partition
# ============================================================================

SLICE_BUILD       := $(BUILD_DIR)/oht_slice

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_RTL         ?= rtl/common/oht_pkg.sv \
                     $(filter-out rtl/common/oht_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                     $(sort $(wildcard rtl/mem/*.sv)) \
                     $(sort $(wildcard rtl/slice/*.sv))
SLICE_MACROS      := fakeregfile_64x64 fakeram7_128x64
SLICE_MACRO_LIBS  := $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
SLICE_MACRO_LEFS  := $(foreach m,$(SLICE_MACROS),$(LEF_DIR)/$(m).lef)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SLICE_SDC         ?= constraints/oht_slice.sdc constraints/oht_slice_scan.sdc
SIGNOFF_MODE      ?= func

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is square and sized for the utilisation after the clock tree
# and repair, which add about 15% to the scan netlist's cell area.
SLICE_UTILIZATION := 48
SLICE_GROWTH      := 1.15

# The north to south side grows in steps of 2.16 um only where the square
# leaves the utilisation outside 47.5% to 48.5%. With the spare cells the
# square stood at 48.9% after the tree stage already, and one step gave
# 46.9% once routed (run 54).
SLICE_OUTLINE_STEPS := 1
SLICE_KEEPOUT     := 10.0
SLICE_MAX_LAYER   := M5
SLICE_SUPPLY_PIN  := M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

SLICE_DENSITY     := 0.62

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

SLICE_ENV = DESIGN=oht_slice LEVEL=slice LEVEL_BUILD=$(SLICE_BUILD) \
            RTL_FILES="$(SLICE_RTL)" BLACKBOX_LIBS="$(SLICE_MACRO_LIBS)" \
            MACRO_LIBS="$(SLICE_MACRO_LIBS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
            SDC_FILES="$(SLICE_SDC)" SIGNOFF_MODE=$(SIGNOFF_MODE) \
            UTILIZATION=$(SLICE_UTILIZATION) GROWTH=$(SLICE_GROWTH) OUTLINE_STEPS=$(SLICE_OUTLINE_STEPS) \
            KEEPOUT=$(SLICE_KEEPOUT) MAX_LAYER=$(SLICE_MAX_LAYER) \
            SUPPLY_PIN_LAYER=$(SLICE_SUPPLY_PIN) PLACE_DENSITY=$(SLICE_DENSITY) \
            FLOORPLAN_TCL=$(SCRIPTS)/floorplan_slice.tcl PDN_TCL=$(SCRIPTS)/pdn_slice.tcl

SLICE_OR_COMMON   := $(SCRIPTS)/common.tcl

.PHONY: slice-synth slice-scan slice-floorplan slice-pdn slice-global slice-place slice-abstract

slice-synth:
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 1_synth \
	  $(addprefix -i ,$(SLICE_RTL) $(SLICE_MACRO_LIBS) flow/yosys/synth.tcl) $(call record,$(SYNTH_VARS)) \
	  -o $(SLICE_BUILD)/synth/oht_slice.v -- $(YOSYS) -c flow/yosys/synth.tcl
	@cat $(SLICE_BUILD)/reports/synth_units.txt

slice-scan: slice-synth
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 2_scan \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/1_synth.sha $(SCRIPTS)/scan_swap.tcl $(SLICE_OR_COMMON)) $(call record,$(OPENROAD_VARS)) \
	  -o $(SLICE_BUILD)/2_scan.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/scan_swap.tcl

slice-floorplan: slice-scan
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 3_floorplan \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/2_scan.sha $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan_slice.tcl $(SLICE_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(FLOORPLAN_VARS)) \
	  -o $(SLICE_BUILD)/3_floorplan.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/floorplan.tcl

slice-pdn: slice-floorplan
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 4_pdn \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/3_floorplan.sha $(SCRIPTS)/pdn_slice.tcl $(SLICE_OR_COMMON)) $(call record,$(OPENROAD_VARS) $(PDN_VARS)) \
	  -o $(SLICE_BUILD)/4_pdn.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/pdn_slice.tcl

slice-global: slice-pdn
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 5_1_global \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/4_pdn.sha $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/constraints.tcl $(SLICE_SDC) $(SLICE_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(PLACE_VARS)) \
	  -o $(SLICE_BUILD)/5_1_global.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/global_place.tcl

slice-place: slice-global
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 5_2_place \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/5_1_global.sha $(SCRIPTS)/place.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/constraints.tcl $(SLICE_SDC) $(SLICE_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(PLACE_VARS)) \
	  -o $(SLICE_BUILD)/5_place.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/place.tcl
	@cat $(SLICE_BUILD)/reports/place_summary.txt

SLICE_VIEWS       := $(SLICE_BUILD)/views
SLICE_VIEWS_FROM  ?= 5_place
SLICE_VIEW_RUN     = env $(SLICE_ENV) CHECKPOINT=$(SLICE_VIEWS_FROM) $(OPENROAD) -no_splash -exit $(SCRIPTS)/abstract.tcl

slice-abstract: slice-place
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 9_abstract \
	  $(addprefix -i ,$(SLICE_BUILD)/$(SLICE_VIEWS_FROM).odb $(SCRIPTS)/abstract.tcl $(SCRIPTS)/constraints.tcl $(SLICE_SDC) $(SLICE_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) SDC_FILES KEEPOUT SUPPLY_PIN_LAYER) -o $(SLICE_VIEWS)/oht_slice.lef -o $(SLICE_VIEWS)/oht_slice_slow.lib \
	  -o $(SLICE_VIEWS)/oht_slice_typical.lib -o $(SLICE_VIEWS)/oht_slice_fast.lib \
	  -- bash -c 'CORNERS=ss VIEW=slow $(SLICE_VIEW_RUN) && CORNERS=tt VIEW=typical $(SLICE_VIEW_RUN) && CORNERS=ff VIEW=fast $(SLICE_VIEW_RUN)'

# Interactive session on a checkpoint, or a script run on it
CHECKPOINT ?= 5_place
RUN        ?=

.PHONY: slice-open
slice-open:
	env $(SLICE_ENV) CHECKPOINT=$(CHECKPOINT) RUN=$(RUN) $(OPENROAD) -no_splash $(SCRIPTS)/open.tcl
