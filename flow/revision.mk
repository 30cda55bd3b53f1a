# Timing of the revision bits' read arcs

# The level folder holds final/ of a routed top, the 1.3 top by default or
# an ECO'd one (REVISION_LEVEL_DIR=build/metal/fdc_top). The results go to a
# folder of their own under build/revision_timing/. REVISION_UNSWAPPED names
# bits whose pair the copy leaves as built, which must make the target fail.
REVISION_LEVEL_DIR ?= $(TOP)
REVISION_UNSWAPPED ?=
revision_dir = $(patsubst %/,%,$(REVISION_LEVEL_DIR))
revision_level = $(notdir $(revision_dir))
revision_out = $(BUILD)/revision_timing/$(subst /,_,$(patsubst $(BUILD)/%,%,$(revision_dir)))
revision_inputs = $(revision_dir)/final/$(revision_level).odb \
    $(foreach corner,$(ROUTED_CORNERS),$(revision_dir)/final/$(revision_level)_$(corner).spef)
revision_env = $(call level_env,$(revision_level)) RESULTS=$(revision_dir) CORNERS="$(ROUTED_CORNERS)" \
    REVISION_OUT=$(revision_out) REVISION_UNSWAPPED="$(REVISION_UNSWAPPED)"

.PHONY: revision-timing
revision-timing: flow/revision_timing.tcl flow/load.tcl constraints/fdc_top.sdc
	@echo "== revision read arcs of $(revision_dir)"
	@for file in $(revision_inputs); do \
	    if [ ! -f $$file ]; then echo "missing $$file"; exit 1; fi; \
	done
	rm -rf $(revision_out)
	mkdir -p $(revision_out)
	sha256sum $(revision_inputs) > $(revision_out)/base.sha

# Time the level as built
	@echo "== timing as built"
	$(revision_env) REVISION_STEP=time REVISION_RUN=built REVISION_DB=$(revision_dir)/final/$(revision_level).odb \
	    REVISION_SPEF=$(revision_dir)/final/$(revision_level) $(call pnr,$(revision_out)/built.log,flow/revision_timing.tcl)

# Swap every pair in a copy and time the copy against the first run
	@echo "== swapped copy"
	$(revision_env) REVISION_STEP=swap $(call pnr,$(revision_out)/swap.log,flow/revision_timing.tcl)
	$(revision_env) REVISION_STEP=time REVISION_RUN=swapped REVISION_OTHER=built \
	    REVISION_DB=$(revision_out)/$(revision_level)_swapped.odb REVISION_SPEF=$(revision_out)/$(revision_level)_swapped \
	    $(call pnr,$(revision_out)/swapped.log,flow/revision_timing.tcl)

# Check that the base files are unchanged
	sha256sum --quiet -c $(revision_out)/base.sha
