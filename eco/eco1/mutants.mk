# Mutants in the RTL lines of ECO 1, each built and run against the patched bench

ECO1_MUTANTS_DIR := $(ECO1_DIR)/mutants
ECO1_MUTANTS_COUNT ?= 24
ECO1_MUTANTS_SEED ?= 1
ECO1_MUTANTS_JOBS ?= 3
ECO1_MUTANTS_CPUS ?= 0-2
ECO1_MUTANTS_ARGS = --patch eco/eco1/rtl.patch --count $(ECO1_MUTANTS_COUNT) --seed $(ECO1_MUTANTS_SEED) \
  --jobs $(ECO1_MUTANTS_JOBS) --cpus $(ECO1_MUTANTS_CPUS) --verilator $(or $(VERILATOR),verilator)

.PHONY: eco1-mutants eco1-mutants-fault

# The new rule's directed tests are in the table run, which is therefore tried first.
eco1-mutants: $(ECO1_DESIGN) eco/eco1/mutants.py
	$(PYTHON) eco/eco1/mutants.py --design $(ECO1_DESIGN) --out $(ECO1_MUTANTS_DIR) $(ECO1_MUTANTS_ARGS) \
	  --first test=table

# The same check on the patched bench without its table run must fail and name a survivor. Benches
# whose inputs match are taken from eco1-mutants, where it has run.
ECO1_MUTANTS_FAULT_DIR := $(ECO1_DIR)/mutants_fault

eco1-mutants-fault: $(ECO1_DESIGN) eco/eco1/mutants.py
	rm -rf $(ECO1_MUTANTS_FAULT_DIR)
	mkdir -p $(ECO1_MUTANTS_FAULT_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"].remove("+test=table"); print(json.dumps(design, indent=2))' \
	  $(ECO1_DESIGN) > $(ECO1_MUTANTS_FAULT_DIR)/design.json
	if $(PYTHON) eco/eco1/mutants.py --design $(ECO1_MUTANTS_FAULT_DIR)/design.json --out $(ECO1_MUTANTS_FAULT_DIR) \
	  $(ECO1_MUTANTS_ARGS) --reuse $(ECO1_MUTANTS_DIR) > $(ECO1_MUTANTS_FAULT_DIR)/check.log 2>&1; then \
	  echo "the mutants check passed a bench without its table run"; exit 1; fi
	grep -m 1 "^ECO1-MUTANTS SURVIVOR " $(ECO1_MUTANTS_FAULT_DIR)/check.log \
	  || { tail -5 $(ECO1_MUTANTS_FAULT_DIR)/check.log; exit 1; }
