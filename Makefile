# Gyongyos-FDC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD := build

# Grade of the layout
# One layout serves both grades, so it is built at the faster clock. The
# constraints read CLK_PERIOD (ps), and cfg_clk follows at twice it.
export CLK_PERIOD ?= 833
RX := $(BUILD)/fdc_rx
TOP := $(BUILD)/fdc_top

# Libraries
# The first Vt gives the flops.
VTS := L R SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_CELL_LIBS := $(strip $(call cell_libs,SS))
export FAST_CELL_LIBS := $(strip $(call cell_libs,FF))
export TYPICAL_CELL_LIBS := $(strip $(call cell_libs,TT))
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export VTS

# Sources
RX_RTL ?= $(wildcard rtl/fdc_pkg.sv) rtl/fdc_clock_gate.sv rtl/fdc_sram_1p_256x128.sv rtl/fdc_bank.sv rtl/fdc_lane.sv rtl/fdc_rx.sv
TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Level settings
MACRO_LEFS_fdc_rx := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS_fdc_rx := $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS_fdc_top := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(RX)/views/fdc_rx.lef
MACRO_LIBS_fdc_top := $(LIB_DIR)/fakeregfile_128x64.lib
# @CORNER@ stands for the corner that a stage reads.
PARTITION_LIBS_fdc_top := $(RX)/views/fdc_rx_@CORNER@.lib
RESETS_fdc_rx := rst_n
RESETS_fdc_top := rst_n cfg_rst_n
BLACKBOXES_fdc_top := fdc_rx
RTL_fdc_rx = $(RX_RTL)
RTL_fdc_top = $(TOP_RTL)
VIEW_CORNERS := SS FF TT
views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
level_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
    MACRO_LIBS="$(MACRO_LIBS_$(1)) $(PARTITION_LIBS_$(1))"

# Content stamps
# A stage depends on its stamp, which is rewritten only when the hash of the
# stage's inputs and settings changes, so that dates alone never redo a stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1)) clk $(CLK_PERIOD)'; cat $(filter-out FORCE,$^) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all synth-rx floorplan-rx spares-rx place-rx cts-rx groute-rx route-rx final-rx abstract-rx \
    synth-top floorplan-top spares-top place-top cts-top groute-top route-top final-top abstract-top pictures ci-flow \
    clean-rx clean-top
all: final-rx final-top

synth-rx: $(RX)/synth/fdc_rx.v
floorplan-rx: $(RX)/3_scan.odb
spares-rx: $(RX)/4_spares.odb
place-rx: $(RX)/5_place.odb
cts-rx: $(RX)/6_cts.odb
groute-rx: $(RX)/7_groute.odb
route-rx: $(RX)/8_route.odb
final-rx: $(RX)/final/fdc_rx.gds $(RX)/final/timing.rpt abstract-rx
abstract-rx: $(call views,fdc_rx)
synth-top: $(TOP)/synth/fdc_top.v
floorplan-top: $(TOP)/3_scan.odb
spares-top: $(TOP)/4_spares.odb
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_cts.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/final/fdc_top.gds $(TOP)/final/timing.rpt abstract-top
abstract-top: $(call views,fdc_top)

# Synthesis
$(RX)/synth/fdc_rx.sha: $(RX_RTL) tools/synth.tcl constraints/fdc_rx.sdc FORCE
	$(call stamp,$(VTS) $(SYNTH_THREADS))

$(TOP)/synth/fdc_top.sha: $(TOP_RTL) tools/synth.tcl constraints/fdc_top.sdc FORCE
	$(call stamp,$(VTS) $(SYNTH_THREADS))

$(BUILD)/%.v: $(BUILD)/%.sha
	@echo "== synthesis of $(*F)"
	SYNTH_TOP=$(*F) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(*F).sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(*F))" \
	SYNTH_FILES="$(RTL_$(*F))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(*F))" SYNTH_RESETS="$(RESETS_$(*F))" \
	$(synthesize) 2>&1 | tee $(@D)/synth.log
	python3 flow/cell_count.py $@ $(CELL_LEFS) $(wildcard $(MACRO_LEFS_$(*F))) | tee $(@D)/cell_count.rpt

# Outline
$(RX)/outline.tcl $(TOP)/outline.tcl &: $(RX)/synth/fdc_rx.v flow/floorplan.py flow/cell_count.py
	python3 flow/floorplan.py --netlist $(RX)/synth/fdc_rx.v --lefs $(CELL_LEFS) \
	    --rx $(RX)/outline.tcl --top $(TOP)/outline.tcl

# Layout stages
$(BUILD)/%/floorplan.sha: $$(BUILD)/$$*/synth/$$*.v $(BUILD)/%/outline.tcl flow/load.tcl flow/%/floorplan.tcl constraints/%.sdc FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/floorplan.sha
	@echo "== floorplan of $*"
	$(call level_env,$*) $(call pnr,$(@D)/1_floorplan.log,flow/$*/floorplan.tcl)

$(BUILD)/%/grid.sha: $(BUILD)/%/1_floorplan.odb flow/%/grid.tcl FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/2_grid.odb: $(BUILD)/%/grid.sha
	@echo "== power grid of $*"
	$(call level_env,$*) $(call pnr,$(@D)/2_grid.log,flow/$*/grid.tcl)

$(BUILD)/%/scan.sha: $(BUILD)/%/2_grid.odb flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/3_scan.odb: $(BUILD)/%/scan.sha
	@echo "== scan flop swap of $*"
	$(call level_env,$*) $(call pnr,$(@D)/3_scan.log,flow/scan_swap.tcl)

# The partition's pins are those of release 1.1.
PINS_fdc_rx := flow/pins/fdc_rx.tcl

$(BUILD)/%/gplace.sha: $(BUILD)/%/3_scan.odb flow/global_place.tcl flow/scan_chains.py constraints/%.sdc $$(PINS_$$*) FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/gplace.sha
	@echo "== global placement and scan stitch of $*"
	$(call level_env,$*) $(call pnr,$(@D)/4_gplace.log,flow/global_place.tcl)

# Spare cells
# The group counts give about 2% of each level's standard cells
# (specification, section Release 1.3).
SPARE_GROUPS_fdc_rx := 24
SPARE_GROUPS_fdc_top := 21

$(BUILD)/%/spares.sha: $(BUILD)/%/4_gplace.odb flow/spares.tcl flow/spare_sites.py FORCE
	$(call stamp,$(PNR_THREADS) $(SPARE_GROUPS_$*))

$(BUILD)/%/4_spares.odb: $(BUILD)/%/spares.sha
	@echo "== spare cells of $*"
	$(call level_env,$*) SPARE_GROUPS=$(SPARE_GROUPS_$*) $(call pnr,$(@D)/4_spares.log,flow/spares.tcl)

$(BUILD)/%/place.sha: $(BUILD)/%/4_spares.odb flow/place.tcl constraints/%.sdc $(wildcard $(FLOW_HOOKS)/place_*.tcl) FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/5_place.odb: $(BUILD)/%/place.sha
	@echo "== placement and repair of $*"
	$(call level_env,$*) $(call pnr,$(@D)/5_place.log,flow/place.tcl)

# Settings from the clock tree on
# Hold is repaired at both corners with a margin for extraction, which in
# the partition also covers what flat timing loses inside a block. The tree
# is built of RVT buffers, because LVT ones put the routed partition's
# insertion some 30 ps under its budget window. The skew bound is the tree
# builder's own and sits well inside the 80 ps limit. Hold repair may add
# buffers up to a fifth of the instance count, because nearly every scan
# hop takes one. The limit that counts is the hold-buffer area, which the
# final area report gives.
ROUTED_CORNERS := SS FF
HOLD_MARGIN := 10
HOLD_BUFFER_PERCENT := 20
CTS_BUFFERS := $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_R)
CTS_MAX_SKEW := 40
ROUTE_TIME_LIMIT := 1200
routed_env = $(call level_env,$(1)) CORNERS="$(ROUTED_CORNERS)" HOLD_MARGIN=$(HOLD_MARGIN) \
    HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
    CTS_BUFFERS="$(CTS_BUFFERS)" CTS_MAX_SKEW=$(CTS_MAX_SKEW) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)
ROUTED_SETTINGS = $(PNR_THREADS) $(ROUTED_CORNERS) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(ROUTE_TIME_LIMIT)

$(BUILD)/%/cts.sha: $(BUILD)/%/5_place.odb flow/cts.tcl flow/clock_report.tcl flow/load.tcl constraints/%.sdc \
    $(wildcard $(FLOW_HOOKS)/cts_*.tcl) FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(BUILD)/%/6_cts.odb: $(BUILD)/%/cts.sha
	@echo "== clock tree and repair of $*"
	$(call routed_env,$*) PARTITION_CLOCKS=$(RX)/9_final_clock.rpt $(call pnr,$(@D)/6_cts.log,flow/cts.tcl)

# The top's tree is lined up with the partition's own tree.
$(TOP)/cts.sha: flow/fdc_top/clock_tree.tcl flow/clock_procs.tcl $(RX)/9_final_clock.rpt
$(RX)/cts.sha: flow/fdc_rx/clock_tree.tcl flow/clock_procs.tcl

$(BUILD)/%/groute.sha: $(BUILD)/%/6_cts.odb flow/global_route.tcl flow/clock_report.tcl constraints/%.sdc $(wildcard $(FLOW_HOOKS)/global_route_*.tcl) FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(BUILD)/%/7_groute.odb: $(BUILD)/%/groute.sha
	@echo "== global route of $*"
	$(call routed_env,$*) $(call pnr,$(@D)/7_groute.log,flow/global_route.tcl)

$(BUILD)/%/route.sha: $(BUILD)/%/7_groute.odb flow/detail_route.tcl $(wildcard $(FLOW_HOOKS)/detail_route_*.tcl) FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(BUILD)/%/8_route.odb: $(BUILD)/%/route.sha
	@echo "== detailed route of $*"
	$(call routed_env,$*) $(call pnr,$(@D)/8_route.log,flow/detail_route.tcl)

# Post-route correction of the partition's gated SRAM clocks
$(RX)/clock_eco.sha: $(RX)/8_route.odb flow/clock_eco.tcl flow/clock_procs.tcl flow/load.tcl constraints/fdc_rx.sdc FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(RX)/8_eco.odb: $(RX)/clock_eco.sha
	@echo "== clock correction of fdc_rx"
	$(call routed_env,fdc_rx) ECO_STEP=measure $(call pnr,$(RX)/8_eco.log,flow/clock_eco.tcl)
	$(call routed_env,fdc_rx) ECO_STEP=apply $(call pnr,$(RX)/8_eco_apply.log,flow/clock_eco.tcl)

# The final stage reads the routed database, or the partition's corrected one.
ROUTED_DB_fdc_rx := $(RX)/8_eco.odb
ROUTED_DB_fdc_top := $(TOP)/8_route.odb

$(BUILD)/%/final.sha: $$(ROUTED_DB_$$*) flow/final.tcl flow/clock_report.tcl constraints/%.sdc FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(BUILD)/%/final/done: $(BUILD)/%/final.sha
	@echo "== fill, extraction and final files of $*"
	@mkdir -p $(@D)
	$(call routed_env,$*) ROUTED_DB=$(ROUTED_DB_$*) $(call pnr,$(BUILD)/$*/9_final.log,flow/final.tcl)
	cd $(@D) && sha256sum $*.odb $*.def $*.spef $(foreach corner,$(VIEW_CORNERS),$*_$(corner).spef) > done

# Parasitics for final timing
# The open extractor runs on the final DEF with the rules and via
# resistances of sign-off's own extraction, which the router's does not
# match. One file serves every corner.
extract = openroad -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(1) $(2)

$(BUILD)/%/extract.sha: $(BUILD)/%/final/done flow/extract.tcl FORCE
	$(call stamp,$(PNR_THREADS))

$(BUILD)/%/final/timing.spef: $(BUILD)/%/extract.sha
	@echo "== extraction of $* for final timing"
	$(call level_env,$*) $(call extract,$(BUILD)/$*/9_extract.log,flow/extract.tcl)

# Final timing
# Each mode and corner is timed in a session of its own on the final files,
# as at sign-off, and the summary gives the worst over every path group.
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,$(ROUTED_CORNERS),$(mode)_$(corner)))
final_timing = $(foreach run,$(TIMING_RUNS),$(BUILD)/$(1)/final/timing_$(run).rpt)

$(BUILD)/%/final_timing.sha: $(BUILD)/%/final/done $(BUILD)/%/final/timing.spef flow/final_timing.tcl flow/load.tcl \
    constraints/%.sdc FORCE
	$(call stamp,$(PNR_THREADS))

define final_timing_rule
$(BUILD)/%/final/timing_$(1)_$(2).rpt: $(BUILD)/%/final_timing.sha
	@echo "== final timing of $$*, $(1) mode at $(2)"
	$$(call level_env,$$*) CORNERS=$(2) TIMING_MODE=$(1) $$(call pnr,$(BUILD)/$$*/9_timing_$(1)_$(2).log,flow/final_timing.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(ROUTED_CORNERS),$(eval $(call final_timing_rule,$(mode),$(corner)))))

$(BUILD)/%/final/timing.rpt: $$(call final_timing,$$*)
	sed -n 's/^worst //p' $^ > $@.tmp
	test $$(wc -l < $@.tmp) -eq $(words $(TIMING_RUNS))
	mv $@.tmp $@
	cat $@

# Paths into and out of the partition's SRAMs, for the run records
.PHONY: sram-paths-rx
sram-paths-rx: $(RX)/final/done flow/sram_paths.tcl flow/clock_report.tcl
	$(call routed_env,fdc_rx) SRAM_PATHS=$(RX)/sram_paths.rpt $(call pnr,$(RX)/sram_paths.log,flow/sram_paths.tcl)

# Paths through the ID's revision read gates, for the run records
.PHONY: revision-paths
revision-paths: $(TOP)/final/done flow/revision_paths.tcl
	$(call routed_env,fdc_top) REVISION_PATHS=$(TOP)/revision_paths.rpt $(call pnr,$(TOP)/revision_paths.log,flow/revision_paths.tcl)

# Arrivals along the partition's gated SRAM clock branches, for the run records
.PHONY: branch-delays-rx
BRANCH_DB ?= 8_route.odb
BRANCH_EXTRACT ?= 0
branch-delays-rx:
	$(call routed_env,fdc_rx) BRANCH_DB=$(BRANCH_DB) BRANCH_EXTRACT=$(BRANCH_EXTRACT) \
	    $(call pnr,$(RX)/branch_delays.log,flow/branch_delays.tcl)

# GDS
# The fakeram and fakeregfile macros have no layout and stay black boxes.
GDS_LIBS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_fdc_top := $(RX)/final/fdc_rx.gds

$(BUILD)/%.gds: $(BUILD)/$$(dir $$*)done flow/gds.py $$(GDS_BLOCKS_$$(notdir $$*))
	@echo "== GDS of $(*F)"
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(*F) \
	    -rd def_file=$(@D)/$(*F).def -rd out=$@ -rd lefs="$(CELL_LEFS) $(MACRO_LEFS_$(*F))" \
	    -rd cells="$(GDS_LIBS)" -rd blocks="$(GDS_BLOCKS_$(*F))" -rd empty='fake(ram|regfile).*' \
	    2>&1 | tee $(@D)/gds.log

# Abstracts
# The views come from the final routed database with its extracted
# parasitics. Each corner's timing view is written in a session of its own.
$(BUILD)/%/abstract.sha: $(BUILD)/%/final/done flow/abstract.tcl constraints/%.sdc FORCE
	$(call stamp,$(PNR_THREADS))

define abstract_rules
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_SS.lib &: $(BUILD)/$(1)/abstract.sha
	@echo "== abstract of $(1) (SS)"
	@mkdir -p $$(@D)
	$$(call level_env,$(1)) CORNER=SS $$(call pnr,$$(@D)/abstract_SS.log,flow/abstract.tcl)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/abstract.sha
	@echo "== abstract of $(1) ($$*)"
	@mkdir -p $$(@D)
	$$(call level_env,$(1)) CORNER=$$* $$(call pnr,$$(@D)/abstract_$$*.log,flow/abstract.tcl)
endef
$(foreach level,fdc_rx fdc_top,$(eval $(call abstract_rules,$(level))))

# Top pins and partition views
$(TOP)/pins.tcl: $(TOP)/outline.tcl flow/pins.py flow/pins/fdc_top.csv
	python3 flow/pins.py flow/pins/fdc_top.csv $(TOP)/outline.tcl $@

$(TOP)/floorplan.sha: $(TOP)/pins.tcl $(call views,fdc_rx)

# The top's timing stages read the partition's timing views, which no
# database holds, so their stamps take the views too. Without this a new
# partition view left the top's placement on the old one.
$(addprefix $(TOP)/,gplace.sha place.sha cts.sha groute.sha route.sha final.sha final_timing.sha abstract.sha sdc_view.sha): $(call views,fdc_rx)

# Hand-off views
# The constraints take the port budgets' reference pins from the built tree,
# so the SDC of each mode is written from the routed level. The other views
# serve both grades, and the SDCs are written once for each clk period (ps).
VIEW_MODES := func shift
VIEW_GRADES := 941 833
sdc_views = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(BUILD)/$(1)/views/$(1)_$(mode)_$(grade).sdc))

.PHONY: views
views: final-rx final-top $(call sdc_views,fdc_rx) $(call sdc_views,fdc_top) \
    $(RX)/views/fdc_rx_spares.txt $(TOP)/views/fdc_top_spares.txt

# Lists of the spare and revision cells, under flat names in each level's
# frame, for a later metal-only change and for chip integration
$(RX)/views/fdc_rx_spares.txt: $(RX)/final/done flow/spares_list.py
	@mkdir -p $(@D)
	python3 flow/spares_list.py --def $(RX)/final/fdc_rx.def --out $@

$(TOP)/views/fdc_top_spares.txt: $(TOP)/final/done $(RX)/final/done $(RX)/views/fdc_rx.lef flow/spares_list.py
	@mkdir -p $(@D)
	python3 flow/spares_list.py --def $(TOP)/final/fdc_top.def --partition-def $(RX)/final/fdc_rx.def \
	    --lefs $(CELL_LEFS) $(RX)/views/fdc_rx.lef --out $@

$(BUILD)/%/sdc_view.sha: $(BUILD)/%/final/done flow/sdc_view.tcl flow/load.tcl constraints/%.sdc FORCE
	$(call stamp,$(PNR_THREADS) $(ROUTED_CORNERS))

define sdc_view_rules
$(BUILD)/$(1)/views/$(1)_%_$(2).sdc: $(BUILD)/$(1)/sdc_view.sha
	@echo "== $$* mode SDC of $(1) at $(2) ps"
	@mkdir -p $$(@D)
	$$(call level_env,$(1)) CORNERS="$(ROUTED_CORNERS)" VIEW_MODE=$$* VIEW_PERIOD=$(2) \
	    $$(call pnr,$$(@D)/sdc_$$*_$(2).log,flow/sdc_view.tcl)
endef
$(foreach level,fdc_rx fdc_top,$(foreach grade,$(VIEW_GRADES),$(eval $(call sdc_view_rules,$(level),$(grade)))))

# Pictures
# OpenROAD's viewer draws them from the DEF, offscreen. The routed pictures
# are kept small enough for the run records, and the top's is fine enough
# for each store SRAM to take its index.
PICTURE_RESOLUTION_fdc_rx := 0.3
PICTURE_RESOLUTION_fdc_top := 0.5
pictures: $(RX)/5_place.png $(TOP)/5_place.png $(RX)/final/fdc_rx.png $(TOP)/final/fdc_top.png \
    $(RX)/final/fdc_rx_spares.png $(TOP)/final/fdc_top_spares.png

# Where the spare groups and revision pairs sit over the final level
$(BUILD)/%_spares.png: $(BUILD)/$$(dir $$*)done flow/spare_picture.py flow/spare_sites.py
	python3 flow/spare_picture.py --def $(BUILD)/$*.def --level $(*F) --lefs $(CELL_LEFS) $(MACRO_LEFS_$(*F)) \
	    --scale $(SPARE_PICTURE_SCALE_$(*F)) $(SPARE_PICTURE_WINDOW_$(*F)) --out $@
SPARE_PICTURE_SCALE_fdc_rx := 6
SPARE_PICTURE_SCALE_fdc_top := 5
# The top's picture shows its band, where all its cells are.
SPARE_PICTURE_WINDOW_fdc_top := --window 0 172 203.472 235

$(BUILD)/%/5_place.png: $(BUILD)/%/5_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -gui -exit flow/picture.tcl

$(BUILD)/%.png: $(BUILD)/$$(dir $$*)done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(*F)) \
	MACRO_LEFS="$(MACRO_LEFS_$(*F))" QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

# Sign-off
# Both levels are rebuilt with all their views, and each layout is then
# judged at both grades, one configuration at a time. The partition's runs
# come first, because the top's levels, power and IR checks read the
# partition's own run of the same grade. A failing configuration does not
# stop the next one, but fails the target. A release run passes
# SIGNOFF_OPTIONS=--release.
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIGS := fdc_rx fdc_rx_1200 fdc_top fdc_top_1200
.PHONY: signoff
signoff: views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "== sign-off of $$config"; \
	    signoff run signoff/$$config.toml $(SIGNOFF_OPTIONS) || status=1; \
	done; \
	echo "== project checks"; \
	$(MAKE) checks || status=1; \
	exit $$status

# CI
.PHONY: equivalence-rx equivalence-rx-final
ci-flow: $(RX)/ci_checks.rpt

equivalence-rx: $(RX)/5_place.odb flow/remove_ports.py
	@echo "== equivalence of the placed fdc_rx netlist with the RTL"
	$(call equivalence,fdc_rx,$(RX)/5_place.v,$(RX_RTL),$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_rx),$(RX)/synth/stages,$(RX)/equivalence)

# The same check on the routed partition's final netlist, among the project
# checks
equivalence-rx-final: $(RX)/final/done flow/remove_ports.py
	@echo "== equivalence of the final fdc_rx netlist with the RTL"
	$(call equivalence,fdc_rx,$(RX)/final/fdc_rx.v,$(RX_RTL),$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_rx),$(RX)/synth/stages,$(RX)/equivalence_final)

$(RX)/ci_checks.rpt: $(RX)/5_place.odb flow/checks.tcl constraints/fdc_rx.sdc
	@echo "== flow checks of fdc_rx"
	$(call level_env,fdc_rx) $(call pnr,$(RX)/ci_checks.log,flow/checks.tcl)
	@cat $@

clean-rx:
	rm -rf $(RX)

clean-top:
	rm -rf $(TOP)

# Functional and metal-only ECOs on a routed database
include eco/eco.mk
include eco/metal.mk
include eco/bench.mk
include flow/revision.mk
include flow/path_classes.mk

# Project checks and CI
-include checks/checks.mk
-include checks/property.mk
