SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk
include tools/handoff.mk
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif
ifneq ($(wildcard checks/checks.mk),)
include checks/checks.mk
endif

.PHONY: test
test:
	scripts/ci.sh

export THREADS
OPENROAD ?= openroad
PARTITIONS := lpm_pipeline lpm_dispatcher
PYTHON_EXE ?= python3

# levels that go on from placement to GDS; the top joins once its clock tree
# script exists
BACK_END := $(PARTITIONS) $(if $(wildcard flow/lpm_engine/clock.tcl),lpm_engine)

# levels that early and check-floorplan take from their placed DEF; others are
# judged on their synthesized netlist
PLACED ?= $(LEVELS)

.PHONY: synth floorplan place route gds views early check-floorplan check-floorplan-fails check-route pictures \
  signoff FORCE
synth: $(LEVELS:%=build/%/synth.v)
floorplan: $(LEVELS:%=build/%/floorplan.def)
place: $(LEVELS:%=build/%/place.def)
$(LEVELS:%=synth-%): synth-%: build/%/synth.v
$(LEVELS:%=floorplan-%): floorplan-%: build/%/floorplan.def
$(LEVELS:%=place-%): place-%: build/%/place.def
route: $(BACK_END:%=route-%)
gds: $(BACK_END:%=gds-%)
views: $(PARTITIONS:%=views-%)
$(BACK_END:%=route-%): route-%: build/%/final.def
$(BACK_END:%=gds-%): gds-%: build/%/final.gds
$(PARTITIONS:%=views-%): views-%: build/$$*/$$*.lef

# Each stage depends on a list of its inputs' checksums, which is rewritten only
# when a sum changes, so stages rerun by content rather than by date.
build/flow/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_LIB = flow/lib/platform.tcl flow/lib/outline.tcl flow/lib/read.tcl flow/lib/checks.tcl $(PNR_HOOKS)
SDC = constraints/lpm_func.sdc constraints/$(1)_func.sdc
MODES = $(call SDC,$(1)) constraints/lpm_shift.sdc constraints/$(1)_shift.sdc

# floorplan
$(LEVELS:%=build/flow/%/floorplan.sum): build/flow/%/floorplan.sum: build/%/synth.v $(FLOW_LIB) \
    flow/lib/floorplan.tcl flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/scan.tcl \
    flow/%/setup.tcl flow/%/floorplan.tcl $$(call SDC,$$*)
build/flow/lpm_engine/floorplan.sum: $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef \
    build/$(level)/$(level)_slow.lib build/$(level)/$(level)_fast.lib)

build/%/floorplan.odb build/%/floorplan.def: build/flow/%/floorplan.sum
	LEVEL=$* SDC_FILE=constraints/$*_func.sdc $(PNR) flow/lib/floorplan.tcl 2>&1 | tee build/$*/floorplan.log > /dev/null \
	  || (tail -20 build/$*/floorplan.log; exit 1)
	grep -E '^(scan swap|utilization|floorplan time)' build/$*/floorplan.log

# global placement, scan stitching and the partition views
$(LEVELS:%=build/flow/%/place.sum): build/flow/%/place.sum: build/%/floorplan.odb $(FLOW_LIB) \
    flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/macros.tcl flow/%/setup.tcl flow/%/eco.tcl $$(call SDC,$$*)

build/%/place.odb build/%/place.def build/%/place.v build/%/scan_chains.txt: build/flow/%/place.sum
	LEVEL=$* SDC_FILE=constraints/$*_func.sdc $(PNR) flow/lib/place.tcl 2>&1 | tee build/$*/place.log > /dev/null \
	  || (tail -20 build/$*/place.log; exit 1)
	grep -E '^(scan chains|worst slack|tns|utilization|place time)' build/$*/place.log

# Clock tree and routing, timed in function and shift at the slow and fast
# corners. Each stage saves its database and starts from the one before.
BACK_END_RUN = LEVEL=$* CORNERS="slow fast" $(PNR) flow/lib/$(1).tcl 2>&1 | tee build/$*/$(1).log > /dev/null \
  || (tail -20 build/$*/$(1).log; exit 1)

# The tree, then two rounds of repair in sessions of their own: the first
# sizes the registers, which moves the mean arrival that the second reads.
$(BACK_END:%=build/flow/%/cts.sum): build/flow/%/cts.sum: build/%/place.odb $(FLOW_LIB) flow/lib/cts.tcl \
    flow/lib/clock.tcl flow/lib/macros.tcl flow/lib/repair.tcl flow/lib/hold.tcl flow/%/setup.tcl flow/%/clock.tcl $$(call MODES,$$*)
$(BACK_END:%=build/%/cts.odb): build/%/cts.odb: build/flow/%/cts.sum
	$(call BACK_END_RUN,cts)
	STAGE=cts_first FROM=tree SETUP_ARGS= $(call BACK_END_RUN,repair)
	mv build/$*/repair.log build/$*/cts_first.log
	STAGE=cts FROM=cts_first SETUP_ARGS=-skip_size_down $(call BACK_END_RUN,repair)
	cat build/$*/cts_first.log build/$*/repair.log >> build/$*/cts.log
	grep -E '^(sram clocks|input registers|ring clock|slack cts|utilization|tree time|cts time)' build/$*/cts.log

$(BACK_END:%=build/flow/%/groute.sum): build/flow/%/groute.sum: build/%/cts.odb $(FLOW_LIB) flow/lib/groute.tcl flow/lib/clock.tcl \
    flow/lib/hold.tcl flow/%/setup.tcl $$(call MODES,$$*)
$(BACK_END:%=build/%/groute.odb): build/%/groute.odb: build/flow/%/groute.sum
	$(call BACK_END_RUN,groute)
	grep -E '^(M[1-6] |Total |slack groute |groute time)' build/$*/groute.log

$(BACK_END:%=build/flow/%/droute.sum): build/flow/%/droute.sum: build/%/groute.odb $(FLOW_LIB) flow/lib/droute.tcl \
    flow/%/setup.tcl $$(call MODES,$$*)
$(BACK_END:%=build/%/droute.odb): build/%/droute.odb: build/flow/%/droute.sum
	$(call BACK_END_RUN,droute)
	grep -E '^(slack droute |droute time)' build/$*/droute.log

$(BACK_END:%=build/flow/%/final.sum): build/flow/%/final.sum: build/%/droute.odb $(FLOW_LIB) flow/lib/final.tcl \
    flow/%/setup.tcl $$(call MODES,$$*)
build/%/final.odb build/%/final.def build/%/final.v build/%/final.sources: build/flow/%/final.sum
	$(call BACK_END_RUN,final)
	grep -E '^(router markers|wiring faults|antenna violations|slack final |utilization|final time)' build/$*/final.log

# GDS with the kit's cells in place of their abstracts; macros stay black boxes
$(PARTITIONS:%=build/%/final.gds): build/%/final.gds: build/%/final.def build/%/final.sources scripts/gds.py
	$(PYTHON_EXE) scripts/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --sources build/$*/final.sources --out $@

# the top's GDS, with each partition's own GDS in place of its abstract
build/lpm_engine/final.gds: build/lpm_engine/final.def build/lpm_engine/final.sources flow/lpm_engine/gds.py \
    $(PARTITIONS:%=build/%/final.gds)
	$(PYTHON_EXE) flow/lpm_engine/gds.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --sources build/lpm_engine/final.sources $(PARTITIONS:%=--partition build/%/final.gds) --out $@

# A partition's abstract and its timing view at each corner, each corner in a
# session of its own, for the top.
$(PARTITIONS:%=build/flow/%/views.sum): build/flow/%/views.sum: build/%/final.odb $(FLOW_LIB) flow/lib/views.tcl \
    $$(call SDC,$$*)

define views_rule
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib &: \
    build/flow/$(1)/views.sum
	for corner in slow typical fast; do \
	  LEVEL=$(1) CORNERS=$$$$corner $$(PNR) flow/lib/views.tcl > build/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(1)/views_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_rule,$(level))))

# The top's buses as routed: wire by layer, repeaters and the band's load from the
# routed top, and flat slack through each bus from the flat timing check's
# parasitics, with the netlists that the check took.
build/lpm_engine/buses.txt: build/lpm_engine/final.def flow/lpm_engine/buses.tcl
	DEF_FILE=$< BUS_REPORT=$@ $(OPENROAD) -no_splash -exit flow/lpm_engine/buses.tcl > build/lpm_engine/buses.log 2>&1 \
	  || (tail -20 build/lpm_engine/buses.log; exit 1)

.PHONY: bus-slack
bus-slack:
	test -f build/checks/flat/sources.txt || { echo "FAIL bus-slack: run make flat-timing first"; exit 1; }
	rm -f build/lpm_engine/bus_slack_slow.txt build/lpm_engine/bus_slack_fast.txt
	for corner in slow fast; do \
	  BUS_CORNER=$$corner BUS_SPEF=build/checks/flat/parasitics/flat_$$corner.spef \
	    BUS_NETLISTS="$$(awk '{print $$2}' build/checks/flat/sources.txt)" \
	    BUS_REPORT=build/lpm_engine/bus_slack_$$corner.txt sta -no_splash -exit flow/lpm_engine/bus_slack.tcl \
	    > build/lpm_engine/bus_slack_$$corner.log 2>&1 & \
	done; wait
	cat build/lpm_engine/bus_slack_slow.txt build/lpm_engine/bus_slack_fast.txt

# hand-off views for chip integration, read back and listed in a manifest
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -j $(THREADS) $(HANDOFF_DIR)/MANIFEST

# sign-off, one level at a time
# SIGNOFF_ARGS=--record rewrites each level's row of runs/signoff.csv
SIGNOFF = signoff run signoff/$(1).toml -j 8 --out build/signoff/$(1) $(SIGNOFF_ARGS)
SIGNOFF_INPUTS = build/$(1)/synth.v build/$(1)/final.def build/$(1)/final.gds \
  $(if $(filter lpm_engine,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/final.gds build/$(level)/$(level).lef \
    build/$(level)/$(level)_slow.lib build/$(level)/$(level)_typical.lib build/$(level)/$(level)_fast.lib))
$(BACK_END:%=signoff-%): signoff-%: $$(call SIGNOFF_INPUTS,$$*)
	$(call SIGNOFF,$*)

signoff: $(foreach level,$(BACK_END),$(call SIGNOFF_INPUTS,$(level))) views
	status=0; for level in $(BACK_END); do $(call SIGNOFF,$$level) || status=1; done; exit $$status

# constraints and taps before routing
early_input = $(if $(filter $(1),$(PLACED)),build/$(1)/place.def,build/$(1)/synth.v)
early: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%: $$(call early_input,$$*)
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early

# floorplan and scan targets
check-floorplan: $(PLACED:%=check-floorplan-%)
$(LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/place.def
	LEVEL=$* DEF_FILE=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# A chain limit of 100 must make the check fail on the pipeline's placed DEF.
check-floorplan-fails: build/lpm_pipeline/place.def
	@mkdir -p build/flow
	! LEVEL=lpm_pipeline DEF_FILE=$< CHECK_SET="scan_chain_limit=100" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee build/flow/check_fails.log
	grep -q '^FAIL chains' build/flow/check_fails.log

# the routed layouts against the same targets, and the reserved band free of
# signal wires
check-route: $(BACK_END:%=check-route-%)
$(BACK_END:%=check-route-%): check-route-%: build/%/final.def
	LEVEL=$* DEF_FILE=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# each macro's gated clock against the registers in front of and behind it,
# each corner in a session of its own
.PHONY: macro-skew
macro-skew: $(BACK_END:%=build/%/macro_skew.txt)
build/%/macro_skew.txt: build/%/final.odb flow/lib/macro_skew.tcl flow/lib/macros.tcl
	for corner in slow fast; do \
	  LEVEL=$* CORNERS=$$corner $(PNR) flow/lib/macro_skew.tcl > build/$*/macro_skew_$$corner.log 2>&1 \
	    || { tail -20 build/$*/macro_skew_$$corner.log; exit 1; }; \
	done
	cat build/$*/macro_skew_slow.txt build/$*/macro_skew_fast.txt > $@

# pictures
pictures: $(PLACED:%=build/%/place.png) $(BACK_END:%=build/%/final.png)
build/%/place.png: build/%/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$< IMAGE=$@ $(OPENROAD) -no_splash -exit scripts/picture.tcl
build/%/final.png: build/%/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$< IMAGE=$@ $(OPENROAD) -no_splash -exit scripts/picture.tcl

# the README's picture of the routed block, at 0.6 um a pixel
doc/lpm_engine.png: build/lpm_engine/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=lpm_engine DEF_FILE=$< IMAGE=$@ RESOLUTION=0.6 $(OPENROAD) -no_splash -exit scripts/picture.tcl

# a stage SRAM's clock gate (green) at the macro's clock pin, at 0.01 um a pixel,
# without wires and fill; highlighting needs the GUI's session
doc/lpm_pipeline_gate.png: build/lpm_pipeline/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=lpm_pipeline DEF_FILE=$< IMAGE=$@ RESOLUTION=0.01 AREA="12 172 24 179.82" \
	  HIGHLIGHT="trie_stage?0?.u_stage.u_sram.u_clock_gate*" $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl

# the dispatcher's two register-block spare clusters (green) among the register
# block's cells (yellow), at 0.02 um a pixel
doc/lpm_dispatcher_spares.png: build/lpm_dispatcher/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=lpm_dispatcher DEF_FILE=$< IMAGE=$@ RESOLUTION=0.02 AREA="20 128 40 140" \
	  HIGHLIGHT="spare_r* u_registers.*" $(OPENROAD) -gui -no_splash -exit scripts/picture.tcl
