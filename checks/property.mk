# Property checks

PYTHON ?= python3

.PHONY: property-bank

# Prove the response bank's traffic rule and its queue mutants
# The first run proves that no word reaches a full queue under the traffic
# rule of the response words. The second proves the two queue mutants that
# the top's testbench leaves alive equal to the RTL while no two words reach
# one bank at consecutive edges.
property-bank:
	$(PYTHON) checks/bank_property.py --rule-only --work $(BUILD)/property/rule
	$(PYTHON) checks/bank_property.py --rule spaced --work $(BUILD)/property/spaced
