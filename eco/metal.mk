# Release 1.4 metal-only ECO

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy of the sources
# The RTL, testbenches and model of 1.3 stay as they are, and the patches
# apply to a copy, which the ECO's synthesis, sign-off and checks read.
.PHONY: metal-src
metal-src: $(METAL_SRC)/done

$(METAL_SRC)/done: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v model/*.py)
	@echo "== patched sources of release 1.4"
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	cd $(METAL_SRC) && for patch in $(METAL_PATCHES); do \
	    echo "   $$patch"; patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@
