# Hand-off views: LEF abstract, netlist, SDC per mode, and SPEF and a Liberty model per corner.
# Each corner's model is written in a session of its own, from an SDC without the driving
# cell, which the model would otherwise count into every arc.
HANDOFF_DEF ?= $(FINAL_OR_PLACED_DEF)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_CLOCK_TREE = $(if $(filter $(PLACED_DEF),$(HANDOFF_DEF)),0,1)
HANDOFF_WORK = $(POWER_DIR)/views

VIEW_RUN = VIEW_DEF=$(HANDOFF_DEF) VIEW_DIR=$(HANDOFF_DIR) VIEW_PLATFORM=$(LAYOUT_PLATFORM) VIEW_KIT=$(LAYOUT_KIT) \
  VIEW_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) VIEW_THREADS=$(POWER_THREADS) $(POWER_RUN) flow/views.tcl

handoff: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	test -s "$(HANDOFF_DEF)" || { echo "no DEF at '$(HANDOFF_DEF)'"; exit 1; }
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
	cp flow/pins/north_order.tsv $(HANDOFF_DIR)/north_order.tsv
	if [ "$(HANDOFF_DEF)" = "$(FINAL_DEF)" ] && [ -s "$(FINAL_GDS)" ]; then cp $(FINAL_GDS) $(HANDOFF_DIR)/; fi
	for view in heulandite.lef heulandite.v $(foreach mode,$(HANDOFF_MODES),heulandite.$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),heulandite_$(corner).spef heulandite_$(corner).lib); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do grep -q "cell *( *\"*heulandite\"* *)" $(HANDOFF_DIR)/heulandite_$$corner.lib \
	  || { echo "handoff: heulandite_$$corner.lib has no cell heulandite"; exit 1; }; done
	echo "hand-off views of $(HANDOFF_DEF) in $(HANDOFF_DIR):"; ls -l $(HANDOFF_DIR)

.PHONY: handoff
