# ----------------------------------------------------------------------------
# model.mk  Murphi protocol model checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_OUTPUT  := build/model
MODEL_RUMUR   ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_SECONDS := 300

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is: name, model, deadlock mode, constant overrides (NAME=VALUE),
# and the message a counterexample run must stop with. A run without a
# message must finish with no error. Counterexample runs use one thread, so
# that the search and its trace are the same every time.

MODEL_EVICTION := LINE_COUNT=2 PORT_COUNT=1 BLOCK_RESETS=false DUPLICATE_FAULTS=0
MODEL_REUSE    := CORE_COUNT=2 LINE_COUNT=2 WAY_COUNT=2 PORT_COUNT=1 BLOCK_RESETS=false

model_messages_args    := sf_messages stuck
model_messages_eviction_args := sf_messages stuck $(MODEL_EVICTION)
model_messages_reuse_args := sf_messages stuck $(MODEL_REUSE)
model_pipeline_args    := sf_pipeline stuttering

# Counterexamples, named after their files in tests/cases/murphi.

model_read_fill_kept_after_invalidate_args := sf_messages stuck READ_INVALIDATE_RULE=0
model_read_fill_kept_after_invalidate_expect := invariant "at most one owner per line" failed

model_read_answer_held_until_fill_args := sf_messages stuck READ_INVALIDATE_RULE=1
model_read_answer_held_until_fill_expect := deadlock

model_release_without_tracker_entry_args := sf_messages stuck RELEASE_TAKES_ENTRY=false
model_release_without_tracker_entry_expect := load returned stale data

model_duplicate_ack_same_slot_args := sf_messages stuck ACK_MASK=false
model_duplicate_ack_same_slot_expect := invalidate reached the owner

model_duplicate_ack_reused_slot_args := sf_messages stuck $(MODEL_REUSE) SLOT_USE_BIT=false
model_duplicate_ack_reused_slot_expect := invalidate reached the owner

model_reset_old_completion_args := sf_messages stuck DISCARD_OLD_COMPLETIONS=false
model_reset_old_completion_expect := completion owed from before the reset freed a newer entry

model_wake_set_waiter_evicts_line_args := sf_messages stuck $(MODEL_EVICTION) WAKE_KEEPS_WAY=false
model_wake_set_waiter_evicts_line_expect := invariant "at most one owner per line" failed

model_replay_blocked_by_own_way_args := sf_messages stuck $(MODEL_EVICTION) REPLAY_MAY_USE_OWN_WAY=false
model_replay_blocked_by_own_way_expect := deadlock

model_link_same_cycle_completion_args := sf_pipeline stuttering LINK_CHECKS_VALID=1
model_link_same_cycle_completion_expect := invariant "a waiting entry waits on a valid entry of its own line" failed

model_link_without_check_args := sf_pipeline stuttering LINK_CHECKS_VALID=0 LINK_CHECKS_LINE=false
model_link_without_check_expect := invariant "a waiting entry waits on a valid entry of its own line" failed

model_link_to_reallocated_entry_args := sf_pipeline stuttering ENTRY_COUNT=5 LINK_CHECKS_LINE=false
model_link_to_reallocated_entry_expect := invariant "a waiting entry waits on a valid entry of its own line" failed

model_wake_without_way_args := sf_pipeline stuttering WAKE_KEEPS_WAY=false
model_wake_without_way_expect := invariant "one wait list per line" failed

MODEL_RUNS := messages messages_eviction messages_reuse pipeline
MODEL_CEX  := read_fill_kept_after_invalidate read_answer_held_until_fill \
              release_without_tracker_entry duplicate_ack_same_slot \
              duplicate_ack_reused_slot reset_old_completion \
              wake_set_waiter_evicts_line replay_blocked_by_own_way \
              link_same_cycle_completion link_without_check \
              link_to_reallocated_entry wake_without_way

# ----------------------------------------------------------------------------
# Recipe
# ----------------------------------------------------------------------------

# first line of the error and the rules fired on the way to it
model_trace = awk '/error trace for the error/ {found = 1; next} \
                   found && !shown && NF {print; shown = 1} \
                   found && /fired/ {print}'

model_override = -e 's/^\(  $(word 1,$(subst =, ,$(1))) *: \).*;/\1$(word 2,$(subst =, ,$(1)));/'

# $(1) run name
define model_rule
$(MODEL_OUTPUT)/$(1).ok: $(MODEL_SOURCE)/$(word 1,$(model_$(1)_args)).m mk/model.mk
	@mkdir -p $(MODEL_OUTPUT)
	@rm -f $$@
	sed -e '' $(foreach o,$(wordlist 3,99,$(model_$(1)_args)),$(call model_override,$(o))) \
	  $$< > $(MODEL_OUTPUT)/$(1).m
	@for o in $(wordlist 3,99,$(model_$(1)_args)); do \
	  grep -q "^  $$$${o%%=*} *: $$$${o#*=};" $(MODEL_OUTPUT)/$(1).m \
	    || { echo "model $(1): override $$$$o not applied"; exit 1; }; \
	done
	$(MODEL_RUMUR) --quiet --colour off --pack-state off \
	  --threads $(if $(model_$(1)_expect),1,$(MODEL_THREADS)) \
	  --deadlock-detection $(word 2,$(model_$(1)_args)) \
	  --output $(MODEL_OUTPUT)/$(1).c $(MODEL_OUTPUT)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUTPUT)/$(1) $(MODEL_OUTPUT)/$(1).c
	@start=$$$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_OUTPUT)/$(1) > $(MODEL_OUTPUT)/$(1).log 2>&1; \
	status=$$$$?; \
	echo "model $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	grep -E '^\s+[0-9]+ states, ' $(MODEL_OUTPUT)/$(1).log || true; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ -z '$(model_$(1)_expect)' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUTPUT)/$(1).log; then \
	    grep 'not hit' $(MODEL_OUTPUT)/$(1).log; \
	    $(model_trace) $(MODEL_OUTPUT)/$(1).log | head -60; \
	    echo "model $(1): FAIL"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$(model_$(1)_expect)' $(MODEL_OUTPUT)/$(1).log; then \
	    echo 'model $(1): expected a counterexample ending in: $(model_$(1)_expect)'; exit 1; \
	  fi; \
	  $(model_trace) $(MODEL_OUTPUT)/$(1).log > $(MODEL_OUTPUT)/$(1).trace; \
	fi
	@touch $$@

endef

# The rules below must not become the including Makefile's default goal.
model_default_goal := $(.DEFAULT_GOAL)

$(foreach r,$(MODEL_RUNS) $(MODEL_CEX),$(eval $(call model_rule,$(r))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-proofs model-counterexamples

model-proofs: $(foreach r,$(MODEL_RUNS),$(MODEL_OUTPUT)/$(r).ok)

model-counterexamples: $(foreach r,$(MODEL_CEX),$(MODEL_OUTPUT)/$(r).ok)

model: model-proofs model-counterexamples

.DEFAULT_GOAL := $(model_default_goal)
