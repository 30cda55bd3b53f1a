# Project checks and continuous integration

PYTHON ?= python3

.PHONY: checks ci

# Run the project's own checks on the built levels
# Every check runs, and the target fails if any of them failed.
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
	    "$(MAKE) --no-print-directory equivalence-rx-final"; do \
	  echo "== $$check"; \
	  $$check || { status=1; echo "== FAILED: $$check"; }; \
	done; \
	exit $$status

# Run what CI runs
ci:
	bash checks/ci.sh
