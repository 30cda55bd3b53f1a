# Property checks

PYTHON ?= python3

.PHONY: property-bank

# Prove the response bank's traffic rule and its queue mutants
# The first run proves that no word reaches a full queue under the traffic
# rule of the response words. The second proves the two queue mutants of the
# partition's draw equal to the RTL while no two words reach one bank at
# consecutive edges. The third allows the two words of a response-address
# load, as the top sends them: mutant 95 stays equal and mutant 90 must show.
property-bank:
	$(PYTHON) checks/bank_property.py --rule-only --work $(BUILD)/property/rule
	$(PYTHON) checks/bank_property.py --rule spaced --work $(BUILD)/property/spaced
	$(PYTHON) checks/bank_property.py --rule pairs --differs "mutant 90" --work $(BUILD)/property/pairs
