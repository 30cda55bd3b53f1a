# Functional ECO on a routed database
#
# The ECO synthesizes the changed RTL with the settings of the build, finds
# the registers whose inputs changed, copies their new cones into the start
# database and routes what it touched. ECO_BASE names the folder that holds
# the start levels (their synth/ and final/ folders, as the build writes
# them), ECO_RTL the folder of the changed RTL, and ECO_LEVELS the levels to
# change, the partition first. With the defaults, the start is this build's
# final layout and the RTL is rtl/, which then gives an empty patch.
#
#     make eco ECO_BASE=/path/to/release/build ECO_RTL=/path/to/changed/rtl

ECO := $(BUILD)/eco
ECO_BASE ?= $(BUILD)
ECO_RTL ?= rtl
ECO_LEVELS ?= fdc_rx fdc_top

# Changed sources of each level
ECO_RTL_fdc_rx := $(patsubst rtl/%,$(ECO_RTL)/%,$(RX_RTL))
ECO_RTL_fdc_top := $(patsubst rtl/%,$(ECO_RTL)/%,$(TOP_RTL))

# Settings of each level
# The top's ECO reads the ECO'd partition's views, whose LEF keeps the
# start's outline and pins.
ECO_MACRO_LEFS_fdc_rx := $(MACRO_LEFS_fdc_rx)
ECO_MACRO_LIBS_fdc_rx := $(MACRO_LIBS_fdc_rx)
ECO_MACRO_LEFS_fdc_top := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ECO)/fdc_rx/views/fdc_rx.lef
ECO_MACRO_LIBS_fdc_top := $(MACRO_LIBS_fdc_top) $(ECO)/fdc_rx/views/fdc_rx_@CORNER@.lib
eco_env = LEVEL=$(1) RESULTS=$(ECO)/$(1) MACRO_LEFS="$(ECO_MACRO_LEFS_$(1))" MACRO_LIBS="$(ECO_MACRO_LIBS_$(1))" \
    CORNERS="$(ROUTED_CORNERS)" HOLD_MARGIN=$(HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
    ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)

ECO_LEVELS := fdc_rx fdc_top
eco_views = $(ECO)/$(1)/final/$(1).gds $(ECO)/$(1)/views/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO)/$(1)/views/$(1)_$(corner).lib) \
    $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(ECO)/$(1)/views/$(1)_$(mode)_$(grade).sdc))

.PHONY: eco eco-rx eco-top
eco: eco-rx eco-top
eco-rx: $(call eco_views,fdc_rx)
eco-top: $(call eco_views,fdc_top)

define eco_rules
# Synthesis of the changed RTL, with the settings of the build
$(ECO)/$(1)/synth/$(1).sha: $(ECO_RTL_$(1)) tools/synth.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$(VTS) $(SYNTH_THREADS))

$(ECO)/$(1)/synth/$(1).v: $(ECO)/$(1)/synth/$(1).sha
	@echo "== synthesis of the changed $(1)"
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=constraints/$(1).sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	SYNTH_FILES="$(ECO_RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_RESETS="$(RESETS_$(1))" \
	$$(synthesize) 2>&1 | tee $$(@D)/synth.log

# Cones of the changed registers
$(ECO)/$(1)/eco_patch.tcl: $(ECO)/$(1)/synth/$(1).v $(ECO_BASE)/$(1)/synth/$(1).v $(ECO_BASE)/$(1)/final/done flow/eco_patch.py
	@echo "== ECO patch of $(1)"
	python3 flow/eco_patch.py --before $(ECO_BASE)/$(1)/synth/$(1).v --after $(ECO)/$(1)/synth/$(1).v \
	    --layout $(ECO_BASE)/$(1)/final/$(1).v --libs $(SLOW_CELL_LIBS) $(MACRO_LIBS_$(1)) $(subst @CORNER@,SS,$(PARTITION_LIBS_$(1))) --out $$@ \
	    | tee $(ECO)/$(1)/eco_patch.log

# ECO on the start database
$(ECO)/$(1)/eco.sha: $(ECO)/$(1)/eco_patch.tcl $(ECO_BASE)/$(1)/final/done flow/eco.tcl flow/load.tcl \
    constraints/$(1).sdc $(ECO_PARTITION_$(1)) FORCE
	$$(call stamp,$(ROUTED_SETTINGS))

$(ECO)/$(1)/8_route.odb: $(ECO)/$(1)/eco.sha
	@echo "== ECO of $(1)"
	$$(call eco_env,$(1)) ECO_START=$(ECO_BASE)/$(1)/final/$(1).odb ECO_PATCH=$(ECO)/$(1)/eco_patch.tcl \
	    $$(call pnr,$(ECO)/$(1)/8_eco.log,flow/eco.tcl)

# Fill, extraction and final files
$(ECO)/$(1)/final.sha: $(ECO)/$(1)/8_route.odb flow/final.tcl flow/clock_report.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$(ROUTED_SETTINGS))

$(ECO)/$(1)/final/done: $(ECO)/$(1)/final.sha
	@echo "== fill, extraction and final files of the ECO'd $(1)"
	@mkdir -p $$(@D)
	$$(call eco_env,$(1)) ROUTED_DB=$(ECO)/$(1)/8_route.odb $$(call pnr,$(ECO)/$(1)/9_final.log,flow/final.tcl)
	cd $$(@D) && sha256sum $(1).odb $(1).def $(1).spef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef) > done

# GDS
$(ECO)/$(1)/final/$(1).gds: $(ECO)/$(1)/final/done flow/gds.py $(ECO_GDS_BLOCKS_$(1))
	@echo "== GDS of the ECO'd $(1)"
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(1) \
	    -rd def_file=$$(@D)/$(1).def -rd out=$$@ -rd lefs="$(CELL_LEFS) $(ECO_MACRO_LEFS_$(1))" \
	    -rd cells="$(GDS_LIBS)" -rd blocks="$(ECO_GDS_BLOCKS_$(1))" -rd empty='fake(ram|regfile).*' \
	    2>&1 | tee $$(@D)/gds.log

# Views, one corner a session
$(ECO)/$(1)/abstract.sha: $(ECO)/$(1)/final/done flow/abstract.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$(PNR_THREADS))

$(ECO)/$(1)/views/$(1).lef $(ECO)/$(1)/views/$(1)_SS.lib &: $(ECO)/$(1)/abstract.sha
	@echo "== abstract of the ECO'd $(1) (SS)"
	@mkdir -p $$(@D)
	$$(call eco_env,$(1)) CORNER=SS $$(call pnr,$$(@D)/abstract_SS.log,flow/abstract.tcl)

$(ECO)/$(1)/views/$(1)_%.lib: $(ECO)/$(1)/abstract.sha
	@echo "== abstract of the ECO'd $(1) ($$*)"
	@mkdir -p $$(@D)
	$$(call eco_env,$(1)) CORNER=$$* $$(call pnr,$$(@D)/abstract_$$*.log,flow/abstract.tcl)

$(ECO)/$(1)/sdc_view.sha: $(ECO)/$(1)/final/done flow/sdc_view.tcl flow/load.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$(PNR_THREADS) $(ROUTED_CORNERS))
endef

# SDC views, one a mode and grade, as the build writes them
define eco_sdc_rules
$(ECO)/$(1)/views/$(1)_%_$(2).sdc: $(ECO)/$(1)/sdc_view.sha
	@echo "== $$* mode SDC of the ECO'd $(1) at $(2) ps"
	@mkdir -p $$(@D)
	$$(call eco_env,$(1)) VIEW_MODE=$$* VIEW_PERIOD=$(2) $$(call pnr,$$(@D)/sdc_$$*_$(2).log,flow/sdc_view.tcl)
endef

# The top's ECO waits for the ECO'd partition's views.
ECO_PARTITION_fdc_top := $(ECO)/fdc_rx/views/fdc_rx.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/fdc_rx/views/fdc_rx_$(corner).lib)
ECO_GDS_BLOCKS_fdc_top := $(ECO)/fdc_rx/final/fdc_rx.gds
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))
$(foreach level,$(ECO_LEVELS),$(foreach grade,$(VIEW_GRADES),$(eval $(call eco_sdc_rules,$(level),$(grade)))))

# Equivalence of the ECO'd partition's final netlist with the changed RTL
.PHONY: equivalence-rx-eco
equivalence-rx-eco: $(ECO)/fdc_rx/final/done flow/remove_ports.py
	@echo "== equivalence of the ECO'd fdc_rx netlist with the changed RTL"
	$(call equivalence,fdc_rx,$(ECO)/fdc_rx/final/fdc_rx.v,$(ECO_RTL_fdc_rx),$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_rx),$(ECO)/fdc_rx/synth/stages,$(ECO)/fdc_rx/equivalence_final)

# Paths to the changed inputs before and after the ECO, for the run records
.PHONY: eco-paths
eco-paths: $(ECO)/fdc_rx/final/done $(ECO)/fdc_top/final/done flow/eco_paths.tcl
	for level in $(ECO_LEVELS); do \
	    for stage in start eco; do \
	        db=$$([ $$stage = start ] && echo $(ECO_BASE) || echo $(ECO))/$$level/final/$$level.odb; \
	        $(call eco_env,$$level) PATHS_DB=$$db ECO_PATCH=$(ECO)/$$level/eco_patch.tcl \
	            PATHS_REPORT=$(ECO)/$$level/paths_$$stage.rpt \
	            $(call pnr,$(ECO)/$$level/paths_$$stage.log,flow/eco_paths.tcl) || exit 1; \
	    done; \
	done
