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
MODEL_DEADLOCK_credits := stuck
MODEL_DEADLOCK_pipeline := stuttering

# messages.m whole takes about 580 s, so it runs in two cuts. The messages cut keeps
# every size and leaves out the ignored DATA. The credits cut sends one ignored DATA
# and has one channel, so ORDER is never written. Each drops the covers of the other.
MODEL_CUT_messages := s/^  STRAY_DATA: 1;$$/  STRAY_DATA: 0;/; /cover "ignored DATA/d
MODEL_CUT_credits := s/^  CHANNEL_COUNT: 2;$$/  CHANNEL_COUNT: 1;/; /cover "ORDER write held"/d

.PHONY: model model-mutants

model: model-run-messages model-run-credits model-run-pipeline

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$(firstword $(subst _, ,$*))) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/messages.m $(MODEL_BUILD)/credits.m: $(MODEL_BUILD)/%.m: $(MODEL_DIR)/messages.m $(MODEL_DIR)/model.mk | $(MODEL_BUILD)
	sed '$(MODEL_CUT_$*)' $< > $@
	! cmp -s $@ $<

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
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
#   messages_grant      the link-up grant counts every slot as free
#   messages_round      an LRST_ACK of the last round is taken
#   credits_release11   an ignored DATA spends no credit and returns none (release 1.1)
#   credits_uncredited  a DATA without a credit returns one as well
#   credits_unspent     an ignored DATA returns its credit but stays in the count of
#                       the remote's credits
#   credits_double      an ignored DATA returns two credits
#   credits_carry       credits gathered before the link went down join the grant
#   credits_rewrite     the grant ignores a DATA_CREDITS write
#   credits_blind       the remote also sends DATA without a credit while a CREDIT is on
#                       its way, which the block cannot tell from a spent credit
#   credits_reuse       the remote may send DATA for an ID that it does not hold, which
#                       the block takes if the ID has been given to a new read
#   pipeline_compare    the CAM compare misses an entry until it has been sent
#   pipeline_sweep      the link-reset sweep does not wait for the replay unit
#   pipeline_beat       the link-reset sweep passes over an ID whose last completion's
#                       data beat waits at the port, though a new request holds it
#   pipeline_full       the ID limit's hold leaves out the cycles with no free ID
#   pipeline_gap        the intake allocates in consecutive cycles
#   pipeline_below      the ID limit's hold compares the lowest free ID with the limit
#                       less one
#   pipeline_replay     a replay of an ID at or above the limit waits while it holds
#   pipeline_unheld     the intake ignores the hold, and the allocation's own check is
#                       taken out, so that the drained-limit invariant must catch it

MUTANT_messages_grant := s/^  if data_credits > held_slots then/  held_slots := 0;\n&/
MUTANT_messages_round := s/ & message.round = round then/ then/
MUTANT_credits_release11 := s/^  spent := remote_count > 0 & found;$$/  spent := remote_count > 0 \& found \& waiting;/
MUTANT_credits_uncredited := s/^    cover "ignored DATA without a credit" true;$$/&\n    return_credit();/
MUTANT_credits_unspent := s/^  if spent then$$/  if spent \& waiting then/
MUTANT_credits_double := s/^    stray_gathered := true;$$/&\n    return_credit();/
MUTANT_credits_carry := s/^    credits_pending := data_credits - held_slots;$$/    credits_pending := credits_pending + data_credits - held_slots;/
MUTANT_credits_rewrite := /^procedure grant_credits/,/^end;/s/data_credits \([->]\) held_slots/SLOT_COUNT \1 held_slots/
MUTANT_credits_blind := s/ & to_block.count = 0 & remote_count = 0)$$/ \& room(to_block))/; s/^      block_receive(message);$$/      push(to_block, message);/
MUTANT_credits_reuse := s/^  return held\[id\].busy & (\(.*\));$$/  return !held[id].busy | \1;/
MUTANT_pipeline_compare := s/^        if now_cam\[i\].valid$$/& \& now_entries[i].phase != PHASE_TX/
MUTANT_pipeline_sweep := s/^    if now_link = LINK_SWEEP & .*then$$/    if now_link = LINK_SWEEP then/
MUTANT_pipeline_beat := s/ & now_port.beat = BEAT_HEADER) then$$/) then/
MUTANT_pipeline_full := s/(!free_found | free_id >= id_limit)/(free_found \& free_id >= id_limit)/
MUTANT_pipeline_gap := s/ & !now_intake_header then$$/ then/
MUTANT_pipeline_below := s/(!free_found | free_id >= id_limit)/(!free_found | free_id + 1 >= id_limit)/
MUTANT_pipeline_replay := s/^        if !found & now_entries\[i\].phase = PHASE_TX$$/& \& !(now_limit_hold \& now_entries[i].retries > 0 \& i >= id_limit)/
MUTANT_pipeline_unheld := s/^      if !hit & found & !now_limit_hold then$$/      if !hit \& found then/; /"ID at or above the limit allocated";$$/d

EXPECT_messages_grant := grant is not DATA_CREDITS less the slots in use
EXPECT_messages_round := link message while the link is up\|old-link message after LRST_ACK
EXPECT_credits_release11 := credit lost
EXPECT_credits_uncredited := credit returned for DATA sent without a credit
EXPECT_credits_unspent := block counts beyond DATA_CREDITS
EXPECT_credits_double := credit returned twice
EXPECT_credits_carry := grant is not DATA_CREDITS less the slots in use
EXPECT_credits_rewrite := grant is not DATA_CREDITS less the slots in use
EXPECT_credits_blind := credit returned for DATA sent without a credit
EXPECT_credits_reuse := DATA of an earlier request
EXPECT_pipeline_compare := two requests to one line at the remote\|request overtakes an older request of an ordered channel
EXPECT_pipeline_sweep := two writes to one entry
EXPECT_pipeline_beat := deadlock
EXPECT_pipeline_full := ID at or above the limit allocated
EXPECT_pipeline_gap := ID at or above the limit allocated
EXPECT_pipeline_below := deadlock
EXPECT_pipeline_replay := replay held back
EXPECT_pipeline_unheld := at most ID_LIMIT IDs in flight once those above it have drained

MUTANTS := messages_grant messages_round \
  credits_release11 credits_uncredited credits_unspent credits_double credits_carry \
  credits_rewrite credits_blind credits_reuse \
  pipeline_compare pipeline_sweep pipeline_beat pipeline_full pipeline_gap pipeline_below \
  pipeline_replay pipeline_unheld

model-mutants: $(addprefix model-mutant-,$(MUTANTS))

.SECONDARY: $(foreach m,messages credits pipeline $(MUTANTS),$(MODEL_BUILD)/$(m).m $(MODEL_BUILD)/$(m).c $(MODEL_BUILD)/$(m).verifier)

$(MODEL_BUILD)/messages_%.m: $(MODEL_BUILD)/messages.m
	sed '$(MUTANT_messages_$*)' $< > $@
	! cmp -s $@ $<

$(MODEL_BUILD)/credits_%.m: $(MODEL_BUILD)/credits.m
	sed '$(MUTANT_credits_$*)' $< > $@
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
