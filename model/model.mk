# Murphi models of the ordering and retry protocol (run outside CI)

MODEL_DIR := model
BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16

RUMUR ?= rumur
CC ?= cc

# The pipeline's clock always fires, so a dead state there shows as one that only
# steps back to itself.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model model-mutants

model: model-run-messages model-run-pipeline

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$(firstword $(subst _, ,$*))) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/messages.m $(MODEL_BUILD)/pipeline.m: $(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

# A run passes only when the verifier exits 0 within the time limit and says so.
model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: running"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A1 "error trace for" $(MODEL_BUILD)/$*.log; \
	  grep "cover .* not hit" $(MODEL_BUILD)/$*.log; \
	  grep "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	  fi
	@echo "model $*: passed"

# Broken variants, each of which must fail with its own message
#   messages_grant    the link-up grant counts every slot as free
#   messages_round    an LRST_ACK of the last round is taken
#   pipeline_compare  the CAM compare misses an entry until it has been sent
#   pipeline_sweep    the link-reset sweep does not wait for the replay unit

MUTANT_messages_grant := s/^  if data_credits > held_slots then/  held_slots := 0;\n&/
MUTANT_messages_round := s/ & message.round = round then/ then/
MUTANT_pipeline_compare := s/^        if now_cam\[i\].valid$$/& \& now_entries[i].phase != PHASE_TX/
MUTANT_pipeline_sweep := s/^    if now_link = LINK_SWEEP & .*then$$/    if now_link = LINK_SWEEP then/

EXPECT_messages_grant := credits beyond the staging slots
EXPECT_messages_round := link message while the link is up\|old-link message after LRST_ACK
EXPECT_pipeline_compare := two requests to one line at the remote
EXPECT_pipeline_sweep := two writes to one entry

MUTANTS := messages_grant messages_round pipeline_compare pipeline_sweep

model-mutants: $(addprefix model-mutant-,$(MUTANTS))

.SECONDARY: $(foreach m,messages pipeline $(MUTANTS),$(MODEL_BUILD)/$(m).m $(MODEL_BUILD)/$(m).c $(MODEL_BUILD)/$(m).verifier)

$(MODEL_BUILD)/messages_%.m: $(MODEL_DIR)/messages.m | $(MODEL_BUILD)
	sed '$(MUTANT_messages_$*)' $< > $@
	! cmp -s $@ $<

$(MODEL_BUILD)/pipeline_%.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed '$(MUTANT_pipeline_$*)' $< > $@
	! cmp -s $@ $<

model-mutant-%: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$(EXPECT_$*)" $(MODEL_BUILD)/$*.log; then \
	    echo "mutant $*: failed as expected ($(EXPECT_$*))"; \
	  else \
	    echo "mutant $*: NOT caught (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	  fi
