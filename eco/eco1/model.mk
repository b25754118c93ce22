# Murphi models of ECO 1, built from the patched copy of model/

ECO1_MODEL_BUILD := build/eco1/model

.PHONY: model-eco1 model-eco1-messages model-eco1-pipeline
.PHONY: model-eco1-messages-bank-late model-eco1-messages-copy-skip
.PHONY: model-eco1-pipeline-tag-late model-eco1-pipeline-copy-at-take model-eco1-pipeline-copy-early

model: model-eco1

model-eco1: model-eco1-messages model-eco1-pipeline \
  model-eco1-messages-bank-late model-eco1-messages-copy-skip \
  model-eco1-pipeline-tag-late model-eco1-pipeline-copy-at-take model-eco1-pipeline-copy-early

# The patched sources come with the ECO's design.json.
$(ECO1_MODEL_BUILD)/messages.m $(ECO1_MODEL_BUILD)/pipeline.m: $(ECO1_MODEL_BUILD)/%.m: $(ECO1_DESIGN)
	mkdir -p $(ECO1_MODEL_BUILD)
	cp $(ECO1_SRC)/model/$*.m $@

# Weakened designs, each made by setting one constant. The grep fails the
# build if the patch has moved the line that sed must find.
define eco1_weak
$(ECO1_MODEL_BUILD)/$(1)_$(2).m: $(ECO1_MODEL_BUILD)/$(1).m
	sed 's/^  $(3): false;/  $(3): true;/' $$< > $$@
	grep -q '^  $(3): true;' $$@
endef

$(eval $(call eco1_weak,messages,bank_late,WEAK_BANK_FREE))
$(eval $(call eco1_weak,messages,copy_skip,WEAK_COPY_SKIP))
$(eval $(call eco1_weak,pipeline,tag_late,WEAK_TAG_LATE))
$(eval $(call eco1_weak,pipeline,copy_at_take,WEAK_COPY_AT_TAKE))
$(eval $(call eco1_weak,pipeline,copy_early,WEAK_COPY_EARLY))

# The passing runs leave scalarset schedules off, and the failing ones keep
# them so that their traces read as one die and one slot throughout.
$(ECO1_MODEL_BUILD)/messages.c: $(ECO1_MODEL_BUILD)/messages.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --scalarset-schedules off --output $@ $<

$(ECO1_MODEL_BUILD)/pipeline.c: $(ECO1_MODEL_BUILD)/pipeline.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --scalarset-schedules off --output $@ $<

$(ECO1_MODEL_BUILD)/messages_%.c: $(ECO1_MODEL_BUILD)/messages_%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(ECO1_MODEL_BUILD)/pipeline_%.c: $(ECO1_MODEL_BUILD)/pipeline_%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

ECO1_VERIFIERS := $(addprefix $(ECO1_MODEL_BUILD)/,messages pipeline messages_bank_late \
  messages_copy_skip pipeline_tag_late pipeline_copy_at_take pipeline_copy_early)

$(ECO1_VERIFIERS): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# A verifier passes only on exit 0 with its own "No error found" line.
model-eco1-messages model-eco1-pipeline: model-eco1-%: $(ECO1_MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(ECO1_MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(ECO1_MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(ECO1_MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(ECO1_MODEL_BUILD)/$*.log

# A weakened design must fail, and on the invariant that its case breaks.
# $(1): verifier, $(2): invariant
define eco1_must_fail
	if timeout $(MODEL_TIMEOUT) $(ECO1_MODEL_BUILD)/$(1) > $(ECO1_MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): no error found"; exit 1; fi
	grep 'invariant "$(2)' $(ECO1_MODEL_BUILD)/$(1).log
endef

model-eco1-messages-bank-late: $(ECO1_MODEL_BUILD)/messages_bank_late
	$(call eco1_must_fail,messages_bank_late,no write waits)

model-eco1-messages-copy-skip: $(ECO1_MODEL_BUILD)/messages_copy_skip
	$(call eco1_must_fail,messages_copy_skip,every compensation uses the table)

model-eco1-pipeline-tag-late: $(ECO1_MODEL_BUILD)/pipeline_tag_late
	$(call eco1_must_fail,pipeline_tag_late,no table is overwritten)

model-eco1-pipeline-copy-at-take: $(ECO1_MODEL_BUILD)/pipeline_copy_at_take
	$(call eco1_must_fail,pipeline_copy_at_take,every compensation beat uses the table)

model-eco1-pipeline-copy-early: $(ECO1_MODEL_BUILD)/pipeline_copy_early
	$(call eco1_must_fail,pipeline_copy_early,every compensation beat uses the table)
