MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODELS := lpm_commands lpm_dispatch
MODEL_THREADS ?= 0

.PHONY: model model-old-rule model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%-verifier

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v rumur >/dev/null 2>&1 || \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y rumur || \
	  { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# never -march=native here, because gcc 12.2 miscompiles under it on some hosts
$(MODEL_BUILD)/%-verifier: $(MODEL_BUILD)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%-verifier
	@echo "checking $*"
	@start=$$(date +%s); $< > $@.partial 2>&1; status=$$?; \
	  awk '/error trace for/ { getline; getline; print; next } \
	    /cover|violated|Rule |Startstate|No error|error\(s\)|states, / { print }' $@.partial; \
	  echo "$* took $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && mv $@.partial $@

# release 1.2's flip rule must fail on a key that reads the replica's old word. One
# thread keeps the search breadth first, so the trace is the shortest one.
model-old-rule: $(MODEL_BUILD)/lpm_commands_old_rule.log

$(MODEL_BUILD)/lpm_commands_old_rule.c: $(MODEL_DIR)/lpm_commands.m $(MODEL_DIR)/model.mk | model-tools
	mkdir -p $(MODEL_BUILD)
	sed 's/^  OLD_FLIP_RULE: false;/  OLD_FLIP_RULE: true;/' $< > $(MODEL_BUILD)/lpm_commands_old_rule.m
	grep -q '^  OLD_FLIP_RULE: true;' $(MODEL_BUILD)/lpm_commands_old_rule.m
	rumur --deadlock-detection stuck --threads 1 --output $@ $(MODEL_BUILD)/lpm_commands_old_rule.m

$(MODEL_BUILD)/lpm_commands_old_rule.log: $(MODEL_BUILD)/lpm_commands_old_rule-verifier
	@echo "checking lpm_commands with release 1.2's flip rule, which must fail"
	@start=$$(date +%s); $< > $@.partial 2>&1; status=$$?; \
	  awk '/error trace for/ { getline; getline; print; next } /Rule "core reset"|error\(s\)|states, / { print }' $@.partial; \
	  echo "lpm_commands_old_rule took $$(( $$(date +%s) - start )) s"; \
	  test $$status -ne 0 && grep -q 'Assertion failed: .*: key read an old word through the replica$$' $@.partial && \
	  mv $@.partial $@

# mutant proofs
MUTANT_BUILD ?= $(MODEL_DIR)/../build/mutant_proofs
PIPELINE_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/lpm_pipeline.json'))['files']))")

.PHONY: mutant-proofs mutant-read-value

mutant-proofs: mutant-read-value
	$(PYTHON_EXE) $(MODEL_DIR)/mutants/mutants.py --out $(MUTANT_BUILD) --jobs 4 --timeout 1800

mutant-read-value:
	mkdir -p $(MUTANT_BUILD)/read_value
	$(PYTHON_EXE) -c "import sys; sys.path.insert(0, '$(MODEL_DIR)/mutants'); import mutants; \
	  from pathlib import Path; mutants.write_gate(19, Path('$(MUTANT_BUILD)/read_value/gate'))"
	sed 's/module fakeram_256x64/module fakeram_256x64_mutant/' models/fakeram_256x64.sv \
	  > $(MUTANT_BUILD)/read_value/fakeram_mutant.sv
	iverilog -g2012 -o $(MUTANT_BUILD)/read_value/sim $(PIPELINE_FILES) $(MUTANT_BUILD)/read_value/gate/*.sv \
	  $(MODEL_DIR)/mutants/icg.sv models/fakeram_256x64.sv $(MUTANT_BUILD)/read_value/fakeram_mutant.sv \
	  $(MODEL_DIR)/mutants/read_value_tb.sv 2> $(MUTANT_BUILD)/read_value/compile.log
	vvp -n $(MUTANT_BUILD)/read_value/sim | tee $(MUTANT_BUILD)/read_value/sim.log
	grep -q '^FAIL' $(MUTANT_BUILD)/read_value/sim.log
