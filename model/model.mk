# Murphi models of the slot, credit, release and table protocol (make model)

MODEL_BUILD := build/model
RUMUR := rumur
MODEL_THREADS ?= 3
MODEL_SCHEDULES ?= off
RUMUR_FLAGS := --threads $(MODEL_THREADS) --scalarset-schedules $(MODEL_SCHEDULES)
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

MODEL_WEAK := messages_switch_early messages_bank_late messages_copy_skip \
  pipeline_tag_late pipeline_copy_at_take pipeline_copy_early
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,messages pipeline $(MODEL_WEAK))

.PHONY: model model-messages model-pipeline $(addprefix model-,$(subst _,-,$(MODEL_WEAK)))

model: model-messages model-pipeline $(addprefix model-,$(subst _,-,$(MODEL_WEAK)))

# Weakened designs, each made by setting one constant. The grep fails the
# build if the line that sed must find has moved.
define model_weak
$(MODEL_BUILD)/$(1)_$(2).m: model/$(1).m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $(3): false;/  $(3): true;/' $$< > $$@
	grep -q '^  $(3): true;' $$@
endef

$(eval $(call model_weak,messages,switch_early,WEAK_RULE))
$(eval $(call model_weak,messages,bank_late,WEAK_BANK_FREE))
$(eval $(call model_weak,messages,copy_skip,WEAK_COPY_SKIP))
$(eval $(call model_weak,pipeline,tag_late,WEAK_TAG_LATE))
$(eval $(call model_weak,pipeline,copy_at_take,WEAK_COPY_AT_TAKE))
$(eval $(call model_weak,pipeline,copy_early,WEAK_COPY_EARLY))

# Scalarset schedules only make traces readable, and they cost up to thirty
# times the run time, so every run leaves them off. For a trace in which each
# die and slot keeps its name, remove build/model and set MODEL_SCHEDULES=on.
# The message model ends its runs in a state without rules, which is a
# deadlock only where work is left. Every cycle of the pipeline model has a
# rule, so there a deadlock is a state whose every cycle leads back to itself.
$(MODEL_BUILD)/messages.c: model/messages.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/pipeline.c: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/messages_%.c: $(MODEL_BUILD)/messages_%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/pipeline_%.c: $(MODEL_BUILD)/pipeline_%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# A verifier passes only on exit 0 with its own "No error found" line, so a
# crash or a time-out fails.
model-messages model-pipeline: model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log

# A weakened design must fail, and on the invariant that its case breaks.
# $(1): verifier, $(2): invariant
define model_must_fail
	if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): no error found"; exit 1; fi
	grep 'invariant "$(2)' $(MODEL_BUILD)/$(1).log
endef

model-messages-switch-early: $(MODEL_BUILD)/messages_switch_early
	$(call model_must_fail,messages_switch_early,deadlock)

model-messages-bank-late: $(MODEL_BUILD)/messages_bank_late
	$(call model_must_fail,messages_bank_late,no write waits)

model-messages-copy-skip: $(MODEL_BUILD)/messages_copy_skip
	$(call model_must_fail,messages_copy_skip,every compensation uses the table)

model-pipeline-tag-late: $(MODEL_BUILD)/pipeline_tag_late
	$(call model_must_fail,pipeline_tag_late,no table is overwritten)

model-pipeline-copy-at-take: $(MODEL_BUILD)/pipeline_copy_at_take
	$(call model_must_fail,pipeline_copy_at_take,every compensation beat uses the table)

model-pipeline-copy-early: $(MODEL_BUILD)/pipeline_copy_early
	$(call model_must_fail,pipeline_copy_early,every compensation beat uses the table)
