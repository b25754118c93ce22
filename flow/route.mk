# Clock trees, routing, the ECO round and the spare cells, from the placed design to the final DEF, netlist and GDS

# These stages time SS and FF together and run pinned to their own cores. The tree, global and
# detailed route run on 3 threads and the ECO round on 8: the router's results follow the thread
# count, and these are the counts that routed the south pin channels clean (runs/layout_f900_1.rst).
ROUTE_CPUS ?= 0,8-14
ROUTE_THREADS ?= 3
ECO_THREADS ?= 8
ROUTE_CORNERS ?= SS FF
ROUTE_RUN = taskset -c $(ROUTE_CPUS) $(LAYOUT_TOOL) -exit

# Hold aims of the repairs at global route and in the ECO round (ps)
# Sign-off wants 10 ps at FF. The ECO round's reading of the routed block
# stood up to 1.5 ps above sign-off's, and detailed routing took up to
# 1.9 ps from 95% of the ends that global route had left at its aim.
HOLD_AIM_GROUTE ?= 14
HOLD_AIM_ECO ?= 12
export HOLD_AIM_GROUTE HOLD_AIM_ECO

ECO_DEF := $(LAYOUT_DIR)/9_eco.def
SPARES_EDITED_DEF := $(LAYOUT_DIR)/10_spares_edit.def
SPARES_SCRATCH_DEF := $(LAYOUT_DIR)/10_spares_scratch.def
SPARES_SPLICED_DEF := $(LAYOUT_DIR)/10_spares.def
FINAL_DEF := $(LAYOUT_DIR)/heulandite.def
FINAL_NETLIST := $(LAYOUT_DIR)/heulandite.v
FINAL_GDS := $(LAYOUT_DIR)/heulandite.gds
CTS_DEF := $(LAYOUT_DIR)/6_cts.def
GROUTE_DEF := $(LAYOUT_DIR)/7_groute.def
ROUTED_DEF := $(LAYOUT_DIR)/8_route.def

# $(1): stage script, $(2): input DEF, $(3): log name, $(4): more variables
define route_stage
	mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_INPUT=$(2) LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_CORNERS="$(ROUTE_CORNERS)" $(4) \
	  $(ROUTE_RUN) $(1) > $(LAYOUT_DIR)/logs/$(3).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(3).log; exit 1; }
endef

# $(1): DEF, $(2): report
define clock_report
	LAYOUT_INPUT=$(1) LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_CORNERS="$(ROUTE_CORNERS)" CLOCK_REPORT=$(2) \
	  $(ROUTE_RUN) flow/clock_report.tcl > $(LAYOUT_DIR)/logs/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(notdir $(basename $(2))).log; exit 1; }
endef

$(CTS_DEF): flow/cts.tcl flow/route_settings.tcl $(PLACED_DEF)
	$(call route_stage,flow/cts.tcl,$(PLACED_DEF),6_cts)

$(LAYOUT_DIR)/reports/6_cts.clocks.txt: flow/clock_report.tcl $(CTS_DEF)
	$(call clock_report,$(CTS_DEF),$@)

$(GROUTE_DEF): flow/route.tcl flow/route_settings.tcl $(CTS_DEF)
	$(call route_stage,flow/route.tcl,$(CTS_DEF),7_groute,ROUTE_STEP=global)

$(ROUTED_DEF): flow/route.tcl $(GROUTE_DEF)
	$(call route_stage,flow/route.tcl,$(GROUTE_DEF),8_route,ROUTE_STEP=detailed)

$(ECO_DEF): flow/eco.tcl $(ROUTED_DEF)
	$(call route_stage,flow/eco.tcl,$(ROUTED_DEF),9_eco,LAYOUT_THREADS=$(ECO_THREADS))

# Spare cells on free sites of the routed block, every other cell where it was. Only their tie nets
# and the leaf nets that gained a spare flop are routed, with every other wire held, and spliced in.
# The placement keeps each tied pin under a free M2 track and each piece under a free M2 run, but the
# router alone knows every way into a pin. Where it finds none, or leaves a violation on a group's tie
# net, the places of those cells are barred and the spares are placed again, up to SPARES_TRIES times.
SPARES_TRIES ?= 8
SPARES_ROUTE_ITERATIONS ?= 24
SPARES_BARRED := $(LAYOUT_DIR)/10_spares_barred.txt

# the lines of one net's entry in a DEF: $(1) net, $(2) DEF
net_entry = awk -v net=$(1) '$$1 == "-" && $$2 == net { inside = 1 } inside { print } inside && /;$$/ { exit }' $(2)

$(SPARES_SCRATCH_DEF) $(SPARES_EDITED_DEF): flow/spares.tcl flow/held_route.tcl $(ECO_DEF) \
  $(LAYOUT_DIR)/reports/9_eco.hold_ends.tsv
	mkdir -p $(LAYOUT_DIR)/logs
	rm -f $(SPARES_BARRED) $(SPARES_SCRATCH_DEF)
	touch $(SPARES_BARRED)
	for try in $$(seq $(SPARES_TRIES)); do \
	  LAYOUT_INPUT=$(ECO_DEF) LAYOUT_THREADS=$(ROUTE_THREADS) LAYOUT_CORNERS="$(ROUTE_CORNERS)" SPARES_BARRED=$(SPARES_BARRED) \
	    $(ROUTE_RUN) flow/spares.tcl > $(LAYOUT_DIR)/logs/10_spares_edit.log 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/logs/10_spares_edit.log; exit 1; }; \
	  rm -f $(SPARES_SCRATCH_DEF).drc.rpt; \
	  LAYOUT_INPUT=$(SPARES_EDITED_DEF) LAYOUT_THREADS=$(ROUTE_THREADS) HELD_ROUTE_NETS=$(LAYOUT_DIR)/10_spares_nets.txt \
	    HELD_ROUTE_END_ITER=$(SPARES_ROUTE_ITERATIONS) \
	    HELD_ROUTE_LAYERS=M2-M7 HELD_ROUTE_OUT=$(SPARES_SCRATCH_DEF) $(ROUTE_RUN) flow/held_route.tcl \
	    > $(LAYOUT_DIR)/logs/10_spares_route.log 2>&1 && break; \
	  { grep -o "No access point for spare_[^/ ]*" $(LAYOUT_DIR)/logs/10_spares_route.log | awk '{print $$5}' || true; \
	    { grep -o "inst:spare_g[0-9]*_[a-z0-9_]*" $(SPARES_SCRATCH_DEF).drc.rpt 2>/dev/null || true; } | sed 's/inst://'; \
	    { grep -o "net:spare_g[0-9]*_tie_[0-9]*" $(SPARES_SCRATCH_DEF).drc.rpt 2>/dev/null || true; } | sed 's/net://' | sort -u \
	    | while read tie; do $(call net_entry,$$tie,$(SPARES_EDITED_DEF)) | grep -o "( spare_g[0-9]*_[a-z0-9_]* " \
	      | awk '{print $$2}' || true; done; \
	    { grep -o "net:clknet_leaf_[^ ]*" $(SPARES_SCRATCH_DEF).drc.rpt 2>/dev/null || true; } | sed 's/net://' | sort -u \
	    | while read leaf; do $(call net_entry,$$leaf,$(SPARES_EDITED_DEF)) | grep -o "spare_g[0-9]*_sdfh_0" || true; done; \
	  } | sort -u > $(LAYOUT_DIR)/10_spares_refused.txt; \
	  [ -s $(LAYOUT_DIR)/10_spares_refused.txt ] || { tail -30 $(LAYOUT_DIR)/logs/10_spares_route.log; exit 1; }; \
	  echo "spares: try $$try, the router refused $$(paste -sd' ' $(LAYOUT_DIR)/10_spares_refused.txt)"; \
	  awk 'NR == FNR { refused[$$1] = 1; next } $$1 == "-" && ($$2 in refused) && match($$0, /\( [0-9]+ [0-9]+ \)/) \
	    { print substr($$0, RSTART + 2, RLENGTH - 4) }' \
	    $(LAYOUT_DIR)/10_spares_refused.txt $(SPARES_EDITED_DEF) >> $(SPARES_BARRED); \
	done
	test -s $(SPARES_SCRATCH_DEF) || { echo "spares: no placement routed in $(SPARES_TRIES) tries"; exit 1; }
	echo "spares: routed with $$(wc -l < $(SPARES_BARRED)) places barred"

$(SPARES_SPLICED_DEF): scripts/splice_def.py $(SPARES_SCRATCH_DEF)
	$(PYTHON) scripts/splice_def.py --edited $(SPARES_EDITED_DEF) --routed $(SPARES_SCRATCH_DEF) \
	  --nets $(LAYOUT_DIR)/10_spares_nets.txt --tech $(LAYOUT_PLATFORM)/$(TECH_LEF) --out $@.tmp \
	  | tee $(LAYOUT_DIR)/logs/10_spares_splice.log
	mv $@.tmp $@

# Grid fill: once every signal is routed, each free M5 track in the channels takes VDD or VSS between
# the M6 straps of its net, which strengthens the north-south path where the cells draw their current.
# The finish stage's rule check must then find nothing.
FILL_DEF := $(LAYOUT_DIR)/11_fill.def

$(FILL_DEF): scripts/grid_fill.py $(SPARES_SPLICED_DEF)
	mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) scripts/grid_fill.py --def $(SPARES_SPLICED_DEF) --tech $(LAYOUT_PLATFORM)/$(TECH_LEF) --out $@.tmp \
	  | tee $(LAYOUT_DIR)/logs/11_fill.log
	mv $@.tmp $@

$(FINAL_DEF): flow/held_finish.tcl $(FILL_DEF)
	$(call route_stage,flow/held_finish.tcl,$(FILL_DEF),11_finish,HELD_STAGE=heulandite)
	test ! -s $(LAYOUT_DIR)/reports/heulandite.drc.rpt \
	  || { echo "finish: $$(grep -c '^violation type' $(LAYOUT_DIR)/reports/heulandite.drc.rpt) rule violations"; exit 1; }

$(LAYOUT_DIR)/9_eco.v: $(ECO_DEF)
$(LAYOUT_DIR)/10_spares_nets.txt $(LAYOUT_DIR)/10_spares_edit.v: $(SPARES_EDITED_DEF)
$(FINAL_NETLIST) $(LAYOUT_DIR)/heulandite.spef: $(FINAL_DEF)
$(LAYOUT_DIR)/reports/9_eco.hold_ends.tsv: $(ECO_DEF)

$(LAYOUT_DIR)/reports/heulandite.clocks.txt: flow/clock_report.tcl $(FINAL_DEF)
	$(call clock_report,$(FINAL_DEF),$@)

# The kit's memories and register files have no layout and stay black boxes.
$(FINAL_GDS): flow/stream_gds.py $(FINAL_DEF)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(FINAL_DEF) --lyt $(LAYOUT_PLATFORM)/asap7.lyt \
	  --lef $(foreach vt,L R SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) \
	  --gds $(foreach vt,L R SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fake(ram|regfile)' --out $@ > $(LAYOUT_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/stream.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/logs/stream.log

cts: $(CTS_DEF) $(LAYOUT_DIR)/reports/6_cts.clocks.txt
route: $(ROUTED_DEF)
eco: $(ECO_DEF)
spares: $(FINAL_DEF)
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(LAYOUT_DIR)/reports/heulandite.clocks.txt

# Everything that a whole sign-off run reads, rebuilt from the checkout
signoff-run: synth check-bad-inputs final

.PHONY: cts route eco spares final signoff-run

# picture of the routed block, offscreen from the final DEF
final-picture: $(FINAL_DEF)
	$(call layout_picture,$(FINAL_DEF),,$(LAYOUT_DIR)/final.png)

.PHONY: final-picture

# Routability of the global routes after the tree and before detailed routing
check-groute-route: $(GROUTE_DEF)
	$(PYTHON) scripts/check_groute.py --log $(LAYOUT_DIR)/logs/7_groute.log \
	  --congestion $(LAYOUT_DIR)/reports/7_groute_tree.congestion.rpt $(LAYOUT_DIR)/reports/7_groute.congestion.rpt \
	  --max-edges $(GROUTE_MAX_EDGES) --name "after the tree and before detailed routing"

.PHONY: check-groute-route

SIGNOFF_MORE_CHECKS += check-groute-route

# scan port buffers of the final layout at their pins
check-scan-buffers: $(FINAL_DEF)
	LAYOUT_INPUT=$(FINAL_DEF) $(ROUTE_RUN) scripts/check_scan_buffers.tcl

# The check must fail on the final layout with the buffer of scan_in[7] moved away.
check-scan-buffers-fault: $(FINAL_DEF)
	LAYOUT_INPUT=$(FINAL_DEF) LAYOUT_BROKEN=$(LAYOUT_DIR)/scan_buffer_moved $(ROUTE_RUN) \
	  tests/cases/scan_buffer_moved.tcl > $(LAYOUT_DIR)/logs/scan_buffer_moved.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/scan_buffer_moved.log; exit 1; }
	if LAYOUT_INPUT=$(LAYOUT_DIR)/scan_buffer_moved.def $(ROUTE_RUN) scripts/check_scan_buffers.tcl \
	  > $(LAYOUT_DIR)/logs/check_scan_buffers_fault.log 2>&1; then \
	  echo "scan buffer check passed a moved buffer"; exit 1; fi
	grep "SCAN-BUFFERS FAIL: scan_in\[7\] buffer .* is 11[0-9]\.[0-9]* um from its pin" \
	  $(LAYOUT_DIR)/logs/check_scan_buffers_fault.log

.PHONY: check-scan-buffers check-scan-buffers-fault

SIGNOFF_MORE_CHECKS += check-scan-buffers check-scan-buffers-fault

# Spare groups of the final layout: count, area, reach, the flops' leaves and the tie loads.
# The reach of 15 um keeps the round trip of a rewired spare within 20 ps at SS.
SPARES_CHECK_DEF ?= $(FINAL_DEF)
SPARES_LEFS = $(foreach vt,L R SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_CHECK = $(PYTHON) scripts/check_spares.py --lef $(SPARES_LEFS) --reach-um 15 --leaf-um 3 --tie-pins 25 --spread-um 9

check-spares: $(SPARES_CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/spares
	$(SPARES_CHECK) --def $(SPARES_CHECK_DEF) | tee $(CHECKS_DIR)/spares/report.txt

# The check must fail once the groups within reach of one register in the west pin channel are taken out.
SPARES_FAULT_REGISTER = u_crossbar.g_port\[3\].g_group\[2\].data_q\[25\]$$_DFF_P_

check-spares-fault: $(SPARES_CHECK_DEF)
	mkdir -p $(CHECKS_DIR)/spares_fault
	$(PYTHON) tests/cases/remove_spare_groups.py $(SPARES_CHECK_DEF) $(CHECKS_DIR)/spares_fault/removed.def \
	  --register '$(SPARES_FAULT_REGISTER)'
	if $(SPARES_CHECK) --def $(CHECKS_DIR)/spares_fault/removed.def > $(CHECKS_DIR)/spares_fault/report.txt; then \
	  echo "spare check passed a layout without the groups near $(SPARES_FAULT_REGISTER)"; exit 1; fi
	grep "^SPARES FAIL: [0-9]* flops beyond 15.0 um of a whole group" $(CHECKS_DIR)/spares_fault/report.txt

.PHONY: check-spares check-spares-fault

SIGNOFF_MORE_CHECKS += check-spares check-spares-fault
