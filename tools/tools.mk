# Tool commands

SYNTH_THREADS := 4
PNR_THREADS := 4

# Synthesis
synthesize = gatesyn tools/synth.tcl

# Router
export FLOW_HOOKS := tools/hooks

pnr = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(1) $(2)

# Equivalence
# The reference is the RTL without the scan outputs, and the netlist gets
# the same cut on a copy. The checker refuses inputs reached through a link
# or lying in its working folder, so it runs in the real build folder with
# its inputs one folder below. Only exit 0 is a pass.
# $(1) level, $(2) netlist, $(3) RTL, $(4) Liberty files, $(5) synthesis stages, $(6) working folder
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	gatesyn ref --top $(1) $(foreach file,$(filter %fakeram_256x128.lib %fakeregfile_128x64.lib %SEQ_RVT_SS_nldm_220123.lib,$(4)),--lib $(file)) \
	    --remove-port scan_out -o $(6)/in/ref.v --findings $(6)/in/findings.txt $(3)
	python3 flow/remove_ports.py $(2) $(6)/in/net.v --port scan_out
	cp -r $(5) $(6)/in/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(foreach file,$(4),'$(file)',)|" -e "s|,]|]|" tools/eqcheck.yaml > $(6)/job.yaml
	cd $$(realpath $(6)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef
