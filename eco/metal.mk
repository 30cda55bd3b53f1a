# Release 1.4 metal-only ECO

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy of the sources
# The RTL, testbenches and model of 1.3 stay as they are, and the patches
# apply to a copy, which the ECO's synthesis, sign-off and checks read.
.PHONY: metal-src
metal-src: $(METAL_SRC)/done

$(METAL_SRC)/done: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v model/*.py)
	@echo "== patched sources of release 1.4"
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	cd $(METAL_SRC) && for patch in $(METAL_PATCHES); do \
	    echo "   $$patch"; patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# Level of the change
# Only the top changes in 1.4, but the rules serve either level.
METAL_LEVEL ?= fdc_top
METAL_OUT := $(METAL)/$(METAL_LEVEL)
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_$(METAL_LEVEL)))

$(METAL_RTL): $(METAL_SRC)/done ;

# Synthesis of the patched RTL, with the settings of the base
$(METAL_OUT)/synth/$(METAL_LEVEL).sha: $(METAL_RTL) tools/synth.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(VTS) $(SYNTH_THREADS))

$(METAL_OUT)/synth/$(METAL_LEVEL).v: $(METAL_OUT)/synth/$(METAL_LEVEL).sha
	@echo "== synthesis of the patched $(METAL_LEVEL)"
	SYNTH_TOP=$(METAL_LEVEL) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(METAL_LEVEL).sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(METAL_LEVEL))" \
	SYNTH_FILES="$(METAL_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(METAL_LEVEL))" SYNTH_RESETS="$(RESETS_$(METAL_LEVEL))" \
	$(synthesize) 2>&1 | tee $(@D)/synth.log

# Settings of the change
# The new wiring stays on M1 to M4, so that M5 and above, the power grid
# and the clock trunks among them, keep the masks of the base. A new gate
# must find its spare within the spare groups' bound of 30 um.
METAL_BASE := $(BUILD)/$(METAL_LEVEL)
METAL_TOP_LAYER := M4
METAL_BOUND := 30
METAL_LAYERS := M1 M2 M3 M4
METAL_INSERTED_PORTS := scan_out*
METAL_HOLD_ROUNDS := 3
metal_env = LEVEL=$(METAL_LEVEL) RESULTS=$(METAL_OUT) MACRO_LEFS="$(MACRO_LEFS_$(METAL_LEVEL))" \
    MACRO_LIBS="$(MACRO_LIBS_$(METAL_LEVEL)) $(PARTITION_LIBS_$(METAL_LEVEL))" CORNERS="$(ROUTED_CORNERS)" \
    ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) HOLD_MARGIN=$(HOLD_MARGIN) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
    METAL_BOUND=$(METAL_BOUND)

.PHONY: eco-metal
eco-metal: $(METAL_OUT)/final/$(METAL_LEVEL).gds $(METAL_OUT)/views/$(METAL_LEVEL).lef \
    $(foreach corner,$(VIEW_CORNERS),$(METAL_OUT)/views/$(METAL_LEVEL)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(METAL_OUT)/views/$(METAL_LEVEL)_$(mode).sdc) \
    $(METAL_OUT)/views/$(METAL_LEVEL)_spares.txt $(METAL_OUT)/eco.rpt

# Patch
$(METAL_OUT)/metal_patch.tcl: $(METAL_OUT)/synth/$(METAL_LEVEL).v $(METAL_BASE)/final/done flow/metal_patch.py flow/eco_patch.py
	@echo "== metal-only patch of $(METAL_LEVEL)"
	python3 flow/metal_patch.py --layout $(METAL_BASE)/final/$(METAL_LEVEL).v \
	    --layout-def $(METAL_BASE)/final/$(METAL_LEVEL).def --patched $(METAL_OUT)/synth/$(METAL_LEVEL).v \
	    --lefs $(CELL_LEFS) \
	    --libs $(SLOW_CELL_LIBS) $(MACRO_LIBS_$(METAL_LEVEL)) $(subst @CORNER@,SS,$(PARTITION_LIBS_$(METAL_LEVEL))) \
	    --inserted '$(METAL_INSERTED_PORTS)' --bound $(METAL_BOUND) \
	    --work $(METAL_OUT)/patch --out $@ --json $(METAL_OUT)/metal_patch.json 2>&1 | tee $(METAL_OUT)/metal_patch.log

# Rewiring, routing and hold
# Each round starts from the base: it rewires the patch and the hold
# buffers found so far, routes the touched nets in a scratch session,
# lays their wires into the patched database and times the change. A
# round that mends hold adds buffers to the hold patch and calls for
# another.
$(METAL_OUT)/route.sha: $(METAL_OUT)/metal_patch.tcl $(METAL_BASE)/final/done flow/metal_eco.tcl flow/metal_route.tcl \
    flow/metal_splice.tcl flow/metal_timing.tcl flow/load.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(ROUTED_SETTINGS) $(METAL_TOP_LAYER) $(METAL_BOUND) $(METAL_HOLD_ROUNDS))

$(METAL_OUT)/8_route.odb: $(METAL_OUT)/route.sha
	@rm -f $(METAL_OUT)/metal_hold.tcl && touch $(METAL_OUT)/metal_hold.tcl
	@for round in $$(seq $(METAL_HOLD_ROUNDS)); do \
	    echo "== metal-only ECO of $(METAL_LEVEL), round $$round"; \
	    $(metal_env) METAL_START=$(METAL_BASE)/final/$(METAL_LEVEL).odb \
	        METAL_PATCHES="$(METAL_OUT)/metal_patch.tcl $(METAL_OUT)/metal_hold.tcl" \
	        $(call pnr,$(METAL_OUT)/8_eco.log,flow/metal_eco.tcl) || exit 1; \
	    $(metal_env) CELL_LEFS="$(CELL_LEFS)" $(call pnr,$(METAL_OUT)/8_metal_route.log,flow/metal_route.tcl) || exit 1; \
	    $(metal_env) $(call pnr,$(METAL_OUT)/8_splice.log,flow/metal_splice.tcl) || exit 1; \
	    $(metal_env) $(call pnr,$(METAL_OUT)/8_timing.log,flow/metal_timing.tcl) || exit 1; \
	    if [ "$$(cat $(METAL_OUT)/metal_hold.count)" = 0 ]; then exit 0; fi; \
	done; \
	echo "hold still misses after $(METAL_HOLD_ROUNDS) rounds"; rm -f $@; exit 1

# Final files
# The base's fill stays as it is, and no repair runs.
$(METAL_OUT)/final.sha: $(METAL_OUT)/8_route.odb flow/final.tcl flow/clock_report.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(ROUTED_SETTINGS))

$(METAL_OUT)/final/done: $(METAL_OUT)/final.sha
	@echo "== extraction and final files of the changed $(METAL_LEVEL)"
	@mkdir -p $(@D)
	$(metal_env) FILL=0 ROUTED_DB=$(METAL_OUT)/8_route.odb $(call pnr,$(METAL_OUT)/9_final.log,flow/final.tcl)
	cd $(@D) && sha256sum $(METAL_LEVEL).odb $(METAL_LEVEL).def $(METAL_LEVEL).spef \
	    $(foreach corner,$(VIEW_CORNERS),$(METAL_LEVEL)_$(corner).spef) > done

# GDS, views and the spares list
$(METAL_OUT)/abstract.sha: $(METAL_OUT)/final/done flow/abstract.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(PNR_THREADS))

$(METAL_OUT)/views/$(METAL_LEVEL).lef $(METAL_OUT)/views/$(METAL_LEVEL)_SS.lib &: $(METAL_OUT)/abstract.sha
	@echo "== abstract of the changed $(METAL_LEVEL) (SS)"
	@mkdir -p $(@D)
	$(metal_env) CORNER=SS $(call pnr,$(@D)/abstract_SS.log,flow/abstract.tcl)

$(METAL_OUT)/views/$(METAL_LEVEL)_%.lib: $(METAL_OUT)/abstract.sha
	@echo "== abstract of the changed $(METAL_LEVEL) ($*)"
	@mkdir -p $(@D)
	$(metal_env) CORNER=$* $(call pnr,$(@D)/abstract_$*.log,flow/abstract.tcl)

$(METAL_OUT)/sdc_view.sha: $(METAL_OUT)/final/done flow/sdc_view.tcl flow/load.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(PNR_THREADS) $(ROUTED_CORNERS))

$(METAL_OUT)/views/$(METAL_LEVEL)_%.sdc: $(METAL_OUT)/sdc_view.sha
	@echo "== $* mode SDC of the changed $(METAL_LEVEL)"
	@mkdir -p $(@D)
	$(metal_env) VIEW_MODE=$* $(call pnr,$(@D)/sdc_$*.log,flow/sdc_view.tcl)

METAL_PARTITION_fdc_top := --partition-def $(RX)/final/fdc_rx.def --lefs $(CELL_LEFS) $(RX)/views/fdc_rx.lef
$(METAL_OUT)/views/$(METAL_LEVEL)_spares.txt: $(METAL_OUT)/final/done $(METAL_OUT)/eco_uses.txt flow/spares_list.py
	@mkdir -p $(@D)
	python3 flow/spares_list.py --def $(METAL_OUT)/final/$(METAL_LEVEL).def $(METAL_PARTITION_$(METAL_LEVEL)) \
	    --uses $(METAL_OUT)/eco_uses.txt --out $@

# Report
$(METAL_OUT)/eco.rpt $(METAL_OUT)/eco_uses.txt &: $(METAL_OUT)/final/done flow/metal_report.py
	python3 flow/metal_report.py --results $(METAL_OUT) --base-def $(METAL_BASE)/final/$(METAL_LEVEL).def \
	    --def $(METAL_OUT)/final/$(METAL_LEVEL).def --layers $(METAL_LAYERS) --report $(METAL_OUT)/eco.rpt \
	    --uses $(METAL_OUT)/eco_uses.txt
