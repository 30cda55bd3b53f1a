# Classes of path on a routed level

# The level folder holds final/ of a routed level, with the netlist and the
# open extractor's parasitics of its final timing, and nothing is built.
# The constraints are read with CLK_PERIOD set to CLASS_PERIOD, one corner
# and mode a session. The top takes the partition's timing view of the
# corner from CLASS_RX_DIR.
#
#     make path-classes CLASS_LEVEL_DIR=build/fdc_top CLASS_PERIOD=833 [CLASS_CORNER=FF]
CLASS_LEVEL_DIR ?= $(RX)
CLASS_RX_DIR ?= $(RX)
CLASS_PERIOD ?= $(CLK_PERIOD)
CLASS_CORNER ?= SS
CLASS_MODE ?= func
class_dir = $(patsubst %/,%,$(CLASS_LEVEL_DIR))
class_level = $(notdir $(class_dir))
class_out = $(BUILD)/path_classes/$(subst /,_,$(patsubst $(BUILD)/%,%,$(class_dir)))_$(CLASS_MODE)_$(CLASS_CORNER)_$(CLASS_PERIOD)
class_cell_libs_SS = $(SLOW_CELL_LIBS)
class_cell_libs_FF = $(FAST_CELL_LIBS)
class_cell_libs_TT = $(TYPICAL_CELL_LIBS)
class_block_libs = $(MACRO_LIBS_$(class_level)) \
    $(subst @CORNER@,$(CLASS_CORNER),$(subst $(RX)/,$(CLASS_RX_DIR)/,$(PARTITION_LIBS_$(class_level))))
class_inputs = $(class_dir)/final/$(class_level).v $(class_dir)/final/timing.spef constraints/$(class_level).sdc \
    $(class_block_libs)

.PHONY: path-classes
path-classes: flow/path_classes.tcl flow/path_classes.py
	@echo "== classes of path of $(class_dir), $(CLASS_MODE) mode at $(CLASS_CORNER), clk $(CLASS_PERIOD) ps"
	@if [ -z "$(class_cell_libs_$(CLASS_CORNER))" ]; then echo "no corner $(CLASS_CORNER), take SS, FF or TT"; exit 1; fi
	@for file in $(class_inputs); do \
	    if [ ! -f $$file ]; then echo "missing $$file"; exit 1; fi; \
	done
	rm -rf $(class_out)
	mkdir -p $(class_out)
	@echo "== timing session, log in $(class_out)/session.log"
	@CLASS_LEVEL=$(class_level) CLASS_CORNER=$(CLASS_CORNER) CLASS_MODE=$(CLASS_MODE) CLASS_PERIOD=$(CLASS_PERIOD) \
	CLASS_LIBS="$(class_cell_libs_$(CLASS_CORNER)) $(class_block_libs)" CLASS_NETLIST=$(class_dir)/final/$(class_level).v \
	CLASS_SPEF=$(class_dir)/final/timing.spef CLASS_SDC=constraints/$(class_level).sdc \
	CLASS_REPORT=$(class_out)/paths.rpt \
	    sta -threads $(PNR_THREADS) -no_init -no_splash -exit flow/path_classes.tcl > $(class_out)/session.log 2>&1 \
	    || { tail -n 5 $(class_out)/session.log; exit 1; }
	@grep "^classes: " $(class_out)/session.log
	python3 flow/path_classes.py $(class_out)/paths.rpt --period $(CLASS_PERIOD) --level $(class_level) \
	    --out $(class_out)/classes.rst
