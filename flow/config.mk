# ============================================================================
# config.mk  Kit, libraries and tools shared by both levels
# ============================================================================

PLATFORM_DIR    := /opt/orfs/flow/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         := $(PLATFORM_DIR)/lef

BUILD_DIR       ?= build
SCRIPTS         := flow/scripts
STAGE           := $(SCRIPTS)/stage.sh

THREADS         ?= 8
YOSYS           ?= yosys
OPENROAD        ?= openroad

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Synthesis maps to LVT alone. RVT is loaded for the clock gates that the RTL
# instantiates and for power recovery, SLVT only for timing repair.
VT_SYNTH        := LVT
VT_ALL          := LVT RVT SLVT

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
vt_lef  = $(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef

TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach vt,$(VT_ALL),$(call vt_lef,$(vt)))
SYNTH_LIBS      := $(call vt_libs,$(VT_SYNTH),SS)
SYNTH_SEQ_LIB   := $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_SYNTH)_SS_nldm_220123.lib
GATE_LIB        := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBS_SS         := $(foreach vt,$(VT_ALL),$(call vt_libs,$(vt),SS))
LIBS_FF         := $(foreach vt,$(VT_ALL),$(call vt_libs,$(vt),FF))
LIBS_TT         := $(foreach vt,$(VT_ALL),$(call vt_libs,$(vt),TT))

SITE            := asap7sc7p5t
TAP_CELL        := TAPCELL_ASAP7_75t_R
TIE_HI          := TIEHIx1_ASAP7_75t_L H
TIE_LO          := TIELOx1_ASAP7_75t_L L
PORT_BUFFER     := BUFx4_ASAP7_75t_L
SCAN_LOCKUP     := DLLx1_ASAP7_75t_R

# The thin xp and x1p cells crowd the pins. DFFHQx4 has no scan twin.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_DONT_USE  := $(DONT_USE) SDF* ICG* DFFL* DH* DLL* DFFASR*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps for delay against this target (ps), a little under the period
# to leave room for the scan multiplexer and clock-to-output.
ABC_DELAY       := 800

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

MIN_LAYER       := M2
SLVT_CAP_PCT    := 25

# Spare cells as a share of the final cell area (%)
SPARE_SHARE     := 1.0

export PLATFORM_DIR THREADS TECH_LEF CELL_LEFS SITE TAP_CELL
export TIE_HI TIE_LO PORT_BUFFER SCAN_LOCKUP SPARE_SHARE DONT_USE SYNTH_DONT_USE
export SYNTH_LIBS SYNTH_SEQ_LIB GATE_LIB ABC_DELAY LIBS_SS LIBS_FF LIBS_TT
export MIN_LAYER SLVT_CAP_PCT

# ----------------------------------------------------------------------------
# Settings in the stage stamps
# ----------------------------------------------------------------------------

# A stamp records by value every setting that its stage's scripts read, not
# the files that hold them, so an override of one of them on make's command
# line reruns the stage and an edit to another setting reruns nothing. THREADS
# is recorded only where the result depends on it (detailed routing).
SYNTH_VARS      := DESIGN RTL_FILES BLACKBOX_LIBS SYNTH_LIBS SYNTH_SEQ_LIB GATE_LIB SYNTH_DONT_USE \
                   ABC_DELAY TIE_HI TIE_LO
OPENROAD_VARS   := DESIGN PLATFORM_DIR CORNERS TECH_LEF CELL_LEFS DONT_USE MIN_LAYER MAX_LAYER LIBS_SS LIBS_FF LIBS_TT \
                   MACRO_LIBS MACRO_LEFS BLOCK_LEFS BLOCK_LIBS_SS BLOCK_LIBS_FF BLOCK_LIBS_TT HARD_BLOCKS
FLOORPLAN_VARS  := FLOORPLAN_TCL TAP_CELL SITE UTILIZATION GROWTH OUTLINE_STEPS ASPECT CHANNEL_MIN CHANNEL_MAX \
                   RAM_CHANNEL BAND CROSSING STRIP KEEPOUT SUPPLY_PIN_LAYER
PDN_VARS        := PDN_TCL KEEPOUT BUMP_PITCH BUMP_PAD
PLACE_VARS      := SDC_FILES SIGNOFF_MODE PLACE_DENSITY PORT_BUFFER SCAN_LOCKUP TIE_HI TIE_LO SPARE_SHARE GROWTH
record          = $(addprefix -v ,$(1))
