# Testbench builds and runs in Verilator, as the sign-off command runs them, and the bench's own faults

# the equivalence jobs for mutants that no legal input exposes
-include tools/mutants.mk

BENCH_DIR ?= build/bench
BENCH_RTL ?= $(RTL_FILES)
BENCH_CPUS ?= 0-1
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := 1.25
VERILATOR ?= verilator

# $(1): build folder, $(2): top, $(3): sources
define bench_build
	mkdir -p $(1)
	taskset -c $(BENCH_CPUS) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -j 2 --Mdir $(1)/obj --top-module $(2) -o bench $(sort $(wildcard macros/*.sv)) $(3) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(1): build folder, $(2): plusargs separated by commas, $(3): log
define bench_run
	taskset -c $(BENCH_CPUS) $(1)/obj/bench +verilator+seed+1 $$(echo $(2) | tr , ' ') +period_ns=$(BENCH_PERIOD_NS) \
	  > $(3) 2>&1 || true
endef

# the simulator's own report follows the bench's last line
bench_verdict = grep -E "^(BENCH|DEADLOCK-FLAG) (PASS|FAIL)" $(1) | tail -1

.PHONY: bench bench-build check-bench-egress-fault check-deadlock-flag check-deadlock-flag-fault

SIGNOFF_MORE_CHECKS += check-deadlock-flag check-deadlock-flag-fault check-bench-egress-fault

bench-build:
	$(call bench_build,$(BENCH_DIR),heulandite_tb,$(BENCH_RTL) $(BENCH_FILES))

# every run of design.json; the last line of each must be BENCH PASS
bench: bench-build
	status=0; for run in $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_DIR),$$run,$(BENCH_DIR)/$$run.log); \
	  echo "$$run: $$($(call bench_verdict,$(BENCH_DIR)/$$run.log))"; \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log) | grep -q "^BENCH PASS$$" || status=1; done; exit $$status

# The bench's own check, on a design with a fault: an egress that holds a whole wordline until its
# aggressor is complete must fail the back-pressure run at the check that it waits there.
BENCH_FAULT_DIR ?= $(BENCH_DIR)/egress_fault

check-bench-egress-fault:
	rm -rf $(BENCH_FAULT_DIR)
	mkdir -p $(BENCH_FAULT_DIR)
	cp -r rtl $(BENCH_FAULT_DIR)/rtl
	patch -p1 -d $(BENCH_FAULT_DIR) < tests/cases/tb_egress_waits_before_lp.patch
	$(call bench_build,$(BENCH_FAULT_DIR),heulandite_tb,$(addprefix $(BENCH_FAULT_DIR)/,$(RTL_FILES)) $(BENCH_FILES))
	$(call bench_run,$(BENCH_FAULT_DIR),+test=backpressure,$(BENCH_FAULT_DIR)/backpressure.log)
	if $(call bench_verdict,$(BENCH_FAULT_DIR)/backpressure.log) | grep -q "^BENCH PASS$$"; then \
	  echo "the bench passed an egress that waits for the aggressor before the LP"; exit 1; fi
	grep -m 1 "BENCH FAIL .*: egress not waiting for the aggressor: no wordline" $(BENCH_FAULT_DIR)/backpressure.log

# Deadlock flag, with the scoreboard forced. The bench reaches inside the design, so it runs apart
# from the sign-off bench and only on the RTL.
DEADLOCK_DIR ?= $(BENCH_DIR)/deadlock
DEADLOCK_RTL ?= $(RTL_FILES)

check-deadlock-flag:
	$(call bench_build,$(DEADLOCK_DIR),hl_deadlock_tb,$(DEADLOCK_RTL) tb/hl_deadlock_tb.sv)
	$(call bench_run,$(DEADLOCK_DIR),,$(DEADLOCK_DIR)/run.log)
	grep "^deadlock flag:" $(DEADLOCK_DIR)/run.log
	$(call bench_verdict,$(DEADLOCK_DIR)/run.log) | grep "^DEADLOCK-FLAG PASS$$" || { tail -20 $(DEADLOCK_DIR)/run.log; exit 1; }

# The same check on a scoreboard that drops the can-finish term, which raises the flag for any page
# that waits with every slot allocated
check-deadlock-flag-fault:
	rm -rf $(BENCH_DIR)/deadlock_fault
	mkdir -p $(BENCH_DIR)/deadlock_fault
	cp -r rtl $(BENCH_DIR)/deadlock_fault/rtl
	patch -p1 -d $(BENCH_DIR)/deadlock_fault < tests/cases/tb_deadlock_without_finishing.patch
	$(call bench_build,$(BENCH_DIR)/deadlock_fault,hl_deadlock_tb,$(addprefix $(BENCH_DIR)/deadlock_fault/,$(RTL_FILES)) tb/hl_deadlock_tb.sv)
	$(call bench_run,$(BENCH_DIR)/deadlock_fault,,$(BENCH_DIR)/deadlock_fault/run.log)
	if $(call bench_verdict,$(BENCH_DIR)/deadlock_fault/run.log) | grep -q "^DEADLOCK-FLAG PASS$$"; then \
	  echo "the deadlock check passed a scoreboard without the can-finish term"; exit 1; fi
	grep -m 1 "^DEADLOCK-FLAG FAIL .*page waiting, a wordline able to finish: irq_error\[3\] is 1" \
	  $(BENCH_DIR)/deadlock_fault/run.log
