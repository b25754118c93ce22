# Murphi models of ECO 2, built from the patched copy of model/

ECO2_MODEL_BUILD := build/eco2/model

.PHONY: model-eco2 model-eco2-messages model-eco2-pipeline model-eco2-messages-noop-page

model: model-eco2

model-eco2: model-eco2-messages model-eco2-pipeline model-eco2-messages-noop-page

# The patched sources come with the ECO's design.json. With the no-op and two table writes each
# model takes about 270 s on three cores, too close to the time limit, so make runs them with one
# table write. The runs with two are recorded in the model notes.
$(ECO2_MODEL_BUILD)/messages.m $(ECO2_MODEL_BUILD)/pipeline.m: $(ECO2_MODEL_BUILD)/%.m: $(ECO2_DESIGN)
	mkdir -p $(ECO2_MODEL_BUILD)
	sed 's/^  TABLE_WRITES: 2;/  TABLE_WRITES: 1;/' $(ECO2_SRC)/model/$*.m > $@
	grep -q '^  TABLE_WRITES: 1;' $@

# The weakened design, made by setting one constant. The grep fails the build if the patch has
# moved the line that sed must find.
$(ECO2_MODEL_BUILD)/messages_noop_page.m: $(ECO2_MODEL_BUILD)/messages.m
	sed 's/^  WEAK_NOOP_PAGE: false;/  WEAK_NOOP_PAGE: true;/' $< > $@
	grep -q '^  WEAK_NOOP_PAGE: true;' $@

$(ECO2_MODEL_BUILD)/messages.c $(ECO2_MODEL_BUILD)/messages_noop_page.c: %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(ECO2_MODEL_BUILD)/pipeline.c: $(ECO2_MODEL_BUILD)/pipeline.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

ECO2_VERIFIERS := $(addprefix $(ECO2_MODEL_BUILD)/,messages pipeline messages_noop_page)

$(ECO2_VERIFIERS): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# A verifier passes only on exit 0 with its own "No error found" line, so a crash or a time-out
# fails.
model-eco2-messages model-eco2-pipeline: model-eco2-%: $(ECO2_MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(ECO2_MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(ECO2_MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(ECO2_MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(ECO2_MODEL_BUILD)/$*.log

# A no-op taken as a page must fail, on the credit sum that its phantom credit breaks.
model-eco2-messages-noop-page: $(ECO2_MODEL_BUILD)/messages_noop_page
	if timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; then echo "messages_noop_page: no error found"; exit 1; fi
	grep 'invariant "credits' $<.log
