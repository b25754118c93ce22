# Tools of the flow and how make calls them

SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The tools come with the machine; no package registry has them.
check-tools:
	for tool in $(SYNTH_TOOL) $(EQUIV_TOOL) $(LAYOUT_TOOL) openroad verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed on this machine"; exit 1; }; done

.PHONY: check-tools

# Synthesis runs on 4 threads pinned to its own cores; the netlist is the same at any thread count.
SYNTH_CPUS ?= 0-3
SYNTH_RUN = taskset -c $(SYNTH_CPUS)

# Synthesis
# $(1): output folder, $(2): LANES or empty for the RTL default
define synthesize
	rm -rf $(1)/stages
	mkdir -p $(1)
	$(SYNTH_RUN) $(SYNTH_TOOL) tools/synth.tcl $(1) "$(2)" $(FLOW_SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

$(SYNTH_NETLIST): tools/synth.tcl $(FLOW_SDC_FILES) design.json $(RTL_FILES)
	$(call synthesize,$(SYNTH_DIR),)

$(SYNTH_DIR)/lanes%/heulandite.v: tools/synth.tcl $(FLOW_SDC_FILES) design.json $(RTL_FILES)
	$(call synthesize,$(SYNTH_DIR)/lanes$*,$*)

# Equivalence of a netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below. Scan outputs are taken off both sides, and
# scan_en is held at 0, as in functional mode. An x of the reference must be matched whatever
# value it takes (golden_x: free), the stricter claim.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQCHECK_DIR = $(realpath build)/synth/eqcheck
EQCHECK_BUDGET_S ?= 1800

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH_RUN) $(SYNTH_TOOL) ref --top heulandite --threads 4 --remove-port scan_out \
	  $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -30 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'heulandite'"; \
	  echo "verilog_design2_top: 'heulandite'"; \
	  echo "liberty_files: [$$(sed 's/.*/'"'"'&'"'"'/' $(SYNTH_DIR)/libraries.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hub_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	status=0; cd $(EQCHECK_DIR) && $(SYNTH_RUN) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -5 $(EQCHECK_DIR)/run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	@echo "equivalence: $(EQCHECK_NETLIST) proved equal to the RTL"

.PHONY: eqcheck equivalence

# the name that the rest of the build uses
equivalence: eqcheck

# Four-state simulation: compile and run in one call, from X, exit 1 on a failed check
# $(1): argument files (sources and plusargs), $(2): top, $(3): log
SIM_THREADS ?= 3
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) $(addprefix -f ,$(1)) --top $(2) > $(3) 2>&1

# A netlist runs on the kit's cell models with their timing paths and checks off.
simulate_gates = $(SIM_TOOL) sim --threads $(SIM_THREADS) -nospecify $(addprefix -f ,$(1)) --top $(2) > $(3) 2>&1

# Equivalence of two netlists, register by register, for an ECO: the difference between the base's
# netlist and a patched one, and the ECO's netlist against the patched one. Registers are paired one to
# one, so each register's next state is a compare point of its own. Spare flops that nothing reads are
# taken off the candidate's copy, since paired registers leave no room for one-sided ones. The macros'
# boxes come from a reference of the RTL. The checker exits 0 for equal and 1 for a difference it has
# shown; anything else is no answer.
#
# Once it has found a difference, the checker decides the remaining points in a pass of its own that
# stops after a few seconds of wall time, whatever budget_wall_s says, and then marks the list as
# truncated with points undecided. That happens when the run is short of CPU, so a run whose list is
# incomplete is made again, up to EQCHECK_TRIES times; the reading of the list still refuses an
# incomplete one.
EQCHECK_TRIES ?= 6

# $(1): golden netlist, $(2): candidate netlist, $(3): folder (no link in its path), $(4): RTL files
define eqcheck_netlists
	rm -rf $(3)
	mkdir -p $(3)/in
	$(SYNTH_RUN) $(SYNTH_TOOL) ref --top heulandite --threads 4 --remove-port scan_out \
	  $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) -o $(3)/in/ref.v $(4) \
	  > $(3)/ref.log 2>&1 || { tail -30 $(3)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py scan_out $(1) $(3)/in/golden.v
	$(PYTHON) scripts/drop_ports.py scan_out $(2) $(3)/in/candidate_ports.v
	$(PYTHON) scripts/drop_spare_flops.py $(3)/in/candidate_ports.v $(3)/in/candidate.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'heulandite'"; \
	  echo "verilog_design2_top: 'heulandite'"; \
	  echo "liberty_files: [$$(sed 's/.*/'"'"'&'"'"'/' $(SYNTH_DIR)/libraries.txt | paste -sd, -)]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hub_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "max_reported_differences: 64"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	for try in $$(seq $(EQCHECK_TRIES)); do \
	  rm -f $(3)/report.json $(3)/eqcheck.log; \
	  status=0; (cd $(3) && $(SYNTH_RUN) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1) || status=$$?; \
	  [ $$status -eq 1 ] && ! $(PYTHON) scripts/eco_points.py $(3)/report.json --complete || break; \
	  echo "equivalence: try $$try left points undecided after the first difference"; \
	done; \
	echo $$status > $(3)/status; tail -3 $(3)/run.log; \
	  if [ $$status -gt 1 ]; then echo "equivalence: exit $$status, no answer"; exit 1; fi
endef
