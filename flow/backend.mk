# ============================================================================
# backend.mk  Clock tree, routing, ECO, GDS and views of both levels
# ============================================================================

KLAYOUT         ?= klayout
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The fakeram and fakeregfile macros ship no GDS and stay black boxes
BLACK_BOXES     := fake.*

BACKEND_TCL     := $(SCRIPTS)/common.tcl $(SCRIPTS)/constraints.tcl $(SCRIPTS)/backend.tcl
BACKEND_VARS    := $(OPENROAD_VARS) SDC_FILES SIGNOFF_MODE

# Slack at global route (ps) below which detailed routing does not start
ROUTE_SETUP_FLOOR ?= -40
ROUTE_HOLD_FLOOR  ?= -10

# The final report also loads the typical corner, where the clock-pin
# slew limit applies.
FINAL_CORNERS   := ss tt ff

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_FINAL     := $(SLICE_BUILD)/final
SLICE_BACKEND   := $(BACKEND_TCL) $(SLICE_SDC)
SLICE_STREAM     = $(KLAYOUT) -zz -rd design=oht_slice -rd tech_file=$(KLAYOUT_TECH) \
                   -rd def_file=$(SLICE_FINAL)/oht_slice.def -rd gds_file=$(SLICE_FINAL)/oht_slice.gds \
                   -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)" \
                   -rd cell_gds="$(CELL_GDS)" -rd black_boxes="$(BLACK_BOXES)" -r $(SCRIPTS)/stream_gds.py
SLICE_HANDOFF_RUN   = env $(SLICE_ENV) $(OPENROAD) -no_splash -exit $(SCRIPTS)/views.tcl

.PHONY: slice-cts slice-groute slice-route slice-eco slice-final slice-views

slice-cts: slice-place
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 6_cts \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/5_2_place.sha $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_slew.tcl $(SLICE_BACKEND)) $(call record,$(BACKEND_VARS)) \
	  -o $(SLICE_BUILD)/6_cts.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/cts.tcl
	@cat $(SLICE_BUILD)/reports/cts_summary.txt

slice-groute: slice-cts
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 7_groute \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/6_cts.sha $(SCRIPTS)/clock_route.tcl $(SCRIPTS)/global_route.tcl $(SCRIPTS)/clock_slew.tcl $(SLICE_BACKEND)) \
	  $(call record,$(BACKEND_VARS)) -o $(SLICE_BUILD)/6_tree.odb -o $(SLICE_BUILD)/7_groute.odb \
	  -- bash -c '$(OPENROAD) -no_splash -exit $(SCRIPTS)/clock_route.tcl && $(OPENROAD) -no_splash -exit $(SCRIPTS)/global_route.tcl'
	@cat $(SLICE_BUILD)/reports/groute_summary.txt

# The router's result depends on its thread count, which the stamp records
slice-route: slice-groute
	@env $(SLICE_ENV) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) ROUTE_HOLD_FLOOR=$(ROUTE_HOLD_FLOOR) $(STAGE) $(SLICE_BUILD) 8_route \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/7_groute.sha $(SCRIPTS)/detail_route.tcl $(SLICE_BACKEND)) \
	  $(call record,$(BACKEND_VARS) THREADS ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR) \
	  -o $(SLICE_BUILD)/8_route.odb -o $(SLICE_BUILD)/8_route.spef \
	  -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/detail_route.tcl
	@cat $(SLICE_BUILD)/reports/route_summary.txt

# A load of the slice's clock port net over this slew at SS (ps) gets a
# repeater on the routed database, 5 ps inside the clock path's 60 ps
SLICE_ECO_PORT_SLEW := 55

# A pin of the slice's clock tree over this slew at SS (ps) on the routed
# wires has its driver upsized or its buffer moved towards the driver, 5 ps
# inside the 60 ps that make flat-timing checks at every tree pin
SLICE_ECO_TREE_SLEW := 55

# fab_tvalid reaches u_ingress.cell_valid with 52 ps of setup and was left
# 3.4 ps short of hold at FF (run 77). One HB1xp67 costs about 30 ps at SS
# and a net routed again can lose 20 ps, so the slice asks for 50.
SLICE_ECO_MEND_SETUP := 50

slice-eco: slice-route
	@env $(SLICE_ENV) ECO_PORT_SLEW=$(SLICE_ECO_PORT_SLEW) ECO_TREE_SLEW=$(SLICE_ECO_TREE_SLEW) ECO_MEND_SETUP=$(SLICE_ECO_MEND_SETUP) $(STAGE) $(SLICE_BUILD) 8_eco \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/8_route.sha $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco.sh $(SCRIPTS)/clock_slew.tcl $(SLICE_BACKEND)) \
	  $(call record,$(BACKEND_VARS) THREADS ECO_PORT_SLEW ECO_TREE_SLEW ECO_MEND_SETUP) \
	  -o $(SLICE_BUILD)/8_eco.odb -o $(SLICE_BUILD)/8_eco.spef \
	  -- $(SCRIPTS)/eco.sh $(SLICE_BUILD) $(OPENROAD) -no_splash -exit $(SCRIPTS)/eco.tcl
	@cat $(SLICE_BUILD)/reports/eco_summary.txt

slice-final: slice-eco
	@env $(SLICE_ENV) CORNERS="$(FINAL_CORNERS)" $(STAGE) $(SLICE_BUILD) 9_final \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/8_eco.sha $(SCRIPTS)/finish.tcl $(SCRIPTS)/stream_gds.py $(SLICE_BACKEND)) $(call record,$(BACKEND_VARS) CORNERS) \
	  -o $(SLICE_FINAL)/oht_slice.odb -o $(SLICE_FINAL)/oht_slice.gds -o $(SLICE_FINAL)/oht_slice.spef \
	  -o $(SLICE_BUILD)/reports/final.png \
	  -- bash -c '$(OPENROAD) -no_splash -exit $(SCRIPTS)/finish.tcl && $(SLICE_STREAM)'
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# One session for each corner, because a second corner in the session
# gives every view the slow corner's clock-to-output. The abstract from the
# placed database writes the same files, so it is made first and its stamp
# reruns these views whenever it has run again.
slice-views: slice-final slice-abstract
	@env $(SLICE_ENV) $(STAGE) $(SLICE_BUILD) 10_views \
	  $(addprefix -i ,$(SLICE_BUILD)/stamps/9_final.sha $(SLICE_BUILD)/stamps/9_abstract.sha $(SCRIPTS)/views.tcl $(SLICE_BACKEND)) \
	  $(call record,$(BACKEND_VARS) KEEPOUT SUPPLY_PIN_LAYER) \
	  -o $(SLICE_VIEWS)/oht_slice.lef -o $(SLICE_VIEWS)/oht_slice_slow.lib \
	  -o $(SLICE_VIEWS)/oht_slice_typical.lib -o $(SLICE_VIEWS)/oht_slice_fast.lib \
	  -o $(SLICE_VIEWS)/oht_slice.v -o $(SLICE_VIEWS)/oht_slice.spef -o $(SLICE_VIEWS)/oht_slice.sdc \
	  -- bash -c 'CORNERS=ss VIEW=slow $(SLICE_HANDOFF_RUN) && CORNERS=tt VIEW=typical $(SLICE_HANDOFF_RUN) && \
	              CORNERS=ff VIEW=fast $(SLICE_HANDOFF_RUN) && CORNERS=tt VIEW=abstract $(SLICE_HANDOFF_RUN)'

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_FINAL       := $(TOP_BUILD)/final
TOP_BLOCK_TYPICAL := $(SLICE_VIEWS)/oht_slice_typical.lib
TOP_BACKEND_ENV  = $(TOP_ENV) BLOCK_LIBS_TT="$(TOP_BLOCK_TYPICAL)"
TOP_BACKEND     := $(BACKEND_TCL) $(TOP_SDC) $(TOP_VIEWS_IN) $(TOP_BLOCK_TYPICAL)
TOP_STREAM       = $(KLAYOUT) -zz -rd design=oht_top -rd tech_file=$(KLAYOUT_TECH) \
                   -rd def_file=$(TOP_FINAL)/oht_top.def -rd gds_file=$(TOP_FINAL)/oht_top.gds \
                   -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_BLOCK_LEF)" \
                   -rd cell_gds="$(CELL_GDS) $(SLICE_FINAL)/oht_slice.gds" -rd black_boxes="$(BLACK_BOXES)" \
                   -r $(SCRIPTS)/stream_gds.py

.PHONY: top-cts top-groute top-route top-eco top-final

top-cts: top-place
	@env $(TOP_BACKEND_ENV) $(STAGE) $(TOP_BUILD) 6_cts \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/5_2_place.sha $(SCRIPTS)/cts_top.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/port_balance.tcl $(TOP_BACKEND)) $(call record,$(BACKEND_VARS)) \
	  -o $(TOP_BUILD)/6_cts.odb -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/cts_top.tcl
	@cat $(TOP_BUILD)/reports/cts_summary.txt

top-groute: top-cts
	@env $(TOP_BACKEND_ENV) $(STAGE) $(TOP_BUILD) 7_groute \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/6_cts.sha $(SCRIPTS)/clock_route.tcl $(SCRIPTS)/port_route_top.tcl $(SCRIPTS)/port_balance.tcl \
	    $(SCRIPTS)/global_route.tcl $(SCRIPTS)/clock_slew.tcl $(TOP_BACKEND)) \
	  $(call record,$(BACKEND_VARS)) -o $(TOP_BUILD)/6_tree.odb -o $(TOP_BUILD)/7_groute.odb \
	  -- bash -c '$(OPENROAD) -no_splash -exit $(SCRIPTS)/clock_route.tcl && $(OPENROAD) -no_splash -exit $(SCRIPTS)/port_route_top.tcl \
	    && $(OPENROAD) -no_splash -exit $(SCRIPTS)/global_route.tcl'
	@cat $(TOP_BUILD)/reports/groute_summary.txt

top-route: top-groute
	@env $(TOP_BACKEND_ENV) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) ROUTE_HOLD_FLOOR=$(ROUTE_HOLD_FLOOR) $(STAGE) $(TOP_BUILD) 8_route \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/7_groute.sha $(SCRIPTS)/detail_route.tcl $(TOP_BACKEND)) \
	  $(call record,$(BACKEND_VARS) THREADS ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR) \
	  -o $(TOP_BUILD)/8_route.odb -o $(TOP_BUILD)/8_route.spef \
	  -- $(OPENROAD) -no_splash -exit $(SCRIPTS)/detail_route.tcl
	@cat $(TOP_BUILD)/reports/route_summary.txt

# The top's event port budget leaves ev_tready to the event merge's skid
# registers 49 to 56 ps of setup and up to 9.0 ps short of hold at FF
# (run 46's first ECO), where the ECO's delay cells asked for 60 ps of
# setup at the pin. At 45 only one endpoint was mended, since the others
# read under 45 ps inside the ECO before their wires were routed again.
# One HB1xp67 costs about 30 ps at SS, so the top asks for 35, and its
# delay cells go in ahead of hold repair as well, whose undone changes left
# the session reading the skid registers' setup too low.
TOP_ECO_MEND_SETUP := 35
TOP_ECO_MEND_FIRST := 1

# The top's setup repair in the ECO keeps 20 ps of margin, since the
# rerouted nets took 1.1 ps from the received RAM's gate enable after a
# repair with 5 ps had met it (run 48).
TOP_ECO_SETUP_MARGIN := 20

# The top's clock tree pins are mended as the slice's (SLICE_ECO_TREE_SLEW)
TOP_ECO_TREE_SLEW := 55

top-eco: top-route
	@env $(TOP_BACKEND_ENV) ECO_MEND_SETUP=$(TOP_ECO_MEND_SETUP) ECO_MEND_FIRST=$(TOP_ECO_MEND_FIRST) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_TREE_SLEW=$(TOP_ECO_TREE_SLEW) $(STAGE) $(TOP_BUILD) 8_eco \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/8_route.sha $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco.sh $(SCRIPTS)/clock_slew.tcl $(TOP_BACKEND)) \
	  $(call record,$(BACKEND_VARS) THREADS ECO_MEND_SETUP ECO_MEND_FIRST ECO_SETUP_MARGIN ECO_TREE_SLEW) \
	  -o $(TOP_BUILD)/8_eco.odb -o $(TOP_BUILD)/8_eco.spef \
	  -- $(SCRIPTS)/eco.sh $(TOP_BUILD) $(OPENROAD) -no_splash -exit $(SCRIPTS)/eco.tcl
	@cat $(TOP_BUILD)/reports/eco_summary.txt

top-final: top-eco
	@env $(TOP_BACKEND_ENV) CORNERS="$(FINAL_CORNERS)" $(STAGE) $(TOP_BUILD) 9_final \
	  $(addprefix -i ,$(TOP_BUILD)/stamps/8_eco.sha $(SCRIPTS)/finish.tcl $(SCRIPTS)/stream_gds.py \
	    $(SLICE_FINAL)/oht_slice.gds $(TOP_BACKEND)) $(call record,$(BACKEND_VARS) CORNERS) \
	  -o $(TOP_FINAL)/oht_top.odb -o $(TOP_FINAL)/oht_top.gds -o $(TOP_FINAL)/oht_top.spef \
	  -o $(TOP_BUILD)/reports/final.png \
	  -- bash -c '$(OPENROAD) -no_splash -exit $(SCRIPTS)/finish.tcl && $(TOP_STREAM)'
	@cat $(TOP_BUILD)/reports/final_summary.txt

# ----------------------------------------------------------------------------
# Every level to GDS
# ----------------------------------------------------------------------------

# The slice and its views come first, since the top is synthesised, placed
# and balanced against them.
.PHONY: signoff-build
signoff-build:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-final

# ----------------------------------------------------------------------------
# Layout pictures of the documents
# ----------------------------------------------------------------------------

# Written from the final DEFs by flow/scripts/layout_picture.py
PICTURE = $(KLAYOUT) -zz -rd tech_file=$(KLAYOUT_TECH) -rd hide_layers="" -r $(SCRIPTS)/layout_picture.py

.PHONY: pictures
pictures:
	$(PICTURE) -rd def_file=$(SLICE_FINAL)/oht_slice.def -rd png_file=doc/images/oht_slice_final.png \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)" -rd width=600 -rd height=600
	$(PICTURE) -rd def_file=$(TOP_FINAL)/oht_top.def -rd png_file=doc/images/oht_top_final.png \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_BLOCK_LEF)" -rd width=1200 -rd height=400
