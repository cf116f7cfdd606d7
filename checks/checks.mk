CHECKS_DIR = build/checks

# the top under check
TOP_LEVEL ?= lpm_engine
TOP_DESIGN = $(if $(filter lpm_engine,$(TOP_LEVEL)),design.json,build/$(TOP_LEVEL)/design.json)

# The dispatcher's build folder, which also names its sign-off configuration and
# run. The scripts take it from the environment, the hand-off's included.
DISPATCHER ?= lpm_dispatcher
export DISPATCHER

CHECK_LEVELS = lpm_pipeline $(DISPATCHER) $(TOP_LEVEL)
CHECK_ENV = TOP_LEVEL=$(TOP_LEVEL) TOP_DESIGN=$(TOP_DESIGN)

# the newest netlist of a level, routed when it exists
check_netlist = $(or $(wildcard build/$(1)/final.v),build/$(1)/place.v)

# scan shift through every chain of the assembled block
.PHONY: scan-shift scan-shift-fails
chain_file = build/$(1)/scan_chains.txt
scan_levels = $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)):$(call chain_file,$(level)))

scan-shift:
	$(CHECK_ENV) SIMULATOR="$(SIM)" checks/scan_shift.sh $(CHECKS_DIR)/scan $(scan_levels)

# The first SI pin of the pipeline netlist is tied low, which must break one chain in
# each of the four pipelines.
scan-shift-fails:
	mkdir -p $(CHECKS_DIR)/scan_fails
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(call check_netlist,lpm_pipeline) > $(CHECKS_DIR)/scan_fails/lpm_pipeline.v
	! $(CHECK_ENV) SIMULATOR="$(SIM)" checks/scan_shift.sh $(CHECKS_DIR)/scan_fails $(CHECKS_DIR)/scan_fails/lpm_pipeline.v:build/lpm_pipeline/scan_chains.txt \
	  $(wordlist 2,3,$(scan_levels)) | tee $(CHECKS_DIR)/scan_fails/check.log
	grep -q '^FIGURE scan_shift_failed_chains 4$$' $(CHECKS_DIR)/scan_fails/check.log

# The pipeline's core_reset_n register is moved from clk to ring_clk in a copy of its
# netlist, which must leave its chain crossing between the clocks without a lockup latch.
.PHONY: scan-crossing-fails
scan-crossing-fails:
	mkdir -p $(CHECKS_DIR)/scan_crossing_fails
	sed '/^ SDFH[^ ]* \\core_reset_n\$$_DFF_P_ /,/;/ s/\.CLK([^)]*)/.CLK(ring_clk)/' $(call check_netlist,lpm_pipeline) \
	  > $(CHECKS_DIR)/scan_crossing_fails/lpm_pipeline.v
	! $(CHECK_ENV) SIMULATOR="$(SIM)" checks/scan_shift.sh $(CHECKS_DIR)/scan_crossing_fails \
	  $(CHECKS_DIR)/scan_crossing_fails/lpm_pipeline.v:build/lpm_pipeline/scan_chains.txt \
	  $(wordlist 2,3,$(scan_levels)) | tee $(CHECKS_DIR)/scan_crossing_fails/check.log
	grep -q '^FAIL scan_chains: lpm_pipeline chain [0-9]* crosses from .*core_reset_n.* without a lockup latch$$' \
	  $(CHECKS_DIR)/scan_crossing_fails/check.log

# control outputs known after reset, on the RTL and the synthesized netlists
.PHONY: xprop xprop-rtl xprop-netlist xprop-fails
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	SIMULATOR="$(SIM)" checks/xprop.sh $(CHECKS_DIR)/xprop_rtl rtl $(TOP_DESIGN)

xprop-netlist:
	SIMULATOR="$(SIM)" checks/xprop.sh $(CHECKS_DIR)/xprop_netlist netlist $(CHECK_LEVELS:%=build/%/synth.v)

# The pipeline's credit register is given an unknown D, which every pipeline must show.
xprop-fails:
	mkdir -p $(CHECKS_DIR)/xprop_fails
	sed '/credit_out\$$_SDFF_PP0_ (/,/);/ s/\.D([^)]*)/.D(1'"'"'bx)/' build/lpm_pipeline/synth.v \
	  > $(CHECKS_DIR)/xprop_fails/lpm_pipeline.v
	! SIMULATOR="$(SIM)" checks/xprop.sh $(CHECKS_DIR)/xprop_fails netlist $(CHECKS_DIR)/xprop_fails/lpm_pipeline.v \
	  build/$(DISPATCHER)/synth.v build/$(TOP_LEVEL)/synth.v | tee $(CHECKS_DIR)/xprop_fails/check.log
	for pipeline in 0 1 2 3; do \
	  grep -q "^FAIL xprop: u_pipeline_$$pipeline.credit_out is unknown" $(CHECKS_DIR)/xprop_fails/check.log || exit 1; \
	done

# flat setup and hold across the levels, and the port budgets that targets reads
.PHONY: flat-timing flat-timing-fails flat-timing-shift-fails
flat-timing:
	$(CHECK_ENV) checks/flat_timing.sh $(CHECKS_DIR)/flat

# Every buffer of the top is swapped for the weakest delay cell in the netlist that the
# check reads, so the top's wires must miss setup.
flat-timing-fails:
	mkdir -p $(CHECKS_DIR)/flat_fails
	! FLAT_TOP_EDIT='s/^ BUFx[0-9]+f?_ASAP7_75t_[RL] / HB1xp67_ASAP7_75t_R /' $(CHECK_ENV) \
	  checks/flat_timing.sh $(CHECKS_DIR)/flat_fails | tee $(CHECKS_DIR)/flat_fails/check.log
	grep -q '^note: $(TOP_LEVEL) is read with the edit ' $(CHECKS_DIR)/flat_fails/check.log
	grep -q '^FAIL flat_timing: setup slack .* in func at the slow corner' $(CHECKS_DIR)/flat_fails/check.log

# With scan_en held at the port in shift, every register behind a clock gate goes untimed,
# so the check must fail on unconstrained endpoints in shift and in shift alone.
flat-timing-shift-fails:
	mkdir -p $(CHECKS_DIR)/flat_shift_fails
	! FLAT_SHIFT_AT_PORT=1 $(CHECK_ENV) checks/flat_timing.sh $(CHECKS_DIR)/flat_shift_fails \
	  | tee $(CHECKS_DIR)/flat_shift_fails/check.log
	for corner in slow fast; do \
	  grep -q "^FAIL flat_timing: [0-9]* endpoints of the shift $$corner session are unconstrained" \
	    $(CHECKS_DIR)/flat_shift_fails/check.log || exit 1; \
	done
	! grep -q '^FAIL flat_timing: .* of the func ' $(CHECKS_DIR)/flat_shift_fails/check.log

# The bus plan's tables from the routed top and the flat timing. The bus report is not a
# prerequisite, because its rule would rebuild the top's layout whenever a flow script
# has changed; the generator refuses a report older than the top instead. The generator
# reads release 1.0's top alone, so flat timing of another top is refused here, before it
# can reach the page.
.PHONY: bus-plan bus-plan-fails
bus-plan:
	@grep -q '^lpm_engine ' $(CHECKS_DIR)/flat/sources.txt || { echo "FAIL bus_plan: the flat timing in" \
	  "$(CHECKS_DIR)/flat is not of lpm_engine; run make flat-timing TOP_LEVEL=lpm_engine"; exit 1; }
	python3 checks/bus_plan.py

# The allocation bus is left out of a copy of the bus report, which must stop the page
# from being written.
bus-plan-fails:
	@[ $(TOP_LEVEL) = lpm_engine ] || { echo "FAIL bus_plan: the bus plan reads lpm_engine alone," \
	  "and $(TOP_LEVEL) has no bus report"; exit 1; }
	mkdir -p $(CHECKS_DIR)/bus_plan_fails
	grep -v '^allocation ' build/lpm_engine/buses.txt > $(CHECKS_DIR)/bus_plan_fails/buses.txt
	! BUS_PLAN_BUSES=$(CHECKS_DIR)/bus_plan_fails/buses.txt python3 checks/bus_plan.py | tee $(CHECKS_DIR)/bus_plan_fails/check.log
	grep -q '^FAIL bus_plan: no figures for allocation$$' $(CHECKS_DIR)/bus_plan_fails/check.log

# the specification's targets that sign-off does not measure
.PHONY: targets targets-fails
targets:
	$(CHECK_ENV) checks/targets.py

# Pipeline 1 is moved 5 um east in a copy of the top's DEF, which must widen its west
# channel past the limit.
targets-fails:
	mkdir -p $(CHECKS_DIR)/targets_fails
	awk '$$2 == "u_pipeline_1" && $$3 == "lpm_pipeline" { $$7 += 5000 } { print }' \
	  $(or $(wildcard build/$(TOP_LEVEL)/final.def),build/$(TOP_LEVEL)/place.def) > $(CHECKS_DIR)/targets_fails/$(TOP_LEVEL).def
	! TARGETS_TOP_DEF=$(CHECKS_DIR)/targets_fails/$(TOP_LEVEL).def $(CHECK_ENV) checks/targets.py \
	  | tee $(CHECKS_DIR)/targets_fails/check.log
	grep -q '^FAIL channels: .*u_pipeline_0 to u_pipeline_1 ' $(CHECKS_DIR)/targets_fails/check.log

# Spare clusters of each routed level against the spare script's contract. OpenROAD
# refuses the layout tool's database schema, so the check runs in the layout tool.
.PHONY: spares spares-fails
spares:
	LAYOUT_TOOL="$(PNR)" checks/spares.sh $(CHECKS_DIR)/spares $(CHECK_LEVELS:%=$(CHECK_BUILD)/%)

# The register block's clusters (letter r) are removed from a copy of the dispatcher's
# database, which must fail that unit and no other item.
spares_fault_dir = $(CHECKS_DIR)/spares_fails
spares-fails:
	rm -rf $(spares_fault_dir)
	mkdir -p $(spares_fault_dir)/lpm_dispatcher
	cp $(CHECK_BUILD)/$(DISPATCHER)/scan_chains.txt $(spares_fault_dir)/lpm_dispatcher/
	SPARES_SOURCE=$(CHECK_BUILD)/$(DISPATCHER)/final.odb SPARES_LETTER=r \
	  SPARES_COPY=$(spares_fault_dir)/lpm_dispatcher/final.odb $(PNR) checks/spares_remove.tcl \
	  > $(spares_fault_dir)/remove.log 2>&1 || { tail -5 $(spares_fault_dir)/remove.log; exit 1; }
	! LAYOUT_TOOL="$(PNR)" checks/spares.sh $(spares_fault_dir)/check $(spares_fault_dir)/lpm_dispatcher \
	  | tee $(spares_fault_dir)/check.log
	grep -q '^FAIL spares: lpm_dispatcher unit r: 0 clusters beside ' $(spares_fault_dir)/check.log
	! grep '^FAIL spares: lpm_dispatcher ' $(spares_fault_dir)/check.log | grep -v '^FAIL spares: lpm_dispatcher unit r: '

# Base layers of each level's routed DEF against the committed record. A level's
# folder can be named on its own (BASE_DIGEST_FOLDER_lpm_dispatcher=...), so that a
# metal-only change can be checked on the database that it starts from.
.PHONY: base-digest base-digest-record base-digest-fails
BASE_DIGEST_REFERENCE = checks/base-layers.ref
BASE_DIGEST_LEVELS ?= lpm_pipeline lpm_dispatcher lpm_engine
BASE_DIGEST_BUILD ?= build
base_digest_def = $(or $(BASE_DIGEST_FOLDER_$(1)),$(BASE_DIGEST_BUILD)/$(1))/final.def
base_digest_inputs = $(foreach level,$(BASE_DIGEST_LEVELS),$(level)=$(call base_digest_def,$(level)))

base-digest:
	$(PYTHON_EXE) checks/base_digest.py compare $(BASE_DIGEST_REFERENCE) $(base_digest_inputs) \
	  --listings $(CHECKS_DIR)/base_digest

# BASE_DIGEST_RUN names the run that built the DEFs.
base-digest-record:
	$(PYTHON_EXE) checks/base_digest.py record $(BASE_DIGEST_REFERENCE) $(base_digest_inputs) \
	  --listings $(CHECKS_DIR)/base_digest

# The first placed SDFHx1 of a copy of the dispatcher's DEF is moved one site east,
# which must fail the dispatcher on that master alone.
base_digest_fault_dir = $(CHECKS_DIR)/base_digest_fails
base-digest-fails:
	mkdir -p $(base_digest_fault_dir)
	awk '/^ROW / && !step { step = $$(NF - 2) } !done && $$1 == "-" && $$3 == "SDFHx1_ASAP7_75t_R" && $$5 == "PLACED" \
	  { $$7 += step; done = 1 } { print }' $(call base_digest_def,lpm_dispatcher) > $(base_digest_fault_dir)/final.def
	@! cmp -s $(call base_digest_def,lpm_dispatcher) $(base_digest_fault_dir)/final.def || { echo "FAIL base_digest:" \
	  "$(call base_digest_def,lpm_dispatcher) has no placed SDFHx1_ASAP7_75t_R to move"; exit 1; }
	! $(PYTHON_EXE) checks/base_digest.py compare $(BASE_DIGEST_REFERENCE) lpm_dispatcher=$(base_digest_fault_dir)/final.def \
	  --listings $(CHECKS_DIR)/base_digest | tee $(base_digest_fault_dir)/check.log
	grep -q '^FAIL base_digest: lpm_dispatcher components differ' $(base_digest_fault_dir)/check.log
	grep -q '^FAIL base_digest: lpm_dispatcher master SDFHx1_ASAP7_75t_R differs' $(base_digest_fault_dir)/check.log
	test $$(grep -c '^FAIL base_digest: lpm_dispatcher master ' $(base_digest_fault_dir)/check.log) = 1

# The engine bench on the RTL before the reset mends (checks/reset_mends_reverted.patch) must
# fail in core_reset on a key transfer at E2, in reset_access on the held_access assertion,
# with the word that the core took lost, and in ring_reset on the assertion in its
# handshake cases, and in no other run. +keep_going lists every failing line of a run.
RESET_FAILS_DIR = $(CHECKS_DIR)/reset_fails

.PHONY: bench-reset-fails
bench-reset-fails:
	rm -rf $(RESET_FAILS_DIR)
	mkdir -p $(RESET_FAILS_DIR)
	cp -r rtl $(RESET_FAILS_DIR)/rtl
	patch -s -p1 -d $(RESET_FAILS_DIR) < checks/reset_mends_reverted.patch
	! BENCH_PLUSARGS=+keep_going tools/bench.sh $(RESET_FAILS_DIR)/bench $(RESET_FAILS_DIR)/rtl tb \
	  | tee $(RESET_FAILS_DIR)/bench.log
	test "$$(grep -c '^FAIL test=' $(RESET_FAILS_DIR)/bench.log)" -eq 3
	grep -q '^FAIL test=core_reset ' $(RESET_FAILS_DIR)/bench.log
	grep -q '^FAIL test=reset_access ' $(RESET_FAILS_DIR)/bench.log
	grep -q '^FAIL test=ring_reset ' $(RESET_FAILS_DIR)/bench.log
	grep -q '^BENCH FAIL core_reset: key transfer (key_valid ..) at E2,' $(RESET_FAILS_DIR)/bench/runs/test=core_reset.log
	grep -qE 'Scope: .*u_ring_station\.held_access$$|Assertion failed in .*u_ring_station\.held_access' \
	  $(RESET_FAILS_DIR)/bench/runs/test=reset_access.log
	grep -q '^BENCH FAIL reset_access: ring reset at clk .* the core took NODE_COMMAND at c4' \
	  $(RESET_FAILS_DIR)/bench/runs/test=reset_access.log
	grep -qE 'Scope: .*u_ring_station\.held_access$$|Assertion failed in .*u_ring_station\.held_access' \
	  $(RESET_FAILS_DIR)/bench/runs/test=ring_reset.log
	! grep '^BENCH FAIL' $(RESET_FAILS_DIR)/bench/runs/test=core_reset.log $(RESET_FAILS_DIR)/bench/runs/test=reset_access.log \
	  | grep -vE ': key transfer |: ring reset at clk |: [0-9]+ failures '

# The engine bench with release 1.5's held_access check (checks/held_access_release_1.5.patch)
# must fail in ring_reset alone, on the check in its handshake cases; so must the current
# RTL when those cases restart clk 0.5 ns after a held access was loaded
# (+handshake_restart_early).
HELD_FAILS_DIR = $(CHECKS_DIR)/held_access_fails

.PHONY: bench-held-access-fails
bench-held-access-fails:
	rm -rf $(HELD_FAILS_DIR)
	mkdir -p $(HELD_FAILS_DIR)
	cp -r rtl $(HELD_FAILS_DIR)/rtl
	patch -s -p1 -d $(HELD_FAILS_DIR) < checks/held_access_release_1.5.patch
	! tools/bench.sh $(HELD_FAILS_DIR)/release $(HELD_FAILS_DIR)/rtl tb | tee $(HELD_FAILS_DIR)/release.log
	test "$$(grep -c '^FAIL test=' $(HELD_FAILS_DIR)/release.log)" -eq 1
	grep -q '^FAIL test=ring_reset ' $(HELD_FAILS_DIR)/release.log
	grep -qE 'Scope: .*u_ring_station\.held_access$$|Assertion failed in .*u_ring_station\.held_access' \
	  $(HELD_FAILS_DIR)/release/runs/test=ring_reset.log
	! BENCH_PLUSARGS=+handshake_restart_early tools/bench.sh $(HELD_FAILS_DIR)/early rtl tb | tee $(HELD_FAILS_DIR)/early.log
	test "$$(grep -c '^FAIL test=' $(HELD_FAILS_DIR)/early.log)" -eq 1
	grep -q '^FAIL test=ring_reset ' $(HELD_FAILS_DIR)/early.log
	grep -qE 'Scope: .*u_ring_station\.held_access$$|Assertion failed in .*u_ring_station\.held_access' \
	  $(HELD_FAILS_DIR)/early/runs/test=ring_reset.log

# every check in turn, each run even when an earlier one failed
.PHONY: checks
checks:
	@failed=""; \
	for check in scan-shift xprop flat-timing targets macro-clocks engine-power release-compare spares base-digest; do \
	  $(MAKE) --no-print-directory $$check BASE_DIGEST_FOLDER_lpm_dispatcher=build/$(DISPATCHER) \
	    BASE_DIGEST_FOLDER_lpm_engine=build/$(TOP_LEVEL) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks of $(TOP_LEVEL):$$failed"; exit 1; fi; \
	echo "PASS checks of $(TOP_LEVEL)"

# Macro clock pulses against accesses, and the pipelines' power at the engine's activity,
# from the engine bench's workload on the routed netlists. CHECK_BUILD names the build folder
# whose netlists and sign-off runs are read. The netlists are no prerequisites, because their
# rules would lay the levels out again; the activity script takes a run again only when one
# of its inputs has changed.
CHECK_BUILD ?= build
ACTIVITY_DIR = $(CHECKS_DIR)/activity
activity_netlists = $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(level)/final.v)

.PHONY: macro-clocks macro-clocks-fails engine-power
macro-clocks:
	SIMULATOR="$(SIM)" checks/engine_activity.sh $(ACTIVITY_DIR)/engine engine $(activity_netlists)
	$(CHECK_ENV) checks/macro_clocks.py $(ACTIVITY_DIR)/engine/sim.log $(activity_netlists)

# The enable of trie_stage[3]'s macro clock gate is tied high in a copy of the pipeline
# netlist, which must fail that macro's clock pin in each of the four pipelines and no other.
macro_fault_dir = $(CHECKS_DIR)/macro_clocks_fails
macro-clocks-fails:
	mkdir -p $(macro_fault_dir)
	sed '/^ ICG[^ ]* \\trie_stage\[3\]\.u_stage\.u_sram\.u_clock_gate\.u_cell /,/;/ s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' \
	  $(CHECK_BUILD)/lpm_pipeline/final.v > $(macro_fault_dir)/lpm_pipeline.v
	@! cmp -s $(CHECK_BUILD)/lpm_pipeline/final.v $(macro_fault_dir)/lpm_pipeline.v || { echo "FAIL macro_clocks:" \
	  "$(CHECK_BUILD)/lpm_pipeline/final.v has no clock gate of trie_stage[3]'s macro to break"; exit 1; }
	SIMULATOR="$(SIM)" checks/engine_activity.sh $(macro_fault_dir) clocks $(macro_fault_dir)/lpm_pipeline.v \
	  $(wordlist 2,3,$(activity_netlists))
	! $(CHECK_ENV) checks/macro_clocks.py $(macro_fault_dir)/sim.log $(macro_fault_dir)/lpm_pipeline.v \
	  $(wordlist 2,3,$(activity_netlists)) | tee $(macro_fault_dir)/check.log
	awk '$$1 ~ /\// && $$6 == "fail" {print $$1}' $(macro_fault_dir)/check.log | sort > $(macro_fault_dir)/failing.txt
	for pipeline in 0 1 2 3; do echo "u_pipeline_$$pipeline.trie_stage[3].u_stage.u_sram.u_macro/clk"; done \
	  > $(macro_fault_dir)/expected.txt
	diff $(macro_fault_dir)/expected.txt $(macro_fault_dir)/failing.txt

engine-power:
	SIMULATOR="$(SIM)" checks/engine_activity.sh $(ACTIVITY_DIR)/engine engine $(activity_netlists)
	SIMULATOR="$(SIM)" checks/engine_activity.sh $(ACTIVITY_DIR)/pipeline pipeline $(CHECK_BUILD)/lpm_pipeline/final.v
	$(CHECK_ENV) checks/engine_power.py --build $(CHECK_BUILD) --top $(TOP_LEVEL) --engine $(ACTIVITY_DIR)/engine \
	  --pipeline $(ACTIVITY_DIR)/pipeline --out $(CHECKS_DIR)/engine_power --jobs $(THREADS)

# Every level's RTL changed from release 1.4, but no port, pin or outline, so both
# partitions' LEF outline and pins are compared with release 1.4's.
.PHONY: release-compare release-compare-fails
RELEASE_REFERENCE = checks/release-1.4.ref
RELEASE_INPUTS = --lef lpm_pipeline=build/lpm_pipeline/lpm_pipeline.lef

release-compare:
	$(PYTHON_EXE) checks/release_compare.py compare $(RELEASE_REFERENCE) $(RELEASE_INPUTS) \
	  --lef lpm_dispatcher=build/$(DISPATCHER)/lpm_dispatcher.lef

# One dispatcher pin moved by one grid step in a copy of the LEF, which must fail that pin alone.
release-compare-fails:
	mkdir -p $(CHECKS_DIR)/release_fails
	awk '/^ *PIN key_ready/ { pin = 1 } pin && /^ *RECT / && !done { $$3 = sprintf("%.3f", $$3 + 0.024); $$5 = sprintf("%.3f", $$5 + 0.024); done = 1 } { print }' \
	  build/$(DISPATCHER)/lpm_dispatcher.lef > $(CHECKS_DIR)/release_fails/lpm_dispatcher.lef
	! $(PYTHON_EXE) checks/release_compare.py compare $(RELEASE_REFERENCE) $(RELEASE_INPUTS) \
	  --lef lpm_dispatcher=$(CHECKS_DIR)/release_fails/lpm_dispatcher.lef | tee $(CHECKS_DIR)/release_fails/check.log
	grep -q '^FAIL release_compare: only in this build: lef lpm_dispatcher pin key_ready ' $(CHECKS_DIR)/release_fails/check.log
	grep -q '^PASS lef lpm_pipeline' $(CHECKS_DIR)/release_fails/check.log
