THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PNR = laypnr -threads $(THREADS) -exit
export PNR_HOOKS = tools/hooks.tcl
SIM = poppy sim

LEVELS = lpm_pipeline lpm_dispatcher lpm_engine
RTL_FILES = $(wildcard rtl/*.sv)

# synthesis
$(LEVELS:%=build/%/synth.v): build/%/synth.v: tools/synth.tcl $(RTL_FILES) constraints/%_func.sdc constraints/lpm_func.sdc
	mkdir -p $(@D)
	rm -f $@
	gatesyn tools/synth.tcl $* $(@D) $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cp constraints/$*_func.sdc $(@D)/synth.sdc
	grep '^summary' $(@D)/synth.log

# equivalence of a partition's netlist with its RTL, the placed one unless EQCHECK_NETLIST names another
eqcheck_netlist = $(or $(EQCHECK_NETLIST),build/$(1)/place.v)

.PHONY: eqcheck-lpm_pipeline eqcheck-lpm_dispatcher
eqcheck-lpm_pipeline: build/lpm_pipeline/synth.v $(call eqcheck_netlist,lpm_pipeline)
	tools/eqcheck/prove.sh lpm_pipeline $(call eqcheck_netlist,lpm_pipeline) $(THREADS)

eqcheck-lpm_dispatcher: build/lpm_dispatcher/synth.v $(call eqcheck_netlist,lpm_dispatcher)
	tools/eqcheck/prove.sh lpm_dispatcher $(call eqcheck_netlist,lpm_dispatcher) $(THREADS)

# the tools that the flow needs, which come with the machine
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad sta verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
