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

# The patched RTL, synthesized with the release's script and settings
$(ECO2_SYNTH): $(ECO2_DESIGN) tools/synth.tcl $(FLOW_SDC_FILES)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_TOOL) tools/synth.tcl $(ECO2_SYNTH_DIR) "" $(FLOW_SDC) $(ECO2_RTL_FILES) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO2_SYNTH_DIR)/synth.log

eco2-synth: $(ECO2_SYNTH)

# mutants drawn in the patch's changed lines, against the patched bench
include eco/eco2/mutants.mk
