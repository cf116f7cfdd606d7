# Release 1.4.1: COMMAND_STATUS[3] cleared by a write of 1. Release 1.4's RTL stays as it is,
# and the patch is applied to a copy in build/eco.
ECO_DIR = build/eco

.PHONY: eco-sources eco-synth eco-equivalence
eco-sources: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_DIR)/rtl $@
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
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
