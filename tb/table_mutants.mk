# Mutants in the RTL lines changed since release 1.1, each built and run against the bench

TABLE_MUTANTS_BASE := 6246923
TABLE_MUTANTS_DIR := build/table_mutants/check
TABLE_MUTANTS_FAULT_DIR := build/table_mutants/fault
TABLE_MUTANTS_COUNT ?= 24
TABLE_MUTANTS_SEED ?= 1
TABLE_MUTANTS_JOBS ?= 3
TABLE_MUTANTS_CPUS ?= 0-2
TABLE_MUTANTS_ARGS = --base $(TABLE_MUTANTS_BASE) --count $(TABLE_MUTANTS_COUNT) --seed $(TABLE_MUTANTS_SEED) \
  --jobs $(TABLE_MUTANTS_JOBS) --cpus $(TABLE_MUTANTS_CPUS) --verilator $(or $(VERILATOR),verilator)

.PHONY: table-mutants table-mutants-fault

# The table rule's directed tests are in the table run, which is therefore tried first.
table-mutants: design.json scripts/table_mutants.py
	$(PYTHON) scripts/table_mutants.py --design design.json --out $(TABLE_MUTANTS_DIR) $(TABLE_MUTANTS_ARGS) \
	  --first test=table

# The same check on the bench without its table run must fail and name a survivor. Benches whose
# inputs match are taken from table-mutants, where it has run.
table-mutants-fault: design.json scripts/table_mutants.py
	rm -rf $(TABLE_MUTANTS_FAULT_DIR)
	mkdir -p $(TABLE_MUTANTS_FAULT_DIR)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"].remove("+test=table"); print(json.dumps(design, indent=2))' \
	  design.json > $(TABLE_MUTANTS_FAULT_DIR)/design.json
	if $(PYTHON) scripts/table_mutants.py --design $(TABLE_MUTANTS_FAULT_DIR)/design.json \
	  --out $(TABLE_MUTANTS_FAULT_DIR) $(TABLE_MUTANTS_ARGS) --reuse $(TABLE_MUTANTS_DIR) \
	  > $(TABLE_MUTANTS_FAULT_DIR)/check.log 2>&1; then \
	  echo "the mutants check passed a bench without its table run"; exit 1; fi
	grep -m 1 "^TABLE-MUTANTS SURVIVOR " $(TABLE_MUTANTS_FAULT_DIR)/check.log \
	  || { tail -5 $(TABLE_MUTANTS_FAULT_DIR)/check.log; exit 1; }
