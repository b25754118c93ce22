# Layout through placement and global route, on the reduced stack

LAYOUT_DIR ?= build/layout
LAYOUT_PLATFORM = $(LAYOUT_DIR)/platform
LAYOUT_KIT ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_CPUS ?= 4-7
LAYOUT_THREADS ?= 3
LAYOUT_SDC ?= $(FLOW_SDC)
SYNTH_NETLIST ?= build/synth/heulandite.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
OUTLINE ?= build/synth/outline.tcl
PLACE_DENSITY ?= 0.62
PICTURE_TOOL ?= openroad
TECH_LEF = asap7_tech_1x_201209.lef

# Every stage runs from the top of the checkout and reads these.
export LAYOUT_DIR LAYOUT_PLATFORM LAYOUT_KIT LAYOUT_THREADS LAYOUT_SDC
export LAYOUT_FLOW = flow
export LAYOUT_MACRO_LIBS = $(foreach macro,fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28,$(LAYOUT_KIT)/lib/NLDM/$(macro).lib)
export LAYOUT_NETLIST
export LAYOUT_OUTLINE = $(OUTLINE)
export LAYOUT_PIN_ORDER = flow/pins/north_order.tsv
export LAYOUT_DENSITY = $(PLACE_DENSITY)

# Read-path homes of the placement candidates (flow/regions.tcl), none in the release flow
LAYOUT_HOMES ?=
export LAYOUT_HOMES

LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit
LAYOUT_SCRIPTS = flow/setup.tcl $(LAYOUT_PLATFORM)/$(TECH_LEF)

# $(1): stage script, $(2): input (netlist or DEF), $(3): log name
define layout_stage
	mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_INPUT=$(2) $(LAYOUT_RUN) $(1) > $(LAYOUT_DIR)/logs/$(3).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(3).log; exit 1; }
endef

# reduced stack
$(LAYOUT_PLATFORM)/$(TECH_LEF): flow/reduce_stack.tcl
	tclsh flow/reduce_stack.tcl $(LAYOUT_KIT) $(LAYOUT_PLATFORM)
	tclsh flow/check_stack.tcl $@ M7

layout-platform: $(LAYOUT_PLATFORM)/$(TECH_LEF)

check-stack: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	tclsh flow/check_stack.tcl $< M7

# The check must refuse the kit's own LEF, which still has M8, M9 and Pad.
check-stack-fault:
	! tclsh flow/check_stack.tcl $(LAYOUT_KIT)/lef/$(TECH_LEF) M7

# port order
flow/pins/north_order.tsv: flow/pins/north_order.tcl
	tclsh $< > $@

# stages
$(LAYOUT_DIR)/1_floorplan.def: flow/floorplan.tcl flow/regions.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_NETLIST) $(OUTLINE) $(FLOW_SDC_FILES)
	$(call layout_stage,flow/floorplan.tcl,netlist,1_floorplan)

$(LAYOUT_DIR)/2_grid.def: flow/grid.tcl $(LAYOUT_DIR)/1_floorplan.def
	$(call layout_stage,flow/grid.tcl,$(LAYOUT_DIR)/1_floorplan.def,2_grid)

$(LAYOUT_DIR)/3_pins.def: flow/pins.tcl flow/pins/north_order.tsv $(LAYOUT_DIR)/2_grid.def
	$(call layout_stage,flow/pins.tcl,$(LAYOUT_DIR)/2_grid.def,3_pins)

$(LAYOUT_DIR)/4_scan.def: flow/scan_insert.tcl flow/scan.tcl $(LAYOUT_DIR)/3_pins.def
	$(call layout_stage,flow/scan_insert.tcl,$(LAYOUT_DIR)/3_pins.def,4_scan)

$(LAYOUT_DIR)/5_place.def: flow/place.tcl flow/scan.tcl flow/route_settings.tcl $(LAYOUT_DIR)/4_scan.def
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/4_scan.def,5_place)

$(LAYOUT_DIR)/6_groute.def: flow/groute.tcl flow/route_settings.tcl $(LAYOUT_DIR)/5_place.def
	$(call layout_stage,flow/groute.tcl,$(LAYOUT_DIR)/5_place.def,6_groute)

# The placed design, for equivalence, the early sign-off and the floorplan check
PLACED_DEF = $(LAYOUT_DIR)/5_place.def
PLACED_NETLIST = $(LAYOUT_DIR)/5_place.v
$(PLACED_NETLIST): $(PLACED_DEF)

place: $(PLACED_DEF)
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.def
layout-grid: $(LAYOUT_DIR)/2_grid.def
layout-pins: $(LAYOUT_DIR)/3_pins.def
layout-scan: $(LAYOUT_DIR)/4_scan.def
layout-place: $(LAYOUT_DIR)/5_place.def
layout-groute: $(LAYOUT_DIR)/6_groute.def

# pictures, drawn offscreen from the saved DEF
# $(1): DEF, $(2): heat map (empty, RUDY or Routing), $(3): PNG
define layout_picture
	PICTURE_DEF=$(1) PICTURE_HEATMAP=$(2) PICTURE_PNG=$(3) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(LAYOUT_CPUS) $(PICTURE_TOOL) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	test -s $(3)
endef

layout-pictures: $(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/6_groute.def
	$(call layout_picture,$(LAYOUT_DIR)/5_place.def,,$(LAYOUT_DIR)/place.png)
	$(call layout_picture,$(LAYOUT_DIR)/5_place.def,RUDY,$(LAYOUT_DIR)/place_rudy.png)
	$(call layout_picture,$(LAYOUT_DIR)/5_place.def,Routing,$(LAYOUT_DIR)/groute_congestion.png)

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	LAYOUT_INPUT=$(PLACED_DEF) $(LAYOUT_RUN) scripts/check_floorplan.tcl

# The check must fail on a placed design broken on purpose, once for each rule.
check-floorplan-fault: $(PLACED_DEF)
	LAYOUT_INPUT=$(PLACED_DEF) LAYOUT_BROKEN=$(LAYOUT_DIR)/broken $(LAYOUT_RUN) tests/cases/floorplan_broken.tcl \
	  > $(LAYOUT_DIR)/logs/floorplan_broken.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/floorplan_broken.log; exit 1; }
	if LAYOUT_INPUT=$(LAYOUT_DIR)/broken.def LAYOUT_ROUTE_SETTINGS=tests/cases/floorplan_route_m8.tcl \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "floorplan check passed a broken design"; exit 1; fi
	for rule in utilization keep-out pin-side pin-order orientation chain layers; do \
	  grep -q "FAIL $$rule:" $(LAYOUT_DIR)/logs/check_floorplan_broken.log \
	    || { echo "floorplan check missed the broken $$rule"; exit 1; }; done
	@echo "floorplan check failed the broken design on every rule"

.PHONY: place layout-platform check-stack check-stack-fault layout-floorplan layout-grid layout-pins \
	layout-scan layout-place layout-groute layout-pictures check-floorplan check-floorplan-fault

# Routability of the placement-stage global route: the router must pass without overflow let
# through and leave at most GROUTE_MAX_EDGES gcell edges over their adjusted capacity, each with
# a free track.
GROUTE_MAX_EDGES ?= 50

check-groute-place: $(LAYOUT_DIR)/6_groute.def
	$(PYTHON) scripts/check_groute.py --log $(LAYOUT_DIR)/logs/6_groute.log \
	  --congestion $(LAYOUT_DIR)/reports/6_groute.congestion.rpt --max-edges $(GROUTE_MAX_EDGES) --name placement

# The check must fail on a log with overflow let through and a report with too many edges and
# a line it cannot read.
check-groute-fault:
	mkdir -p $(LAYOUT_DIR)/logs
	if $(PYTHON) scripts/check_groute.py --log tests/cases/groute_overflow.log \
	  --congestion tests/cases/groute_congested.rpt --max-edges 2 --name fault \
	  > $(LAYOUT_DIR)/logs/check_groute_fault.log 2>&1; then echo "routability check passed a bad input"; exit 1; fi
	for reason in "overflow let through" "more wires than free tracks" "3 gcell edges over adjusted capacity" \
	  "1 lines not understood"; do grep -q "$$reason" $(LAYOUT_DIR)/logs/check_groute_fault.log \
	  || { echo "routability check missed: $$reason"; exit 1; }; done
	@echo "routability check failed the bad input on every rule"

.PHONY: check-groute-place check-groute-fault

# M6 crossings of the central channel's edges per pin band, within each band's adjusted capacity
check-m6-budget: $(LAYOUT_DIR)/6_groute.def
	$(PYTHON) scripts/check_m6_budget.py $(LAYOUT_DIR)/reports/6_groute.m6_bands.txt

# The check must fail on release 2.0's band table, whose south read band is over.
check-m6-budget-fault:
	mkdir -p $(LAYOUT_DIR)/logs
	if $(PYTHON) scripts/check_m6_budget.py tests/cases/m6_bands_over.txt > $(LAYOUT_DIR)/logs/m6_budget_fault.log 2>&1; then \
	  echo "M6 budget check passed a band over its capacity"; exit 1; fi
	grep -q "M6-BUDGET FAIL: south read band, west edge: 460 crossings" $(LAYOUT_DIR)/logs/m6_budget_fault.log

.PHONY: check-m6-budget check-m6-budget-fault

SIGNOFF_MORE_CHECKS += check-groute-place check-groute-fault check-m6-budget check-m6-budget-fault
