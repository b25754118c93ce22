# Equivalence of the RTL against a mutant of it, for mutants that no legal input should expose.
# The golden is the reference of the RTL inside an environment that keeps the inputs legal. The
# candidate is the same environment around the mutated RTL, synthesized, and a second job proves
# that netlist equal to the mutated RTL, so the two passes together compare RTL with mutant.

MUTANT_DIR ?= $(realpath build)/mutants
MUTANT_BUDGET_S ?= 3600
MUTANT_THREADS ?= 2
MUTANT_CPUS ?= 0-1
MUTANT_LIBS = $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt))
MUTANT_LIB_LIST = $$(sed 's/.*/'"'"'&'"'"'/' $(SYNTH_DIR)/libraries.txt | paste -sd, -)

# Mutant 8: the credit step left on through the first cycle of a core flush
CREDIT_STEP_RTL := rtl/hl_pkg.sv rtl/hl_sync.sv rtl/hl_clock_gate.sv rtl/hl_reset_ctrl.sv rtl/hl_credit_link.sv
CREDIT_STEP_ENV := tb/hl_credit_env.sv
mutant_comma := ,
CREDIT_STEP_MODE := "mode: reset" "reset: {core_reset_request: 1$(mutant_comma) hub_reset_request: 1}" "reset_cycles: 40"

# $(1): folder, $(2): top, $(3): job mode lines, $(4): golden, $(5): candidate, $(6): hints
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['$(4)', 'in/ref.v.boxes']"; \
	  echo "  - ['$(5)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(MUTANT_LIB_LIST)]"; \
	  printf '%s\n' $(3); \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hub_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(6)']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

# $(1): folder, $(2): job name
define mutant_prove
	status=0; cd $(1) && taskset -c $(MUTANT_CPUS) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -3 $(1)/run.log; echo "$(2): exit $$status" | tee $(1)/verdict.txt; \
	  if [ $$status -ne 0 ]; then echo "$(2): not proved"; exit 1; fi
endef

mutant-proof-credit-step: $(SYNTH_DIR)/libraries.txt
	rm -rf $(MUTANT_DIR)/credit_step
	mkdir -p $(MUTANT_DIR)/credit_step/mutant $(MUTANT_DIR)/credit_step/rtl/in $(MUTANT_DIR)/credit_step/net/in
	cp -r rtl $(MUTANT_DIR)/credit_step/mutant/rtl
	patch -p1 -d $(MUTANT_DIR)/credit_step/mutant < tests/cases/tb_mutant_credit_step.patch
	taskset -c $(MUTANT_CPUS) $(SYNTH_TOOL) ref --top hl_credit_env --threads $(MUTANT_THREADS) $(MUTANT_LIBS) \
	  -o $(MUTANT_DIR)/credit_step/rtl/in/ref.v $(CREDIT_STEP_RTL) $(CREDIT_STEP_ENV) > $(MUTANT_DIR)/credit_step/ref.log 2>&1
	cd $(MUTANT_DIR)/credit_step/mutant && taskset -c $(MUTANT_CPUS) $(SYNTH_TOOL) ref --top hl_credit_env \
	  --threads $(MUTANT_THREADS) $(MUTANT_LIBS) -o ../net/in/ref.v $(CREDIT_STEP_RTL) $(CURDIR)/$(CREDIT_STEP_ENV) \
	  > ../mutant_ref.log 2>&1
	cd $(MUTANT_DIR)/credit_step/mutant && taskset -c $(MUTANT_CPUS) $(SYNTH_TOOL) --top hl_credit_env \
	  --threads $(MUTANT_THREADS) $(MUTANT_LIBS) --same-polarity --stages ../net/in/st -o ../net/in/net.v \
	  $(CREDIT_STEP_RTL) $(CURDIR)/$(CREDIT_STEP_ENV) > ../mutant_synth.log 2>&1
	cp $(MUTANT_DIR)/credit_step/net/in/net.v $(MUTANT_DIR)/credit_step/rtl/in/net.v
	cp -r $(MUTANT_DIR)/credit_step/net/in/st $(MUTANT_DIR)/credit_step/rtl/in/st
	$(call mutant_job,$(MUTANT_DIR)/credit_step/net,hl_credit_env,"mode: replace",in/ref.v,in/net.v,in/st)
	$(call mutant_prove,$(MUTANT_DIR)/credit_step/net,mutant netlist against the mutated RTL)
	$(call mutant_job,$(MUTANT_DIR)/credit_step/rtl,hl_credit_env,$(CREDIT_STEP_MODE),in/ref.v,in/net.v,in/st)
	$(call mutant_prove,$(MUTANT_DIR)/credit_step/rtl,RTL against the mutant netlist)

.PHONY: mutant-proof-credit-step
