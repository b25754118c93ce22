# Mutants in the RTL lines of ECO 2, each built and run against the patched bench

ECO2_MUTANTS_DIR := $(ECO2_DIR)/mutants
ECO2_MUTANTS_COUNT ?= 24
ECO2_MUTANTS_SEED ?= 1
ECO2_MUTANTS_JOBS ?= 4
ECO2_MUTANTS_CPUS ?= 4-7
# The benches are compiled without C++ optimization, which takes minutes where the optimized build
# takes a quarter of an hour, and the runs are about seven times slower, so each gets 300 s.
ECO2_MUTANTS_ARGS = --patch eco/eco2/rtl.patch --count $(ECO2_MUTANTS_COUNT) --seed $(ECO2_MUTANTS_SEED) \
  --jobs $(ECO2_MUTANTS_JOBS) --cpus $(ECO2_MUTANTS_CPUS) --build-threads 1 --cflags=-O0 --run-timeout 300 \
  --verilator $(or $(VERILATOR),verilator)

# the run that holds the no-op cases
ECO2_NOOP_RUN := test=deadlock+noop

.PHONY: eco2-mutants eco2-mutants-fault

# The no-op cases are tried first.
eco2-mutants: $(ECO2_DESIGN) eco/eco2/mutants.py
	$(PYTHON) eco/eco2/mutants.py --design $(ECO2_DESIGN) --out $(ECO2_MUTANTS_DIR) $(ECO2_MUTANTS_ARGS) \
	  --first $(ECO2_NOOP_RUN)

# The same check on a bench that sends no kind 3 must fail and name a survivor. Without the no-op
# cases alone every drawn mutant is still caught, by the errors run's no-op steps and flag bound
# and by the random runs' no-ops, so the bad input leaves out those runs too. Benches whose inputs
# match are taken from eco2-mutants, where it has run.
ECO2_MUTANTS_FAULT_DIR := $(ECO2_DIR)/mutants_fault
ECO2_MUTANTS_FAULT_DROPPED := +test=errors;+test=random +seed=1;+test=random +seed=2

eco2-mutants-fault: $(ECO2_DESIGN) eco/eco2/mutants.py
	rm -rf $(ECO2_MUTANTS_FAULT_DIR)
	mkdir -p $(ECO2_MUTANTS_FAULT_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); plusargs = design["bench"]["plusargs"]; \
	  plusargs[plusargs.index("+$(ECO2_NOOP_RUN)")] = "+test=deadlock"; \
	  [plusargs.remove(run) for run in sys.argv[2].split(";")]; print(json.dumps(design, indent=2))' \
	  $(ECO2_DESIGN) "$(ECO2_MUTANTS_FAULT_DROPPED)" > $(ECO2_MUTANTS_FAULT_DIR)/design.json
	if $(PYTHON) eco/eco2/mutants.py --design $(ECO2_MUTANTS_FAULT_DIR)/design.json --out $(ECO2_MUTANTS_FAULT_DIR) \
	  $(ECO2_MUTANTS_ARGS) --reuse $(ECO2_MUTANTS_DIR) > $(ECO2_MUTANTS_FAULT_DIR)/check.log 2>&1; then \
	  echo "the mutants check passed a bench that sends no kind 3"; exit 1; fi
	grep -m 1 "^ECO2-MUTANTS SURVIVOR " $(ECO2_MUTANTS_FAULT_DIR)/check.log \
	  || { tail -5 $(ECO2_MUTANTS_FAULT_DIR)/check.log; exit 1; }
