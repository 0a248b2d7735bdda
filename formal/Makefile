# Murphi models of the gating rules and the engine loop

BUILD ?= $(abspath $(CURDIR)/../build/formal)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LOOP_THREADS ?= 4
TIME_LIMIT ?= 300

# The loop model's clock is always enabled, so a deadlock there is a state
# whose only successor is itself
deadlock = $(if $(filter engine_loop%,$(1)),stuttering,stuck)
threads = $(if $(filter engine_loop,$(1)),$(LOOP_THREADS),$(THREADS))
CFLAGS_MODEL = -O2 -mcx16

MODELS = replay_messages engine_loop

LOOP_MUTANTS = short gap2 d4 d5 d6 slot nowalk latewalk synloss
MESSAGE_MUTANTS = nosyn cursor ordinal supersede duplicate generation done synloss sentordinal \
                  retransmit received

.PHONY: model mutants tool clean FORCE
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

mutants: $(addprefix $(BUILD)/engine_loop_,$(addsuffix .caught,$(LOOP_MUTANTS))) \
         $(addprefix $(BUILD)/replay_messages_,$(addsuffix .caught,$(MESSAGE_MUTANTS)))

tool:
	@command -v $(RUMUR) >/dev/null || { echo "FAIL: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "FAIL: $(CC) is not installed"; exit 1; }
	@mkdir -p $(BUILD)

# Generate, compile and run one model. A run passes only with a parsed summary,
# no error, no deadlock, every cover hit and no time-out.
define verify
	$(RUMUR) $(3) $(1) --output $(BUILD)/$(2).c
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1 || status=$$?; \
	echo "$(2): exit $$status"; \
	grep -A2 'State Space Explored' $(BUILD)/$(2).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "FAIL: $(2) ran past $(TIME_LIMIT) s"; exit 1; fi
endef

# Every call runs the verifiers again, so a stale pass never stands in for a run.
$(BUILD)/%.pass: %.m Makefile FORCE | tool
	$(call verify,$<,$*,--threads $(call threads,$*) --deadlock-detection $(call deadlock,$*))
	@log=$(BUILD)/$*.log; \
	grep -q 'No error found' $$log || { echo "FAIL: $* reports errors"; grep -m3 -A2 'trace for the error' $$log; exit 1; }; \
	! grep -q -i 'deadlock' $$log || { echo "FAIL: $* deadlocks"; exit 1; }; \
	! grep -q 'not hit' $$log || { echo "FAIL: $* misses a cover"; grep 'not hit' $$log; exit 1; }; \
	grep -A2 'State Space Explored' $$log | grep -E -q '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' || \
	  { echo "FAIL: $* summary line missing or unparsed"; exit 1; }
	@touch $@

# Mutants: the edit that makes each one and the error that must stop it
EDIT_engine_loop_short = s/^  HOLD_LAST: 3;/  HOLD_LAST: 2;/
EDIT_engine_loop_gap2 = s/^  HOLD_GAP: 0;/  HOLD_GAP: 2;/
EDIT_engine_loop_d4 = s/^  BYPASS_D4: true;/  BYPASS_D4: false;/
EDIT_engine_loop_d5 = s/^  BYPASS_D5: true;/  BYPASS_D5: false;/
EDIT_engine_loop_d6 = s/^  BYPASS_D6: true;/  BYPASS_D6: false;/
EDIT_engine_loop_slot = s/^  SLOT_BYPASS: true;/  SLOT_BYPASS: false;/
EDIT_engine_loop_nowalk = s/^  WALK_HOLD: true;/  WALK_HOLD: false;/
EDIT_engine_loop_latewalk = s/^  LATE_WALK_HOLD: true;/  LATE_WALK_HOLD: false;/
EDIT_engine_loop_synloss = s/^  LEARN_ON_SYN: true;/  LEARN_ON_SYN: false;/
EDIT_replay_messages_nosyn = s/^  FIX_NOSYN_OFFSET: true;/  FIX_NOSYN_OFFSET: false;/
EDIT_replay_messages_cursor = s/^  FIX_CURSOR: true;/  FIX_CURSOR: false;/
EDIT_replay_messages_ordinal = s/^  FIX_ORDINAL: true;/  FIX_ORDINAL: false;/
EDIT_replay_messages_supersede = s/^  SUPERSEDE_AT_ONCE: false;/  SUPERSEDE_AT_ONCE: true;/
EDIT_replay_messages_duplicate = s/^  DUT_DUPLICATES: false;/  DUT_DUPLICATES: true;/
EDIT_replay_messages_generation = s/^  FIX_GENERATION_ORDER: true;/  FIX_GENERATION_ORDER: false;/
EDIT_replay_messages_done = s/^  FIX_DONE_WAITS: true;/  FIX_DONE_WAITS: false;/
EDIT_replay_messages_synloss = s/^  FIX_LEARN_ON_SYN: true;/  FIX_LEARN_ON_SYN: false;/
EDIT_replay_messages_sentordinal = s/^  FIX_SENT_ORDINAL: true;/  FIX_SENT_ORDINAL: false;/
EDIT_replay_messages_retransmit = s/^  FIX_SENT_OCCURRENCE: true;/  FIX_SENT_OCCURRENCE: false;/
EDIT_replay_messages_received = s/^  FIX_RECEIVED_OCCURRENCE: true;/  FIX_RECEIVED_OCCURRENCE: false;/

EXPECT_engine_loop_short = stale entry with its flow in stages 4 to 6
EXPECT_engine_loop_gap2 = stale entry with its flow in stages 4 to 6
EXPECT_engine_loop_d4 = stale entry with its flow in the output register
EXPECT_engine_loop_d5 = stale entry with its flow in history 1
EXPECT_engine_loop_d6 = flow entry read on the edge that writes it
EXPECT_engine_loop_slot = slot metadata read on the edge that writes it
EXPECT_engine_loop_nowalk = record stamped by a segment other than its peer
EXPECT_engine_loop_latewalk = record stamped by a segment other than its peer
EXPECT_engine_loop_synloss = offset learned from a segment other than the SYN
EXPECT_replay_messages_nosyn = offset learned from a segment other than the first
EXPECT_replay_messages_cursor = flow timed out with a lossless DUT
EXPECT_replay_messages_ordinal = gated record left before its peer came back
EXPECT_replay_messages_supersede = record discarded with a lossless DUT
EXPECT_replay_messages_duplicate = gated record left before its peer came back
EXPECT_replay_messages_generation = deadlock
EXPECT_replay_messages_done = deadlock
EXPECT_replay_messages_synloss = offset learned from a segment other than the first
EXPECT_replay_messages_sentordinal = lossless flow timed out before its peer was sent
EXPECT_replay_messages_retransmit = lossless flow timed out before its peer was sent
EXPECT_replay_messages_received = gated record left before its peer came back

# One thread keeps a counterexample the same from run to run.

$(BUILD)/engine_loop_%.m: engine_loop.m Makefile | tool
	sed '$(EDIT_engine_loop_$*)' $< > $@
	! cmp -s $< $@ || { echo "FAIL: the edit for engine_loop_$* changed nothing"; exit 1; }

$(BUILD)/replay_messages_%.m: replay_messages.m Makefile | tool
	sed '$(EDIT_replay_messages_$*)' $< > $@
	! cmp -s $< $@ || { echo "FAIL: the edit for replay_messages_$* changed nothing"; exit 1; }

# A mutant is caught only when its run stops on the expected error.
$(BUILD)/%.caught: $(BUILD)/%.m FORCE
	$(call verify,$<,$*,--threads 1 --deadlock-detection $(call deadlock,$*))
	@test -n '$(EXPECT_$*)' || { echo "FAIL: no expected error for $*"; exit 1; }
	@grep -A2 'trace for the error' $(BUILD)/$*.log | grep -q '$(EXPECT_$*)' || \
	  { echo "FAIL: mutant $* was not caught"; exit 1; }
	@echo "caught: $*"
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD)
