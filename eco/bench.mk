# Withdraw tests against wrong RTL

NEGATIVE := $(BUILD)/negative
NEGATIVE_TESTS := withdraw_edge withdraw_core_reset withdraw_cfg_reset withdraw_cfg_clear
NEGATIVE_PATCHES ?= $(sort $(wildcard eco/negative/*.patch))
NEGATIVE_RTLS := sources $(notdir $(NEGATIVE_PATCHES:.patch=))
BENCH_SIM ?= tools/hooks/partition_sim.sh

# Runs that a wrong patch must fail, every run unless listed here
# A withdraw that a cfg reset holds back shows only where a block starts
# between the withdraw and the clearing edge, so the other runs must pass it.
NEGATIVE_FAILS_withdraw_held_by_cfg_reset := withdraw_cfg_clear
negative_fails = $(or $(NEGATIVE_FAILS_$(1)),$(NEGATIVE_TESTS))
negative_expected = $(if $(filter sources,$(1)),pass,$(if $(filter $(2),$(call negative_fails,$(1))),fail,pass))

# Run each withdraw test on the sources, where it must pass, and on each
# wrong patch of eco/negative/ on a copy of the sources, where it must fail
# if the patch's list names it and pass otherwise. Only a BENCH FAIL with an
# error that is not the bench's own counts as a failure, so a run that stops
# early or plans wrong fails the target on every RTL.
.PHONY: bench-negative
bench-negative: $(foreach rtl,$(NEGATIVE_RTLS),$(NEGATIVE)/$(rtl)/files.f)
	@echo "== withdraw tests on $(NEGATIVE_RTLS)"
	@status=0; \
	for run in $(foreach rtl,$(NEGATIVE_RTLS),$(foreach test,$(NEGATIVE_TESTS),$(rtl):$(test):$(call negative_expected,$(rtl),$(test)))); do \
	    IFS=: read -r rtl test expected <<< "$$run"; \
	    log=$(NEGATIVE)/$$rtl/$$test.log; \
	    $(BENCH_SIM) $(NEGATIVE)/$$rtl/files.f fdc_tb +test=$$test > $$log 2>&1; \
	    exit_status=$$?; \
	    if [ $$exit_status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      result=pass; \
	    elif grep -qx "BENCH FAIL" $$log && grep "^ERROR" $$log | grep -qv "bench:"; then \
	      result=fail; \
	    else \
	      result=broken; \
	    fi; \
	    if [ $$result = $$expected ]; then verdict=as-expected; else verdict=WRONG; status=1; fi; \
	    printf "%-21s %-33s %-7s %s\n" $$test $$rtl $$result $$verdict; \
	    if [ $$result != pass ]; then grep -m 1 "^ERROR" $$log | sed 's/^/    /'; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-negative: PASS"; else echo "bench-negative: FAIL"; fi; \
	exit $$status

# RTL of each run
$(NEGATIVE)/sources/rtl.done: $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

negative_patch = $(firstword $(foreach patch,$(NEGATIVE_PATCHES),$(if $(filter $(1).patch,$(notdir $(patch))),$(patch))))

$(NEGATIVE)/%/rtl.done: $$(call negative_patch,$$*) $(wildcard rtl/*.sv)
	test -f "$(call negative_patch,$*)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -p1 --no-backup-if-mismatch --forward < $(abspath $(call negative_patch,$*))
	touch $@

# Kit cell models first, then the RTL and the testbench
$(NEGATIVE)/%/files.f: $(NEGATIVE)/%/rtl.done design.json
	@echo "== file list of $*"
	cells=$$(grep -hoE '^[[:space:]]*[A-Za-z0-9]+_ASAP7_75t_[RLS]\b' $(NEGATIVE)/$*/rtl/*.sv | sort -u); \
	: > $@.tmp; \
	for cell in $$cells; do \
	  model=$$(grep -lE "^module $$cell\b" $(PLATFORM_DIR)/verilog/stdcell/*.v | head -n 1); \
	  if [ -z "$$model" ]; then echo "no model of $$cell under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; fi; \
	  grep -qxF $$model $@.tmp || echo $$model >> $@.tmp; \
	done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    print("\n".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"])); \
	    print("\n".join(design["bench"]["files"]))' $(NEGATIVE)/$*/rtl >> $@.tmp
	mv $@.tmp $@
