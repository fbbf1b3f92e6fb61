MODEL_BUILD ?= build/model
MODELS := messages messages_resets pipeline
RUMUR_FLAGS := --deadlock-detection off --threads 4 --pack-state off

# the pipeline's full state space takes far longer than five minutes
RUMUR_FLAGS_pipeline := --bound 12
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || { sed -n '/error trace/,$$p' $(MODEL_BUILD)/$$name.log | head -200; exit 1; }; \
	  grep -E "No error found|states, " $(MODEL_BUILD)/$$name.log; \
	done

# two core resets without the supply loss, since both together take too long
$(MODEL_BUILD)/messages_resets.m: model/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESETS: 1;/  RESETS: 2;/' -e 's/^  LOSSES: 1;/  LOSSES: 0;/' $< > $@
	grep -q '^  RESETS: 2;' $@ && grep -q '^  LOSSES: 0;' $@

$(MODEL_BUILD)/messages_resets.c: $(MODEL_BUILD)/messages_resets.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
