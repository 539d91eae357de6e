MODELS := crossbar partition
MODEL_BUILD := build/proto

# the crossbar model's runs all end, so only a state with no rule left is a
# deadlock; the partition model runs for ever, cycle by cycle
MODEL_DEADLOCK_crossbar := stuck
MODEL_DEADLOCK_partition := stuttering

.PHONY: model model-checker

model: $(MODELS:%=$(MODEL_BUILD)/%.log)
	@for name in $(MODELS); do \
	  printf '%-10s ' $$name; \
	  grep -h 'states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//'; \
	done

model-checker:
	@command -v rumur >/dev/null || { \
	  echo "rumur not found, installing the Debian package"; \
	  apt-get update -qq && apt-get install -y -qq rumur >/dev/null; \
	} || true
	@command -v rumur >/dev/null || { \
	  echo "error: the model checker rumur is missing (Debian package rumur)"; \
	  exit 1; \
	}

$(MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: proto/%.m | model-checker
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@echo "checking $*"
	@$< > $@.run 2>&1 || { \
	  grep -A 4 'error trace for' $@.run; \
	  echo "error: model $* failed, trace in $@.run"; \
	  exit 1; \
	}
	@mv $@.run $@
