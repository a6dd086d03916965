# ----------------------------------------------------------------------------
# checks.mk
# Project checks beside sign-off, and their bad-input runs
# ----------------------------------------------------------------------------

BUILD          ?= build
PYTHON         ?= python3
CHECK_FLOW     ?= $(BUILD)/flow
CHECK_OUT      ?= $(BUILD)/checks
CHECK_THREADS  ?= 2

CHECK_ODB_PYTHON := openroad -python -no_splash -exit
CHECK_OPENROAD   := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The flow's own names where its makefiles are included, else their paths
CHECK_SYNTH    ?= $(or $(SYNTH_NETLIST),$(CHECK_FLOW)/synth/rdec_synth.v)
CHECK_CTS      ?= $(or $(CTS_ODB),$(CHECK_FLOW)/cts/rdec_cts.odb)
CHECK_ROUTED   ?= $(or $(FINAL_ODB),$(CHECK_FLOW)/final/rdec_final.odb)
CHECK_FINAL    ?= $(or $(FINAL_ODB),$(CHECK_FLOW)/final/rdec_final.odb)
CHECK_SDC      ?= flow/sdc/rdec_func.sdc
CHECK_CORNERS  ?= SS TT FF

# The final netlist where the flow has written one, else the final database
CHECK_FINAL_V  ?= $(or $(FINAL_V),$(CHECK_FLOW)/final/rdec_final.v)
CHECK_NETLIST  ?= $(firstword $(wildcard $(CHECK_FINAL_V)) $(CHECK_FINAL))

.PHONY: own-checks check-scan check-xprop check-clocks check-area check-vt check-fanout check-spares
.PHONY: own-checks-fail spares-fail fanout-fail
.PHONY: check-timing-model timing-model-fail

# Every check runs, one at a time to hold the thread budget, before the verdict
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	$(MAKE) --no-print-directory -j1 -k -f $(CHECK_MAKEFILE) \
	  check-scan check-xprop check-clocks check-area check-vt check-fanout check-spares check-timing-model

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_NETLIST) --scratch $(CHECK_OUT)/scan

check-xprop:
	$(PYTHON) scripts/four_state_sim.py $(CHECK_SYNTH) --scratch $(CHECK_OUT)/xprop

# One session for each database and corner; every one runs before the verdict
check-clocks:
	@failed=0; \
	for odb in $(CHECK_CTS) $(CHECK_ROUTED); do \
	  for corner in $(CHECK_CORNERS); do \
	    log=$(CHECK_OUT)/clocks/$$(basename $$odb .odb)_$$corner.log; \
	    mkdir -p $(CHECK_OUT)/clocks; \
	    CLOCK_ODB=$$odb CLOCK_CORNER=$$corner CLOCK_SDC=$(CHECK_SDC) CLOCK_SCRATCH=$(CHECK_OUT)/clocks \
	      $(CHECK_OPENROAD) scripts/clock_check.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(clock |core_clk|cfg_clk|clock_check:)' $$log; \
	    grep -q '^clock_check:' $$log || { echo "clock_check: FAIL no verdict in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

check-area:
	$(CHECK_ODB_PYTHON) scripts/area_check.py --min-pct 53 --max-pct 55 $(CHECK_FINAL)

check-vt:
	$(PYTHON) scripts/vt_share.py $(CHECK_FINAL) --scratch $(CHECK_OUT)/vt

check-fanout:
	$(PYTHON) scripts/fanout_check.py $(CHECK_FINAL) --scratch $(CHECK_OUT)/fanout

check-spares:
	$(CHECK_ODB_PYTHON) scripts/spare_check.py $(CHECK_FINAL)

# ----------------------------------------------------------------------------
# Timing model against flat timing
# ----------------------------------------------------------------------------

# Max and min Liberty, parasitics and the delivered SDC of each corner, all in
# the flow's views folder unless set apart for a run by hand
CHECK_VIEWS     ?= $(or $(VIEWS_DIR),$(CHECK_FLOW)/views)
CHECK_VIEW_LIBS ?= $(CHECK_VIEWS)
CHECK_VIEW_SDCS ?= $(CHECK_VIEWS)
TIMING_MODEL    := $(PYTHON) scripts/timing_model_compare.py --netlist $(CHECK_FINAL_V) --threads $(CHECK_THREADS)

timing_model_view = --view $(1) $(2)/rdec_$(1).lib $(2)/rdec_$(1)_min.lib \
  $(CHECK_VIEW_SDCS)/rdec_func_$(1).sdc $(CHECK_VIEWS)/rdec_$(1).spef

check-timing-model:
	$(TIMING_MODEL) --scratch $(CHECK_OUT)/timing_model \
	  $(call timing_model_view,ss,$(CHECK_VIEW_LIBS)) $(call timing_model_view,ff,$(CHECK_VIEW_LIBS))

# ----------------------------------------------------------------------------
# Bad inputs: every check must fail on each, with its own FAIL line
# ----------------------------------------------------------------------------

BAD    := $(CHECK_OUT)/bad
ABSENT := $(CHECK_OUT)/absent/rdec_missing

# Run a check that must fail: $(1) name, $(2) command
define expect_fail
	@mkdir -p $(BAD)/logs
	@if $(2) > $(BAD)/logs/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -h ': FAIL' $(BAD)/logs/$(1).log | tail -1 | sed 's/^/  $(1): /' | grep . || \
	  { echo "$(1): failed without a FAIL line"; exit 1; }
endef

own-checks-fail:
	@mkdir -p $(BAD)
	$(CHECK_ODB_PYTHON) scripts/bad_inputs.py $(BAD) > $(BAD)/generate.log 2>&1 || { cat $(BAD)/generate.log; exit 1; }
	$(call expect_fail,scan-enable-tied,$(PYTHON) scripts/scan_shift_sim.py $(BAD)/scan_enable_tied.v --scratch $(BAD)/scan)
	$(call expect_fail,xprop-no-reset,$(PYTHON) scripts/four_state_sim.py $(BAD)/valid_without_reset.v --scratch $(BAD)/xprop)
	$(call expect_fail,clocks-no-tree,CLOCK_ODB=$(BAD)/square_untreed.odb CLOCK_CORNER=SS CLOCK_SDC=$(CHECK_SDC) CLOCK_SCRATCH=$(BAD)/clocks $(CHECK_OPENROAD) scripts/clock_check.tcl)
	$(call expect_fail,area-square,$(CHECK_ODB_PYTHON) scripts/area_check.py --judge $(BAD)/square_untreed.odb)
	$(call expect_fail,area-over-target,$(CHECK_ODB_PYTHON) scripts/area_check.py --min-pct 53 --max-pct 55 --judge $(BAD)/utilization_55_5.odb)
	$(call expect_fail,vt-slvt-heavy,$(PYTHON) scripts/vt_share.py $(BAD)/slvt_heavy.v)
	$(call expect_fail,vt-garbled,$(PYTHON) scripts/vt_share.py $(BAD)/garbled.v)
	$(call expect_fail,fanout-wide,$(PYTHON) scripts/fanout_check.py $(BAD)/wide_fanout.v --scratch $(BAD)/fanout)
	$(call expect_fail,scan-missing,$(PYTHON) scripts/scan_shift_sim.py $(ABSENT).v --scratch $(BAD)/scan)
	$(call expect_fail,xprop-missing,$(PYTHON) scripts/four_state_sim.py $(ABSENT).v --scratch $(BAD)/xprop)
	$(call expect_fail,clocks-missing,CLOCK_ODB=$(ABSENT).odb CLOCK_CORNER=SS CLOCK_SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/clock_check.tcl)
	$(call expect_fail,area-missing,$(CHECK_ODB_PYTHON) scripts/area_check.py $(ABSENT).odb)
	$(call expect_fail,vt-missing,$(PYTHON) scripts/vt_share.py $(ABSENT).odb)
	$(call expect_fail,fanout-missing,$(PYTHON) scripts/fanout_check.py $(ABSENT).odb)
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) spares-fail
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) timing-model-fail
	@echo "own-checks-fail: PASS every check failed on its bad inputs"

# A fast model written with the slow corner loaded as well, so that the
# flat paths it measures take the slow delays where they are the worst
BOTH_LOADED := $(BAD)/model_both_corners
CHECK_SLEWS ?= $(CHECK_VIEW_SDCS)/rdec_func_ff.slews

timing-model-fail:
	@mkdir -p $(BOTH_LOADED)
	@rm -f $(BOTH_LOADED)/rdec_ff.lib $(BOTH_LOADED)/rdec_ff_min.lib
	@CORNERS="ff ss" BE_THREADS=$(CHECK_THREADS) IN_ODB=$(CHECK_FINAL) IN_SPEF=$(CHECK_VIEWS)/rdec_ff.spef \
	  IN_SDC=$(CHECK_VIEW_SDCS)/rdec_func_ff.sdc IN_SLEWS=$(CHECK_SLEWS) \
	  OUT_LIB=$(BOTH_LOADED)/rdec_ff.lib OUT_MIN_LIB=$(BOTH_LOADED)/rdec_ff_min.lib PYTHON=$(PYTHON) \
	  FLOW_DIR=flow $(CHECK_OPENROAD) flow/model.tcl > $(BOTH_LOADED)/model.log 2>&1 || \
	  { tail -20 $(BOTH_LOADED)/model.log; echo "timing-model-fail: no model written with both corners loaded"; exit 1; }
	$(call expect_fail,timing-model-both-corners,$(TIMING_MODEL) --scratch $(BAD)/timing_model $(call timing_model_view,ff,$(BOTH_LOADED)))
	$(call expect_fail,timing-model-missing,$(TIMING_MODEL) --scratch $(BAD)/timing_model $(call timing_model_view,ff,$(ABSENT:%/rdec_missing=%)))

# Spare groups: a group deleted, an output on logic, a cell moved away
spares-fail:
	@mkdir -p $(BAD)
	$(CHECK_ODB_PYTHON) scripts/spare_bad_inputs.py $(CHECK_FINAL) $(BAD) > $(BAD)/spare_generate.log 2>&1 || { cat $(BAD)/spare_generate.log; exit 1; }
	$(call expect_fail,spares-group-deleted,$(CHECK_ODB_PYTHON) scripts/spare_check.py $(BAD)/spare_group_deleted.odb)
	$(call expect_fail,spares-output-on-logic,$(CHECK_ODB_PYTHON) scripts/spare_check.py $(BAD)/spare_output_on_logic.odb)
	$(call expect_fail,spares-moved,$(CHECK_ODB_PYTHON) scripts/spare_check.py $(BAD)/spare_moved.odb)
	$(call expect_fail,spares-missing,$(CHECK_ODB_PYTHON) scripts/spare_check.py $(ABSENT).odb)

# The fan-out check on its wide input alone. It needs no build, so the
# sign-off's planted fault can run it in a copy that holds no built files.
fanout-fail:
	@mkdir -p $(BAD)
	$(CHECK_ODB_PYTHON) scripts/bad_inputs.py $(BAD) > $(BAD)/generate.log 2>&1 || { cat $(BAD)/generate.log; exit 1; }
	$(call expect_fail,fanout-wide,$(PYTHON) scripts/fanout_check.py $(BAD)/wide_fanout.v --scratch $(BAD)/fanout)
