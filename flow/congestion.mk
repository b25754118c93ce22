# M6 crossings of the central channel by unit, and congestion maps, from the
# placement-stage global route in CROSSINGS_LAYOUT

CROSSINGS_LAYOUT ?= $(LAYOUT_DIR)
CROSSINGS_OUT ?= $(CROSSINGS_LAYOUT)
CROSSINGS_SDC ?= $(LAYOUT_SDC)
CROSSINGS_LEVELS ?= 8
CROSSINGS_CELL_LEFS = $(foreach vt,L R SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CROSSINGS_MACRO_LEFS = $(foreach macro,fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28,$(LAYOUT_KIT)/lef/$(macro).lef)

# The inputs are checked here, not named as prerequisites, so that a count
# never starts a rebuild of the layout.
# $(1): layout folder, $(2): guide file, $(3): output folder, $(4): logic levels traced
define m6_crossings
test -s $(1)/6_groute.def || { echo "CROSSINGS FAIL: no file at '$(1)/6_groute.def'"; exit 1; }; \
test -f $(1)/reports/6_groute.congestion.rpt \
  || { echo "CROSSINGS FAIL: no file at '$(1)/reports/6_groute.congestion.rpt'"; exit 1; }; \
mkdir -p $(3)/reports $(3)/logs; \
rm -f $(3)/reports/6_groute.m6_bands.txt $(3)/reports/6_groute.m6_crossings.tsv; \
LAYOUT_INPUT=$(1)/6_groute.def LAYOUT_DIR=$(3) LAYOUT_PLATFORM=$(1)/platform LAYOUT_SDC=$(CROSSINGS_SDC) \
  LAYOUT_GUIDE=$(2) $(LAYOUT_RUN) scripts/m6_crossings.tcl > $(3)/logs/m6_crossings.log 2>&1 \
  || { tail -3 $(3)/logs/m6_crossings.log; echo "CROSSINGS FAIL: the band count stopped, see $(3)/logs/m6_crossings.log"; exit 1; }; \
taskset -c $(LAYOUT_CPUS) $(PYTHON) scripts/crossing_units.py --def $(1)/6_groute.def \
  --lef $(CROSSINGS_CELL_LEFS) $(CROSSINGS_MACRO_LEFS) --levels $(4) \
  --crossings $(3)/reports/6_groute.m6_crossings.tsv --bands $(3)/reports/6_groute.m6_bands.txt \
  --congestion $(1)/reports/6_groute.congestion.rpt \
  --report $(3)/reports/6_groute.m6_units.txt --nets $(3)/reports/6_groute.m6_nets.tsv
endef

crossings:
	$(call m6_crossings,$(CROSSINGS_LAYOUT),$(CROSSINGS_LAYOUT)/6_groute.guide,$(CROSSINGS_OUT),$(CROSSINGS_LEVELS))

# The count must fail on an empty guide file, on a guide line it cannot read,
# and where a crossing net is not traced to a unit (no logic level allowed).
CROSSINGS_FAULT = $(CROSSINGS_OUT)/fault

crossings-fault:
	mkdir -p $(CROSSINGS_FAULT)
	for case in empty garbled; do \
	  if ( $(call m6_crossings,$(CROSSINGS_LAYOUT),tests/cases/m6_guide_$$case.guide,$(CROSSINGS_FAULT)/$$case,8) ) \
	    > $(CROSSINGS_FAULT)/$$case.log 2>&1; then \
	    echo "crossing count passed tests/cases/m6_guide_$$case.guide"; exit 1; fi; done
	grep "guide file tests/cases/m6_guide_empty.guide is missing or empty" $(CROSSINGS_FAULT)/empty/logs/m6_crossings.log
	grep "m6_guide_garbled.guide line 5 not understood" $(CROSSINGS_FAULT)/garbled/logs/m6_crossings.log
	if ( $(call m6_crossings,$(CROSSINGS_LAYOUT),$(CROSSINGS_LAYOUT)/6_groute.guide,$(CROSSINGS_FAULT)/levels,0) ) \
	  > $(CROSSINGS_FAULT)/levels.log 2>&1; then \
	  echo "crossing count attributed every net without tracing logic"; exit 1; fi
	grep "^CROSSINGS FAIL: [0-9]* crossings not attributed to a unit" $(CROSSINGS_FAULT)/levels.log

# Maps of gcell edge use against the adjusted tracks, over all layers
# with the router's congested gcells marked, and for M6 alone
congestion-map:
	for file in $(CROSSINGS_LAYOUT)/6_groute.def $(CROSSINGS_LAYOUT)/6_groute.guide; do \
	  test -s "$$file" || { echo "CONGESTION MAP FAIL: no file at '$$file'"; exit 1; }; done
	test -f $(CROSSINGS_LAYOUT)/reports/6_groute.congestion.rpt \
	  || { echo "CONGESTION MAP FAIL: no file at '$(CROSSINGS_LAYOUT)/reports/6_groute.congestion.rpt'"; exit 1; }
	mkdir -p $(CROSSINGS_OUT)
	taskset -c $(LAYOUT_CPUS) $(PYTHON) scripts/congestion_map.py --def $(CROSSINGS_LAYOUT)/6_groute.def \
	  --lef $(CROSSINGS_LAYOUT)/platform/$(TECH_LEF) $(CROSSINGS_MACRO_LEFS) --guide $(CROSSINGS_LAYOUT)/6_groute.guide \
	  --congestion $(CROSSINGS_LAYOUT)/reports/6_groute.congestion.rpt --settings flow/route_settings.tcl \
	  --all-layers $(CROSSINGS_OUT)/congestion_all.png --m6 $(CROSSINGS_OUT)/congestion_m6.png

.PHONY: crossings crossings-fault congestion-map

SIGNOFF_MORE_CHECKS += crossings crossings-fault congestion-map
