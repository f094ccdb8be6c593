MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODEL_PASS := replay messages replay_slot_order messages_slot_order
MODEL_FAIL := replay_count_at_accept replay_hold_all_matching messages_free_grant

.PHONY: model model-reference model-protocol

model: model-reference model-protocol

model-reference:
	python3 model/test_btu_ref.py

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/replay.m: model/replay.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages.m: model/messages.m | $(MODEL_BUILD)
	cp $< $@

# the finer rule of holding only nodes of the load's own slot must pass too
$(MODEL_BUILD)/replay_slot_order.m: model/replay.m | $(MODEL_BUILD)
	sed 's/^  LOAD_HOLDS_ALL: true;/  LOAD_HOLDS_ALL: false;/' $< > $@
	grep -q '^  LOAD_HOLDS_ALL: false;' $@

$(MODEL_BUILD)/messages_slot_order.m: model/messages.m | $(MODEL_BUILD)
	sed 's/^  LOAD_HOLDS_ALL: true;/  LOAD_HOLDS_ALL: false;/' $< > $@
	grep -q '^  LOAD_HOLDS_ALL: false;' $@

# failing variants, each made by flipping one constant of a passing model
$(MODEL_BUILD)/replay_count_at_accept.m: model/replay.m | $(MODEL_BUILD)
	sed 's/^  COUNT_AT_ACCEPT: false;/  COUNT_AT_ACCEPT: true;/' $< > $@
	grep -q '^  COUNT_AT_ACCEPT: true;' $@

$(MODEL_BUILD)/replay_hold_all_matching.m: model/replay.m | $(MODEL_BUILD)
	sed 's/^  HOLD_ALL_MATCHING: false;/  HOLD_ALL_MATCHING: true;/' $< > $@
	grep -q '^  HOLD_ALL_MATCHING: true;' $@

$(MODEL_BUILD)/messages_free_grant.m: model/messages.m | $(MODEL_BUILD)
	sed 's/^  HOLD_GRANT: true;/  HOLD_GRANT: false;/' $< > $@
	grep -q '^  HOLD_GRANT: false;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-protocol: $(MODEL_PASS:%=$(MODEL_BUILD)/%.bin) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_PASS); do \
	  echo "$$name: must pass"; \
	  $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done
	@for name in $(MODEL_FAIL); do \
	  echo "$$name: must fail"; \
	  if $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    echo "$$name found no error"; exit 1; \
	  fi; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done
