# ECO 2, the one-beat no-op packet: the patched sources, their synthesis, and the metal-only ECO
# on the base's routed block

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_DESIGN_F900 := $(ECO2_DIR)/design_f900.json
ECO2_PATCHES := $(wildcard eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/model.patch)
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/heulandite.v

ECO2_CONFIG := signoff/heulandite_eco2.toml
ECO2_CONFIG_F900 := signoff/heulandite_f900_eco2.toml

.PHONY: eco2-src eco2-synth eco2-signoff-function

# The bench's no-op cases run in the deadlock run's simulation, after its own test and a reset.
ECO2_BENCH_OPTIONS := --add-test noop --in-run deadlock

# Patched copies of the RTL, bench and models, and design descriptions of both grades that name them
$(ECO2_DESIGN): design.json designs/heulandite_f900.json eco/eco2/design.py eco/eco2/eco2.mk $(ECO2_PATCHES) $(RTL_FILES) \
  $(wildcard tb/*) $(wildcard model/*)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch; done
	$(PYTHON) eco/eco2/design.py designs/heulandite_f900.json $(ECO2_SRC) $(ECO2_BENCH_OPTIONS) > $(ECO2_DESIGN_F900).tmp
	mv $(ECO2_DESIGN_F900).tmp $(ECO2_DESIGN_F900)
	$(PYTHON) eco/eco2/design.py design.json $(ECO2_SRC) $(ECO2_BENCH_OPTIONS) > $@.tmp
	mv $@.tmp $@

$(ECO2_DESIGN_F900): $(ECO2_DESIGN)

eco2-src: $(ECO2_DESIGN)

# The patched bench at both grades, with coverage and mutants once
eco2-signoff-function: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(ECO2_DIR)/signoff-function
	$(SIGNOFF) run $(ECO2_CONFIG_F900) --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(ECO2_DIR)/signoff-function-f900

# What CI runs of the ECO: its lock, design and bench checks at one grade
eco2-signoff-ci: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff-ci

.PHONY: eco2-signoff-ci

# The patched RTL, synthesized with the release's script and settings
$(ECO2_SYNTH): $(ECO2_DESIGN) tools/synth.tcl $(FLOW_SDC_FILES)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_TOOL) tools/synth.tcl $(ECO2_SYNTH_DIR) "" $(FLOW_SDC) $(ECO2_RTL_FILES) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO2_SYNTH_DIR)/synth.log

eco2-synth: $(ECO2_SYNTH)

# The gate change: an equivalence run between the base's final netlist and the patched synthesized
# netlist, over every compare point. Only the two flags' next states may differ; the edit script was
# written from this run, and the ECO stops here if the base ever gives another difference.
ECO2_DIFF_DIR = $(realpath build)/eco2/diff
ECO2_POINTS := u_parser.irq_error[0]$$_DFF_P_:data u_parser.irq_error[2]$$_DFF_P_:data

eco2-diff: $(ECO2_SYNTH) $(FINAL_NETLIST)
	$(call eqcheck_netlists,$(ECO2_SYNTH),$(FINAL_NETLIST),$(ECO2_DIFF_DIR),$(ECO2_RTL_FILES))
	$(PYTHON) scripts/eco_points.py $(ECO2_DIFF_DIR)/report.json --differ $(foreach point,$(ECO2_POINTS),'$(point)') \
	  | tee $(ECO2_DIFF_DIR)/points.txt

# The same reading must fail when one of the two points is left out of what may differ, and on a
# report that leaves points undecided.
eco2-diff-fault:
	if $(PYTHON) scripts/eco_points.py $(ECO2_DIFF_DIR)/report.json --differ '$(firstword $(ECO2_POINTS))' \
	  > $(ECO2_DIR)/diff_fault.log 2>&1; then echo "the points check passed a missing difference"; exit 1; fi
	grep "^ECO-POINTS FAIL: the points that differ are" $(ECO2_DIR)/diff_fault.log
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["diagnosis"]["undecided"] = 4000; \
	  json.dump(report, open(sys.argv[2], "w"))' $(ECO2_DIFF_DIR)/report.json $(ECO2_DIR)/diff_fault_undecided.json
	if $(PYTHON) scripts/eco_points.py $(ECO2_DIR)/diff_fault_undecided.json --differ $(foreach point,$(ECO2_POINTS),'$(point)') \
	  > $(ECO2_DIR)/diff_fault_undecided.log 2>&1; then echo "the points check passed a list with points undecided"; exit 1; fi
	grep "^ECO-POINTS FAIL: no complete list of differences" $(ECO2_DIR)/diff_fault_undecided.log

.PHONY: eco2-diff eco2-diff-fault

# The ECO's layout: spares rewired on the base's routed block, the new nets routed on M2 to M4 with every
# other wire held, spliced in with the old nets' lost branches cut, then checked and written out.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_EDITED_DEF := $(ECO2_LAYOUT)/10_eco2_edit.def
ECO2_PRUNED_DEF := $(ECO2_LAYOUT)/10_eco2_pruned.def
ECO2_SCRATCH_DEF := $(ECO2_LAYOUT)/10_eco2_scratch.def
ECO2_SPLICED_DEF := $(ECO2_LAYOUT)/10_eco2.def
ECO2_FINAL_DEF := $(ECO2_LAYOUT)/heulandite.def
ECO2_FINAL_NETLIST := $(ECO2_LAYOUT)/heulandite.v
ECO2_FINAL_GDS := $(ECO2_LAYOUT)/heulandite.gds
ECO2_ROUTE_LAYERS := M2-M4

# Reach of a rewired spare at SS within 20 ps (the plan derives it)
SPARE_REACH_UM ?= 15

# $(1): stage script, $(2): input DEF, $(3): log name, $(4): more variables
define eco2_stage
	mkdir -p $(ECO2_LAYOUT)/logs
	LAYOUT_DIR=$(ECO2_LAYOUT) LAYOUT_INPUT=$(2) LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_CORNERS="$(ROUTE_CORNERS)" $(4) \
	  $(ROUTE_RUN) $(1) > $(ECO2_LAYOUT)/logs/$(3).log 2>&1 || { tail -30 $(ECO2_LAYOUT)/logs/$(3).log; exit 1; }
endef

$(ECO2_EDITED_DEF): flow/eco2_edit.tcl $(FINAL_DEF) $(LAYOUT_DIR)/heulandite.spef | eco2-diff
	$(call eco2_stage,flow/eco2_edit.tcl,$(FINAL_DEF),10_eco2_edit,ECO_BASE_SPEF=$(LAYOUT_DIR)/heulandite.spef \
	  SPARE_REACH_UM=$(SPARE_REACH_UM) LAYOUT_CORNERS=SS)

# The old nets lose the branches to the pins they gave up before routing, so that no held wire
# shuts the new nets out of those pins.
$(ECO2_PRUNED_DEF): scripts/splice_def.py $(ECO2_EDITED_DEF)
	$(PYTHON) scripts/splice_def.py --edited $(ECO2_EDITED_DEF) --prune $(ECO2_LAYOUT)/10_eco2_pins.tsv \
	  --tech $(LAYOUT_PLATFORM)/$(TECH_LEF) --out $@.tmp | tee $(ECO2_LAYOUT)/logs/10_eco2_prune.log
	mv $@.tmp $@

$(ECO2_SCRATCH_DEF): flow/held_route.tcl $(ECO2_PRUNED_DEF)
	$(call eco2_stage,flow/held_route.tcl,$(ECO2_PRUNED_DEF),10_eco2_route,HELD_ROUTE_NETS=$(ECO2_LAYOUT)/10_eco2_nets.txt \
	  HELD_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) HELD_ROUTE_OUT=$@)

$(ECO2_SPLICED_DEF): scripts/splice_def.py $(ECO2_SCRATCH_DEF)
	$(PYTHON) scripts/splice_def.py --edited $(ECO2_PRUNED_DEF) --routed $(ECO2_SCRATCH_DEF) \
	  --nets $(ECO2_LAYOUT)/10_eco2_nets.txt --tech $(LAYOUT_PLATFORM)/$(TECH_LEF) --out $@.tmp \
	  | tee $(ECO2_LAYOUT)/logs/10_eco2_splice.log
	mv $@.tmp $@

$(ECO2_FINAL_DEF): flow/held_finish.tcl $(ECO2_SPLICED_DEF)
	$(call eco2_stage,flow/held_finish.tcl,$(ECO2_SPLICED_DEF),11_eco2_finish,HELD_STAGE=heulandite)

$(ECO2_FINAL_NETLIST): $(ECO2_FINAL_DEF)

$(ECO2_FINAL_GDS): flow/stream_gds.py $(ECO2_FINAL_DEF)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO2_FINAL_DEF) --lyt $(LAYOUT_PLATFORM)/asap7.lyt \
	  --lef $(foreach vt,L R SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) \
	  --gds $(foreach vt,L R SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fake(ram|regfile)' --out $@ > $(ECO2_LAYOUT)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/logs/stream.log; exit 1; }
	tail -3 $(ECO2_LAYOUT)/logs/stream.log

eco2-final: $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS)

# The ECO's netlist against the patched synthesized netlist, register by register
ECO2_EQUAL_DIR = $(realpath build)/eco2/equal

eco2-equivalence: $(ECO2_SYNTH) $(ECO2_FINAL_NETLIST)
	$(call eqcheck_netlists,$(ECO2_SYNTH),$(ECO2_FINAL_NETLIST),$(ECO2_EQUAL_DIR),$(ECO2_RTL_FILES))
	$(PYTHON) scripts/eco_points.py $(ECO2_EQUAL_DIR)/report.json --equal | tee $(ECO2_EQUAL_DIR)/points.txt

.PHONY: eco2-final eco2-equivalence

# The masks that differ between the base's GDS and the ECO's, per layer, for the top; none below M1
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_MASKS := $(ECO2_CHECKS_DIR)/masks.tsv

check-eco2-masks: $(FINAL_GDS) $(ECO2_FINAL_GDS)
	mkdir -p $(ECO2_CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(FINAL_GDS) $(ECO2_FINAL_GDS) --kit $(LAYOUT_PLATFORM) --out $(ECO2_MASKS)

# The same comparison must fail on the ECO's GDS with one shape added on the poly layer.
check-eco2-masks-fault: $(FINAL_GDS) $(ECO2_FINAL_GDS)
	mkdir -p $(ECO2_CHECKS_DIR)/masks_fault
	$(KLAYOUT_PYTHON) tests/cases/gds_add_shape.py $(ECO2_FINAL_GDS) $(ECO2_CHECKS_DIR)/masks_fault/heulandite.gds
	if $(KLAYOUT_PYTHON) scripts/mask_diff.py $(FINAL_GDS) $(ECO2_CHECKS_DIR)/masks_fault/heulandite.gds \
	  --kit $(LAYOUT_PLATFORM) > $(ECO2_CHECKS_DIR)/masks_fault/check.log 2>&1; then \
	  echo "the mask check passed a changed base layer"; exit 1; fi
	grep "^MASKS FAIL: layers below M1 or outside the metal stack differ" $(ECO2_CHECKS_DIR)/masks_fault/check.log

# The ECO's abstract and pin order against the base's: no pin, port or view shape may change.
BASE_HANDOFF_DIR := build/handoff

check-eco2-views:
	$(call need_file,$(BASE_HANDOFF_DIR)/heulandite.lef,ECO2-VIEWS)
	$(call need_file,$(ECO2_DIR)/handoff/heulandite.lef,ECO2-VIEWS)
	diff $(BASE_HANDOFF_DIR)/heulandite.lef $(ECO2_DIR)/handoff/heulandite.lef \
	  || { echo "ECO2-VIEWS FAIL: the ECO's LEF abstract differs from the base's"; exit 1; }
	diff $(BASE_HANDOFF_DIR)/north_order.tsv $(ECO2_DIR)/handoff/north_order.tsv \
	  || { echo "ECO2-VIEWS FAIL: the ECO's pin order differs from the base's"; exit 1; }
	@echo "ECO2-VIEWS PASS: LEF abstract and pin order equal to the base's"

# The comparison must fail on the ECO's abstract broken as the LEF check's bad input is.
check-eco2-views-fault:
	$(call need_file,$(ECO2_DIR)/handoff/heulandite.lef,ECO2-VIEWS)
	rm -rf $(ECO2_CHECKS_DIR)/views_fault
	mkdir -p $(ECO2_CHECKS_DIR)/views_fault/handoff
	$(PYTHON) tests/cases/handoff_break_lef.py $(ECO2_DIR)/handoff/heulandite.lef \
	  $(ECO2_CHECKS_DIR)/views_fault/handoff/heulandite.lef
	cp $(ECO2_DIR)/handoff/north_order.tsv $(ECO2_CHECKS_DIR)/views_fault/handoff/
	if $(MAKE) --no-print-directory check-eco2-views ECO2_DIR=$(ECO2_CHECKS_DIR)/views_fault \
	  > $(ECO2_CHECKS_DIR)/views_fault/check.log 2>&1; then echo "the views check passed a broken abstract"; exit 1; fi
	grep "^ECO2-VIEWS FAIL: the ECO's LEF abstract differs from the base's" $(ECO2_CHECKS_DIR)/views_fault/check.log

# no shape above M7 in the ECO's GDS
check-eco2-gds-layers: $(ECO2_FINAL_GDS) $(LAYOUT_PLATFORM)/$(TECH_LEF)
	mkdir -p $(ECO2_CHECKS_DIR)/gds_layers
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(ECO2_FINAL_GDS) --reduced $(LAYOUT_PLATFORM) --kit $(LAYOUT_KIT)/KLayout \
	  | tee $(ECO2_CHECKS_DIR)/gds_layers/report.txt

.PHONY: check-eco2-masks check-eco2-masks-fault check-eco2-views check-eco2-views-fault check-eco2-gds-layers

# Sign-off of the ECO, and the project's own checks on its layout, each in folders under build/eco2
ECO2_FAILED := $(ECO2_CHECKS_DIR)/signoff.failed
ECO2_PARASITICS := build/signoff/heulandite_eco2/parasitics
ECO2_HANDOFF_VARS = CHECKS_DIR=$(ECO2_CHECKS_DIR) POWER_DIR=$(ECO2_DIR)/power HANDOFF_DIR=$(ECO2_DIR)/handoff \
  HANDOFF_DEF=$(ECO2_FINAL_DEF) HANDOFF_GDS=$(ECO2_FINAL_GDS) HANDOFF_PARASITICS=$(ECO2_PARASITICS)
ECO2_MORE_CHECKS := handoff check-handoff-lef check-handoff-pins check-handoff-timing check-handoff-sdc \
  check-eco2-views check-eco2-views-fault
ECO2_OWN_CHECKS ?= eco2-diff-fault eco2-equivalence check-eco2-masks check-eco2-masks-fault check-eco2-gds-layers

# The sign-off command on the ECO at both grades alone; make signoff runs them beside each other
eco2-signoff: eco2-final
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(SIGNOFF) run $(ECO2_CONFIG_F900) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The project's own checks on the ECO's layout, after the base's and the ECO's sign-off runs (the
# hand-off views read their parasitics)
eco2-checks: eco2-final
	mkdir -p $(ECO2_CHECKS_DIR)
	rm -f $(ECO2_FAILED)
	for check in $(ECO2_OWN_CHECKS); do $(MAKE) $$check || echo $$check >> $(ECO2_FAILED); done
	$(MAKE) check-slvt SLVT_NETLIST=$(ECO2_FINAL_NETLIST) || echo check-slvt >> $(ECO2_FAILED)
	$(MAKE) check-scan SCAN_NETLIST=$(ECO2_FINAL_NETLIST) SCAN_DIR=$(ECO2_CHECKS_DIR)/scan || echo check-scan >> $(ECO2_FAILED)
	$(MAKE) check-reset-x RESET_X_RTL="$(ECO2_RTL_FILES)" RESET_X_NETLIST=$(ECO2_SYNTH) \
	  RESET_X_DIR=$(ECO2_CHECKS_DIR)/reset_x || echo check-reset-x >> $(ECO2_FAILED)
	$(MAKE) check-deadlock-flag DEADLOCK_RTL="$(ECO2_RTL_FILES)" DEADLOCK_DIR=$(ECO2_DIR)/bench/deadlock \
	  || echo check-deadlock-flag >> $(ECO2_FAILED)
	for check in $(ECO2_MORE_CHECKS); do $(MAKE) $$check $(ECO2_HANDOFF_VARS) || echo $$check >> $(ECO2_FAILED); done
	if [ -s $(ECO2_FAILED) ]; then echo "failed on the ECO:"; cat $(ECO2_FAILED); exit 1; fi

.PHONY: eco2-signoff eco2-checks

# mutants drawn in the patch's changed lines, against the patched bench
include eco/eco2/mutants.mk
