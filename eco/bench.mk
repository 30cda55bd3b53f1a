# Testbench runs against wrong RTL

NEGATIVE := $(BUILD)/negative
WITHDRAW_TESTS := withdraw_edge withdraw_core_reset withdraw_cfg_reset withdraw_cfg_clear
PHASE_TESTS := workload phase_steps phase_back_to_back phase_resets phase_full_scale
# Runs named rx.NAME are those of the partition testbench.
NEGATIVE_TESTS := $(WITHDRAW_TESTS) $(PHASE_TESTS) phase_track reset_load_start last_beat_gaps rx.negate_slots
NEGATIVE_PATCHES ?= $(sort $(wildcard eco/negative/*.patch))
NEGATIVE_RTLS := sources $(notdir $(NEGATIVE_PATCHES:.patch=))
BENCH_SIM ?= tools/hooks/partition_sim.sh

# Runs that a wrong patch must fail, every run unless listed here, while the others pass
# A withdraw that a cfg reset holds back shows only where a block starts
# between the withdraw and the clearing edge. phase_steps also withdraws at
# S_m - 1 and S_m.
NEGATIVE_FAILS_withdraw_held_by_cfg_reset := withdraw_cfg_clear
NEGATIVE_FAILS_withdraw_ignores_block_start := $(WITHDRAW_TESTS) phase_steps
NEGATIVE_FAILS_withdraw_ignores_copy := $(WITHDRAW_TESTS)
NEGATIVE_FAILS_withdraw_keeps_pending := $(WITHDRAW_TESTS) phase_steps
# The phase rule of release 1.6, from the active offset before the load,
# differs only where a corrected link's offset changes parity, which the
# workload and phase_back_to_back never do. An XOR at block 0 as well shows
# after a core reset whose first set has corrected links at odd offsets,
# which phase_full_scale never has, since it starts on the cleared set.
NEGATIVE_FAILS_phase_from_active_offset := phase_steps phase_resets phase_full_scale phase_track
NEGATIVE_FAILS_phase_xor_at_block_zero := workload phase_steps phase_back_to_back phase_resets phase_track last_beat_gaps
# A wrong sign shows in every run with corrected links, and a sign taken
# after E-1 in every run with back-to-back blocks. The workload and the
# phase runs with random samples meet -2048 on negated links too.
# last_beat_gaps corrects random links, runs blocks back to back and takes a
# set at block 0 after a core reset, so it meets all of these, but never
# changes a corrected link's offset parity between blocks.
NEGATIVE_FAILS_sign_after_block := workload phase_steps phase_back_to_back phase_resets last_beat_gaps
NEGATIVE_FAILS_negate_even_slots := $(PHASE_TESTS) last_beat_gaps rx.negate_slots
NEGATIVE_FAILS_negation_wraps := $(PHASE_TESTS) last_beat_gaps rx.negate_slots
# The phase bits must restart after a core reset and survive a cfg reset.
NEGATIVE_FAILS_phase_kept_by_core_reset := phase_resets
NEGATIVE_FAILS_phase_cleared_by_cfg_reset := phase_resets
# A load acknowledge that the core reset clears shows only where the reset
# falls between the load and the cfg_clk edge that samples the acknowledge.
NEGATIVE_FAILS_load_done_cleared_by_core_reset := reset_load_start
# A beat counted in every idle cycle outside the core reset starts a block at
# each idle edge before the last beat, which only last_beat_gaps has.
NEGATIVE_FAILS_beat_accepted_without_valid := last_beat_gaps
# sram_clock_always_on fails every run on the macro model's clock check.
negative_fails = $(or $(NEGATIVE_FAILS_$(1)),$(NEGATIVE_TESTS))
negative_expected = $(if $(filter sources,$(1)),pass,$(if $(filter $(2),$(call negative_fails,$(1))),fail,pass))

# Run each test on the sources, where it must pass, and on each wrong patch
# of eco/negative/ on a copy of the sources, where it must fail if the
# patch's list names it and pass otherwise. A run fails with BENCH FAIL, or
# with the simulator's exit status after an $error of the RTL or of a macro
# model, and only with an error that is not the bench's own, so a run that
# stops early or plans wrong fails the target on every RTL.
.PHONY: bench-negative
bench-negative: $(foreach rtl,$(NEGATIVE_RTLS),$(NEGATIVE)/$(rtl)/files.f)
	@echo "== withdraw, phase correction and pointer load tests on $(NEGATIVE_RTLS)"
	@status=0; wrong=""; \
	for run in $(foreach rtl,$(NEGATIVE_RTLS),$(foreach test,$(NEGATIVE_TESTS),$(rtl):$(test):$(call negative_expected,$(rtl),$(test)))); do \
	    IFS=: read -r rtl test expected <<< "$$run"; \
	    log=$(NEGATIVE)/$$rtl/$$test.log; \
	    case $$test in \
	      rx.*) $(BENCH_SIM) $(NEGATIVE)/$$rtl/rx_files.f fdc_rx_tb +test=$${test#rx.} > $$log 2>&1 ;; \
	      *) $(BENCH_SIM) $(NEGATIVE)/$$rtl/files.f fdc_tb +test=$$test > $$log 2>&1 ;; \
	    esac; \
	    exit_status=$$?; \
	    if [ $$exit_status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      result=pass; \
	    elif { grep -qx "BENCH FAIL" $$log || [ $$exit_status -ne 0 ]; } && grep "^ERROR" $$log | grep -v "bench:" > /dev/null; then \
	      result=fail; \
	    else \
	      result=broken; \
	    fi; \
	    if [ $$result = $$expected ]; then verdict=as-expected; else verdict=WRONG; status=1; wrong="$$wrong $$test:$$rtl:$$result:$$exit_status"; fi; \
	    printf "%-21s %-33s %-7s %s\n" $$test $$rtl $$result $$verdict; \
	    if [ $$result != pass ]; then grep -m 1 "^ERROR" $$log | sed 's/^/    /'; fi; \
	done; \
	for item in $$wrong; do \
	    IFS=: read -r test rtl result code <<< "$$item"; \
	    echo "WRONG: $$test on $$rtl gave $$result (simulator exit status $$code), last lines of $(NEGATIVE)/$$rtl/$$test.log:"; \
	    tail -n 5 $(NEGATIVE)/$$rtl/$$test.log | sed 's/^/    /'; \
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

# Kit cell models first, then the RTL and the testbench, for the top and for the partition
$(NEGATIVE)/%/files.f: $(NEGATIVE)/%/rtl.done design.json designs/fdc_rx.json signoff/fdc_rx.toml
	@echo "== file lists of $*"
	cells=$$(grep -hoE '^[[:space:]]*[A-Za-z0-9]+_ASAP7_75t_[RLS]\b' $(NEGATIVE)/$*/rtl/*.sv | sort -u); \
	: > $@.tmp; \
	for cell in $$cells; do \
	  model=$$(grep -lE "^module $$cell\b" $(PLATFORM_DIR)/verilog/stdcell/*.v | sed -n 1p); \
	  if [ -z "$$model" ]; then echo "no model of $$cell under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; fi; \
	  grep -qxF $$model $@.tmp || echo $$model >> $@.tmp; \
	done
	cp $@.tmp $(@D)/rx_files.f.tmp
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    print("\n".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"])); \
	    print("\n".join(design["bench"]["files"]))' $(NEGATIVE)/$*/rtl >> $@.tmp
	python3 -c 'import json, sys, tomllib; design = json.load(open("designs/fdc_rx.json")); \
	    bench = tomllib.load(open("signoff/fdc_rx.toml", "rb"))["extra_bench"][0]; \
	    print("\n".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"])); \
	    print("\n".join(bench["files"]))' $(NEGATIVE)/$*/rtl >> $(@D)/rx_files.f.tmp
	mv $(@D)/rx_files.f.tmp $(@D)/rx_files.f
	mv $@.tmp $@
