# Project checks and continuous integration

PYTHON ?= python3

.PHONY: checks ci

# Levels to judge
# The checks judge the partition and the top as built. Pass
# TOP_DIR=build/metal/fdc_top to judge the top of a metal-only change,
# which is read with the changed RTL (METAL_RTL) and may use spares.
TOP_DIR ?= $(TOP)
ifeq ($(abspath $(TOP_DIR)),$(abspath $(TOP)))
TOP_RTL_DIR ?= rtl
TOP_CHANGE :=
else
TOP_RTL_DIR ?= $(METAL_RTL)
TOP_CHANGE := --eco
endif
TOP_TAG := $(subst /,_,$(patsubst $(BUILD)/%,%,$(TOP_DIR)))

# Time each grade in folders of its own
# Only the flat timing and clock budget checks read the clk period, so they
# run at every grade of the hand-off views. The floorplan, cell mix and
# equivalence checks do not depend on it and run once. So do the two
# simulations: the scan shift check clocks at the 5 ns shift period of both
# grades, and the four-state check runs the RTL and cell models with zero
# delays, where its clock period changes no result. Each timing check runs
# two timing sessions of two threads each.
CHECK_GRADES := $(VIEW_GRADES)
timing_options = --period $(1) --top-dir $(TOP_DIR) --jobs 2 --threads 2 --out $(BUILD)/checks2/$(TOP_TAG)/clk_$(1)

# Run the project's own checks on the built levels
# Every check runs, and the target fails if any of them failed. A base has
# a placed top, a metal-only change has only its final layout.
checks:
	@echo "== checks of $(RX) and $(TOP_DIR)"; \
	status=0; \
	for check in \
	    "$(PYTHON) checks/floorplan.py fdc_rx" \
	    "$(PYTHON) checks/floorplan.py fdc_rx --def $(RX)/final/fdc_rx.def" \
	    $(if $(TOP_CHANGE),,"$(PYTHON) checks/floorplan.py fdc_top --def $(TOP_DIR)/5_place.def") \
	    "$(PYTHON) checks/floorplan.py fdc_top --def $(TOP_DIR)/final/fdc_top.def --rtl $(TOP_RTL_DIR) \
	        --partition-def $(RX)/final/fdc_rx.def $(TOP_CHANGE)" \
	    "$(PYTHON) checks/scan_shift.py fdc_rx" \
	    "$(PYTHON) checks/scan_shift.py fdc_top --def $(TOP_DIR)/final/fdc_top.def \
	        --work $(BUILD)/checks/scan_$(TOP_TAG)" \
	    "bash checks/four_state.sh --rtl $(TOP_RTL_DIR) --work $(BUILD)/checks/four_state_$(TOP_TAG)" \
	    $(foreach grade,$(CHECK_GRADES),"$(PYTHON) checks/flat_timing.py $(call timing_options,$(grade))" \
	        "$(PYTHON) checks/clock_budget.py $(call timing_options,$(grade))") \
	    "$(PYTHON) checks/cell_mix.py --top-def $(TOP_DIR)/final/fdc_top.def" \
	    "$(MAKE) --no-print-directory equivalence-rx-final"; do \
	  echo "== $$check"; \
	  $$check || { status=1; echo "== FAILED: $$check"; }; \
	done; \
	exit $$status

# Run what CI runs
ci:
	bash checks/ci.sh
