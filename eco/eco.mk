# Release 1.1: the core reset's ring-side copy released after every core side,
# as a change to release 1.0's routed top. Release 1.0's sources stay as they
# are; the patches are applied to a copy, which synthesis and sign-off read.
ECO = lpm_engine_eco
ECO_DIR = build/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-sources eco route-eco gds-eco signoff-eco
eco-sources: $(ECO_DIR)/design.json
eco: $(ECO_DIR)/final.gds
route-eco: $(ECO_DIR)/final.def
gds-eco: $(ECO_DIR)/final.gds

# the release's RTL, bench and constraints with the patches, and a design
# description whose paths lead to the copy
$(ECO_DIR)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

# The change on release 1.0's routed top: the new cells placed with every
# other cell locked, only the touched nets routed again.
build/flow/$(ECO)/eco.sum: build/lpm_engine/final.odb build/lpm_engine/final.sources eco/reset_release.tcl \
    $(FLOW_LIB) flow/lpm_engine/setup.tcl $(call MODES,lpm_engine)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.sources &: build/flow/$(ECO)/eco.sum
	mkdir -p $(ECO_DIR)
	ECO_DIR=$(ECO_DIR) LEVEL=lpm_engine CORNERS="slow fast" $(PNR) eco/reset_release.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^(rst_sync_n|clock leaf|placed|rerouted|router markers|wiring faults|antenna violations|slack eco|eco time)' \
	  $(ECO_DIR)/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_DIR)/final.sources flow/lpm_engine/gds.py \
    $(PARTITIONS:%=build/%/final.gds)
	$(PYTHON_EXE) flow/lpm_engine/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --sources $(ECO_DIR)/final.sources $(PARTITIONS:%=--partition build/%/final.gds) --out $@

ECO_SIGNOFF_INPUTS = $(ECO_DIR)/design.json $(ECO_DIR)/synth.v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds \
  $(foreach level,$(PARTITIONS),build/$(level)/final.gds build/$(level)/$(level).lef \
    build/$(level)/$(level)_slow.lib build/$(level)/$(level)_typical.lib build/$(level)/$(level)_fast.lib)

signoff-eco: $(ECO_SIGNOFF_INPUTS)
	$(call SIGNOFF,$(ECO))
