# Heulandite-PCR build: synthesis, layout, checks and sign-off

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff

# One layout, signed off at both speed grades
SIGNOFF_CONFIG := signoff/heulandite.toml
SIGNOFF_CONFIG_F900 := signoff/heulandite_f900.toml

# The layout is closed at the 900 MHz grade and signed off at both.
FLOW_SDC := constraints/func_f900.sdc
FLOW_SDC_FILES := constraints/func_f900.sdc constraints/func.sdc

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/heulandite.v
OUTLINE := $(SYNTH_DIR)/outline.tcl

# The outline was fixed at the first RTL freeze from a 46% starting utilization. The RTL of release 2.0
# adds the offset-table banks, so the same outline now starts at 46.4%.
OUTLINE_FIXED := 348.408 174.420
START_UTILIZATION := 0.464
OUTLINE_ASPECT := 2.0

# Two tiers of 84 um page-buffer macros and the gap between them
MIN_CORE_HEIGHT := 169
MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeregfile_64x64.lef fakeram7_64x28.lef)
MACRO_COUNTS := fakeram7_256x256=16,fakeregfile_64x64=4,fakeram7_64x28=2

include tools/tools.mk
-include model/model.mk
-include flow/layout.mk
-include flow/power.mk
-include flow/route.mk
-include flow/handoff.mk
-include flow/abstract.mk
-include flow/hold.mk
-include flow/congestion.mk
-include tb/bench.mk
-include tb/table_mutants.mk
-include eco/eco2/eco2.mk
-include eco/eco2/model.mk

# Synthesis

.PHONY: synth synth-lanes outline check-slvt check-utilization check-bad-inputs

synth: $(SYNTH_NETLIST) $(OUTLINE) check-slvt check-utilization

synth-lanes: $(SYNTH_DIR)/lanes128/heulandite.v $(SYNTH_DIR)/lanes256/heulandite.v
	$(PYTHON) scripts/compare_lanes.py --planned 50000 $(SYNTH_DIR)/lanes128 $(SYNTH_DIR)/lanes256 \
	  | tee $(SYNTH_DIR)/lanes.txt

outline: $(OUTLINE)

$(OUTLINE): $(SYNTH_NETLIST) scripts/outline.py
	$(PYTHON) scripts/outline.py --cells $(SYNTH_DIR)/heulandite.cells.txt --macro-lef $(MACRO_LEFS) \
	  --macro-count $(MACRO_COUNTS) --utilization $(START_UTILIZATION) --aspect $(OUTLINE_ASPECT) \
	  --min-height $(MIN_CORE_HEIGHT) --fixed $(OUTLINE_FIXED) -o $@
	cat $@

SLVT_NETLIST ?= $(SYNTH_NETLIST)

check-slvt: $(SLVT_NETLIST)
	$(PYTHON) scripts/slvt_share.py --max 0.32 $(SLVT_NETLIST)

check-utilization: $(OUTLINE)
	$(PYTHON) scripts/utilization.py --cells $(SYNTH_DIR)/heulandite.cells.txt --outline $(OUTLINE) \
	  --macro-lef $(MACRO_LEFS) --macro-count $(MACRO_COUNTS) --target $(START_UTILIZATION)

# Each own check must fail on its bad input under tests/cases, and for the reason it states.
check-bad-inputs:
	mkdir -p $(SYNTH_DIR)
	if $(PYTHON) scripts/slvt_share.py --max 0.32 tests/cases/slvt_heavy.v > $(SYNTH_DIR)/bad_slvt.log 2>&1; then \
	  echo "SLVT check passed a bad input"; exit 1; fi
	grep "SLVT share .* is over" $(SYNTH_DIR)/bad_slvt.log
	if $(PYTHON) scripts/utilization.py --cells tests/cases/cells_grown.txt --outline tests/cases/outline_small.tcl \
	  --macro-lef $(MACRO_LEFS) --macro-count $(MACRO_COUNTS) --target $(START_UTILIZATION) \
	  > $(SYNTH_DIR)/bad_utilization.log 2>&1; then echo "utilization check passed a bad input"; exit 1; fi
	grep "utilization .* is off the target" $(SYNTH_DIR)/bad_utilization.log

# Own checks of scan, reset, grid and layers, on the placed design until the final one exists

CHECKS_DIR := build/checks
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
RTL_MACRO_MODELS := $(sort $(wildcard macros/*.sv))
GATE_MACRO_MODELS := macros/fakeram7_256x256.sv macros/fakeram7_64x28.sv macros/fakeregfile_64x64.sv
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Gate-level sources in $(2) for netlist $(1). The kit models its cells in RVT only, and the other
# Vt flavours have the same function, so the copy of the netlist names the RVT cell throughout.
define gate_sources
	mkdir -p $(2)
	sed -E 's/^(\s*[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' $(1) > $(2)/netlist.v
	ls $(CELL_MODELS)/asap7sc7p5t_*.v > $(2)/sources.f
	printf '%s\n' $(2)/netlist.v $(GATE_MACRO_MODELS) >> $(2)/sources.f
endef

.PHONY: check-scan check-scan-fault check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-fault \
	check-grid-tracks check-grid-tracks-fault check-gds-layers check-gds-layers-fault check-own-faults

# scan shift through every chain
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv
SCAN_DIR ?= $(CHECKS_DIR)/scan

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call gate_sources,$(SCAN_NETLIST),$(SCAN_DIR))
	echo tests/scan_shift/scan_shift_tb.sv >> $(SCAN_DIR)/sources.f
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cell-models $(CELL_MODELS) --out $(SCAN_DIR)
	status=0; $(call simulate_gates,$(SCAN_DIR)/sources.f $(SCAN_DIR)/chains.f,scan_shift_tb,$(SCAN_DIR)/shift.log) \
	  || status=$$?; \
	  $(PYTHON) scripts/scan_shift.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log --status $$status \
	  | tee $(SCAN_DIR)/report.txt

check-scan-fault: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)/scan_fault
	$(PYTHON) tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_fault/broken.v
	if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan_fault/broken.v \
	  SCAN_DIR=$(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault/make.log 2>&1; then \
	  echo "scan check passed a netlist with a broken chain"; exit 1; fi
	grep "^SCAN-SHIFT FAIL: chain 3: .* bits wrong at scan_out\[3\]" $(CHECKS_DIR)/scan_fault/report.txt

# control outputs known after reset, on the RTL and a netlist
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(RESET_X_RTL)
	mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(RESET_X_RTL) $(RTL_MACRO_MODELS) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/rtl/sources.f
	$(call simulate,$(RESET_X_DIR)/rtl/sources.f,reset_x_tb,$(RESET_X_DIR)/rtl/run.log) \
	  || { tail -25 $(RESET_X_DIR)/rtl/run.log; exit 1; }
	grep -E "^(idle|burst)" $(RESET_X_DIR)/rtl/run.log
	grep "^RESET-X PASS" $(RESET_X_DIR)/rtl/run.log

check-reset-x-netlist: $(RESET_X_NETLIST)
	$(call gate_sources,$(RESET_X_NETLIST),$(RESET_X_DIR)/netlist)
	echo tests/reset_x/reset_x_tb.sv >> $(RESET_X_DIR)/netlist/sources.f
	$(call simulate_gates,$(RESET_X_DIR)/netlist/sources.f,reset_x_tb,$(RESET_X_DIR)/netlist/run.log) \
	  || { tail -25 $(RESET_X_DIR)/netlist/run.log; exit 1; }
	grep -E "^(idle|burst)" $(RESET_X_DIR)/netlist/run.log
	grep "^RESET-X PASS" $(RESET_X_DIR)/netlist/run.log
	$(PYTHON) scripts/scan_shift.py spares --netlist $(RESET_X_NETLIST) --cell-models $(CELL_MODELS) \
	  | sed 's/^/reset: /' | tee $(RESET_X_DIR)/netlist/spares.txt

check-reset-x-fault:
	rm -rf $(CHECKS_DIR)/reset_x_fault
	mkdir -p $(CHECKS_DIR)/reset_x_fault
	cp -r rtl $(CHECKS_DIR)/reset_x_fault/rtl
	patch -p1 -d $(CHECKS_DIR)/reset_x_fault < tests/cases/reset_x_deadlock_unreset.patch
	if $(MAKE) --no-print-directory check-reset-x-rtl RESET_X_DIR=$(CHECKS_DIR)/reset_x_fault \
	  RESET_X_RTL="$(addprefix $(CHECKS_DIR)/reset_x_fault/,$(RTL_FILES))" \
	  > $(CHECKS_DIR)/reset_x_fault/make.log 2>&1; then \
	  echo "reset check passed an RTL with an unreset register"; exit 1; fi
	grep -m 1 "^UNKNOWN irq_error" $(CHECKS_DIR)/reset_x_fault/rtl/run.log
	grep "RESET-X FAIL" $(CHECKS_DIR)/reset_x_fault/rtl/run.log

# grid share of the M6 and M7 tracks
GRID_DEF ?= $(PLACED_DEF)
GRID_BUDGET := M6=0.20 M7=0.25
GRID_DIR ?= $(CHECKS_DIR)/grid_tracks

check-grid-tracks: $(GRID_DEF) $(LAYOUT_PLATFORM)/$(TECH_LEF)
	mkdir -p $(GRID_DIR)
	$(PYTHON) scripts/grid_tracks.py --def $(GRID_DEF) --lef $(LAYOUT_PLATFORM)/$(TECH_LEF) --budget $(GRID_BUDGET) \
	  | tee $(GRID_DIR)/report.txt

check-grid-tracks-fault: $(GRID_DEF) $(LAYOUT_PLATFORM)/$(TECH_LEF)
	mkdir -p $(CHECKS_DIR)/grid_tracks_fault
	$(PYTHON) tests/cases/add_grid_strap.py $(GRID_DEF) $(CHECKS_DIR)/grid_tracks_fault/wide_strap.def
	if $(MAKE) --no-print-directory check-grid-tracks GRID_DEF=$(CHECKS_DIR)/grid_tracks_fault/wide_strap.def \
	  GRID_DIR=$(CHECKS_DIR)/grid_tracks_fault > $(CHECKS_DIR)/grid_tracks_fault/make.log 2>&1; then \
	  echo "grid check passed a DEF with an extra strap"; exit 1; fi
	grep "^GRID-TRACKS FAIL: M6 takes .* over the budget" $(CHECKS_DIR)/grid_tracks_fault/report.txt

# no shape above M7 in the routed GDS
check-gds-layers: $(FINAL_GDS) $(LAYOUT_PLATFORM)/$(TECH_LEF)
	test -n "$(FINAL_GDS)" || { echo "GDS-LAYERS FAIL: FINAL_GDS is not set, so there is no routed GDS to check"; exit 1; }
	mkdir -p $(CHECKS_DIR)/gds_layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(FINAL_GDS) --reduced $(LAYOUT_PLATFORM) --kit $(LAYOUT_KIT)/KLayout \
	  | tee $(CHECKS_DIR)/gds_layers/report.txt

# The layer check must pass a GDS on the reduced stack and fail one with M8 or an unmapped layer.
check-gds-layers-fault: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(KLAYOUT_PYTHON) tests/cases/make_layer_gds.py $(CHECKS_DIR)/gds_layers_fault
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(CHECKS_DIR)/gds_layers_fault/reduced.gds --reduced $(LAYOUT_PLATFORM) \
	  --kit $(LAYOUT_KIT)/KLayout > $(CHECKS_DIR)/gds_layers_fault/reduced.log \
	  || { cat $(CHECKS_DIR)/gds_layers_fault/reduced.log; echo "layer check failed a GDS on the reduced stack"; exit 1; }
	for case in with_m8 unmapped; do \
	  if $(KLAYOUT_PYTHON) scripts/gds_layers.py $(CHECKS_DIR)/gds_layers_fault/$$case.gds --reduced $(LAYOUT_PLATFORM) \
	    --kit $(LAYOUT_KIT)/KLayout > $(CHECKS_DIR)/gds_layers_fault/$$case.log; then \
	    echo "layer check passed $$case.gds"; exit 1; fi; done
	grep "^GDS-LAYERS FAIL: .* on M8 drawing (80/0), above the top metal" $(CHECKS_DIR)/gds_layers_fault/with_m8.log
	grep "^GDS-LAYERS FAIL: .* on 123/0, a layer the reduced stack does not map" $(CHECKS_DIR)/gds_layers_fault/unmapped.log

check-own-faults: check-scan-fault check-reset-x-fault check-grid-tracks-fault check-gds-layers-fault check-groute-fault \
	check-m6-budget-fault
	@echo "scan, reset, grid, layer and routability checks each failed their bad input"

# Sign-off

.PHONY: signoff signoff-function signoff-early ci

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= $(shell nproc)

# Coverage and mutants once; the 900 MHz grade runs the bench at its own period.
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SYNTH_DIR)/signoff-function
	$(SIGNOFF) run $(SIGNOFF_CONFIG_F900) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SYNTH_DIR)/signoff-function-f900

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(SYNTH_DIR)/signoff-early
	$(SIGNOFF) run $(SIGNOFF_CONFIG_F900) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(SYNTH_DIR)/signoff-early-f900

# The whole run, outside CI: the layout to GDS, then the sign-off command at both grades and the own
# checks on the final design. Every check runs, and the target fails if any of them failed. The
# sign-off command stands on a line without $(MAKE), which make -n would run.
SIGNOFF_FAILED = $(CHECKS_DIR)/signoff.failed

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_ARGS ?=

# Checks on the final design that the flow's own make files add, such as those of the hand-off views
SIGNOFF_MORE_CHECKS ?=

# Two configurations run side by side, each on half the cores, with their output in a log of its own.
# $(1), $(2): configurations
SIGNOFF_PAIR_JOBS ?= $(shell echo $$(( $(SIGNOFF_JOBS) / 2 )))
define signoff_pair
	mkdir -p $(CHECKS_DIR)/signoff
	$(SIGNOFF) run $(1) -j $(SIGNOFF_PAIR_JOBS) $(SIGNOFF_ARGS) > $(CHECKS_DIR)/signoff/$(notdir $(basename $(1))).log 2>&1 \
	  || echo "sign-off command, $(notdir $(1))" >> $(SIGNOFF_FAILED) & \
	$(SIGNOFF) run $(2) -j $(SIGNOFF_PAIR_JOBS) $(SIGNOFF_ARGS) > $(CHECKS_DIR)/signoff/$(notdir $(basename $(2))).log 2>&1 \
	  || echo "sign-off command, $(notdir $(2))" >> $(SIGNOFF_FAILED) & \
	wait
	tail -n 3 $(CHECKS_DIR)/signoff/$(notdir $(basename $(1))).log $(CHECKS_DIR)/signoff/$(notdir $(basename $(2))).log
endef

# The base at both grades, then ECO 2 on it at both grades, each pair side by side, then the own checks
# of the base and of the ECO.
signoff: signoff-run eco2-final
	mkdir -p $(CHECKS_DIR)
	rm -f $(SIGNOFF_FAILED)
	$(call signoff_pair,$(SIGNOFF_CONFIG),$(SIGNOFF_CONFIG_F900))
	$(call signoff_pair,$(ECO2_CONFIG),$(ECO2_CONFIG_F900))
	$(MAKE) check-slvt SLVT_NETLIST=$(FINAL_NETLIST) || echo check-slvt >> $(SIGNOFF_FAILED)
	$(MAKE) check-floorplan || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) check-scan SCAN_NETLIST=$(FINAL_NETLIST) || echo check-scan >> $(SIGNOFF_FAILED)
	$(MAKE) check-grid-tracks GRID_DEF=$(FINAL_DEF) || echo check-grid-tracks >> $(SIGNOFF_FAILED)
	$(MAKE) check-reset-x || echo check-reset-x >> $(SIGNOFF_FAILED)
	$(MAKE) check-gds-layers || echo check-gds-layers >> $(SIGNOFF_FAILED)
	$(MAKE) check-ir-edge IR_DEF=$(FINAL_DEF) || echo check-ir-edge >> $(SIGNOFF_FAILED)
	$(MAKE) ir-feed-pitch IR_DEF=$(FINAL_DEF) || echo ir-feed-pitch >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_MORE_CHECKS); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done
	$(MAKE) eco2-checks || echo "own checks of ECO 2" >> $(SIGNOFF_FAILED)
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# What .ci/run calls: the bench of both grades with coverage and mutants once, ECO 2's patched bench at
# 800 MHz, synthesis and its own checks, the layout through global placement at the 900 MHz
# constraints, the pins against release 1.2's, the SLVT share and equivalence of the placed netlist,
# the early sign-off of both grades, the floorplan check, and the scan, reset and grid checks with
# their bad inputs.
ci:
	$(MAKE) check-tools
	$(MAKE) signoff-function
	$(MAKE) eco2-signoff-ci
	$(MAKE) synth check-bad-inputs
	$(MAKE) place
	$(MAKE) check-pin-shapes check-pin-shapes-fault
	$(MAKE) check-slvt SLVT_NETLIST=$(PLACED_NETLIST)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-reset-x
	$(MAKE) check-grid-tracks
	$(MAKE) check-own-faults
