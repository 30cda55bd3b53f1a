# Project checks and continuous integration

PYTHON ?= python3

.PHONY: checks ci

# Run the project's own checks on the built levels
# Every check runs, on the 1.1 levels and then on the ECO'd ones, and the
# target fails if any of them failed.
ECO_TIMING_FILES = --top-netlist $(ECO)/fdc_top/final/fdc_top.v --top-spef $(ECO)/fdc_top/final/fdc_top.spef \
    --rx-netlist $(ECO)/fdc_rx/final/fdc_rx.v --rx-spef $(ECO)/fdc_rx/final/fdc_rx.spef --out $(BUILD)/checks_eco
checks:
	@status=0; \
	for check in \
	    "$(PYTHON) checks/floorplan.py fdc_rx" \
	    "$(PYTHON) checks/floorplan.py fdc_top" \
	    "$(PYTHON) checks/floorplan.py fdc_rx --def $(BUILD)/fdc_rx/final/fdc_rx.def" \
	    "$(PYTHON) checks/floorplan.py fdc_top --def $(BUILD)/fdc_top/final/fdc_top.def" \
	    "$(PYTHON) checks/scan_shift.py fdc_rx" \
	    "$(PYTHON) checks/scan_shift.py fdc_top" \
	    "bash checks/four_state.sh" \
	    "$(PYTHON) checks/flat_timing.py" \
	    "$(PYTHON) checks/clock_budget.py" \
	    "$(PYTHON) checks/cell_mix.py" \
	    "$(MAKE) --no-print-directory equivalence-rx-final" \
	    "$(PYTHON) checks/floorplan.py fdc_rx --def $(ECO)/fdc_rx/final/fdc_rx.def" \
	    "$(PYTHON) checks/floorplan.py fdc_top --def $(ECO)/fdc_top/final/fdc_top.def" \
	    "$(PYTHON) checks/scan_shift.py fdc_rx --def $(ECO)/fdc_rx/final/fdc_rx.def --work $(BUILD)/checks/scan_eco_fdc_rx" \
	    "$(PYTHON) checks/scan_shift.py fdc_top --def $(ECO)/fdc_top/final/fdc_top.def --work $(BUILD)/checks/scan_eco_fdc_top" \
	    "bash checks/four_state.sh --rtl $(ECO_SRC)/rtl --work $(BUILD)/checks/four_state_eco" \
	    "$(PYTHON) checks/flat_timing.py $(ECO_TIMING_FILES)" \
	    "$(PYTHON) checks/clock_budget.py $(ECO_TIMING_FILES)" \
	    "$(PYTHON) checks/cell_mix.py --rx-def $(ECO)/fdc_rx/final/fdc_rx.def --top-def $(ECO)/fdc_top/final/fdc_top.def" \
	    "$(MAKE) --no-print-directory equivalence-rx-eco"; do \
	  echo "== $$check"; \
	  $$check || { status=1; echo "== FAILED: $$check"; }; \
	done; \
	exit $$status

# Run what CI runs
ci:
	bash checks/ci.sh
