# Timing at a faster clock

# The routed levels are read as they stand in SPEED_LEVELS_DIR, and nothing
# is built. The constraints in SPEED_SDC_DIR are read as they are, with
# their CLK_PERIOD set to SPEED_PERIOD, so every budget that follows the
# period moves with it. Everything written goes to SPEED_OUT.
SPEED_PERIOD ?= 833
SPEED_LEVELS_DIR ?= $(BUILD)
SPEED_OUT ?= $(BUILD)/speed
SPEED_SDC_DIR ?= constraints
SPEED_ENDPOINTS ?= 20
SPEED_POOL ?= 1000
SPEED_VIEWS := fdc_rx fdc_top flat

speed_rx = $(SPEED_LEVELS_DIR)/fdc_rx
speed_top = $(SPEED_LEVELS_DIR)/fdc_top
speed_inputs = $(speed_rx)/final/fdc_rx.odb $(speed_rx)/final/fdc_rx.v $(speed_rx)/final/fdc_rx_SS.spef \
    $(speed_rx)/views/fdc_rx_SS.lib $(speed_top)/final/fdc_top.odb $(speed_top)/final/fdc_top.v \
    $(speed_top)/final/fdc_top_SS.spef $(SPEED_SDC_DIR)/fdc_rx.sdc $(SPEED_SDC_DIR)/fdc_top.sdc

# Session settings of each view
speed_common = SPEED_RESULTS=$(SPEED_OUT)/$(1) SPEED_VIEW=$(1) SPEED_ENDPOINTS=$(SPEED_ENDPOINTS) SPEED_POOL=$(SPEED_POOL) \
    SPEED_PERIOD=$(SPEED_PERIOD)
speed_env_fdc_rx = SPEED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_rx)" \
    SPEED_DB=$(speed_rx)/final/fdc_rx.odb SPEED_SPEF=$(speed_rx)/final/fdc_rx_SS.spef \
    SPEED_SDC=$(SPEED_SDC_DIR)/fdc_rx.sdc SPEED_BLOCKS= SPEED_DERATE_SDC=
speed_env_fdc_top = SPEED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_top) $(speed_rx)/views/fdc_rx_SS.lib" \
    SPEED_DB=$(speed_top)/final/fdc_top.odb SPEED_SPEF=$(speed_top)/final/fdc_top_SS.spef \
    SPEED_SDC=$(SPEED_SDC_DIR)/fdc_top.sdc SPEED_BLOCKS= SPEED_DERATE_SDC=
speed_env_flat = SPEED_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS_fdc_rx) $(MACRO_LIBS_fdc_top)" \
    SPEED_LEFS="$(CELL_LEFS) $(MACRO_LEFS_fdc_rx) $(filter-out %/fdc_rx.lef,$(MACRO_LEFS_fdc_top))" \
    SPEED_NETLISTS="$(speed_rx)/final/fdc_rx.v $(speed_top)/final/fdc_top.v" \
    SPEED_SPEF=$(speed_top)/final/fdc_top_SS.spef SPEED_SDC=$(SPEED_SDC_DIR)/fdc_top.sdc \
    SPEED_BLOCKS="u_rx0 u_rx1 u_rx2 u_rx3" SPEED_BLOCK_SPEF=$(speed_rx)/final/fdc_rx_SS.spef \
    SPEED_DERATE_SDC=$(SPEED_SDC_DIR)/fdc_rx.sdc
speed_session = echo "== $(1) session"; \
    $(call speed_common,$(1)) $(speed_env_$(1)) \
    $(call pnr,$(SPEED_OUT)/$(1)/session.log,flow/speed_timing.tcl) > /dev/null \
    && grep -h "^speed: .* worst" $(SPEED_OUT)/$(1)/session.log \
    || { status=1; echo "== $(1) session failed, last lines of $(SPEED_OUT)/$(1)/session.log:"; \
         tail -n 5 $(SPEED_OUT)/$(1)/session.log; }

# Time both levels and the flat design at SS in functional mode
# Every session runs even when one fails, and the summary then marks the
# missing view and fails the target.
.PHONY: speed-timing
speed-timing: flow/speed_timing.tcl flow/speed_report.py
	@echo "== timing of $(SPEED_LEVELS_DIR) at $(SPEED_PERIOD) ps, results in $(SPEED_OUT)"
	@for file in $(speed_inputs); do \
	    if [ ! -f $$file ]; then echo "missing $$file"; exit 1; fi; \
	done
	rm -rf $(addprefix $(SPEED_OUT)/,$(SPEED_VIEWS)) $(SPEED_OUT)/speed_timing.rpt
	mkdir -p $(addprefix $(SPEED_OUT)/,$(SPEED_VIEWS))

# Run the sessions one at a time and write the summary
	@status=0; \
	$(foreach view,$(SPEED_VIEWS),$(call speed_session,$(view));) \
	python3 flow/speed_report.py --period $(SPEED_PERIOD) --levels $(SPEED_LEVELS_DIR) \
	    --constraints $(SPEED_SDC_DIR) --endpoints $(SPEED_ENDPOINTS) --pool $(SPEED_POOL) \
	    --out $(SPEED_OUT) $(SPEED_VIEWS) || status=1; \
	exit $$status
