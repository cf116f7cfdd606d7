HANDOFF_DIR = build/handoff
# The build of the top to hand off. The dispatcher's is DISPATCHER of
# checks/checks.mk, which the scripts take from the environment as well.
HANDOFF_TOP ?= lpm_engine
export HANDOFF_TOP
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v)
HANDOFF_SDC = $(foreach level,$(LEVELS),$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(level)/$(level)_%.sdc))
HANDOFF_MODEL = $(HANDOFF_DIR)/lpm_engine/lpm_engine.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lpm_engine/lpm_engine_%.lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/inputs.txt $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_MODEL)

HANDOFF_READBACK = \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/logs/readback_timing_$(level)_$(mode)_%.log))) \
  $(foreach level,$(LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/logs/readback_model_$(level)_%.log)) \
  $(LEVELS:%=$(HANDOFF_DIR)/logs/readback_layout_%.log)

# a session that fails leaves its status in its log, for the read-back check
HANDOFF_LOGGED = > $@ 2>&1 || echo "Error: the session ended with status $$?" >> $@

.PHONY: handoff-views handoff-compare handoff-fails

# Every run writes every file again, so that the manifest names one run.
$(HANDOFF_DIR)/run.txt: FORCE
	rm -rf $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/MANIFEST $(HANDOFF_DIR)/readback.txt \
	  $(LEVELS:%=$(HANDOFF_DIR)/%)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	echo "make handoff, started $$(date -u '+%Y-%m-%d %H:%M:%S') UTC, THREADS=$(THREADS)" > $@

# copies of the layouts, sign-off's parasitics and the partitions' views
$(HANDOFF_DIR)/inputs.txt: $(HANDOFF_DIR)/run.txt scripts/handoff_inputs.py
	python3 scripts/handoff_inputs.py --out $(HANDOFF_DIR) --top $(HANDOFF_TOP) 2>&1 | tee $(HANDOFF_DIR)/logs/inputs.log

define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/inputs.txt flow/handoff/netlist.tcl
	LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) $$(PNR) flow/handoff/netlist.tcl > $(HANDOFF_DIR)/logs/netlist_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/netlist_$(1).log; exit 1; }

# The mean arrival that the port delays count from is found with all three
# corners loaded, on sign-off's parasitics.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/inputs.txt flow/handoff/sdc.tcl constraints/$(1)_%.sdc
	LEVEL=$(1) MODE=$$* CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF_DIR) $$(PNR) flow/handoff/sdc.tcl \
	  > $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log; exit 1; }

$(HANDOFF_DIR)/logs/readback_layout_$(1).log: $(HANDOFF_VIEWS) flow/handoff/views.tcl flow/handoff/readback_layout.tcl
	LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) $$(PNR) flow/handoff/readback_layout.tcl $$(HANDOFF_LOGGED)

$(HANDOFF_DIR)/logs/readback_model_$(1)_%.log: $(HANDOFF_VIEWS) flow/handoff/views.tcl flow/handoff/readback_model.tcl
	LEVEL=$(1) CORNER=$$* HANDOFF_DIR=$(HANDOFF_DIR) $$(OPENROAD) -no_splash -exit flow/handoff/readback_model.tcl \
	  $$(HANDOFF_LOGGED)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/logs/readback_timing_$(1)_$(mode)_%.log)): \
    $(HANDOFF_DIR)/logs/readback_timing_$(1)_%.log: $(HANDOFF_VIEWS) flow/handoff/views.tcl flow/handoff/readback_timing.tcl
	LEVEL=$(1) MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $$(OPENROAD) -no_splash -exit flow/handoff/readback_timing.tcl $$(HANDOFF_LOGGED)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# the top's own abstract and timing model, each corner in a session of its own
$(HANDOFF_DIR)/lpm_engine/lpm_engine.lef: $(HANDOFF_DIR)/inputs.txt flow/handoff/abstract.tcl
	LEVEL=lpm_engine HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }
	grep -E '^(supply pin|pin shapes dropped)' $(HANDOFF_DIR)/logs/abstract.log

$(HANDOFF_DIR)/lpm_engine/lpm_engine_%.lib: $(HANDOFF_DIR)/inputs.txt flow/handoff/model.tcl constraints/lpm_engine_func.sdc
	LEVEL=lpm_engine CORNERS=$* HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff/model.tcl > $(HANDOFF_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/model_$*.log; exit 1; }

handoff-views: $(HANDOFF_VIEWS)

# every read-back log must hold its summary and no warning or error
$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK) scripts/handoff_readback.sh
	scripts/handoff_readback.sh $(HANDOFF_READBACK) | tee $@.new
	mv $@.new $@

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_DIR)/readback.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_TOP)

# The engine's model against flat timing at a few ports each way, after make
# flat-timing on the same layouts.
HANDOFF_COMPARE_PORTS = key_valid[0] key_dest_0[0] key_handle_0[0] res_ready ring_in_valid ring_in_data[0] \
  key_ready res_valid[0] res_next_hop_0[0] res_handle_0[0] ring_out_valid ring_out_data[0]

handoff-compare:
	python3 scripts/handoff_compare.py $(HANDOFF_DIR) $(foreach port,$(HANDOFF_COMPARE_PORTS),'$(port)')

# Bad copies of the pipeline's views must fail: a DEF that sign-off has not
# timed, a constraint on a missing port, a pin moved in the abstract, a net
# missing from the parasitics with the clock 13 ps short, constraints that
# source sign-off's procedures, shift constraints that hold scan_en at its port
# again, and a supply pin of the top moved off its strap.
HANDOFF_FAILS = $(HANDOFF_DIR)/fails
HANDOFF_FAIL_CASES = port values sourced held
HANDOFF_FAIL_TIMING = LEVEL=lpm_pipeline MODE=$(2) CORNER=slow HANDOFF_DIR=$(HANDOFF_FAILS)/$(1) $(OPENROAD) -no_splash \
  -exit flow/handoff/readback_timing.tcl > $(HANDOFF_FAILS)/$(1)/timing.log 2>&1 \
  || echo "Error: the session ended with status $$?" >> $(HANDOFF_FAILS)/$(1)/timing.log

HANDOFF_FAIL_LAYOUT = LEVEL=$(2) HANDOFF_DIR=$(HANDOFF_FAILS)/$(1) $(PNR) flow/handoff/readback_layout.tcl \
  > $(HANDOFF_FAILS)/$(1)/layout.log 2>&1 || echo "Error: the session ended with status $$?" >> $(HANDOFF_FAILS)/$(1)/layout.log

handoff-fails:
	test -f $(HANDOFF_DIR)/MANIFEST || { echo "FAIL handoff-fails: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)
	sed '1i # changed' build/lpm_pipeline/final.def > $(HANDOFF_FAILS)/final.def
	! python3 scripts/handoff_inputs.py --out $(HANDOFF_FAILS)/inputs --def lpm_pipeline=$(HANDOFF_FAILS)/final.def \
	  | tee $(HANDOFF_FAILS)/inputs.log
	grep -q '^FAIL handoff inputs: no sign-off run has timed' $(HANDOFF_FAILS)/inputs.log
	for case in $(HANDOFF_FAIL_CASES); do \
	  mkdir -p $(HANDOFF_FAILS)/$$case/lpm_pipeline $(HANDOFF_FAILS)/$$case/work; \
	  ln -s $(CURDIR)/$(HANDOFF_DIR)/signoff_slack.txt $(HANDOFF_FAILS)/$$case/; \
	  for file in $(HANDOFF_DIR)/lpm_pipeline/*; do ln -s $(CURDIR)/$$file $(HANDOFF_FAILS)/$$case/lpm_pipeline/; done; \
	done
	cd $(HANDOFF_FAILS)/port/lpm_pipeline && rm lpm_pipeline_func.sdc lpm_pipeline.lef
	sed 's/{credit_out}/{credit_outx}/' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline_func.sdc \
	  > $(HANDOFF_FAILS)/port/lpm_pipeline/lpm_pipeline_func.sdc
	awk '/PIN credit_out$$/ { pin = 1 } /END credit_out$$/ { pin = 0 } pin && /^ *RECT/ && !moved { $$2 += 0.1; $$4 += 0.1; moved = 1 } \
	  { print }' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline.lef > $(HANDOFF_FAILS)/port/lpm_pipeline/lpm_pipeline.lef
	cd $(HANDOFF_FAILS)/values/lpm_pipeline && rm lpm_pipeline_func.sdc lpm_pipeline_slow.spef
	sed -E 's/^(\*[0-9]+) credit_out$$/\1 credit_outx/' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline_slow.spef \
	  > $(HANDOFF_FAILS)/values/lpm_pipeline/lpm_pipeline_slow.spef
	awk '$$1 == "create_clock" && $$3 == "clk" { $$5 -= 13 } { print }' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline_func.sdc \
	  > $(HANDOFF_FAILS)/values/lpm_pipeline/lpm_pipeline_func.sdc
	cd $(HANDOFF_FAILS)/sourced/lpm_pipeline && rm lpm_pipeline_func.sdc
	sed '1i source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline_func.sdc \
	  > $(HANDOFF_FAILS)/sourced/lpm_pipeline/lpm_pipeline_func.sdc
	cd $(HANDOFF_FAILS)/held/lpm_pipeline && rm lpm_pipeline_shift.sdc
	sed '$$a set_case_analysis 1 [get_ports {scan_en}]' $(HANDOFF_DIR)/lpm_pipeline/lpm_pipeline_shift.sdc \
	  > $(HANDOFF_FAILS)/held/lpm_pipeline/lpm_pipeline_shift.sdc
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_FAILS)/supply/$$level; \
	  for file in $(HANDOFF_DIR)/$$level/*; do ln -s $(CURDIR)/$$file $(HANDOFF_FAILS)/supply/$$level/; done; \
	done
	rm $(HANDOFF_FAILS)/supply/lpm_engine/lpm_engine.lef
	awk '/PIN VDD/ { pin = 1 } /END VDD/ { pin = 0 } pin && /LAYER M9/ { m9 = 1 } \
	  pin && m9 && /^ *RECT/ && !moved { $$2 += 0.5; $$4 += 0.5; moved = 1 } { print }' \
	  $(HANDOFF_DIR)/lpm_engine/lpm_engine.lef > $(HANDOFF_FAILS)/supply/lpm_engine/lpm_engine.lef
	$(call HANDOFF_FAIL_TIMING,port,func) & $(call HANDOFF_FAIL_TIMING,values,func) & \
	$(call HANDOFF_FAIL_TIMING,sourced,func) & $(call HANDOFF_FAIL_TIMING,held,shift) & \
	$(call HANDOFF_FAIL_LAYOUT,port,lpm_pipeline) & $(call HANDOFF_FAIL_LAYOUT,supply,lpm_engine); wait
	! scripts/handoff_readback.sh $(foreach case,$(HANDOFF_FAIL_CASES),$(HANDOFF_FAILS)/$(case)/timing.log) \
	  $(HANDOFF_FAILS)/port/layout.log $(HANDOFF_FAILS)/supply/layout.log | tee $(HANDOFF_FAILS)/check.log
	grep -q "port 'credit_outx' not found" $(HANDOFF_FAILS)/port/timing.log
	grep -q 'credit_out differs in shape' $(HANDOFF_FAILS)/port/layout.log
	grep -q 'loaded drivers have no parasitics; slack differs from sign-off' $(HANDOFF_FAILS)/values/timing.log
	grep -q 'does not stand alone: source /opt/signoff/sdc.tcl' $(HANDOFF_FAILS)/sourced/timing.log
	grep -qE 'shift at slow: [0-9]+ endpoints are unconstrained' $(HANDOFF_FAILS)/held/timing.log
	grep -q 'VDD has a pin off its straps on M9' $(HANDOFF_FAILS)/supply/layout.log
	test "$$(grep -c '^FAIL readback: ' $(HANDOFF_FAILS)/check.log)" -eq 6
	echo "PASS handoff-fails: each bad copy fails the hand-off for its own reason"
