# ECO 1, the offset table written in flight: the patched sources, their synthesis, and the
# ECO on release 1.1's routed block

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch

# RTL files that the patch adds, in design.json's order ahead of the top
ECO1_NEW_RTL :=
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(filter-out rtl/heulandite.sv,$(RTL_FILES)) $(ECO1_NEW_RTL) rtl/heulandite.sv)

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH := $(ECO1_SYNTH_DIR)/heulandite.v
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_EDITED_DEF := $(ECO1_LAYOUT)/10_eco1_route.def
ECO1_FINAL_DEF := $(ECO1_LAYOUT)/heulandite.def
ECO1_FINAL_NETLIST := $(ECO1_LAYOUT)/heulandite.v
ECO1_FINAL_GDS := $(ECO1_LAYOUT)/heulandite.gds

# Release 1.1's chains, named apart from SCAN_CHAINS, which the scan check takes for the ECO's own
ECO1_BASE_CHAINS = $(LAYOUT_DIR)/scan_chains.tsv

# New clock gates hang off the branch of the engine's table copies.
ECO1_GATE_BRANCH := u_comp_engine.g_lanes*.u_table_gate.u_icg

.PHONY: eco1-src eco1-signoff-function eco1-synth eco1 eco1-final

# Patched copies of the RTL, bench and models, and a design.json that names them
$(ECO1_DESIGN): design.json eco/eco1/design.py $(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch; done
	$(PYTHON) eco/eco1/design.py design.json $(ECO1_SRC) --add-rtl $(ECO1_NEW_RTL) > $@.tmp
	mv $@.tmp $@

eco1-src: $(ECO1_DESIGN)

# the patched bench, coverage and mutants, as CI runs them
eco1-signoff-function: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/heulandite_eco1.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(ECO1_DIR)/signoff-function

# The patched RTL, synthesized with the release's script and settings
$(ECO1_SYNTH): $(ECO1_DESIGN) tools/synth.tcl constraints/func.sdc
	rm -rf $(ECO1_SYNTH_DIR)/stages
	mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_TOOL) tools/synth.tcl $(ECO1_SYNTH_DIR) "" constraints/func.sdc $(ECO1_RTL_FILES) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO1_SYNTH_DIR)/synth.log

eco1-synth: $(ECO1_SYNTH)

# $(1): stage script, $(2): input, $(3): log name, $(4): more variables
define eco1_stage
	mkdir -p $(ECO1_LAYOUT)/logs
	LAYOUT_DIR=$(ECO1_LAYOUT) LAYOUT_INPUT=$(2) LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_CORNERS="$(ROUTE_CORNERS)" $(4) \
	  $(ROUTE_RUN) $(1) > $(ECO1_LAYOUT)/logs/$(3).log 2>&1 || { tail -30 $(ECO1_LAYOUT)/logs/$(3).log; exit 1; }
endef

# the patched netlist with scan flops and the release's chains
$(ECO1_LAYOUT)/target.v: flow/eco1_target.tcl flow/scan.tcl $(ECO1_SYNTH) $(ECO1_BASE_CHAINS)
	mkdir -p $(ECO1_LAYOUT)/logs
	LAYOUT_DIR=$(ECO1_LAYOUT) LAYOUT_INPUT=netlist LAYOUT_NETLIST=$(ECO1_SYNTH) ECO_CHAINS=$(ECO1_BASE_CHAINS) \
	  $(LAYOUT_RUN) flow/eco1_target.tcl > $(ECO1_LAYOUT)/logs/target.log 2>&1 \
	  || { tail -30 $(ECO1_LAYOUT)/logs/target.log; exit 1; }

$(ECO1_EDITED_DEF): flow/eco1_edit.tcl flow/scan.tcl flow/route_settings.tcl $(ECO1_LAYOUT)/target.v $(FINAL_DEF)
	$(call eco1_stage,flow/eco1_edit.tcl,$(FINAL_DEF),10_eco1_route,ECO_TARGET=$(ECO1_LAYOUT)/target.v \
	  ECO_CHAINS=$(ECO1_BASE_CHAINS) ECO_GATE_BRANCH="$(ECO1_GATE_BRANCH)")

# Setup aim of the ECO round (ps): the release's worst setup slack at SS in the flow's own reading
# (140.3 ps at 9_eco), less 5 ps, which sign-off reads about 33 ps higher.
ECO1_SETUP_AIM ?= 135

$(ECO1_FINAL_DEF): flow/eco1_repair.tcl $(ECO1_EDITED_DEF)
	$(call eco1_stage,flow/eco1_repair.tcl,$(ECO1_EDITED_DEF),11_eco1,ECO_SETUP_AIM=$(ECO1_SETUP_AIM))

$(ECO1_FINAL_NETLIST): $(ECO1_FINAL_DEF)

$(ECO1_FINAL_GDS): flow/stream_gds.py $(ECO1_FINAL_DEF)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO1_FINAL_DEF) --lyt $(LAYOUT_PLATFORM)/asap7.lyt \
	  --lef $(foreach vt,L R SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) \
	  --gds $(foreach vt,L R SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fake(ram|regfile)' --out $@ > $(ECO1_LAYOUT)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/stream.log; exit 1; }
	tail -3 $(ECO1_LAYOUT)/logs/stream.log

eco1: $(ECO1_FINAL_DEF)
eco1-final: $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(ECO1_FINAL_GDS)

# Release 1.1's final layout, which the ECO starts from, as run release-1.1 left it
ECO1_BASE_SUMS := eco/eco1/release_1_1.sha256

check-eco1-base: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	grep -v '^#' $(ECO1_BASE_SUMS) | (cd $(LAYOUT_DIR) && sha256sum -c -)

# The same check must fail on a copy of the DEF with one line changed.
check-eco1-base-fault: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
	rm -rf $(ECO1_DIR)/base_fault
	mkdir -p $(ECO1_DIR)/base_fault
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN changed ;/' $(FINAL_DEF) > $(ECO1_DIR)/base_fault/heulandite.def
	cp $(FINAL_NETLIST) $(FINAL_GDS) $(ECO1_DIR)/base_fault/
	if grep -v '^#' $(ECO1_BASE_SUMS) | (cd $(ECO1_DIR)/base_fault && sha256sum -c -) \
	  > $(ECO1_DIR)/base_fault/check.log 2>&1; then echo "the base check passed a changed DEF"; exit 1; fi
	grep "^heulandite.def: FAILED$$" $(ECO1_DIR)/base_fault/check.log

# Sign-off of the ECO: the command on heulandite_eco1, then the project's own checks on the ECO's
# layout, each in folders of its own under build/eco1
ECO1_CONFIG := signoff/heulandite_eco1.toml
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_FAILED := $(ECO1_CHECKS_DIR)/signoff.failed
ECO1_PARASITICS := build/signoff/heulandite_eco1/parasitics
ECO1_HANDOFF_VARS = CHECKS_DIR=$(ECO1_CHECKS_DIR) POWER_DIR=$(ECO1_DIR)/power HANDOFF_DIR=$(ECO1_DIR)/handoff \
  HANDOFF_DEF=$(ECO1_FINAL_DEF) HANDOFF_GDS=$(ECO1_FINAL_GDS) HANDOFF_PARASITICS=$(ECO1_PARASITICS)
ECO1_MORE_CHECKS := handoff check-handoff-lef check-handoff-lef-fault check-handoff-pins check-handoff-pins-fault \
  check-handoff-timing check-handoff-timing-fault check-handoff-sdc check-handoff-sdc-fault \
  check-abstract-top check-eco1-views check-eco1-views-fault

# no shape above M7 in the ECO's GDS
check-eco1-gds-layers: $(ECO1_FINAL_GDS) $(LAYOUT_PLATFORM)/$(TECH_LEF)
	mkdir -p $(ECO1_CHECKS_DIR)/gds_layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(ECO1_FINAL_GDS) --reduced $(LAYOUT_PLATFORM) --kit $(LAYOUT_KIT)/KLayout \
	  | tee $(ECO1_CHECKS_DIR)/gds_layers/report.txt

# The ECO's abstract and pin order against release 1.1's: no pin, port or view shape may change.
RELEASE_HANDOFF_DIR := build/handoff

check-eco1-views:
	$(call need_file,$(RELEASE_HANDOFF_DIR)/heulandite.lef,ECO1-VIEWS)
	$(call need_file,$(ECO1_DIR)/handoff/heulandite.lef,ECO1-VIEWS)
	diff $(RELEASE_HANDOFF_DIR)/heulandite.lef $(ECO1_DIR)/handoff/heulandite.lef \
	  || { echo "ECO1-VIEWS FAIL: the ECO's LEF abstract differs from release 1.1's"; exit 1; }
	diff $(RELEASE_HANDOFF_DIR)/north_order.tsv $(ECO1_DIR)/handoff/north_order.tsv \
	  || { echo "ECO1-VIEWS FAIL: the ECO's pin order differs from release 1.1's"; exit 1; }
	@echo "ECO1-VIEWS PASS: LEF abstract and pin order equal to release 1.1's"

# The comparison must fail on the ECO's abstract broken as the LEF check's bad input is.
check-eco1-views-fault:
	$(call need_file,$(ECO1_DIR)/handoff/heulandite.lef,ECO1-VIEWS)
	rm -rf $(ECO1_CHECKS_DIR)/views_fault
	mkdir -p $(ECO1_CHECKS_DIR)/views_fault/handoff
	$(PYTHON) tests/cases/handoff_break_lef.py $(ECO1_DIR)/handoff/heulandite.lef \
	  $(ECO1_CHECKS_DIR)/views_fault/handoff/heulandite.lef
	cp $(ECO1_DIR)/handoff/north_order.tsv $(ECO1_CHECKS_DIR)/views_fault/handoff/
	if $(MAKE) --no-print-directory check-eco1-views ECO1_DIR=$(ECO1_CHECKS_DIR)/views_fault \
	  > $(ECO1_CHECKS_DIR)/views_fault/check.log 2>&1; then echo "the views check passed a broken abstract"; exit 1; fi
	grep "^ECO1-VIEWS FAIL: the ECO's LEF abstract differs from release 1.1's" $(ECO1_CHECKS_DIR)/views_fault/check.log

eco1-signoff: eco1-final check-eco1-base
	mkdir -p $(ECO1_CHECKS_DIR)
	rm -f $(ECO1_FAILED)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || echo "sign-off command (heulandite_eco1)" >> $(ECO1_FAILED)
	$(MAKE) check-eco1-base-fault || echo check-eco1-base-fault >> $(ECO1_FAILED)
	$(MAKE) check-slvt SLVT_NETLIST=$(ECO1_FINAL_NETLIST) || echo check-slvt >> $(ECO1_FAILED)
	$(MAKE) check-floorplan PLACED_DEF=$(ECO1_FINAL_DEF) || echo check-floorplan >> $(ECO1_FAILED)
	$(MAKE) check-scan SCAN_NETLIST=$(ECO1_FINAL_NETLIST) SCAN_CHAINS=$(ECO1_LAYOUT)/scan_chains.tsv \
	  SCAN_DIR=$(ECO1_CHECKS_DIR)/scan || echo check-scan >> $(ECO1_FAILED)
	$(MAKE) check-grid-tracks GRID_DEF=$(ECO1_FINAL_DEF) GRID_DIR=$(ECO1_CHECKS_DIR)/grid_tracks \
	  || echo check-grid-tracks >> $(ECO1_FAILED)
	$(MAKE) check-reset-x RESET_X_RTL="$(ECO1_RTL_FILES)" RESET_X_NETLIST=$(ECO1_SYNTH) \
	  RESET_X_DIR=$(ECO1_CHECKS_DIR)/reset_x || echo check-reset-x >> $(ECO1_FAILED)
	$(MAKE) check-eco1-gds-layers || echo check-eco1-gds-layers >> $(ECO1_FAILED)
	$(MAKE) check-ir-edge IR_DEF=$(ECO1_FINAL_DEF) IR_DIR=$(ECO1_DIR)/power/ir_edge \
	  || echo check-ir-edge >> $(ECO1_FAILED)
	$(MAKE) check-deadlock-flag DEADLOCK_RTL="$(ECO1_RTL_FILES)" DEADLOCK_DIR=$(ECO1_DIR)/bench/deadlock \
	  || echo check-deadlock-flag >> $(ECO1_FAILED)
	for check in $(ECO1_MORE_CHECKS); do $(MAKE) $$check $(ECO1_HANDOFF_VARS) || echo $$check >> $(ECO1_FAILED); done
	$(MAKE) hold-census HOLD_CENSUS_DEF=$(ECO1_FINAL_DEF) HOLD_CENSUS_SPEF=$(ECO1_PARASITICS)/FF.spef \
	  HOLD_CENSUS_DIR=$(ECO1_CHECKS_DIR)/hold_census || echo hold-census >> $(ECO1_FAILED)
	if [ -s $(ECO1_FAILED) ]; then echo "failed on the ECO:"; cat $(ECO1_FAILED); exit 1; fi

.PHONY: check-eco1-base check-eco1-base-fault check-eco1-gds-layers check-eco1-views check-eco1-views-fault eco1-signoff
