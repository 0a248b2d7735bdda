# Murphi models of the gating rules and the engine loop

BUILD ?= $(abspath $(CURDIR)/../build/formal)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
# one thread keeps a mutant's counterexample the same from run to run
MUTANT_FLAGS = --threads 1 --deadlock-detection stuck
CFLAGS_MODEL = -O2 -mcx16

MODELS = replay_messages engine_loop

.PHONY: model mutants tool clean FORCE
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

mutants: $(BUILD)/engine_loop_bypass2.caught $(BUILD)/engine_loop_bypass3.caught \
         $(BUILD)/replay_messages_nosyn.caught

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
	$(call verify,$<,$*,$(RUMUR_FLAGS))
	@log=$(BUILD)/$*.log; \
	grep -q 'No error found' $$log || { echo "FAIL: $* reports errors"; grep -m3 -A2 'trace for the error' $$log; exit 1; }; \
	! grep -q -i 'deadlock' $$log || { echo "FAIL: $* deadlocks"; exit 1; }; \
	! grep -q 'not hit' $$log || { echo "FAIL: $* misses a cover"; grep 'not hit' $$log; exit 1; }; \
	grep -A2 'State Space Explored' $$log | grep -E -q '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' || \
	  { echo "FAIL: $* summary line missing or unparsed"; exit 1; }
	@touch $@

# A mutant is caught only when its run stops on the expected error.
$(BUILD)/engine_loop_bypass%.m: engine_loop.m | tool
	sed 's/^  MUTANT: 0;/  MUTANT: $*;/' $< > $@
	grep -q '^  MUTANT: $*;' $@

$(BUILD)/replay_messages_nosyn.m: replay_messages.m | tool
	sed 's/^  FIX_NOSYN_OFFSET: true;/  FIX_NOSYN_OFFSET: false;/' $< > $@
	grep -q '^  FIX_NOSYN_OFFSET: false;' $@

$(BUILD)/engine_loop_bypass%.caught: $(BUILD)/engine_loop_bypass%.m FORCE
	$(call verify,$<,engine_loop_bypass$*,$(MUTANT_FLAGS))
	@grep -q 'pipelined result differs from the sequential reference' $(BUILD)/engine_loop_bypass$*.log || \
	  { echo "FAIL: mutant without the distance-$* bypass was not caught"; exit 1; }
	@echo "caught: engine_loop without the distance-$* bypass"
	@touch $@

$(BUILD)/replay_messages_nosyn.caught: $(BUILD)/replay_messages_nosyn.m FORCE
	$(call verify,$<,replay_messages_nosyn,$(MUTANT_FLAGS))
	@grep -q 'offset learned from a segment other than the first' $(BUILD)/replay_messages_nosyn.log || \
	  { echo "FAIL: learning from a reordered no-SYN segment was not caught"; exit 1; }
	@echo "caught: replay_messages with the no-SYN offset learned from the DUT"
	@touch $@

FORCE:

clean:
	rm -rf $(BUILD)
