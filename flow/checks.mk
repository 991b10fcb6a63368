# ============================================================================
# checks.mk  Four-state reset, scan shift, SLVT share and bench checks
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

# The check must reject a chain whose flop has its scan enable tied low,
# and a spare flop off the chains that drives logic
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
	@if CELL_LIBS="$(LIBS_TT)" OUT=$(CHECKS_BUILD)/scan_spare_selftest \
	    scripts/scan_shift.sh slice tests/cases/scan_slice_spare_in_use.v \
	    > $(CHECKS_BUILD)/scan_spare_selftest.log 2>&1; then \
	  echo "scan-shift passed a spare flop that drives logic"; exit 1; \
	fi
	@grep "^SCAN FAIL  oht_slice has 1 scan flops on no chain, for example spare_1_flop$$" $(CHECKS_BUILD)/scan_spare_selftest.log \
	  || { tail -n 5 $(CHECKS_BUILD)/scan_spare_selftest.log; echo "scan-shift failed for another reason"; exit 1; }
	@echo "scan-shift passes an idle spare flop and rejects one that drives logic, as it must"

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

# ----------------------------------------------------------------------------
# Bench tests outside the sign-off's runs
# ----------------------------------------------------------------------------

# The sign-off takes at most twelve bench runs, so these tests run here, on
# the RTL with the sign-off's Verilator options and plusargs. The bench is
# built once and each test of BENCH_TESTS runs on it. The clock gate cell
# gets a latch model, since the kit's Verilog model relies on timing checks
# that Verilator drops. The C++ is built without optimisation: at -O1 the
# bench takes over six minutes to build, and a run then 30 seconds.
#
# BENCH_WINDOW builds the bench at another window size (specification,
# section 2: 3 as built, 4 supported). The package oht_pkg is copied into the
# bench's build folder with WINDOW set to it and compiled in place of
# rtl/common/oht_pkg.sv; no RTL file changes. The second-check queue of the
# PM processor is built only at WINDOW 4, so second_checks runs there too.
BENCH_WINDOW    ?=
ifeq ($(BENCH_WINDOW),)
BENCH_TESTS     ?= bist_defect clear_report bist_held_events bist_event_flag bist_trace_events second_checks
else
BENCH_TESTS     ?= second_checks
endif
BENCH_TEST      ?= bist_defect
BENCH_BUILD     := $(CHECKS_BUILD)/bench$(if $(BENCH_WINDOW),_window$(BENCH_WINDOW))
# BENCH_SWAP compiles another file in place of a listed one (OLD=NEW ...),
# for the bench's self-tests
BENCH_SWAP      ?=
BENCH_PACKAGE   := rtl/common/oht_pkg.sv
BENCH_AT        := $(if $(BENCH_WINDOW), at WINDOW $(BENCH_WINDOW))
BENCH_RUN       := $(BENCH_BUILD)/$(BENCH_TEST)
BENCH_DESIGN    := designs/oht_top.json
BENCH_MODELS    := $(wildcard model/macros/*.sv)
BENCH_FIELDS    := d = json.load(open(sys.argv[1])); \
                   print(d["bench"]["top"], "%g" % d["clocks"][0]["period_ns"], *d["files"], *d["bench"]["files"])

.PHONY: bench-build bench-test bench-extra bench-list bench-bist-defect

bench-build:
	@rm -rf $(BENCH_BUILD) && mkdir -p $(BENCH_BUILD)
	@printf '%s\n' 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  logic enable_latched;' '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' 'endmodule' > $(BENCH_BUILD)/cells.v
	@set -- $$(python3 -c 'import json, sys; $(BENCH_FIELDS)' $(BENCH_DESIGN)); \
	[ $$# -gt 2 ] || { echo "TEST FAIL  cannot read $(BENCH_DESIGN)"; exit 1; }; \
	top=$$1; period=$$2; shift 2; files="$$*"; \
	for file in $$files $(BENCH_MODELS); do \
	  [ -f $$file ] || { echo "TEST FAIL  source $$file is missing"; exit 1; }; \
	done; \
	if [ -n "$(BENCH_WINDOW)" ]; then \
	  package=$(BENCH_BUILD)/$$(basename $(BENCH_PACKAGE)); \
	  sed -E 's/^(  localparam int WINDOW +=) [0-9]+;$$/\1 $(BENCH_WINDOW);/' $(BENCH_PACKAGE) > $$package; \
	  [ "$$(grep -cE '^  localparam int WINDOW +=' $$package)" = 1 ] \
	    && grep -qE '^  localparam int WINDOW += $(BENCH_WINDOW);$$' $$package \
	    && [ "$$(diff $(BENCH_PACKAGE) $$package | grep -c '^>')" -le 1 ] \
	    || { echo "TEST FAIL  cannot set WINDOW to $(BENCH_WINDOW) in a copy of $(BENCH_PACKAGE)"; exit 1; }; \
	  echo " $$files " | grep -q " $(BENCH_PACKAGE) " \
	    || { echo "TEST FAIL  $(BENCH_DESIGN) does not list $(BENCH_PACKAGE)"; exit 1; }; \
	  files=$$(echo " $$files " | sed "s# $(BENCH_PACKAGE) # $$package #"); \
	fi; \
	for swap in $(BENCH_SWAP); do \
	  old=$${swap%%=*}; new=$${swap#*=}; \
	  echo " $$files " | grep -q " $$old " && [ -f "$$new" ] \
	    || { echo "TEST FAIL  cannot compile $$new in place of $$old"; exit 1; }; \
	  files=$$(echo " $$files " | sed "s# $$old # $$new #"); \
	done; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -j $(THREADS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --Mdir $(BENCH_BUILD)/obj -o bench \
	  --top-module $$top $(BENCH_BUILD)/cells.v $(BENCH_MODELS) $$files > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/build.log; echo "TEST FAIL  Verilator could not build the bench (log $(BENCH_BUILD)/build.log)"; exit 1; }; \
	echo $$period > $(BENCH_BUILD)/period; \
	echo "TEST PASS  bench built in $(BENCH_BUILD)$(BENCH_AT)"

# One test of the bench built by bench-build
bench-test:
	@[ -x $(BENCH_BUILD)/obj/bench ] && [ -s $(BENCH_BUILD)/period ] \
	  || { echo "TEST FAIL  $(BENCH_TEST) has no bench to run (make bench-build)"; exit 1; }
	@rm -rf $(BENCH_RUN) && mkdir -p $(BENCH_RUN)
	@timeout 600 prlimit --stack=1000000000 $(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$(BENCH_TEST) \
	  +period_ns=$$(cat $(BENCH_BUILD)/period) > $(BENCH_RUN)/run.log 2>&1; \
	status=$$?; \
	grep -E "^$(BENCH_TEST): |^FIGURE |BENCH|%Error|%Fatal|Assertion failed" $(BENCH_RUN)/run.log | head -n 20; \
	[ $$status -eq 0 ] || { echo "TEST FAIL  $(BENCH_TEST) stopped with exit $$status (log $(BENCH_RUN)/run.log)"; exit 1; }; \
	! grep -qE "BENCH FAIL|%Error|%Fatal|Assertion failed" $(BENCH_RUN)/run.log \
	  || { echo "TEST FAIL  $(BENCH_TEST) reported an error (log $(BENCH_RUN)/run.log)"; exit 1; }; \
	grep -qE "^$(BENCH_TEST): [0-9]+ check words" $(BENCH_RUN)/run.log \
	  || { echo "TEST FAIL  $(BENCH_TEST) printed no summary (log $(BENCH_RUN)/run.log)"; exit 1; }; \
	[ "$$(grep -vE '^(- |$$)' $(BENCH_RUN)/run.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "TEST FAIL  the last line of $(BENCH_TEST) is not BENCH PASS (log $(BENCH_RUN)/run.log)"; exit 1; }; \
	echo "TEST PASS  $(BENCH_TEST) on the RTL$(BENCH_AT)"

# Every test runs even when an earlier one failed
bench-extra: bench-build
	@[ -n "$(strip $(BENCH_TESTS))" ] || { echo "TEST FAIL  BENCH_TESTS names no test"; exit 1; }
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-test BENCH_TEST=$$test || failed="$$failed $$test"; \
	done; \
	[ -z "$$failed" ] || { echo "TEST FAIL  failed:$$failed"; exit 1; }

bench-list:
	@echo $(BENCH_TESTS)

# second_checks must fail at WINDOW 4 on a PM processor whose queue count
# falls on a push. The sed script of tests/cases changes one line of a copy
# of the RTL file in the self-test's build folder.
BENCH_SELFTEST  := $(CHECKS_BUILD)/bench_queue_selftest
BENCH_MUTANT    := tests/cases/pm_queue_count_push.sed
BENCH_MUTATED   := rtl/slice/oht_pm_processor.sv

.PHONY: bench-queue-selftest

bench-queue-selftest:
	@rm -rf $(BENCH_SELFTEST).src && mkdir -p $(BENCH_SELFTEST).src
	@sed -f $(BENCH_MUTANT) $(BENCH_MUTATED) > $(BENCH_SELFTEST).src/$(notdir $(BENCH_MUTATED)) \
	  && [ "$$(diff $(BENCH_MUTATED) $(BENCH_SELFTEST).src/$(notdir $(BENCH_MUTATED)) | grep -c '^>')" = 1 ] \
	  || { echo "TEST FAIL  $(BENCH_MUTANT) does not change exactly one line of $(BENCH_MUTATED)"; exit 1; }
	@$(MAKE) --no-print-directory bench-build BENCH_WINDOW=4 BENCH_BUILD=$(BENCH_SELFTEST) \
	  BENCH_SWAP=$(BENCH_MUTATED)=$(BENCH_SELFTEST).src/$(notdir $(BENCH_MUTATED))
	@if $(MAKE) --no-print-directory bench-test BENCH_WINDOW=4 BENCH_BUILD=$(BENCH_SELFTEST) BENCH_TEST=second_checks \
	    > $(BENCH_SELFTEST).log 2>&1; then \
	  echo "second_checks passed a PM processor whose queue count falls on a push"; exit 1; \
	fi
	@grep "^BENCH FAIL second_checks: BI port 0: check word for context [0-9]* BEI [0-9]* where none is due" $(BENCH_SELFTEST).log \
	  || { tail -n 5 $(BENCH_SELFTEST).log; echo "second_checks failed for another reason"; exit 1; }
	@echo "second_checks rejects a PM processor whose queue count falls on a push, as it must"

bench-bist-defect: bench-build
	@$(MAKE) --no-print-directory bench-test BENCH_TEST=bist_defect
