# ============================================================================
# top.mk  Settings and stages of the oht_top level
# ============================================================================

TOP_BUILD         := $(BUILD_DIR)/oht_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_RTL           ?= rtl/common/oht_pkg.sv \
                     $(filter-out rtl/common/oht_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                     $(sort $(wildcard rtl/mem/*.sv)) \
                     $(sort $(wildcard rtl/top/*.sv))
TOP_MACROS        := fakeram7_2048x39 fakeram7_256x32
TOP_MACRO_LIBS    := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)
TOP_MACRO_LEFS    := $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)

# The slice enters as its abstract and timing views
TOP_BLOCK_LEF     := $(SLICE_VIEWS)/oht_slice.lef
TOP_BLOCK_SLOW    := $(SLICE_VIEWS)/oht_slice_slow.lib
TOP_BLOCK_FAST    := $(SLICE_VIEWS)/oht_slice_fast.lib

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

TOP_SDC           ?= constraints/oht_top.sdc constraints/oht_top_scan.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The upright trace RAMs set the outline: their height sets the die's, and
# they stand at the two ends of the slice row, each with a channel of at
# least 12 um to its slice for the RAM nets and the hold buffers at its
# pins. Channels and the input band are whole multiples of 0.432 um, which
# keeps every slice on the top's site and M5 track grids. The strip must
# hold the defect RAM and a crossing channel of at least 4.32 um below it.
# The 55% utilisation outside the slices is the specification's target,
# which the floorplan reports and this outline cannot meet. Cells grow by
# about 30% from the scan netlist.
TOP_UTILIZATION   := 55
TOP_GROWTH        := 1.30
TOP_CHANNEL_MIN   := 0.432
TOP_CHANNEL_MAX   := 10.0
TOP_RAM_CHANNEL   := 12.0
TOP_BAND          := 4.32
TOP_CROSSING      := 4.32
TOP_KEEPOUT       := 10.0
TOP_MAX_LAYER     := M7
TOP_SUPPLY_PIN    := M9

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

TOP_BUMP_PITCH    := 50.0
TOP_BUMP_PAD      := 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

TOP_DENSITY       := 0.65

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_ENV = DESIGN=oht_top LEVEL=top LEVEL_BUILD=$(TOP_BUILD) \
          RTL_FILES="$(TOP_RTL)" BLACKBOX_LIBS="$(TOP_MACRO_LIBS) $(TOP_BLOCK_SLOW)" \
          MACRO_LIBS="$(TOP_MACRO_LIBS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" BLOCK_LEFS="$(TOP_BLOCK_LEF)" \
          BLOCK_LIBS_SS="$(TOP_BLOCK_SLOW)" BLOCK_LIBS_FF="$(TOP_BLOCK_FAST)" \
          SDC_FILES="$(TOP_SDC)" SIGNOFF_MODE=$(SIGNOFF_MODE) \
          UTILIZATION=$(TOP_UTILIZATION) GROWTH=$(TOP_GROWTH) CHANNEL_MIN=$(TOP_CHANNEL_MIN) \
          CHANNEL_MAX=$(TOP_CHANNEL_MAX) RAM_CHANNEL=$(TOP_RAM_CHANNEL) BAND=$(TOP_BAND) CROSSING=$(TOP_CROSSING) \
          KEEPOUT=$(TOP_KEEPOUT) MAX_LAYER=$(TOP_MAX_LAYER) SUPPLY_PIN_LAYER=$(TOP_SUPPLY_PIN) \
          BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) PLACE_DENSITY=$(TOP_DENSITY) \
          HARD_BLOCKS=oht_slice FLOORPLAN_TCL=$(SCRIPTS)/floorplan_top.tcl PDN_TCL=$(SCRIPTS)/pdn_top.tcl

TOP_OR_COMMON     := $(SCRIPTS)/common.tcl
TOP_VIEWS_IN      := $(TOP_BLOCK_LEF) $(TOP_BLOCK_SLOW) $(TOP_BLOCK_FAST)

.PHONY: top-synth top-scan top-floorplan top-pdn top-global top-place top-open

top-synth: slice-abstract
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 1_synth \
	  $(addprefix -i ,$(TOP_RTL) $(TOP_MACRO_LIBS) $(TOP_BLOCK_SLOW) flow/yosys/synth.tcl) $(call record,$(SYNTH_VARS)) \
	  -o $(TOP_BUILD)/synth/oht_top.v -- $(YOSYS) -c flow/yosys/synth.tcl
	@cat $(TOP_BUILD)/reports/synth_units.txt

top-scan: top-synth
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 2_scan \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/1_synth.sha $(TOP_VIEWS_IN) $(SCRIPTS)/scan_swap.tcl $(TOP_OR_COMMON)) $(call record,$(OPENROAD_VARS)) \
	  -o $(TOP_BUILD)/2_scan.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/scan_swap.tcl

top-floorplan: top-scan
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 3_floorplan \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/2_scan.sha $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan_top.tcl $(TOP_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(FLOORPLAN_VARS) RAM_CHANNEL CROSSING) \
	  -o $(TOP_BUILD)/3_floorplan.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/floorplan.tcl

top-pdn: top-floorplan
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 4_pdn \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/3_floorplan.sha $(SCRIPTS)/pdn_top.tcl $(TOP_OR_COMMON)) $(call record,$(OPENROAD_VARS) $(PDN_VARS)) \
	  -o $(TOP_BUILD)/4_pdn.odb -o $(TOP_BUILD)/oht_top_bumps.txt \
	  -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/pdn_top.tcl

top-global: top-pdn
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 5_1_global \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/4_pdn.sha $(SCRIPTS)/global_place_top.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/constraints.tcl $(TOP_SDC) $(TOP_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(PLACE_VARS)) \
	  -o $(TOP_BUILD)/5_1_global.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/global_place_top.tcl

top-place: top-global
	@env $(TOP_ENV) $(STAGE) $(TOP_BUILD) 5_2_place \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/5_1_global.sha $(SCRIPTS)/place.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/constraints.tcl $(TOP_SDC) $(TOP_OR_COMMON)) \
	  $(call record,$(OPENROAD_VARS) $(PLACE_VARS)) \
	  -o $(TOP_BUILD)/5_place.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/place.tcl
	@cat $(TOP_BUILD)/reports/place_summary.txt

top-open:
	env $(TOP_ENV) CHECKPOINT=$(CHECKPOINT) RUN=$(RUN) $(OPENROAD) -no_splash $(SCRIPTS)/open.tcl
