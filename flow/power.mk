# Edge-fed IR drop

POWER_DIR ?= build/power
POWER_CPUS ?= $(LAYOUT_CPUS)
POWER_THREADS ?= 4
POWER_RUN = taskset -c $(POWER_CPUS) $(LAYOUT_TOOL) -exit

# the final DEF once the routing stages have written it, else the placed one
FINAL_OR_PLACED_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))

# Static drop fed only at the M7 strap ends
IR_DEF ?= $(FINAL_OR_PLACED_DEF)
IR_DIR ?= $(POWER_DIR)/ir_edge
IR_CORNER ?= TT
IR_SUPPLY ?= 0.70
IR_LIMIT_PCT ?= 3.0

# Speed grade: a macro's power follows its data rate, so at 900 MHz each macro
# draws 9/8 of the specification's figure, and the cells are timed at 1.111 ns.
IR_GRADE ?= 900
IR_MACRO_MW_800 = fakeram7_256x256 10.0 fakeregfile_64x64 3.0 fakeram7_64x28 1.0
IR_MACRO_MW_900 = fakeram7_256x256 11.25 fakeregfile_64x64 3.375 fakeram7_64x28 1.125
IR_SDC_800 = constraints/func.sdc
IR_SDC_900 = constraints/func_f900.sdc
IR_MACRO_MW ?= $(IR_MACRO_MW_$(IR_GRADE))
IR_SDC ?= $(IR_SDC_$(IR_GRADE))
IR_ACTIVITY ?=
IR_SPEF ?=
IR_ACTIVITY_SCOPE ?= heulandite_tb/dut
IR_BREAKDOWN ?= 0
IR_FEED_SIDES ?= 0
IR_FEED_PITCH_STEP ?= 0
IR_FEED_ROWS ?=
IR_ROWS_LIMIT_MV ?= 21.0

# The DEF is checked in the recipe, not named as a prerequisite, so that this
# check never starts a rebuild of the layout.
check-ir-edge: $(LAYOUT_PLATFORM)/$(TECH_LEF)
	test -s "$(IR_DEF)" || { echo "IR-EDGE FAIL: no DEF at '$(IR_DEF)'"; exit 1; }
	test -n "$(IR_MACRO_MW)" && test -s "$(IR_SDC)" \
	  || { echo "IR-EDGE FAIL: no macro power or constraints for grade '$(IR_GRADE)'"; exit 1; }
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/report.txt
	status=0; \
	  IR_DEF=$(IR_DEF) IR_DIR=$(IR_DIR) IR_PLATFORM=$(LAYOUT_PLATFORM) IR_KIT=$(LAYOUT_KIT) IR_SDC=$(IR_SDC) \
	  IR_CORNER=$(IR_CORNER) IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW="$(IR_MACRO_MW)" \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_SPEF=$(IR_SPEF) IR_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) IR_BREAKDOWN=$(IR_BREAKDOWN) \
	  IR_FEED_SIDES=$(IR_FEED_SIDES) IR_FEED_PITCH_STEP=$(IR_FEED_PITCH_STEP) IR_GRADE=$(IR_GRADE) \
	  IR_FEED_ROWS="$(IR_FEED_ROWS)" IR_ROWS_LIMIT_MV=$(IR_ROWS_LIMIT_MV) \
	  IR_EDGE_REACH=1.0 IR_LENGTH_STEP=3.2 IR_THREADS=$(POWER_THREADS) \
	  $(POWER_RUN) scripts/ir_edge.tcl > $(IR_DIR)/run.log 2>&1 || status=$$?; \
	  if [ -s $(IR_DIR)/report.txt ]; then cat $(IR_DIR)/report.txt; else tail -30 $(IR_DIR)/run.log; fi; \
	  test $$status -eq 0 && test $$(grep -c "^IR-EDGE PASS" $(IR_DIR)/report.txt) -eq 2

# Reports on the same analysis. They pass once their table is written,
# whatever the edge-fed verdict.
ir-edge-breakdown:
	-$(MAKE) --no-print-directory check-ir-edge IR_BREAKDOWN=1 IR_DIR=$(POWER_DIR)/ir_edge_breakdown
	grep -q "^edge-fed drop with one part of the grid near ideal" $(POWER_DIR)/ir_edge_breakdown/report.txt

# How far apart feed points along the M7 straps may lie, searched in steps of
# IR_PITCH_STEP um, with the M6 straps' east and west ends fed beside it.
# At 1 um the search solves each rail about 350 times, a quarter of an hour.
# It fails unless both rails stay within IR_ROWS_LIMIT_MV with the straps fed
# at their ends and on the rows that the integration notes give the top.
IR_PITCH_STEP ?= 1
IR_ROWS ?= 58 116
IR_PITCH_DIR ?= $(POWER_DIR)/ir_feed_pitch

ir-feed-pitch:
	-$(MAKE) --no-print-directory check-ir-edge IR_FEED_PITCH_STEP=$(IR_PITCH_STEP) IR_FEED_SIDES=1 \
	  IR_FEED_ROWS="$(IR_ROWS)" IR_DIR=$(IR_PITCH_DIR)
	grep -q "^FEED-PITCH VDD" $(IR_PITCH_DIR)/report.txt
	grep -q "^FEED-PITCH VSS" $(IR_PITCH_DIR)/report.txt
	test $$(grep -c "^FEED-ROWS PASS" $(IR_PITCH_DIR)/report.txt) -eq 2

# The checks must fail a DEF whose straps reach no edge, a load ten times the
# specification's, and the feed rows under twice the grade's macro load.
IR_FAULT_DIR = $(POWER_DIR)/ir_edge_fault

check-ir-edge-fault:
	test -s "$(IR_DEF)" || { echo "IR-EDGE FAIL: no DEF at '$(IR_DEF)'"; exit 1; }
	mkdir -p $(IR_FAULT_DIR)
	$(PYTHON) tests/cases/shorten_m7_straps.py $(IR_DEF) $(IR_FAULT_DIR)/short_straps.def
	if $(MAKE) --no-print-directory check-ir-edge IR_DEF=$(IR_FAULT_DIR)/short_straps.def \
	  IR_DIR=$(IR_FAULT_DIR)/short_straps > $(IR_FAULT_DIR)/short_straps.log 2>&1; then \
	  echo "edge-fed IR check passed a DEF whose straps reach no edge"; exit 1; fi
	grep "^IR-EDGE FAIL: no M7 strap of VDD reaches the north or south die edge" $(IR_FAULT_DIR)/short_straps.log
	if $(MAKE) --no-print-directory check-ir-edge IR_DIR=$(IR_FAULT_DIR)/heavy \
	  IR_MACRO_MW="fakeram7_256x256 100.0 fakeregfile_64x64 30.0 fakeram7_64x28 10.0" \
	  > $(IR_FAULT_DIR)/heavy.log 2>&1; then \
	  echo "edge-fed IR check passed ten times the macro load"; exit 1; fi
	grep "^IR-EDGE FAIL: VDD drops .* fed at the M7 ends, over" $(IR_FAULT_DIR)/heavy/report.txt
	if $(MAKE) --no-print-directory ir-feed-pitch IR_PITCH_STEP=200 IR_PITCH_DIR=$(IR_FAULT_DIR)/rows_heavy \
	  IR_MACRO_MW="fakeram7_256x256 22.5 fakeregfile_64x64 6.75 fakeram7_64x28 2.25" \
	  > $(IR_FAULT_DIR)/rows_heavy.log 2>&1; then \
	  echo "feed-row check passed twice the macro load"; exit 1; fi
	grep "^FEED-ROWS FAIL: VDD drops .* over" $(IR_FAULT_DIR)/rows_heavy/report.txt
	@echo "edge-fed and feed-row IR checks failed every bad input"

.PHONY: check-ir-edge ir-edge-breakdown ir-feed-pitch check-ir-edge-fault
