# Release 1.4.1's dispatcher: release 1.4's routed dispatcher changed in metal on its
# spares, in a folder of its own, and the engine that takes it.
ECO_LAYOUT = build/lpm_dispatcher_eco
ECO_ENGINE = build/lpm_engine_eco
ECO_START = build/lpm_dispatcher/final.def
ECO_START_RUN = build/signoff/lpm_dispatcher
ECO_RUN = LEVEL=lpm_dispatcher ECO_LAYOUT=$(ECO_LAYOUT) ECO_START=$(ECO_START)

.PHONY: eco-layout eco-engine
eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/lpm_dispatcher.lef $(ECO_LAYOUT)/scan_chains.txt \
  $(ECO_LAYOUT)/floorplan.def $(ECO_LAYOUT)/synth.v $(ECO_LAYOUT)/design.json
eco-engine: $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/design.json $(ECO_ENGINE)/floorplan.def

# the database the change starts from is release 1.4's, base layer for base layer
$(ECO_LAYOUT)/base.txt: $(ECO_START) checks/base-layers.ref checks/base_digest.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory base-digest BASE_DIGEST_LEVELS=lpm_dispatcher > $@.new
	mv $@.new $@

$(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/touched_nets.txt &: $(ECO_LAYOUT)/base.txt \
    eco/dispatcher.tcl $(FLOW_LIB) flow/lpm_dispatcher/setup.tcl
	$(ECO_RUN) $(PNR) eco/dispatcher.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -20 $(ECO_LAYOUT)/eco.log; exit 1)
	grep -E '^(spares used|nets touched|nets held|eco time)' $(ECO_LAYOUT)/eco.log

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/touched_nets.txt eco/splice.py
	$(PYTHON_EXE) eco/splice.py --patched $(ECO_LAYOUT)/patched.def --routed $(ECO_LAYOUT)/routed.def \
	  --touched $(ECO_LAYOUT)/touched_nets.txt --out $@

# release 1.4's sign-off parasitics, less the nets that the change touched
$(ECO_LAYOUT)/untouched_%.spef: $(ECO_START_RUN)/parasitics/%.spef $(ECO_LAYOUT)/touched_nets.txt eco/untouched_spef.py
	$(PYTHON_EXE) eco/untouched_spef.py $< $(ECO_LAYOUT)/touched_nets.txt $@

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.sources &: $(ECO_LAYOUT)/final.def \
    $(ECO_LAYOUT)/untouched_SS.spef $(ECO_LAYOUT)/untouched_FF.spef eco/final.tcl $(FLOW_LIB)
	$(ECO_RUN) CORNERS="slow fast" $(PNR) eco/final.tcl > $(ECO_LAYOUT)/final.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/final.log; exit 1)
	grep -E '^(router markers|wiring faults|antenna violations|slack eco|hold at)' $(ECO_LAYOUT)/final.log

# The list of views is written again with the database, but names the same kit
# files, so it orders the GDS without remaking it: a new GDS carries a new date,
# which no longer matches the one that sign-off judged.
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def scripts/gds.py | $(ECO_LAYOUT)/final.sources
	$(PYTHON_EXE) scripts/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --sources $(ECO_LAYOUT)/final.sources --out $@

# the views for the top, each corner in a session of its own
$(ECO_LAYOUT)/lpm_dispatcher.lef $(ECO_LAYOUT)/lpm_dispatcher_slow.lib $(ECO_LAYOUT)/lpm_dispatcher_typical.lib \
    $(ECO_LAYOUT)/lpm_dispatcher_fast.lib &: $(ECO_LAYOUT)/final.odb flow/lib/views.tcl $(call SDC,lpm_dispatcher)
	for corner in slow typical fast; do \
	  VIEWS_DIR=$(ECO_LAYOUT) LEVEL=lpm_dispatcher CORNERS=$$corner $(PNR) flow/lib/views.tcl \
	    > $(ECO_LAYOUT)/views_$$corner.log 2>&1 || { tail -20 $(ECO_LAYOUT)/views_$$corner.log; exit 1; }; \
	done

# the chains and floorplan are release 1.4's, and the netlist for the equivalence is the
# patched RTL's
$(ECO_LAYOUT)/scan_chains.txt: build/lpm_dispatcher/scan_chains.txt
	cp $< $@
$(ECO_LAYOUT)/floorplan.def: build/lpm_dispatcher/floorplan.def
	cp $< $@
$(ECO_LAYOUT)/synth.v: $(ECO_DIR)/build/lpm_dispatcher/synth.v
	cp $< $@
$(ECO_LAYOUT)/design.json: designs/lpm_dispatcher.json eco/design.py $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/design.py $< $(ECO_DIR) $@

# the engine: release 1.4's top with the changed dispatcher merged into its GDS
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/scan_chains.txt \
    $(ECO_ENGINE)/synth.v $(ECO_ENGINE)/floorplan.def &: build/lpm_engine/final.def build/lpm_engine/final.v \
    build/lpm_engine/final.odb build/lpm_engine/scan_chains.txt build/lpm_engine/synth.v build/lpm_engine/floorplan.def
	mkdir -p $(ECO_ENGINE)
	cp build/lpm_engine/final.def build/lpm_engine/final.v build/lpm_engine/final.odb build/lpm_engine/scan_chains.txt \
	  build/lpm_engine/synth.v build/lpm_engine/floorplan.def $(ECO_ENGINE)/
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.def build/lpm_engine/final.sources flow/lpm_engine/gds.py \
    build/lpm_pipeline/final.gds $(ECO_LAYOUT)/final.gds
	$(PYTHON_EXE) flow/lpm_engine/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --sources build/lpm_engine/final.sources --partition build/lpm_pipeline/final.gds \
	  --partition $(ECO_LAYOUT)/final.gds --out $@
$(ECO_ENGINE)/design.json: design.json eco/design.py $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp
	mkdir -p $(ECO_ENGINE)
	$(PYTHON_EXE) eco/design.py $< $(ECO_DIR) $@

# the nets and layers that the change altered, against release 1.4's DEF
.PHONY: eco-compare
eco-compare: $(ECO_LAYOUT)/final.def eco/compare_def.py
	$(PYTHON_EXE) eco/compare_def.py $(ECO_START) $< | tee $(ECO_LAYOUT)/compare.txt
