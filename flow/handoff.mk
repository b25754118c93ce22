# Hand-off views of the final layout: GDS, LEF abstract, netlist, SDC per mode, SPEF and a Liberty
# model per corner, the stack-reduction script and the pin order. Each corner's model is written in
# a session of its own, from an SDC without the driving cell, which the model would otherwise count
# into every arc.
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_WORK = $(POWER_DIR)/views

VIEW_RUN = VIEW_DEF=$(HANDOFF_DEF) VIEW_DIR=$(HANDOFF_DIR) VIEW_PLATFORM=$(LAYOUT_PLATFORM) VIEW_KIT=$(LAYOUT_KIT) \
  VIEW_CLOCK_TREE=1 VIEW_THREADS=$(POWER_THREADS) $(POWER_RUN) flow/views.tcl

# The DEF and GDS are checked in the recipes, not named as prerequisites, so that neither the views
# nor their checks start a rebuild of the layout.
# $(1): file, $(2): name of the step that needs it
define need_file
	test -s "$(1)" || { echo "$(2) FAIL: no file at '$(1)'"; exit 1; }
endef

handoff: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(call need_file,$(HANDOFF_DEF),HANDOFF)
	$(call need_file,$(HANDOFF_GDS),HANDOFF)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEW_STEP=abstract VIEW_CORNER=SS VIEW_SDC=constraints/func.sdc $(VIEW_RUN) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/abstract.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  VIEW_STEP=sdc VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc $(VIEW_RUN) \
	    > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail -30 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; done
	grep -v "^set_driving_cell" constraints/func.sdc > $(HANDOFF_WORK)/func_no_driver.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_STEP=corner VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_WORK)/func_no_driver.sdc $(VIEW_RUN) \
	    > $(HANDOFF_WORK)/corner_$$corner.log 2>&1 || { tail -30 $(HANDOFF_WORK)/corner_$$corner.log; exit 1; }; done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/heulandite.gds
	cp flow/reduce_stack.tcl $(HANDOFF_DIR)/reduce_stack.tcl
	cp flow/pins/north_order.tsv $(HANDOFF_DIR)/north_order.tsv
	for view in heulandite.gds heulandite.lef heulandite.v reduce_stack.tcl north_order.tsv \
	  $(foreach mode,$(HANDOFF_MODES),heulandite.$(mode).sdc) \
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

# Timing model against the routed block: every port's setup and hold slack at each corner, flat with
# the corner's SPEF and through the model in a one-instance wrapper, each in a session of its own
# under the func SDC. The timer is OpenSTA, the one that sign-off uses.
TIMING_TOOL ?= openroad
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TOLERANCE_PS ?= 8
HANDOFF_TIMING_DIR ?= $(HANDOFF_CHECK_DIR)/timing

TIMING_RUN = TIMING_DEF=$(HANDOFF_DEF) TIMING_VIEWS=$(HANDOFF_DIR) TIMING_PLATFORM=$(LAYOUT_PLATFORM) \
  TIMING_KIT=$(LAYOUT_KIT) TIMING_SDC=constraints/func.sdc TIMING_WRAPPER=$(HANDOFF_TIMING_DIR)/wrapper.v \
  TIMING_THREADS=$(POWER_THREADS) taskset -c $(POWER_CPUS) $(TIMING_TOOL) -exit scripts/check_model_timing.tcl

check-handoff-timing: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	$(call need_file,$(HANDOFF_DEF),HANDOFF-TIMING)
	for view in heulandite.v heulandite.lef $(foreach corner,$(HANDOFF_TIMING_CORNERS),heulandite_$(corner).lib \
	  heulandite_$(corner).spef); do $(call need_file,$(HANDOFF_DIR)/$$view,HANDOFF-TIMING); done
	rm -rf $(HANDOFF_TIMING_DIR)
	mkdir -p $(HANDOFF_TIMING_DIR)
	$(PYTHON) scripts/check_model_timing.py wrapper --netlist $(HANDOFF_DIR)/heulandite.v \
	  --output $(HANDOFF_TIMING_DIR)/wrapper.v
	for corner in $(HANDOFF_TIMING_CORNERS); do for side in flat model; do \
	  TIMING_SIDE=$$side TIMING_CORNER=$$corner TIMING_OUT=$(HANDOFF_TIMING_DIR)/$${side}_$$corner $(TIMING_RUN) \
	    > $(HANDOFF_TIMING_DIR)/$${side}_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_TIMING_DIR)/$${side}_$$corner.log; echo "HANDOFF-TIMING FAIL: $$side session at $$corner"; \
	      exit 1; }; done; done
	$(PYTHON) scripts/check_model_timing.py compare --dir $(HANDOFF_TIMING_DIR) --corners $(HANDOFF_TIMING_CORNERS) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) | tee $(HANDOFF_TIMING_DIR)/report.txt

# A model whose SS setup of one input and clock-to-output of one output are 20 ps off must fail.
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
	grep "^HANDOFF-TIMING FAIL: SS s_axis_tdata\[7\] setup: .* off by +1[5-9]\.. ps" $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	grep "^HANDOFF-TIMING FAIL: SS m_axis_tvalid setup: .* off by +2[0-5]\.. ps" $(HANDOFF_TIMING_FAULT_DIR)/run/report.txt
	@echo "model timing check failed the skewed model"

.PHONY: check-handoff-lef check-handoff-lef-fault check-handoff-pins check-handoff-pins-fault \
	check-handoff-timing check-handoff-timing-fault

# Run by make signoff after the sign-off command, in this order
SIGNOFF_MORE_CHECKS += handoff check-handoff-lef check-handoff-lef-fault check-handoff-pins check-handoff-pins-fault \
	check-handoff-timing check-handoff-timing-fault
