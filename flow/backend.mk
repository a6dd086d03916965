# ----------------------------------------------------------------------------
# backend.mk
# Back-end stages of rdec, from placement to views
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose libraries, stamps and stage runner it uses

BE_THREADS ?= $(THREADS)
BE_OPENROAD := openroad -no_init -no_splash -threads $(BE_THREADS) -exit
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

export BE_THREADS

.PHONY: cts grt route eco fill final views picture spare-picture

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------

CTS_ODB     := $(FLOW_OUT)/cts/rdec_cts.odb
GRT_ODB     := $(FLOW_OUT)/grt/rdec_grt.odb
ROUTE_ODB   := $(FLOW_OUT)/route/rdec_route.odb
ROUTE_SPEF  := $(FLOW_OUT)/eco/rdec_route.spef
ECO_ODB     := $(FLOW_OUT)/eco/rdec_eco.odb
ECO_SPEF    := $(FLOW_OUT)/eco/rdec_eco.spef
ECO_CHECK   := $(FLOW_OUT)/eco/hold_check.txt
FILL_ODB    := $(FLOW_OUT)/final/rdec_fill.odb
FINAL_ODB   := $(FLOW_OUT)/final/rdec_final.odb
FINAL_DEF   := $(FLOW_OUT)/final/rdec_final.def
FINAL_GDS   := $(FLOW_OUT)/final/rdec_final.gds
FINAL_V     := $(FLOW_OUT)/final/rdec_final.v

# Hand-off views
VIEWS_DIR   := $(FLOW_OUT)/views

cts:   $(CTS_ODB)
grt:   $(GRT_ODB)
route: $(ROUTE_ODB)
eco:   $(ECO_ODB) $(ECO_CHECK)
fill:  $(FILL_ODB)
final: $(FINAL_ODB) $(FINAL_GDS) $(FINAL_V)

# ----------------------------------------------------------------------------
# Corners: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold
# ----------------------------------------------------------------------------

FF_GROUPS := $(subst _SS_,_FF_,$(CELL_GROUPS) $(EXTRA_GROUPS) $(FAST_GROUPS))
FF_LIBS   := $(foreach g,$(FF_GROUPS),$(LIB_OUT)/asap7sc7p5t_$(g).lib) \
             $(subst _SS_,_FF_,$(SEQ_LIB) $(SEQ_LIB_EXTRA) $(SEQ_LIB_FAST))

export SS_LIBS := $(CELL_LIBS)
export FF_LIBS
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

export SETUP_MARGIN_PS      := 10
export HOLD_MARGIN_PS       := 10
export GRT_HOLD_MARGIN_PS   := 3

# The block keeps 8 ps of hold at FF in every mode, because a flat analysis
# of the chip can read hold inside a block 4 to 6 ps worse than the block
# alone. The ECO repairs toward 10 ps, since its new wires are estimates until
# the database is extracted again, and the stage fails on any endpoint that
# the extracted database then holds under 8 ps.
export ECO_HOLD_MARGIN_PS   := 8
export ECO_HOLD_TARGET_PS   := 10
export ECO_SWAP_SETUP_PS    := 40
export ECO_SWAP_ROUNDS      := 8
export ECO_DELAY_CELL       := BUFx2_ASAP7_75t_R
export ECO_DELAY_PASSES     := 4
export CTS_CLUSTER_SIZE     := 24
export CTS_CLUSTER_DIAMETER := 40
export CTS_MACRO_BUFFER     := BUFx12f_ASAP7_75t_L
export CTS_PORT_BUFFER      := BUFx16f_ASAP7_75t_L
export GRT_ADJUSTMENTS      := M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export DRT_END_ITER         := 64
export FILL_CELLS           := $(foreach vt,$(VT_MAP) $(VT_EXTRA) $(VT_FAST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

CTS_SETTINGS := $(RDEC_CORE_PS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MACRO_BUFFER) $(CTS_PORT_BUFFER) \
                $(DONT_USE_CELLS)
GRT_SETTINGS := $(RDEC_CORE_PS) $(SETUP_MARGIN_PS) $(GRT_HOLD_MARGIN_PS) $(GRT_ADJUSTMENTS) $(DONT_USE_CELLS)
ECO_SETTINGS := $(RDEC_CORE_PS) $(SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_HOLD_TARGET_PS) $(ECO_SWAP_SETUP_PS) \
                $(ECO_SWAP_ROUNDS) $(ECO_DELAY_CELL) $(ECO_DELAY_PASSES) $(GRT_ADJUSTMENTS) $(DRT_END_ITER) $(DONT_USE_CELLS)
BE_COMMON    := $(FUNC_SDC) $(FLOW_DIR)/corners.tcl

# ----------------------------------------------------------------------------
# 6. Clock trees and post-tree repair
# ----------------------------------------------------------------------------

$(FLOW_OUT)/cts/inputs.sha: $(DPLACE_ODB) FORCE
	$(call stamp,$(DPLACE_ODB) $(BE_COMMON) $(FLOW_DIR)/cts.tcl,"$(CTS_SETTINGS)")

$(CTS_ODB): $(FLOW_OUT)/cts/inputs.sha | $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(dir $@)
	$(call run_stage,cts,\
	  CORNERS="ss ff" IN_ODB=$(DPLACE_ODB) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/cts.tcl)

# ----------------------------------------------------------------------------
# 7. Global route
# ----------------------------------------------------------------------------

$(FLOW_OUT)/grt/inputs.sha: $(CTS_ODB) FORCE
	$(call stamp,$(CTS_ODB) $(BE_COMMON) $(FLOW_DIR)/grt.tcl,"$(GRT_SETTINGS)")

$(GRT_ODB): $(FLOW_OUT)/grt/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,grt,\
	  CORNERS="ss ff" IN_ODB=$(CTS_ODB) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/grt.tcl)

# ----------------------------------------------------------------------------
# 8. Detailed route
# ----------------------------------------------------------------------------

$(FLOW_OUT)/route/inputs.sha: $(GRT_ODB) FORCE
	$(call stamp,$(GRT_ODB) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/drt.tcl,"$(DRT_END_ITER)")

$(ROUTE_ODB): $(FLOW_OUT)/route/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,route,\
	  CORNERS=ss IN_ODB=$(GRT_ODB) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/drt.tcl)

# ----------------------------------------------------------------------------
# 9. Hold-fix ECO on the routed database (parasitics in a session of their own)
# ----------------------------------------------------------------------------

TEST_MODES := capture shift
TEST_SDCS  := $(foreach mode,$(TEST_MODES),flow/sdc/rdec_$(mode).sdc)

# Hold of each mode at FF on an extracted database, a session a mode side by
# side: $(1) database, $(2) parasitics, $(3) modes, $(4) report name, $(5)
# listing limit in ps, $(6) 1 to fail on any endpoint under it
define hold_checks
	status=0; pids=""; \
	for mode in $(3); do \
	  CORNERS="ss ff" BE_THREADS=1 IN_ODB=$(1) IN_SPEF=$(2) MODE=$$mode MODE_SDC=flow/sdc/rdec_$$mode.sdc \
	  LIST_UNDER_PS=$(5) FAIL_UNDER=$(6) OUT_REPORT=$(FLOW_OUT)/eco/$(4)_$$mode.txt \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/hold_check.tcl \
	    > $(LOG_DIR)/$(4)_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(3); do \
	  grep -q "^hold_check: " $(LOG_DIR)/$(4)_$$mode.log || { tail -20 $(LOG_DIR)/$(4)_$$mode.log; status=1; }; \
	done; \
	exit $$status
endef

$(FLOW_OUT)/eco/inputs.sha: $(ROUTE_ODB) FORCE
	$(call stamp,$(ROUTE_ODB) $(BE_COMMON) $(TEST_SDCS) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/hold_check.tcl \
	  $(FLOW_DIR)/eco.tcl,"$(ECO_SETTINGS)")

$(ECO_ODB): $(FLOW_OUT)/eco/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,eco_extract,\
	  IN_ODB=$(ROUTE_ODB) OUT_SPEF=$(ROUTE_SPEF) \
	    $(BE_OPENROAD) $(FLOW_DIR)/extract.tcl)
	$(call run_stage,eco_modes,$(call hold_checks,$(ROUTE_ODB),$(ROUTE_SPEF),$(TEST_MODES),hold_route,$(ECO_HOLD_TARGET_PS),0))
	$(call run_stage,eco,\
	  CORNERS="ss ff" IN_ODB=$(ROUTE_ODB) IN_SPEF=$(ROUTE_SPEF) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	  MODE_LISTS="$(foreach mode,$(TEST_MODES),$(FLOW_OUT)/eco/hold_route_$(mode).txt)" \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco.tcl)

# Every mode on the ECO's own extraction. The lists of endpoints under the
# margin are printed, and the stage fails unless each is empty.
$(ECO_CHECK): $(ECO_ODB)
	$(call run_stage,eco_check_extract,\
	  IN_ODB=$(ECO_ODB) OUT_SPEF=$(ECO_SPEF) \
	    $(BE_OPENROAD) $(FLOW_DIR)/extract.tcl)
	@start=$$(date +%s); \
	( $(call hold_checks,$(ECO_ODB),$(ECO_SPEF),$(MODES),hold_eco,$(ECO_HOLD_MARGIN_PS),1) ); status=$$?; \
	printf '%-16s %6d s  exit %d\n' eco_check $$(( $$(date +%s) - start )) $$status | tee -a $(LOG_DIR)/times.txt; \
	cat $(foreach mode,$(MODES),$(FLOW_OUT)/eco/hold_eco_$(mode).txt) > $@.tmp; \
	cat $@.tmp; \
	if [ $$status -ne 0 ]; then rm -f $@.tmp; echo "eco_check: FAIL hold or electrical limits, lists above"; exit 1; fi; \
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# 10. Fill, final database, GDS
# ----------------------------------------------------------------------------

$(FLOW_OUT)/final/fill.sha: $(ECO_ODB) $(ECO_CHECK) FORCE
	$(call stamp,$(ECO_ODB) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/fill.tcl,"$(FILL_CELLS)")

$(FILL_ODB): $(FLOW_OUT)/final/fill.sha
	@mkdir -p $(dir $@)
	$(call run_stage,fill,\
	  CORNERS=ss IN_ODB=$(ECO_ODB) OUT_ODB=$@ \
	    $(BE_OPENROAD) $(FLOW_DIR)/fill.tcl)

$(FLOW_OUT)/final/inputs.sha: $(FILL_ODB) FORCE
	$(call stamp,$(FILL_ODB) $(BE_COMMON) $(FLOW_DIR)/final.tcl,"")

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_V) &: $(FLOW_OUT)/final/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,final,\
	  CORNERS="ss ff" IN_ODB=$(FILL_ODB) OUT_ODB=$(FINAL_ODB) OUT_DEF=$(FINAL_DEF) \
	  OUT_NETLIST=$(FINAL_V) REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/final.tcl)

GDS_LIBS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_MAP)_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_EXTRA)_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_FAST)_220121a.gds

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds.py
	$(call run_stage,gds,\
	  $(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_LIBS) --top rdec --allow-empty 'fake.*' --out $@)

# ----------------------------------------------------------------------------
# 11. Hand-off views
# ----------------------------------------------------------------------------

MODES      := func capture shift
VIEW_SDCS  := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(VIEWS_DIR)/rdec_$(mode)_$(corner).sdc)) \
              $(foreach corner,ss ff,$(VIEWS_DIR)/rdec_func_1g1_$(corner).sdc)
VIEW_LIBS  := $(foreach corner,ss ff,$(VIEWS_DIR)/rdec_$(corner).lib $(VIEWS_DIR)/rdec_$(corner)_min.lib)
VIEW_FILES := $(VIEWS_DIR)/rdec.gds $(VIEWS_DIR)/rdec.lef $(VIEWS_DIR)/rdec.v $(VIEWS_DIR)/rdec_phys.v \
              $(VIEWS_DIR)/rdec_ss.spef $(VIEWS_DIR)/rdec_ff.spef $(VIEW_SDCS) $(VIEW_LIBS)

views: $(VIEW_FILES)

$(VIEWS_DIR)/inputs.sha: $(FINAL_ODB) FORCE
	$(call stamp,$(FINAL_ODB) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/views.tcl,"")

# Parasitics a corner a session; the slow one also writes the abstract
$(VIEWS_DIR)/rdec_ss.spef $(VIEWS_DIR)/rdec.lef $(VIEWS_DIR)/rdec_phys.v &: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_ss,\
	  CORNERS=ss IN_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) WRITE_ABSTRACT=1 \
	    $(BE_OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS_DIR)/rdec_ff.spef: $(VIEWS_DIR)/inputs.sha | $(VIEWS_DIR)/rdec_ss.spef
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_ff,\
	  CORNERS=ff IN_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) WRITE_ABSTRACT=0 \
	    $(BE_OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS_DIR)/rdec.gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/rdec.v: $(FINAL_V)
	@mkdir -p $(dir $@)
	cp $< $@

# Delivered constraints, one mode and corner a session, with the mean clock
# arrival measured on that corner's parasitics
$(VIEWS_DIR)/sdc_%.sha: $(VIEWS_DIR)/rdec_%.spef FORCE
	$(call stamp,$< $(wildcard flow/sdc/*.sdc) $(FLOW_DIR)/sdc_standalone.tcl $(FLOW_DIR)/corners.tcl,"")

# The requirements' grade (1.0 GHz) under the plain names, and the 1.1 GHz
# grade's functional constraints as rdec_func_1g1_CORNER.sdc
define view_sdc_rule
$(VIEWS_DIR)/rdec_$(1)$(3)_$(2).sdc: $(VIEWS_DIR)/sdc_$(2).sha
	$$(call run_stage,sdc_$(1)$(3)_$(2),\
	  CORNERS=$(2) BE_THREADS=2 IN_ODB=$(FINAL_ODB) IN_SPEF=$(VIEWS_DIR)/rdec_$(2).spef \
	  RDEC_CORE_PS=$(4) MODE_SDC=flow/sdc/rdec_$(1).sdc OUT_SDC=$$@ \
	    openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/sdc_standalone.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call view_sdc_rule,$(mode),$(corner),,1000))))
$(foreach corner,ss ff,$(eval $(call view_sdc_rule,func,$(corner),_1g1,909)))

# Timing models, a corner a session, from the delivered func constraints
define view_lib_rule
$(VIEWS_DIR)/model_$(1).sha: $(VIEWS_DIR)/rdec_func_$(1).sdc FORCE
	$$(call stamp,$(VIEWS_DIR)/rdec_$(1).spef $$< $(VIEWS_DIR)/rdec_func_$(1).slews $(FLOW_DIR)/model.tcl \
	  $(FLOW_DIR)/model_annotate.py $(FLOW_DIR)/corners.tcl,"")

$(VIEWS_DIR)/rdec_$(1).lib $(VIEWS_DIR)/rdec_$(1)_min.lib &: $(VIEWS_DIR)/model_$(1).sha
	$$(call run_stage,model_$(1),\
	  CORNERS=$(1) BE_THREADS=2 IN_ODB=$(FINAL_ODB) IN_SPEF=$(VIEWS_DIR)/rdec_$(1).spef \
	  IN_SDC=$(VIEWS_DIR)/rdec_func_$(1).sdc IN_SLEWS=$(VIEWS_DIR)/rdec_func_$(1).slews \
	  OUT_LIB=$(VIEWS_DIR)/rdec_$(1).lib OUT_MIN_LIB=$(VIEWS_DIR)/rdec_$(1)_min.lib PYTHON=$(PYTHON) \
	    openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/model.tcl)
endef
$(foreach corner,ss ff,$(eval $(call view_lib_rule,$(corner))))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= $(BUILD)/handoff/rdec
RUN         ?= unrecorded

.PHONY: handoff

handoff: views
	$(PYTHON) flow/handoff.py --views $(VIEWS_DIR) --out $(HANDOFF_DIR) --run $(RUN) \
	  --model model/rdec_model.py model/code_table.py

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

ROUTED_PNG := $(FLOW_OUT)/final/rdec_final.png

picture: $(ROUTED_PNG)

$(ROUTED_PNG): $(FINAL_ODB) $(FLOW_DIR)/picture.tcl
	IN_ODB=$(FINAL_ODB) OUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/picture.tcl

# Picture of the final database with the spare groups marked
SPARES_PNG := $(FLOW_OUT)/final/rdec_spares.png

spare-picture: $(SPARES_PNG)

$(SPARES_PNG): $(FINAL_ODB) $(FLOW_DIR)/spare_picture.py $(FLOW_DIR)/spare_plan.py
	$(ODB_PYTHON) $(FLOW_DIR)/spare_picture.py $(FINAL_ODB) $@

# ----------------------------------------------------------------------------
# Setup endpoints by loop stage, at global route
# ----------------------------------------------------------------------------

GRT_ENDPOINTS := $(FLOW_OUT)/grt/endpoint_slacks.txt

.PHONY: endpoints

endpoints: $(GRT_ENDPOINTS)
	$(PYTHON) scripts/endpoint_stages.py $(GRT_ENDPOINTS) --period-ps $(RDEC_CORE_PS) | tee $(FLOW_OUT)/grt/endpoint_stages.txt

$(GRT_ENDPOINTS): $(GRT_ODB) scripts/endpoint_slacks.tcl | $(SS_LIBS)
	CORNERS=ss BE_THREADS=2 IN_ODB=$(GRT_ODB) PARASITICS=global_route OUT_TABLE=$@ \
	  openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_slacks.tcl > $(LOG_DIR)/endpoints.log 2>&1 || \
	  { tail -20 $(LOG_DIR)/endpoints.log; exit 1; }

# ----------------------------------------------------------------------------
# Leakage by threshold voltage at TT and SS
# ----------------------------------------------------------------------------

TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))

.PHONY: leakage

leakage: $(FINAL_ODB) | $(SS_LIBS) $(TT_LIBS)
	@for corner in TT SS; do \
	  libs="$(TT_LIBS)"; [ $$corner = SS ] && libs="$(SS_LIBS)"; \
	  CORNER_NAME=$$corner CORNER_LIBS="$$libs" IN_ODB=$(FINAL_ODB) \
	    openroad -no_init -no_splash -exit scripts/leakage.tcl > $(LOG_DIR)/leakage_$$corner.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/leakage_$$corner.log; exit 1; }; \
	  grep '^leakage' $(LOG_DIR)/leakage_$$corner.log || { echo "leakage: FAIL no figures for $$corner"; exit 1; }; \
	done | tee $(FLOW_OUT)/final/leakage.txt
