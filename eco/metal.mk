# Metal-only ECO on a routed database
#
# The change keeps every cell of the start layout where it is and rewires
# spare cells on the lower metal layers. METAL_BASE names the folder that
# holds the start levels (their final/ and views/ folders, as the build
# writes them), METAL_RTL the folder of the changed RTL and METAL_LEVEL the
# level to change. The results go to build/metal/LEVEL. With the defaults,
# the start is this build's final layout and the RTL is rtl/, which gives
# no changed register, and the patch step stops with that message.
#
#     make eco-metal METAL_BASE=/path/to/release/build METAL_RTL=/path/to/changed/rtl

METAL := $(BUILD)/metal
METAL_BASE ?= $(BUILD)
METAL_RTL ?= rtl
METAL_LEVEL ?= fdc_top
METAL_OUT := $(METAL)/$(METAL_LEVEL)
METAL_START := $(METAL_BASE)/$(METAL_LEVEL)
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_RTL)/%,$(RTL_$(METAL_LEVEL)))

# Synthesis of the changed RTL, with the settings of the base
$(METAL_OUT)/synth/$(METAL_LEVEL).sha: $(METAL_RTL_FILES) tools/synth.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(VTS) $(SYNTH_THREADS))

$(METAL_OUT)/synth/$(METAL_LEVEL).v: $(METAL_OUT)/synth/$(METAL_LEVEL).sha
	@echo "== synthesis of the changed $(METAL_LEVEL)"
	SYNTH_TOP=$(METAL_LEVEL) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(METAL_LEVEL).sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(METAL_LEVEL))" \
	SYNTH_FILES="$(METAL_RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(METAL_LEVEL))" SYNTH_RESETS="$(RESETS_$(METAL_LEVEL))" \
	$(synthesize) 2>&1 | tee $(@D)/synth.log

# Settings of the change
# The new wiring stays on M1 to M4, so that M5 and above, the power grid
# and the clock trunks among them, keep the masks of the base. A new gate
# must find its spare within the spare groups' bound of 30 um.
METAL_TOP_LAYER := M4
METAL_BOUND := 30
METAL_LAYERS := M1 M2 M3 M4
METAL_INSERTED_PORTS := scan_out*
METAL_HOLD_ROUNDS := 3
# A top's change reads the partition views of its start.
metal_start_views = $(subst $(RX)/,$(METAL_BASE)/fdc_rx/,$(1))
metal_env = LEVEL=$(METAL_LEVEL) RESULTS=$(METAL_OUT) MACRO_LEFS="$(call metal_start_views,$(MACRO_LEFS_$(METAL_LEVEL)))" \
    MACRO_LIBS="$(MACRO_LIBS_$(METAL_LEVEL)) $(call metal_start_views,$(PARTITION_LIBS_$(METAL_LEVEL)))" CORNERS="$(ROUTED_CORNERS)" \
    ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) HOLD_MARGIN=$(HOLD_MARGIN) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
    METAL_BOUND=$(METAL_BOUND)

.PHONY: eco-metal
eco-metal: $(METAL_OUT)/final/$(METAL_LEVEL).gds $(METAL_OUT)/views/$(METAL_LEVEL).lef \
    $(foreach corner,$(VIEW_CORNERS),$(METAL_OUT)/views/$(METAL_LEVEL)_$(corner).lib) \
    $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(METAL_OUT)/views/$(METAL_LEVEL)_$(mode)_$(grade).sdc)) \
    $(METAL_OUT)/views/$(METAL_LEVEL)_spares.txt $(METAL_OUT)/eco.rpt

# Patch
$(METAL_OUT)/metal_patch.tcl: $(METAL_OUT)/synth/$(METAL_LEVEL).v $(METAL_START)/final/done flow/metal_patch.py flow/eco_patch.py
	@echo "== metal-only patch of $(METAL_LEVEL)"
	python3 flow/metal_patch.py --layout $(METAL_START)/final/$(METAL_LEVEL).v \
	    --layout-def $(METAL_START)/final/$(METAL_LEVEL).def --patched $(METAL_OUT)/synth/$(METAL_LEVEL).v \
	    --lefs $(CELL_LEFS) \
	    --libs $(SLOW_CELL_LIBS) $(MACRO_LIBS_$(METAL_LEVEL)) $(subst @CORNER@,SS,$(call metal_start_views,$(PARTITION_LIBS_$(METAL_LEVEL)))) \
	    --inserted '$(METAL_INSERTED_PORTS)' --bound $(METAL_BOUND) \
	    --work $(METAL_OUT)/patch --out $@ --json $(METAL_OUT)/metal_patch.json 2>&1 | tee $(METAL_OUT)/metal_patch.log

# Rewiring, routing and hold
# Each round starts from the base: it rewires the patch and the hold
# buffers found so far, routes the touched nets in a scratch session,
# lays their wires into the patched database and times the change. A
# round that mends hold adds buffers to the hold patch and calls for
# another.
$(METAL_OUT)/route.sha: $(METAL_OUT)/metal_patch.tcl $(METAL_START)/final/done flow/metal_eco.tcl flow/metal_route.tcl \
    flow/metal_splice.tcl flow/metal_timing.tcl flow/load.tcl constraints/$(METAL_LEVEL).sdc FORCE
	$(call stamp,$(ROUTED_SETTINGS) $(METAL_TOP_LAYER) $(METAL_BOUND) $(METAL_HOLD_ROUNDS))

$(METAL_OUT)/8_route.odb: $(METAL_OUT)/route.sha
	@rm -f $(METAL_OUT)/metal_hold.tcl && touch $(METAL_OUT)/metal_hold.tcl
	@for round in $$(seq $(METAL_HOLD_ROUNDS)); do \
	    echo "== metal-only ECO of $(METAL_LEVEL), round $$round"; \
	    $(metal_env) METAL_START=$(METAL_START)/final/$(METAL_LEVEL).odb \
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

# One SDC a mode and grade, as the build writes them
define metal_sdc_rule
$(METAL_OUT)/views/$(METAL_LEVEL)_%_$(1).sdc: $(METAL_OUT)/sdc_view.sha
	@echo "== $$* mode SDC of the changed $(METAL_LEVEL) at $(1) ps"
	@mkdir -p $$(@D)
	$$(metal_env) VIEW_MODE=$$* VIEW_PERIOD=$(1) $$(call pnr,$$(@D)/sdc_$$*_$(1).log,flow/sdc_view.tcl)
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call metal_sdc_rule,$(grade))))

METAL_PARTITION_fdc_top := --partition-def $(METAL_BASE)/fdc_rx/final/fdc_rx.def --lefs $(CELL_LEFS) $(METAL_BASE)/fdc_rx/views/fdc_rx.lef
$(METAL_OUT)/views/$(METAL_LEVEL)_spares.txt: $(METAL_OUT)/final/done $(METAL_OUT)/eco_uses.txt flow/spares_list.py
	@mkdir -p $(@D)
	python3 flow/spares_list.py --def $(METAL_OUT)/final/$(METAL_LEVEL).def $(METAL_PARTITION_$(METAL_LEVEL)) \
	    --uses $(METAL_OUT)/eco_uses.txt --out $@

# Report
$(METAL_OUT)/eco.rpt $(METAL_OUT)/eco_uses.txt &: $(METAL_OUT)/final/done flow/metal_report.py
	python3 flow/metal_report.py --results $(METAL_OUT) --base-def $(METAL_START)/final/$(METAL_LEVEL).def \
	    --def $(METAL_OUT)/final/$(METAL_LEVEL).def --layers $(METAL_LAYERS) --report $(METAL_OUT)/eco.rpt \
	    --uses $(METAL_OUT)/eco_uses.txt

# Setup and hold to each register input that a metal-only change rewires,
# on its start and on the changed level
.PHONY: metal-paths
metal-paths: $(METAL_START)/final/done $(METAL_OUT)/final/done flow/eco_paths.tcl
	pins=$$(sed -n 's/.* rewired at \(.*\) \([A-Z]*\), now from.*/\1\/\2/p' $(METAL_OUT)/eco.rpt); \
	test -n "$$pins" || { echo "no rewired input in $(METAL_OUT)/eco.rpt"; exit 1; }; \
	for stage in start eco; do \
	    db=$$([ $$stage = start ] && echo $(METAL_START) || echo $(METAL_OUT))/final/$(METAL_LEVEL).odb; \
	    $(metal_env) PATHS_DB=$$db PATHS_PINS="$$pins" PATHS_REPORT=$(METAL_OUT)/paths_$$stage.rpt \
	        $(call pnr,$(METAL_OUT)/paths_$$stage.log,flow/eco_paths.tcl) || exit 1; \
	done

# Where the spares that a metal-only change uses sit against the cells they join
.PHONY: metal-picture
metal-picture: $(METAL_OUT)/final/$(METAL_LEVEL)_used_spares.png
$(METAL_OUT)/final/$(METAL_LEVEL)_used_spares.png: $(METAL_OUT)/final/done flow/metal_picture.py flow/spare_picture.py
	python3 flow/metal_picture.py --def $(METAL_OUT)/final/$(METAL_LEVEL).def --lefs $(CELL_LEFS) \
	    $(call metal_start_views,$(MACRO_LEFS_$(METAL_LEVEL))) --uses $(METAL_OUT)/eco_uses.txt --out $@

# GDS layers of a metal-only change against its start, and of the
# partition's cell in both
.PHONY: gds-layers
gds-layers: $(METAL_OUT)/gds_layers.rpt

$(METAL_OUT)/gds_layers.rpt: $(METAL_START)/final/$(METAL_LEVEL).gds $(METAL_OUT)/final/$(METAL_LEVEL).gds flow/gds_layers.py
	@echo "== GDS layers of the changed $(METAL_LEVEL) against its start"
	python3 flow/gds_layers.py $(METAL_START)/final/$(METAL_LEVEL).gds $(METAL_OUT)/final/$(METAL_LEVEL).gds \
	    --properties $(PLATFORM_DIR)/KLayout/asap7.lyp > $@.tmp
	@if [ $(METAL_LEVEL) = fdc_top ]; then \
	    echo "== the partition's cell in both top GDS files"; \
	    python3 flow/gds_layers.py $(METAL_START)/final/fdc_top.gds $(METAL_OUT)/final/fdc_top.gds --cell fdc_rx \
	        --properties $(PLATFORM_DIR)/KLayout/asap7.lyp >> $@.tmp || exit 1; \
	fi
	mv $@.tmp $@
	@grep "layers changed" $@
