# Hold-cell census of a routed layout at FF, against the layout's own stage DEFs and sign-off's parasitics

HOLD_CENSUS_LAYOUT ?= $(LAYOUT_DIR)
HOLD_CENSUS_DEF ?= $(HOLD_CENSUS_LAYOUT)/heulandite.def
HOLD_CENSUS_CTS_DEF ?= $(HOLD_CENSUS_LAYOUT)/6_cts.def
HOLD_CENSUS_GROUTE_DEF ?= $(HOLD_CENSUS_LAYOUT)/7_groute.def
HOLD_CENSUS_PLATFORM ?= $(LAYOUT_PLATFORM)
HOLD_CENSUS_SPEF ?= build/signoff/heulandite/parasitics/FF.spef
HOLD_CENSUS_SDC ?= constraints/func.sdc
HOLD_CENSUS_DIR ?= build/checks/hold_census
HOLD_CENSUS_CPUS ?= 1
TIMING_TOOL ?= openroad

HOLD_CENSUS_TABLES = cells.tsv endpoints.tsv branches.tsv medians.rpt census.txt

# The inputs are checked here, not named as prerequisites, so that the census
# never starts a rebuild of the layout. $(1): final DEF, $(2): output folder
define hold_census
for file in $(1) $(HOLD_CENSUS_CTS_DEF) $(HOLD_CENSUS_GROUTE_DEF) $(HOLD_CENSUS_SPEF) \
  $(HOLD_CENSUS_PLATFORM)/$(TECH_LEF) $(HOLD_CENSUS_SDC); do \
  test -s "$$file" || { echo "HOLD-CENSUS FAIL: no file at '$$file'"; exit 1; }; done; \
mkdir -p $(2); \
rm -f $(addprefix $(2)/,$(HOLD_CENSUS_TABLES)); \
LAYOUT_INPUT=$(1) LAYOUT_DIR=$(2) LAYOUT_PLATFORM=$(HOLD_CENSUS_PLATFORM) LAYOUT_SDC=$(HOLD_CENSUS_SDC) \
  LAYOUT_CORNERS=FF LAYOUT_THREADS=1 HOLD_SPEF=$(HOLD_CENSUS_SPEF) CENSUS_DIR=$(2) \
  taskset -c $(HOLD_CENSUS_CPUS) $(TIMING_TOOL) -exit scripts/hold_census.tcl > $(2)/session.log 2>&1 \
  || { tail -20 $(2)/session.log; echo "HOLD-CENSUS FAIL: the timing session stopped, see $(2)/session.log"; exit 1; }; \
$(PYTHON) scripts/hold_census.py --def $(1) --cts-def $(HOLD_CENSUS_CTS_DEF) --groute-def $(HOLD_CENSUS_GROUTE_DEF) \
  --census $(2)
endef

hold-census:
	$(call hold_census,$(HOLD_CENSUS_DEF),$(HOLD_CENSUS_DIR))

# The census must fail on the layout with the output net of its first hold cell cut.
hold-census-fault:
	test -s "$(HOLD_CENSUS_DEF)" || { echo "HOLD-CENSUS FAIL: no file at '$(HOLD_CENSUS_DEF)'"; exit 1; }
	mkdir -p $(HOLD_CENSUS_DIR)/fault
	$(PYTHON) tests/cases/cut_hold_net.py $(HOLD_CENSUS_DEF) $(HOLD_CENSUS_DIR)/fault/cut.def \
	  > $(HOLD_CENSUS_DIR)/fault/cell.txt
	if ( $(call hold_census,$(HOLD_CENSUS_DIR)/fault/cut.def,$(HOLD_CENSUS_DIR)/fault) ) \
	  > $(HOLD_CENSUS_DIR)/fault/census.log 2>&1; then \
	  echo "hold census passed a layout with the output net of $$(cat $(HOLD_CENSUS_DIR)/fault/cell.txt) cut"; exit 1; fi
	grep "^HOLD-CENSUS FAIL: hold cell $$(cat $(HOLD_CENSUS_DIR)/fault/cell.txt) can't be classified" \
	  $(HOLD_CENSUS_DIR)/fault/census.log

.PHONY: hold-census hold-census-fault

# Run by make signoff after the sign-off command, which writes the FF parasitics
SIGNOFF_MORE_CHECKS += hold-census hold-census-fault
