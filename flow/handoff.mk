# Hand-off views of the final layout: GDS, LEF abstract, netlist, SDC per speed grade, mode and corner,
# SPEF and a Liberty model per corner, the stack-reduction script and the pin order. Each corner's model
# is written in a session of its own, from an SDC without the driving cell, which the model would
# otherwise count into every arc.
#
# One model serves both speed grades, because no arc of the block depends on the clock period, and
# check-handoff-timing compares it with the flat block at each grade's period.
# The model holds both modes. It is written from func.sdc with scan_en free of case analysis, because
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, and a model written under
# shift.sdc would leave every register behind a gate, scan chain ends included, without an arc.
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_WORK = $(POWER_DIR)/views

# SDC views as constraint file and view name. The 800 MHz views keep release 1.2's names, and both
# grades take the one shift view, because shift.sdc serves both.
HANDOFF_SDC_VIEWS ?= func:heulandite.func func_f900:heulandite_f900.func shift:heulandite.shift
sdc_of = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))
view_of = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))

VIEW_SETTINGS = VIEW_DEF=$(HANDOFF_DEF) VIEW_DIR=$(HANDOFF_DIR) VIEW_PLATFORM=$(LAYOUT_PLATFORM) VIEW_KIT=$(LAYOUT_KIT) \
  VIEW_CLOCK_TREE=1 VIEW_THREADS=$(POWER_THREADS)
VIEW_RUN = $(VIEW_SETTINGS) $(POWER_RUN) flow/views.tcl

# The SDC views are written by sign-off's timer on sign-off's parasitics, one for each grade, mode
# and corner, with scan_en free while the SDC is read. The port budgets name the register nearest the
# mean clock arrival, which differs between the corners, and the layout tool, a session without the
# routed parasitics, or one that holds scan_en at 1 and so loses the registers behind the clock
# gates, each picks another one than sign-off does. Both grades judge the one layout, so the
# parasitics of the 800 MHz configuration serve the 900 MHz views too.
HANDOFF_PARASITICS ?= build/signoff/heulandite/parasitics
VIEW_SDC_RUN = $(VIEW_SETTINGS) taskset -c $(POWER_CPUS) $(TIMING_TOOL) -exit flow/views.tcl

# A copy of an SDC in one file, the 900 MHz grade's with func.sdc read in, and with scan_en free if
# asked. It prints the value at which the SDC holds scan_en and fails unless exactly one case analysis
# holds it.
FLATTEN_SDC = $(PYTHON) scripts/flatten_sdc.py

# The DEF and GDS are checked in the recipes, not named as prerequisites, so that neither the views
# nor their checks start a rebuild of the layout.
# $(1): file, $(2): name of the step that needs it
define need_file
	test -s "$(1)" || { echo "$(2) FAIL: no file at '$(1)'"; exit 1; }
endef

handoff: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(call need_file,$(HANDOFF_DEF),HANDOFF)
	$(call need_file,$(HANDOFF_GDS),HANDOFF)
	for corner in $(HANDOFF_CORNERS); do $(call need_file,$(HANDOFF_PARASITICS)/$$corner.spef,HANDOFF); done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEW_STEP=abstract VIEW_CORNER=SS VIEW_SDC=constraints/func.sdc $(VIEW_RUN) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/abstract.log; exit 1; }
	for pair in $(HANDOFF_SDC_VIEWS); do \
	  sdc=$${pair%%:*}; view=$${pair#*:}; \
	  scan_case=$$($(FLATTEN_SDC) constraints/$$sdc.sdc $(HANDOFF_WORK)/$${sdc}_scan_free.sdc --scan-free --step HANDOFF); \
	  for corner in $(HANDOFF_CORNERS); do \
	    VIEW_STEP=sdc VIEW_CORNER=$$corner VIEW_NAME=$$view VIEW_SDC=$(HANDOFF_WORK)/$${sdc}_scan_free.sdc \
	      VIEW_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef VIEW_SCAN_CASE=$$scan_case $(VIEW_SDC_RUN) \
	      > $(HANDOFF_WORK)/sdc_$${view}_$$corner.log 2>&1 || { tail -30 $(HANDOFF_WORK)/sdc_$${view}_$$corner.log; exit 1; }; \
	  done; done
	$(FLATTEN_SDC) constraints/func.sdc $(HANDOFF_WORK)/model_scan_free.sdc --scan-free --step HANDOFF > /dev/null
	grep -v "^set_driving_cell" $(HANDOFF_WORK)/model_scan_free.sdc > $(HANDOFF_WORK)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_STEP=corner VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_WORK)/model.sdc $(VIEW_RUN) \
	    > $(HANDOFF_WORK)/corner_$$corner.log 2>&1 || { tail -30 $(HANDOFF_WORK)/corner_$$corner.log; exit 1; }; done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/heulandite.gds
	cp flow/reduce_stack.tcl $(HANDOFF_DIR)/reduce_stack.tcl
	cp flow/pins/north_order.tsv $(HANDOFF_DIR)/north_order.tsv
	for view in heulandite.gds heulandite.lef heulandite.v reduce_stack.tcl north_order.tsv \
	  $(foreach view,$(call view_of,$(HANDOFF_SDC_VIEWS)),$(foreach corner,$(HANDOFF_CORNERS),$(view).$(corner).sdc)) \
	  $(foreach corner,$(HANDOFF_CORNERS),heulandite_$(corner).spef heulandite_$(corner).lib); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "HANDOFF FAIL: $$view is missing or empty"; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do grep -q "cell *( *\"*heulandite\"* *)" $(HANDOFF_DIR)/heulandite_$$corner.lib \
	  || { echo "HANDOFF FAIL: heulandite_$$corner.lib has no cell heulandite"; exit 1; }; done
	echo "hand-off views of $(HANDOFF_DEF) in $(HANDOFF_DIR):"; ls -l $(HANDOFF_DIR)

.PHONY: handoff

# Checks of the views against the final layout
HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff

# LEF abstract: outline, ports, supply straps and obstructions as in the DEF, nothing above M7
check-handoff-lef:
	$(call need_file,$(HANDOFF_DEF),HANDOFF-LEF)
	$(call need_file,$(HANDOFF_DIR)/heulandite.lef,HANDOFF-LEF)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/check_lef_abstract.py --lef $(HANDOFF_DIR)/heulandite.lef --def $(HANDOFF_DEF) \
	  | tee $(HANDOFF_CHECK_DIR)/lef.txt

check-handoff-lef-fault:
	$(call need_file,$(HANDOFF_DEF),HANDOFF-LEF)
	$(call need_file,$(HANDOFF_DIR)/heulandite.lef,HANDOFF-LEF)
	mkdir -p $(HANDOFF_CHECK_DIR)/lef_fault
	$(PYTHON) tests/cases/handoff_break_lef.py $(HANDOFF_DIR)/heulandite.lef $(HANDOFF_CHECK_DIR)/lef_fault/broken.lef
	if $(PYTHON) scripts/check_lef_abstract.py --lef $(HANDOFF_CHECK_DIR)/lef_fault/broken.lef --def $(HANDOFF_DEF) \
	  > $(HANDOFF_CHECK_DIR)/lef_fault/report.txt; then echo "LEF check passed a broken abstract"; exit 1; fi
	grep "^HANDOFF-LEF FAIL: OBS has a shape on M8, not one of M1 to M7" $(HANDOFF_CHECK_DIR)/lef_fault/report.txt
	grep "^HANDOFF-LEF FAIL: VSS has no shape on M7" $(HANDOFF_CHECK_DIR)/lef_fault/report.txt
	grep "^HANDOFF-LEF FAIL: m_axis_tvalid is OUTPUT in the DEF and INPUT in the LEF" $(HANDOFF_CHECK_DIR)/lef_fault/report.txt
	grep "^HANDOFF-LEF FAIL: s_axis_tdata\[7\] differs in shape from the DEF" $(HANDOFF_CHECK_DIR)/lef_fault/report.txt
	@echo "LEF check failed the broken abstract on each fault"

# pin order file against the ports as placed
check-handoff-pins:
	$(call need_file,$(HANDOFF_DEF),HANDOFF-PINS)
	$(call need_file,$(HANDOFF_DIR)/north_order.tsv,HANDOFF-PINS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/check_pin_order.py --order $(HANDOFF_DIR)/north_order.tsv --def $(HANDOFF_DEF) \
	  | tee $(HANDOFF_CHECK_DIR)/pins.txt

check-handoff-pins-fault:
	$(call need_file,$(HANDOFF_DEF),HANDOFF-PINS)
	$(call need_file,$(HANDOFF_DIR)/north_order.tsv,HANDOFF-PINS)
	mkdir -p $(HANDOFF_CHECK_DIR)/pins_fault
	$(PYTHON) tests/cases/handoff_swap_pins.py $(HANDOFF_DIR)/north_order.tsv $(HANDOFF_CHECK_DIR)/pins_fault/swapped.tsv
	if $(PYTHON) scripts/check_pin_order.py --order $(HANDOFF_CHECK_DIR)/pins_fault/swapped.tsv --def $(HANDOFF_DEF) \
	  > $(HANDOFF_CHECK_DIR)/pins_fault/report.txt; then echo "pin order check passed a swapped order"; exit 1; fi
	grep "^HANDOFF-PINS FAIL: m_axis_tdata\[40\] (order 350) lies west of m_axis_tdata\[41\] (order 349)" \
	  $(HANDOFF_CHECK_DIR)/pins_fault/report.txt
	@echo "pin order check failed the swapped order"

# Pin order and every pin's shape against release 1.2, run on the floorplan before anything is routed.
# The reference is generated, and release-reference writes it again from release 1.2's final DEF.
PIN_DEF ?= $(LAYOUT_DIR)/3_pins.def
PIN_REFERENCE = flow/pins/release_1_2_pins.tsv
PIN_SHAPES_DIR ?= $(CHECKS_DIR)/pin_shapes

check-pin-shapes:
	$(call need_file,$(PIN_DEF),PIN-SHAPES)
	mkdir -p $(PIN_SHAPES_DIR)
	$(PYTHON) scripts/pin_shapes.py compare --def $(PIN_DEF) --reference $(PIN_REFERENCE) \
	  | tee $(PIN_SHAPES_DIR)/report.txt

check-pin-shapes-final:
	$(MAKE) --no-print-directory check-pin-shapes PIN_DEF=$(HANDOFF_DEF) PIN_SHAPES_DIR=$(HANDOFF_CHECK_DIR)/pin_shapes

check-pin-shapes-fault:
	$(call need_file,$(PIN_DEF),PIN-SHAPES)
	rm -rf $(PIN_SHAPES_DIR)_fault
	mkdir -p $(PIN_SHAPES_DIR)_fault
	$(PYTHON) tests/cases/move_pin_one_track.py $(PIN_DEF) $(PIN_SHAPES_DIR)_fault/moved.def
	if $(PYTHON) scripts/pin_shapes.py compare --def $(PIN_SHAPES_DIR)_fault/moved.def --reference $(PIN_REFERENCE) \
	  > $(PIN_SHAPES_DIR)_fault/report.txt; then echo "pin shape check passed a moved pin"; exit 1; fi
	grep "^PIN-SHAPES FAIL: s_axis_tdata\[6\] placed at (.*) N, release 1.2 has (.*) N" $(PIN_SHAPES_DIR)_fault/report.txt
	@echo "pin shape check failed the moved pin"

.PHONY: check-pin-shapes check-pin-shapes-final check-pin-shapes-fault

# LEF abstract against release 1.2's. Every difference is printed, so that the integration notes can
# explain it to the top, and the target fails only on an abstract that it cannot read.
ABSTRACT_REFERENCE = flow/pins/release_1_2_abstract.txt

check-handoff-abstract-release:
	$(call need_file,$(HANDOFF_DIR)/heulandite.lef,LEF-ABSTRACT)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/abstract_summary.py compare --lef $(HANDOFF_DIR)/heulandite.lef --reference $(ABSTRACT_REFERENCE) \
	  | tee $(HANDOFF_CHECK_DIR)/abstract_release.txt

check-handoff-abstract-release-fault:
	$(call need_file,$(HANDOFF_DIR)/heulandite.lef,LEF-ABSTRACT)
	rm -rf $(HANDOFF_CHECK_DIR)/abstract_release_fault
	mkdir -p $(HANDOFF_CHECK_DIR)/abstract_release_fault
	$(PYTHON) tests/cases/handoff_break_lef.py $(HANDOFF_DIR)/heulandite.lef $(HANDOFF_CHECK_DIR)/abstract_release_fault/broken.lef
	if $(PYTHON) scripts/abstract_summary.py compare --lef $(HANDOFF_CHECK_DIR)/abstract_release_fault/broken.lef \
	  --reference $(ABSTRACT_REFERENCE) --require-equal > $(HANDOFF_CHECK_DIR)/abstract_release_fault/report.txt; then \
	  echo "abstract comparison passed a changed abstract"; exit 1; fi
	grep "^LEF-ABSTRACT DIFFERENCE: obs M8 0 0 10000 10000: only in the new abstract" \
	  $(HANDOFF_CHECK_DIR)/abstract_release_fault/report.txt
	grep "^LEF-ABSTRACT DIFFERENCE: pin m_axis_tvalid DIRECTION INPUT: only in the new abstract" \
	  $(HANDOFF_CHECK_DIR)/abstract_release_fault/report.txt
	grep "^LEF-ABSTRACT DIFFERENCE: pin s_axis_tdata\[7\] shape M5 .*: only in release 1.2" \
	  $(HANDOFF_CHECK_DIR)/abstract_release_fault/report.txt
	grep "^LEF-ABSTRACT FAIL: .* differences from release 1.2 on 3 pins, and the abstract must equal it" \
	  $(HANDOFF_CHECK_DIR)/abstract_release_fault/report.txt
	@echo "abstract comparison failed the changed abstract"

.PHONY: check-handoff-abstract-release check-handoff-abstract-release-fault

# Both references come from release 1.2's final DEF and abstract, which the repository does not keep.
RELEASE_1_2_DEF ?=
RELEASE_1_2_LEF ?=

release-reference:
	test -s "$(RELEASE_1_2_DEF)" || { echo "set RELEASE_1_2_DEF to the final DEF of release 1.2"; exit 1; }
	test -s "$(RELEASE_1_2_LEF)" || { echo "set RELEASE_1_2_LEF to the LEF abstract of release 1.2"; exit 1; }
	$(PYTHON) scripts/pin_shapes.py write --def $(RELEASE_1_2_DEF) --release "release 1.2" -o $(PIN_REFERENCE)
	$(PYTHON) scripts/abstract_summary.py write --lef $(RELEASE_1_2_LEF) --release "release 1.2" -o $(ABSTRACT_REFERENCE)

.PHONY: release-reference

# Timing model against the routed block: every port's setup and hold slack against each clock, at
# each corner, in each mode and at both grades' func periods, flat with the corner's SPEF and through
# the model in a one-instance wrapper, each side, SDC and corner in a session of its own. The timer is
# OpenSTA, the one that sign-off uses.
#
# Both sides leave scan_en free of case analysis, so that scan_en is timed in both modes and no
# register behind a clock gate loses its clock in shift. Hold is cut from the raw resets.
TIMING_TOOL ?= openroad
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TIMING_MODES ?= $(call sdc_of,$(HANDOFF_SDC_VIEWS))
HANDOFF_TOLERANCE_PS ?= 8
HANDOFF_TIMING_DIR ?= $(HANDOFF_CHECK_DIR)/timing
HANDOFF_SCAN_PORTS = $(foreach bit,0 1 2 3 4 5 6 7,scan_in[$(bit)] scan_out[$(bit)]) scan_en
HANDOFF_UNTIMED = core_rst_n:hold hub_rst_n:hold

# The corners run side by side, each with its sessions one after another.

TIMING_RUN = TIMING_DEF=$(HANDOFF_DEF) TIMING_VIEWS=$(HANDOFF_DIR) TIMING_PLATFORM=$(LAYOUT_PLATFORM) \
  TIMING_KIT=$(LAYOUT_KIT) TIMING_WRAPPER=$(HANDOFF_TIMING_DIR)/wrapper.v \
  TIMING_THREADS=$(POWER_THREADS) taskset -c $(POWER_CPUS) $(TIMING_TOOL) -exit scripts/check_model_timing.tcl

check-handoff-timing: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(call need_file,$(HANDOFF_DEF),HANDOFF-TIMING)
	for view in heulandite.v heulandite.lef $(foreach corner,$(HANDOFF_TIMING_CORNERS),heulandite_$(corner).lib \
	  heulandite_$(corner).spef); do $(call need_file,$(HANDOFF_DIR)/$$view,HANDOFF-TIMING); done
	rm -rf $(HANDOFF_TIMING_DIR)
	mkdir -p $(HANDOFF_TIMING_DIR)
	for mode in $(HANDOFF_TIMING_MODES); do $(FLATTEN_SDC) constraints/$$mode.sdc \
	  $(HANDOFF_TIMING_DIR)/$${mode}_scan_free.sdc --scan-free --step HANDOFF-TIMING > /dev/null; done
	$(PYTHON) scripts/check_model_timing.py wrapper --netlist $(HANDOFF_DIR)/heulandite.v \
	  --output $(HANDOFF_TIMING_DIR)/wrapper.v
	pids=""; for corner in $(HANDOFF_TIMING_CORNERS); do ( for mode in $(HANDOFF_TIMING_MODES); do for side in flat model; do \
	  name=$${side}_$${mode}_$$corner; \
	  TIMING_SIDE=$$side TIMING_CORNER=$$corner TIMING_SDC=$(HANDOFF_TIMING_DIR)/$${mode}_scan_free.sdc \
	    TIMING_OUT=$(HANDOFF_TIMING_DIR)/$$name $(TIMING_RUN) > $(HANDOFF_TIMING_DIR)/$$name.log 2>&1 \
	    || { tail -30 $(HANDOFF_TIMING_DIR)/$$name.log; \
	      echo "HANDOFF-TIMING FAIL: $$side session in $$mode at $$corner"; exit 1; }; done; done ) & \
	  pids="$$pids $$!"; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	$(PYTHON) scripts/check_model_timing.py compare --dir $(HANDOFF_TIMING_DIR) --modes $(HANDOFF_TIMING_MODES) \
	  --corners $(HANDOFF_TIMING_CORNERS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --ports $(foreach port,$(HANDOFF_SCAN_PORTS),'$(port)') --untimed $(HANDOFF_UNTIMED) \
	  | tee $(HANDOFF_TIMING_DIR)/report.txt

# A model with 20 ps more setup on s_axis_tdata[7] and scan_in[3], 20 ps more clock-to-output on
# m_axis_tvalid and scan_out[5], and no arc on scan_en must fail in both modes and at both grades at SS.
HANDOFF_TIMING_FAULT_DIR = $(HANDOFF_CHECK_DIR)/timing_fault

check-handoff-timing-fault:
	$(call need_file,$(HANDOFF_DIR)/heulandite_SS.lib,HANDOFF-TIMING)
	rm -rf $(HANDOFF_TIMING_FAULT_DIR)
	mkdir -p $(HANDOFF_TIMING_FAULT_DIR)/views
	for view in heulandite.v heulandite.lef heulandite_SS.spef; do \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_TIMING_FAULT_DIR)/views/$$view; done
	$(PYTHON) tests/cases/handoff_skew_model.py $(HANDOFF_DIR)/heulandite_SS.lib $(HANDOFF_TIMING_FAULT_DIR)/views/heulandite_SS.lib
	if $(MAKE) --no-print-directory check-handoff-timing HANDOFF_DIR=$(HANDOFF_TIMING_FAULT_DIR)/views \
	  HANDOFF_TIMING_CORNERS=SS HANDOFF_TIMING_DIR=$(HANDOFF_TIMING_FAULT_DIR)/run \
	  > $(HANDOFF_TIMING_FAULT_DIR)/make.log 2>&1; then echo "model timing check passed a skewed model"; exit 1; fi
	grep "^HANDOFF-TIMING FAIL: func SS s_axis_tdata\[7\] setup (hub_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: func SS m_axis_tvalid setup (core_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: func_f900 SS s_axis_tdata\[7\] setup (hub_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: func_f900 SS m_axis_tvalid setup (core_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: shift SS scan_in\[3\] setup (core_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: shift SS scan_out\[5\] setup (core_clk): .* off by +\(1[5-9]\|2[0-5]\)\.. ps" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: shift SS scan_en setup (core_clk): timed in the flat block only" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: func SS scan_en hold (hub_clk): timed in the flat block only" \
	  $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	@echo "model timing check failed the skewed model in both modes and at both grades"

# Written SDC views against the constraints they come from: every endpoint's setup and hold slack on
# the routed block with sign-off's SPEF, under each SDC in a session of its own for each corner. In
# shift both sides take scan_en off case analysis after checking that they hold it at the same value,
# because OpenSTA would otherwise leave every register behind a clock gate untimed on both sides.
HANDOFF_SDC_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_SDC_CHECK_VIEWS ?= $(HANDOFF_SDC_VIEWS)
HANDOFF_SDC_SCAN_FREE ?= shift
HANDOFF_SDC_TOLERANCE_PS ?= 0.1
HANDOFF_SDC_DIR ?= $(HANDOFF_CHECK_DIR)/sdc

# The corners run side by side, as in the model check.
SDC_RUN = SDC_DEF=$(HANDOFF_DEF) SDC_PLATFORM=$(LAYOUT_PLATFORM) SDC_KIT=$(LAYOUT_KIT) SDC_THREADS=$(POWER_THREADS) \
  taskset -c $(POWER_CPUS) $(TIMING_TOOL) -exit scripts/check_sdc_views.tcl

check-handoff-sdc: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(call need_file,$(HANDOFF_DEF),HANDOFF-SDC)
	for corner in $(HANDOFF_SDC_CORNERS); do $(call need_file,$(HANDOFF_PARASITICS)/$$corner.spef,HANDOFF-SDC); \
	  for view in $(call view_of,$(HANDOFF_SDC_CHECK_VIEWS)); do \
	    $(call need_file,$(HANDOFF_DIR)/$$view.$$corner.sdc,HANDOFF-SDC); done; done
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	for corner in $(HANDOFF_SDC_CORNERS); do for pair in $(HANDOFF_SDC_CHECK_VIEWS); do \
	  sdc=$${pair%%:*}; view=$${pair#*:}; scan_free=""; \
	  if [[ " $(HANDOFF_SDC_SCAN_FREE) " == *" $$sdc "* ]]; then scan_free=--scan-free; fi; \
	  own_case=$$($(FLATTEN_SDC) constraints/$$sdc.sdc $(HANDOFF_SDC_DIR)/own_$${sdc}_$$corner.sdc $$scan_free \
	    --step HANDOFF-SDC); \
	  written_case=$$($(FLATTEN_SDC) $(HANDOFF_DIR)/$$view.$$corner.sdc $(HANDOFF_SDC_DIR)/written_$${sdc}_$$corner.sdc \
	    $$scan_free --step HANDOFF-SDC); \
	  test "$$own_case" = "$$written_case" || { echo "HANDOFF-SDC FAIL: constraints/$$sdc.sdc holds scan_en at" \
	    "$$own_case and $$view.$$corner.sdc at $$written_case"; exit 1; }; \
	  echo "$$view $$corner: scan_en held at $$own_case in both SDCs" | tee -a $(HANDOFF_SDC_DIR)/cases.txt; \
	  done; done
	pids=""; for corner in $(HANDOFF_SDC_CORNERS); do ( for sdc in $(call sdc_of,$(HANDOFF_SDC_CHECK_VIEWS)); do \
	  for side in own written; do \
	  name=$${side}_$${sdc}_$$corner; \
	  SDC_CORNER=$$corner SDC_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef SDC_FILE=$(HANDOFF_SDC_DIR)/$$name.sdc \
	    SDC_OUT=$(HANDOFF_SDC_DIR)/$$name $(SDC_RUN) > $(HANDOFF_SDC_DIR)/$$name.log 2>&1 \
	    || { tail -30 $(HANDOFF_SDC_DIR)/$$name.log; echo "HANDOFF-SDC FAIL: $$side session of $$sdc at $$corner"; \
	      exit 1; }; done; done ) & \
	  pids="$$pids $$!"; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0
	$(PYTHON) scripts/check_sdc_views.py --dir $(HANDOFF_SDC_DIR) --modes $(call sdc_of,$(HANDOFF_SDC_CHECK_VIEWS)) \
	  --corners $(HANDOFF_SDC_CORNERS) --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) | tee $(HANDOFF_SDC_DIR)/report.txt

# A written 800 MHz func SDC with 20 ps more input budget on s_axis_tdata[9] and a false path to
# m_axis_tlast, and the 800 MHz view given as the 900 MHz one, must fail at SS.
HANDOFF_SDC_FAULT_DIR = $(HANDOFF_CHECK_DIR)/sdc_fault

check-handoff-sdc-fault:
	$(call need_file,$(HANDOFF_DIR)/heulandite.func.SS.sdc,HANDOFF-SDC)
	rm -rf $(HANDOFF_SDC_FAULT_DIR)
	mkdir -p $(HANDOFF_SDC_FAULT_DIR)/views
	$(PYTHON) tests/cases/handoff_change_sdc.py $(HANDOFF_DIR)/heulandite.func.SS.sdc \
	  $(HANDOFF_SDC_FAULT_DIR)/views/heulandite.func.SS.sdc
	cp $(HANDOFF_DIR)/heulandite.func.SS.sdc $(HANDOFF_SDC_FAULT_DIR)/views/heulandite_f900.func.SS.sdc
	if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_DIR=$(HANDOFF_SDC_FAULT_DIR)/views \
	  HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_CHECK_VIEWS="func:heulandite.func func_f900:heulandite_f900.func" \
	  HANDOFF_SDC_DIR=$(HANDOFF_SDC_FAULT_DIR)/run > $(HANDOFF_SDC_FAULT_DIR)/make.log 2>&1; then \
	  echo "SDC view check passed a changed SDC"; exit 1; fi
	grep "^HANDOFF-SDC FAIL: func SS .* setup: slack .* off by -20\... ps" $(HANDOFF_SDC_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-SDC FAIL: func SS m_axis_tlast setup: timed under the own SDC only" \
	  $(HANDOFF_SDC_FAULT_DIR)/run/report.txt
	grep -m 3 "^HANDOFF-SDC FAIL: func_f900 SS .* setup: slack .* off by +13[0-9]\... ps" \
	  $(HANDOFF_SDC_FAULT_DIR)/run/report.txt
	@echo "SDC view check failed the changed SDC and the view of the wrong grade"

.PHONY: check-handoff-lef check-handoff-lef-fault check-handoff-pins check-handoff-pins-fault \
	check-handoff-timing check-handoff-timing-fault check-handoff-sdc check-handoff-sdc-fault

# Run by make signoff after the sign-off command, in this order
SIGNOFF_MORE_CHECKS += check-pin-shapes check-pin-shapes-fault handoff check-pin-shapes-final \
	check-handoff-lef check-handoff-lef-fault check-handoff-abstract-release check-handoff-abstract-release-fault \
	check-handoff-pins check-handoff-pins-fault check-handoff-timing check-handoff-timing-fault \
	check-handoff-sdc check-handoff-sdc-fault
