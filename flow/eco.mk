# Revisions after netlist freeze
#
# A revision is the frozen sources with its ECO patches applied to a copy, built as a layout change on the routed
# database of the revision before it. make REV=eco1 (or REV=eco) builds in build/$(TOP)_$(REV), reading the base
# stages from the earlier revision's folder, and never reruns them.

REV_PATCHES_eco1 := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
REV_PATCHES_eco := $(REV_PATCHES_eco1) eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
REV_START_eco1 := build/$(TOP)
REV_START_eco := build/$(TOP)_eco1

ifneq ($(REV),base)
SRC := $(B)/src
REV_PATCHES := $(REV_PATCHES_$(REV))
REV_START := $(REV_START_$(REV))

# Patched copy of the sources and a design description that names it
$(SRC)/design.json: $(REV_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) | $(B)
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r rtl tb design.json $(SRC)/
	for patch in $(REV_PATCHES); do patch -s -d $(SRC) -p1 < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(SRC)/rtl/|' -e 's|"tb/|"$(SRC)/tb/|' $(SRC)/design.json

.PHONY: rev-src
rev-src: $(SRC)/design.json
$(RTL_FILES): $(SRC)/design.json ;
endif
