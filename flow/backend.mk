# ----------------------------------------------------------------------------
# backend.mk
# Back-end stages of rdec, from placement to views
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose libraries, stamps and stage runner it uses

BE_THREADS ?= 8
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
FILL_ODB    := $(FLOW_OUT)/final/rdec_fill.odb
FINAL_ODB   := $(FLOW_OUT)/final/rdec_final.odb
FINAL_DEF   := $(FLOW_OUT)/final/rdec_final.def
FINAL_GDS   := $(FLOW_OUT)/final/rdec_final.gds
FINAL_V     := $(FLOW_OUT)/final/rdec_final.v

# Release 1.2, built on release 1.1's base by section 13
RELEASE_CHANGES  := eco/release_1_2.txt
RELEASE_DIR      := $(BUILD)/release
RELEASE_EDIT     := $(RELEASE_DIR)/edit
RELEASE_ROUTE    := $(RELEASE_DIR)/route
RELEASE_ECO_ODB  := $(RELEASE_ROUTE)/rdec_eco.odb
RELEASE_ODB      := $(RELEASE_DIR)/final/rdec_final.odb
RELEASE_DEF      := $(RELEASE_DIR)/final/rdec_final.def
RELEASE_V        := $(RELEASE_DIR)/final/rdec_final.v
RELEASE_GDS      := $(RELEASE_DIR)/final/rdec_final.gds


# Hand-off views of the release
VIEWS_DIR   := $(RELEASE_DIR)/views

cts:   $(CTS_ODB)
grt:   $(GRT_ODB)
route: $(ROUTE_ODB)
eco:   $(ECO_ODB)
fill:  $(FILL_ODB)
final: $(FINAL_ODB) $(FINAL_GDS) $(FINAL_V)

# ----------------------------------------------------------------------------
# Corners: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold
# ----------------------------------------------------------------------------

FF_GROUPS := $(subst _SS_,_FF_,$(CELL_GROUPS) $(EXTRA_GROUPS))
FF_LIBS   := $(foreach g,$(FF_GROUPS),$(LIB_OUT)/asap7sc7p5t_$(g).lib) \
             $(subst _SS_,_FF_,$(SEQ_LIB) $(SEQ_LIB_EXTRA))

export SS_LIBS := $(CELL_LIBS)
export FF_LIBS
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

export SETUP_MARGIN_PS      := 10
export HOLD_MARGIN_PS       := 10
export GRT_HOLD_MARGIN_PS   := 3

# The ECO swaps toward 8 ps of hold at FF, because a flat analysis of the
# chip can read hold inside a block 4 to 6 ps worse than the block alone
export ECO_HOLD_MARGIN_PS   := 8
export ECO_SWAP_SETUP_PS    := 40
export ECO_SWAP_ROUNDS      := 8
export CTS_CLUSTER_SIZE     := 24
export CTS_CLUSTER_DIAMETER := 40
export CTS_MACRO_BUFFER     := BUFx12f_ASAP7_75t_L
export CTS_PORT_BUFFER      := BUFx16f_ASAP7_75t_L
export GRT_ADJUSTMENTS      := M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export DRT_END_ITER         := 64
export FILL_CELLS           := $(foreach vt,$(VT_MAP) $(VT_EXTRA),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

CTS_SETTINGS := $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MACRO_BUFFER) $(CTS_PORT_BUFFER) \
                $(DONT_USE_CELLS)
GRT_SETTINGS := $(SETUP_MARGIN_PS) $(GRT_HOLD_MARGIN_PS) $(GRT_ADJUSTMENTS) $(DONT_USE_CELLS)
ECO_SETTINGS := $(ECO_HOLD_MARGIN_PS) $(ECO_SWAP_SETUP_PS) $(ECO_SWAP_ROUNDS) $(GRT_ADJUSTMENTS) \
                $(DRT_END_ITER) $(DONT_USE_CELLS)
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

$(FLOW_OUT)/eco/inputs.sha: $(ROUTE_ODB) FORCE
	$(call stamp,$(ROUTE_ODB) $(BE_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl,"$(ECO_SETTINGS)")

$(ECO_ODB): $(FLOW_OUT)/eco/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,eco_extract,\
	  IN_ODB=$(ROUTE_ODB) OUT_SPEF=$(ROUTE_SPEF) \
	    $(BE_OPENROAD) $(FLOW_DIR)/extract.tcl)
	$(call run_stage,eco,\
	  CORNERS="ss ff" IN_ODB=$(ROUTE_ODB) IN_SPEF=$(ROUTE_SPEF) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco.tcl)

# ----------------------------------------------------------------------------
# 10. Fill, final database, GDS
# ----------------------------------------------------------------------------

$(FLOW_OUT)/final/fill.sha: $(ECO_ODB) FORCE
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
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_EXTRA)_220121a.gds

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds.py
	$(call run_stage,gds,\
	  $(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_LIBS) --top rdec --allow-empty 'fake.*' --out $@)

# ----------------------------------------------------------------------------
# 11. Hand-off views
# ----------------------------------------------------------------------------

MODES      := func capture shift
VIEW_SDCS  := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(VIEWS_DIR)/rdec_$(mode)_$(corner).sdc))
VIEW_LIBS  := $(foreach corner,ss ff,$(VIEWS_DIR)/rdec_$(corner).lib $(VIEWS_DIR)/rdec_$(corner)_min.lib)
VIEW_FILES := $(VIEWS_DIR)/rdec.gds $(VIEWS_DIR)/rdec.lef $(VIEWS_DIR)/rdec.v $(VIEWS_DIR)/rdec_phys.v \
              $(VIEWS_DIR)/rdec_ss.spef $(VIEWS_DIR)/rdec_ff.spef $(VIEW_SDCS) $(VIEW_LIBS)

views: $(VIEW_FILES)

$(VIEWS_DIR)/inputs.sha: $(RELEASE_ODB) FORCE
	$(call stamp,$(RELEASE_ODB) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/views.tcl,"")

# Parasitics a corner a session; the slow one also writes the abstract
$(VIEWS_DIR)/rdec_ss.spef $(VIEWS_DIR)/rdec.lef $(VIEWS_DIR)/rdec_phys.v &: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_ss,\
	  CORNERS=ss IN_ODB=$(RELEASE_ODB) VIEWS_DIR=$(VIEWS_DIR) WRITE_ABSTRACT=1 \
	    $(BE_OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS_DIR)/rdec_ff.spef: $(VIEWS_DIR)/inputs.sha | $(VIEWS_DIR)/rdec_ss.spef
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_ff,\
	  CORNERS=ff IN_ODB=$(RELEASE_ODB) VIEWS_DIR=$(VIEWS_DIR) WRITE_ABSTRACT=0 \
	    $(BE_OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS_DIR)/rdec.gds: $(RELEASE_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/rdec.v: $(RELEASE_V)
	@mkdir -p $(dir $@)
	cp $< $@

# Delivered constraints, one mode and corner a session, with the mean clock
# arrival measured on that corner's parasitics
$(VIEWS_DIR)/sdc_%.sha: $(VIEWS_DIR)/rdec_%.spef FORCE
	$(call stamp,$< $(wildcard flow/sdc/*.sdc) $(FLOW_DIR)/sdc_standalone.tcl $(FLOW_DIR)/corners.tcl,"")

define view_sdc_rule
$(VIEWS_DIR)/rdec_$(1)_$(2).sdc: $(VIEWS_DIR)/sdc_$(2).sha
	$$(call run_stage,sdc_$(1)_$(2),\
	  CORNERS=$(2) BE_THREADS=2 IN_ODB=$(RELEASE_ODB) IN_SPEF=$(VIEWS_DIR)/rdec_$(2).spef \
	  MODE_SDC=flow/sdc/rdec_$(1).sdc OUT_SDC=$$@ \
	    openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/sdc_standalone.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call view_sdc_rule,$(mode),$(corner)))))

# Timing models, a corner a session, from the delivered func constraints
define view_lib_rule
$(VIEWS_DIR)/model_$(1).sha: $(VIEWS_DIR)/rdec_func_$(1).sdc FORCE
	$$(call stamp,$(VIEWS_DIR)/rdec_$(1).spef $$< $(VIEWS_DIR)/rdec_func_$(1).slews $(FLOW_DIR)/model.tcl \
	  $(FLOW_DIR)/model_annotate.py $(FLOW_DIR)/corners.tcl,"")

$(VIEWS_DIR)/rdec_$(1).lib $(VIEWS_DIR)/rdec_$(1)_min.lib &: $(VIEWS_DIR)/model_$(1).sha
	$$(call run_stage,model_$(1),\
	  CORNERS=$(1) BE_THREADS=2 IN_ODB=$(RELEASE_ODB) IN_SPEF=$(VIEWS_DIR)/rdec_$(1).spef \
	  IN_SDC=$(VIEWS_DIR)/rdec_func_$(1).sdc IN_SLEWS=$(VIEWS_DIR)/rdec_func_$(1).slews \
	  OUT_LIB=$(VIEWS_DIR)/rdec_$(1).lib OUT_MIN_LIB=$(VIEWS_DIR)/rdec_$(1)_min.lib PYTHON=$(PYTHON) \
	    openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/model.tcl)
endef
$(foreach corner,ss ff,$(eval $(call view_lib_rule,$(corner))))

# ----------------------------------------------------------------------------
# 12. Metal-only ECO on the spare cells
# ----------------------------------------------------------------------------

# A change list joins spares to signal nets on the final database of a
# release. Only wires change: the cells, fill and clock tree stay as built,
# and no fill or tree stage runs again. The result is a scratch design with a
# sign-off configuration of its own, never a release.
ECO_CHANGES  ?= eco/rehearsal.txt
SPARE_ECO_DIR := $(BUILD)/eco_rehearsal
SPARE_ECO_ROUTED := $(SPARE_ECO_DIR)/rdec_spare_eco.odb
SPARE_ECO_ODB := $(SPARE_ECO_DIR)/rdec_eco.odb
SPARE_ECO_DEF := $(SPARE_ECO_DIR)/rdec_eco.def
SPARE_ECO_V   := $(SPARE_ECO_DIR)/rdec_eco.v
SPARE_ECO_GDS := $(SPARE_ECO_DIR)/rdec_eco.gds

.PHONY: spare-eco spare-eco-signoff

spare-eco: $(SPARE_ECO_ODB) $(SPARE_ECO_GDS)

$(SPARE_ECO_DIR)/inputs.sha: $(BASE_ODB) FORCE
	$(call stamp,$(BASE_ODB) $(ECO_CHANGES) $(BE_COMMON) $(FLOW_DIR)/eco_spares.tcl,"$(GRT_ADJUSTMENTS) $(DRT_END_ITER)")

$(SPARE_ECO_ROUTED): $(SPARE_ECO_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	$(call run_stage,spare_eco,\
	  CORNERS="ss ff" IN_ODB=$(BASE_ODB) ECO_CHANGES=$(ECO_CHANGES) OUT_ODB=$@ REPORT_DIR=$(dir $@) \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco_spares.tcl)

$(SPARE_ECO_ODB) $(SPARE_ECO_DEF) $(SPARE_ECO_V) &: $(SPARE_ECO_ROUTED) $(BE_COMMON) $(FLOW_DIR)/final.tcl
	@mkdir -p $(SPARE_ECO_DIR)/final
	$(call run_stage,spare_eco_final,\
	  CORNERS="ss ff" IN_ODB=$(SPARE_ECO_ROUTED) OUT_ODB=$(SPARE_ECO_ODB) OUT_DEF=$(SPARE_ECO_DEF) \
	  OUT_NETLIST=$(SPARE_ECO_V) REPORT_DIR=$(SPARE_ECO_DIR)/final/ \
	    $(BE_OPENROAD) $(FLOW_DIR)/final.tcl)

$(SPARE_ECO_GDS): $(SPARE_ECO_DEF) $(FLOW_DIR)/gds.py
	$(call run_stage,spare_eco_gds,\
	  $(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(SPARE_ECO_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_LIBS) --top rdec --allow-empty 'fake.*' --out $@)

# Sign-off of the changed design against its start, and the spare check with
# the used spares off the free list
spare-eco-signoff: spare-eco
	signoff run signoff/rdec_eco_rehearsal.toml -j 8 $(SIGNOFF_ARGS)
	$(ODB_PYTHON) scripts/spare_check.py $(SPARE_ECO_ODB) --used $(ECO_CHANGES)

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

ROUTED_PNG := $(RELEASE_DIR)/final/rdec_final.png

picture: $(ROUTED_PNG)

$(ROUTED_PNG): $(RELEASE_ODB) $(FLOW_DIR)/picture.tcl
	IN_ODB=$(RELEASE_ODB) OUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit $(FLOW_DIR)/picture.tcl

# Picture of the final database with the spare groups marked
SPARES_PNG := $(RELEASE_DIR)/final/rdec_spares.png

spare-picture: $(SPARES_PNG)

$(SPARES_PNG): $(RELEASE_ODB) $(FLOW_DIR)/spare_picture.py $(FLOW_DIR)/spare_plan.py $(RELEASE_CHANGES)
	$(ODB_PYTHON) $(FLOW_DIR)/spare_picture.py $(RELEASE_ODB) $@ --used $(RELEASE_CHANGES)

# ----------------------------------------------------------------------------
# 13. Release 1.2: a metal-only change on release 1.1's base layers
# ----------------------------------------------------------------------------

# The change list rewires spares of release 1.1's final database (make base,
# flow/base.mk). Only the touched nets are routed, in a scratch session from
# the DEF in which every other net is held as fixed special wiring, and their
# wires are spliced into the patched DEF. The cells, fill, clock tree and the
# masks above ECO_TOP_LAYER stay as release 1.1 built them.
export ECO_BOTTOM_LAYER := M2
export ECO_TOP_LAYER    := M4

# A keep-out is a router marker's box, grown by ECO_KEEPOUT_MARGIN (nm) on
# each side. One M2 track (36 nm) blocked a spare's pin access.
export ECO_KEEPOUT_MARGIN := 0
ECO_ROUTE_PASSES   := 1 2 3 4 5 6 7 8

.PHONY: release release-digest release-paths

release: $(RELEASE_ODB) $(RELEASE_GDS) $(RELEASE_V)

$(RELEASE_EDIT)/inputs.sha: $(BASE_ODB) FORCE
	$(call stamp,$(BASE_ODB) $(RELEASE_CHANGES) $(FLOW_DIR)/eco_connect.tcl,"")

$(RELEASE_EDIT)/rdec_patched.def $(RELEASE_EDIT)/eco_nets.txt $(RELEASE_EDIT)/eco_marks.txt &: $(RELEASE_EDIT)/inputs.sha
	@mkdir -p $(RELEASE_EDIT)
	$(call run_stage,release_edit,\
	  IN_ODB=$(BASE_ODB) ECO_CHANGES=$(RELEASE_CHANGES) OUT_ODB=$(RELEASE_EDIT)/rdec_connected.odb \
	  OUT_DEF=$(RELEASE_EDIT)/rdec_patched.def OUT_NETS=$(RELEASE_EDIT)/eco_nets.txt \
	  OUT_MARKS=$(RELEASE_EDIT)/eco_marks.txt REPORT_DIR=$(RELEASE_EDIT)/ \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco_connect.tcl)

$(RELEASE_ROUTE)/inputs.sha: $(RELEASE_EDIT)/rdec_patched.def FORCE
	$(call stamp,$(RELEASE_EDIT)/rdec_patched.def $(RELEASE_EDIT)/eco_nets.txt $(RELEASE_EDIT)/eco_marks.txt \
	  $(FLOW_DIR)/eco_route_held.tcl $(FLOW_DIR)/eco_splice.py $(FLOW_DIR)/eco_database.tcl,\
	  "$(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(DRT_END_ITER) $(ECO_KEEPOUT_MARGIN) $(ECO_ROUTE_PASSES)")

# The router sees no corner spacing to the held wires. eco_database.tcl
# checks the touched nets again with every wire an ordinary one, and writes
# each marker's place as a keep-out for the next pass. Routing the held nets
# that the markers name again as well was tried and gave 72 markers in place
# of 12, so only keep-outs are used.
$(RELEASE_ECO_ODB): $(RELEASE_ROUTE)/inputs.sha
	@mkdir -p $(RELEASE_ROUTE) $(LOG_DIR)
	@rm -f $(RELEASE_ROUTE)/keepouts.txt
	@for pass in $(ECO_ROUTE_PASSES); do \
	  IN_DEF=$(RELEASE_EDIT)/rdec_patched.def ECO_NETS=$(RELEASE_EDIT)/eco_nets.txt \
	  ECO_KEEPOUTS=$(RELEASE_ROUTE)/keepouts.txt \
	  REPORT_DIR=$(RELEASE_ROUTE)/ OUT_DEF=$(RELEASE_ROUTE)/rdec_routed.def \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco_route_held.tcl > $(LOG_DIR)/release_route_$$pass.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/release_route_$$pass.log; exit 1; }; \
	  $(PYTHON) $(FLOW_DIR)/eco_splice.py splice --patched $(RELEASE_EDIT)/rdec_patched.def \
	    --routed $(RELEASE_ROUTE)/rdec_routed.def --nets $(RELEASE_EDIT)/eco_nets.txt \
	    --out $(RELEASE_ROUTE)/rdec_spliced.def > $(LOG_DIR)/release_splice_$$pass.log 2>&1 || \
	    { tail -20 $(LOG_DIR)/release_splice_$$pass.log; exit 1; }; \
	  if IN_DEF=$(RELEASE_ROUTE)/rdec_spliced.def ECO_MARKS=$(RELEASE_EDIT)/eco_marks.txt \
	    ECO_NETS=$(RELEASE_EDIT)/eco_nets.txt ECO_KEEPOUTS=$(RELEASE_ROUTE)/keepouts.txt \
	    REPORT_DIR=$(RELEASE_ROUTE)/ OUT_ODB=$@ OUT_DEF=$(RELEASE_ROUTE)/rdec_written.def \
	    $(BE_OPENROAD) $(FLOW_DIR)/eco_database.tcl > $(LOG_DIR)/release_database_$$pass.log 2>&1; then \
	    echo "release_route: pass $$pass clean"; break; \
	  fi; \
	  rm -f $@; \
	  grep -h '^Error' $(LOG_DIR)/release_database_$$pass.log; \
	  [ $$pass != $(lastword $(ECO_ROUTE_PASSES)) ] || exit 1; \
	done
	$(call run_stage,release_compare,\
	  $(PYTHON) $(FLOW_DIR)/eco_splice.py compare --patched $(RELEASE_EDIT)/rdec_patched.def \
	    --final $(RELEASE_ROUTE)/rdec_written.def --nets $(RELEASE_EDIT)/eco_nets.txt \
	    --spliced $(RELEASE_ROUTE)/rdec_spliced.def)

# DEF carries no LOCKED status and makes the supply pins first, so both are
# set back as the base has them
RELEASE_RESTORED_ODB := $(RELEASE_ROUTE)/rdec_restored.odb

$(RELEASE_RESTORED_ODB): $(RELEASE_ECO_ODB) $(BASE_ODB) $(FLOW_DIR)/eco_restore.py
	$(call run_stage,release_restore,\
	  $(ODB_PYTHON) $(FLOW_DIR)/eco_restore.py $(BASE_ODB) $(RELEASE_ECO_ODB) $@)

$(RELEASE_DIR)/final/inputs.sha: $(RELEASE_RESTORED_ODB) FORCE
	$(call stamp,$(RELEASE_RESTORED_ODB) $(BE_COMMON) $(FLOW_DIR)/final.tcl,"")

$(RELEASE_ODB) $(RELEASE_DEF) $(RELEASE_V) &: $(RELEASE_DIR)/final/inputs.sha | $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(RELEASE_DIR)/final
	$(call run_stage,release_final,\
	  CORNERS="ss ff" IN_ODB=$(RELEASE_RESTORED_ODB) OUT_ODB=$(RELEASE_ODB) OUT_DEF=$(RELEASE_DEF) \
	  OUT_NETLIST=$(RELEASE_V) REPORT_DIR=$(RELEASE_DIR)/final/ \
	    $(BE_OPENROAD) $(FLOW_DIR)/final.tcl)

$(RELEASE_GDS): $(RELEASE_DEF) $(FLOW_DIR)/gds.py
	$(call run_stage,release_gds,\
	  $(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(RELEASE_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_LIBS) --top rdec --allow-empty 'fake.*' --out $@)

# The base that the release was built on is release 1.1's
release-digest: $(BASE_ODB) $(RELEASE_ODB)
	$(ODB_PYTHON) scripts/base_digest.py $(BASE_ODB) --expect eco/base_1_1.sha256
	$(ODB_PYTHON) scripts/base_digest.py $(RELEASE_ODB) --expect eco/base_1_1.sha256

# Registers that the change list rewires, before and after, each on its own
# database's extracted parasitics
release-paths: $(RELEASE_ODB) | $(SS_LIBS) $(FF_LIBS)
	CORNERS="ss ff" IN_ODB=$(BASE_ODB) IN_SPEF=$(BASE_FINAL)/rdec_final.spef ECO_CHANGES=$(RELEASE_CHANGES) \
	  OUT_REPORT=$(RELEASE_DIR)/paths_base.txt $(BE_OPENROAD) $(FLOW_DIR)/eco_paths.tcl
	CORNERS="ss ff" IN_ODB=$(RELEASE_ODB) IN_SPEF=$(RELEASE_DIR)/final/rdec_final.spef ECO_CHANGES=$(RELEASE_CHANGES) \
	  OUT_REPORT=$(RELEASE_DIR)/paths_release.txt $(BE_OPENROAD) $(FLOW_DIR)/eco_paths.tcl
