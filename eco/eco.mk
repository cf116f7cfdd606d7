# Release 1.4.1: COMMAND_STATUS[3] cleared by a write of 1. Release 1.4's RTL and bench stay as
# they are, and the patches are applied to copies in build/eco.
ECO_DIR = build/eco
BENCH_FILES = $(wildcard tb/*.sv)

.PHONY: eco-sources eco-synth eco-equivalence eco-bench eco-bench-verilator eco-bench-release eco-bench-fails
eco-sources: $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp

$(ECO_DIR)/rtl.stamp: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
	touch $@

$(ECO_DIR)/tb.stamp: eco/bench.patch $(BENCH_FILES)
	rm -rf $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -s -p1 -d $(ECO_DIR) < eco/bench.patch
	touch $@

# The patched dispatcher through the project's own synthesis rule, run inside the copy, whose
# rtl/ is the patched one.
eco-synth: $(ECO_DIR)/build/lpm_dispatcher/synth.v
$(ECO_DIR)/build/lpm_dispatcher/synth.v: $(ECO_DIR)/rtl.stamp tools/tools.mk tools/synth.tcl \
    constraints/lpm_dispatcher_func.sdc constraints/lpm_func.sdc
	ln -sfn $(CURDIR)/tools $(ECO_DIR)/tools
	ln -sfn $(CURDIR)/constraints $(ECO_DIR)/constraints
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f $(CURDIR)/tools/tools.mk build/lpm_dispatcher/synth.v \
	  THREADS=$(THREADS)

# the patched dispatcher's synthesized netlist against the patched RTL
eco-equivalence: $(ECO_DIR)/build/lpm_dispatcher/synth.v
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f $(CURDIR)/tools/tools.mk eqcheck-lpm_dispatcher \
	  EQCHECK_NETLIST=build/lpm_dispatcher/synth.v THREADS=$(THREADS)

# the engine bench as sign-off runs it, on release 1.4.1 and on release 1.4
eco-bench: eco-sources
	tools/bench.sh $(ECO_DIR)/bench $(ECO_DIR)/rtl $(ECO_DIR)/tb

eco-bench-verilator: eco-sources
	tools/bench.sh $(ECO_DIR)/bench_verilator $(ECO_DIR)/rtl $(ECO_DIR)/tb verilator

eco-bench-release:
	tools/bench.sh $(ECO_DIR)/bench_release rtl tb

# Release 1.4.1's bench on release 1.4's RTL must fail in the ecc run alone, on COMMAND_STATUS.
# +keep_going lists every failing line of the run.
eco-bench-fails: $(ECO_DIR)/tb.stamp
	! BENCH_PLUSARGS=+keep_going tools/bench.sh $(ECO_DIR)/bench_fails rtl $(ECO_DIR)/tb \
	  | tee $(ECO_DIR)/bench_fails.log
	test "$$(grep -c '^FAIL test=' $(ECO_DIR)/bench_fails.log)" -eq 1
	grep -q '^FAIL test=ecc ' $(ECO_DIR)/bench_fails.log
	grep -q 'BENCH FAIL ecc: COMMAND_STATUS' $(ECO_DIR)/bench_fails.log
