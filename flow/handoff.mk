# ============================================================================
# handoff.mk  Hand-off views of both levels from their final databases
# ============================================================================

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_SLICE   := $(HANDOFF_DIR)/oht_slice
HANDOFF_TOP     := $(HANDOFF_DIR)/oht_top
HANDOFF_MODES   := func shift mbist
HANDOFF_CORNERS := ss:SS:slow tt:TT:typical ff:FF:fast
HANDOFF_VIEWS   := $(SCRIPTS)/handoff_views.tcl
HANDOFF_TCL     := $(HANDOFF_VIEWS) $(BACKEND_TCL)

# One corner a session, since a second corner gives every timing model the
# slow corner's clock-to-output and moves the constraints' reference
# register away from the mean clock arrival. The constraints also take
# their corner's figures from SIGNOFF_CORNER, as in a sign-off session.
HANDOFF_RUN      = $(OPENROAD) -no_splash -exit $(HANDOFF_VIEWS)
corner_of        = $(foreach field,1 2 3,$(word $(field),CORNERS= SIGNOFF_CORNER= VIEW=)$(word $(field),$(subst :, ,$(1))))
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(1) SIGNOFF_MODE=$(mode) $(call corner_of,$(corner)) WRITE=sdc $(HANDOFF_RUN) &&)) true
handoff_sdc_out  = $(foreach mode,$(HANDOFF_MODES),$(foreach view,slow typical fast,-o $(1)_$(mode)_$(view).sdc))

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# ----------------------------------------------------------------------------
# Slice, for the top
# ----------------------------------------------------------------------------

HANDOFF_SLICE_ENV  = env $(SLICE_ENV) HANDOFF=$(HANDOFF_SLICE)
HANDOFF_SLICE_COPY = $(SLICE_FINAL)/oht_slice.odb $(SLICE_FINAL)/oht_slice.gds $(SLICE_VIEWS)/oht_slice.lef \
                     $(foreach view,slow typical fast,$(SLICE_VIEWS)/oht_slice_$(view).lib) \
                     $(SLICE_VIEWS)/oht_slice.v $(SLICE_VIEWS)/oht_slice.spef

handoff-slice: slice-views
	@$(STAGE) $(HANDOFF_DIR) slice_copy $(addprefix -i ,$(HANDOFF_SLICE_COPY)) \
	  $(addprefix -o $(HANDOFF_SLICE)/,$(notdir $(HANDOFF_SLICE_COPY))) \
	  -- bash -c 'mkdir -p $(HANDOFF_SLICE) && cp $(HANDOFF_SLICE_COPY) $(HANDOFF_SLICE)/'
	@env $(SLICE_ENV) $(STAGE) $(HANDOFF_DIR) slice_sdc \
	  $(addprefix -i ,$(SLICE_FINAL)/oht_slice.odb $(SLICE_FINAL)/oht_slice.spef $(HANDOFF_TCL) $(SLICE_SDC)) \
	  $(call record,$(OPENROAD_VARS)) $(call handoff_sdc_out,$(HANDOFF_SLICE)/oht_slice) \
	  -- bash -c '$(call HANDOFF_SDC,$(HANDOFF_SLICE_ENV))'

# ----------------------------------------------------------------------------
# Top, for chip integration
# ----------------------------------------------------------------------------

# The netlist holds the slice's module ahead of the top's, so that the block
# links from its own files. The slice's parasitics go along for a flat run,
# and the bump list that the top's drop was analysed with.
HANDOFF_TOP_ENV   = env $(TOP_BACKEND_ENV) HANDOFF=$(HANDOFF_TOP)
HANDOFF_TOP_IN    = $(TOP_FINAL)/oht_top.odb $(TOP_FINAL)/oht_top.spef $(TOP_BLOCK_TYPICAL) $(TOP_VIEWS_IN) $(HANDOFF_TCL) $(TOP_SDC)
HANDOFF_TOP_COPY  = $(TOP_FINAL)/oht_top.odb $(TOP_FINAL)/oht_top.gds $(TOP_FINAL)/oht_top.spef $(SLICE_FINAL)/oht_slice.spef \
                    $(TOP_BUILD)/oht_top_bumps.txt
HANDOFF_TOP_LIB   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_ENV) $(call corner_of,$(corner)) WRITE=lib $(HANDOFF_RUN) &&)

handoff-top: top-final slice-views
	@$(STAGE) $(HANDOFF_DIR) top_copy $(addprefix -i ,$(HANDOFF_TOP_COPY) $(SLICE_FINAL)/oht_slice.v $(TOP_FINAL)/oht_top.v) \
	  $(addprefix -o $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_COPY)) oht_top.v) \
	  -- bash -c 'mkdir -p $(HANDOFF_TOP) && cp $(HANDOFF_TOP_COPY) $(HANDOFF_TOP)/ && \
	              cat $(SLICE_FINAL)/oht_slice.v $(TOP_FINAL)/oht_top.v > $(HANDOFF_TOP)/oht_top.v'
	@env $(TOP_BACKEND_ENV) $(STAGE) $(HANDOFF_DIR) top_views $(addprefix -i ,$(HANDOFF_TOP_IN)) \
	  $(call record,$(OPENROAD_VARS) SIGNOFF_MODE KEEPOUT SUPPLY_PIN_LAYER) \
	  $(addprefix -o $(HANDOFF_TOP)/,oht_top.lef oht_top_slow.lib oht_top_typical.lib oht_top_fast.lib) \
	  -- bash -c '$(HANDOFF_TOP_LIB) $(HANDOFF_TOP_ENV) CORNERS=tt VIEW=abstract WRITE=lef $(HANDOFF_RUN)'
	@env $(TOP_BACKEND_ENV) $(STAGE) $(HANDOFF_DIR) top_sdc $(addprefix -i ,$(HANDOFF_TOP_IN)) \
	  $(call record,$(OPENROAD_VARS)) $(call handoff_sdc_out,$(HANDOFF_TOP)/oht_top) \
	  -- bash -c '$(call HANDOFF_SDC,$(HANDOFF_TOP_ENV))'
