# Gating engine unit testbench
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/engine/unit

RTL := $(ROOT)/rtl/common/tgen_pkg.sv \
       $(ROOT)/rtl/engine/tgen_engine_pkg.sv \
       $(ROOT)/rtl/engine/tgen_engine_ram.sv \
       $(ROOT)/rtl/engine/tgen_engine_fifo.sv \
       $(ROOT)/rtl/engine/tgen_engine_free_list.sv \
       $(ROOT)/rtl/engine/tgen_engine_regs.sv \
       $(ROOT)/rtl/engine/tgen_engine_prepare.sv \
       $(ROOT)/rtl/engine/tgen_engine_decide.sv \
       $(ROOT)/rtl/engine/tgen_engine_step.sv \
       $(ROOT)/rtl/engine/tgen_gate_engine.sv

TB := tb_gate_engine.sv tb_gate_engine_tests.svh tb_gate_engine_features.svh tb_gate_engine_order.svh \
      tb_gate_engine_latewalk.svh tb_gate_engine_ahead.svh tb_gate_engine_forward.svh \
      tb_gate_engine_stream.svh tb_gate_engine_timers.svh tb_gate_engine_generations.svh \
      tb_gate_engine_synlearn.svh tb_gate_engine_ordinal.svh

VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
           -DTGEN_SIM --top-module tb_gate_engine

.PHONY: test mutant mutants lint clean

test: $(BUILD)/sim/Vtb_gate_engine
	$(BUILD)/sim/Vtb_gate_engine | tee $(BUILD)/tb_gate_engine.log
	grep -q "^PASS tb_gate_engine" $(BUILD)/tb_gate_engine.log

$(BUILD)/sim/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/sim
	$(VERILATE) -Mdir $(BUILD)/sim -o Vtb_gate_engine $(RTL) tb_gate_engine.sv

# Each mutant build must fail the testbench, at the named test. The hold of
# stages 1 and 2 only lets two operations of a flow enter three cycles
# apart, and the others drop one forward each.
MUTANTS := hold-short drop-bypass-d4 drop-bypass-d5 drop-bypass-d6 drop-slot-bypass late-walk

DEFINE_hold-short       := TGEN_MUTANT_NO_BYPASS2
DEFINE_drop-bypass-d4   := ENGINE_DROP_BYPASS_D4
DEFINE_drop-bypass-d5   := ENGINE_DROP_BYPASS_D5
DEFINE_drop-bypass-d6   := ENGINE_DROP_BYPASS_D6
DEFINE_drop-slot-bypass := ENGINE_DROP_SLOT_BYPASS
DEFINE_late-walk        := TGEN_MUTANT_LATE_WALK

EXPECT_hold-short       := ^FAIL loop distance, variant 1, k 1 at cycle [0-9]*: operations 3 cycles apart
EXPECT_drop-bypass-d4   := ^FAIL loop distance, variant 1, k 1 .*record 1 not handed over
EXPECT_drop-bypass-d5   := ^FAIL loop distance, variant 1, k 6 .*record 1 not handed over
EXPECT_drop-bypass-d6   := ^FAIL loop distance, variant 1, k 7 .*record 1 not handed over
EXPECT_drop-slot-bypass := ^FAIL flows F and G .*hand-over of free slot
EXPECT_late-walk        := ^FAIL late walk, offset

ONLY_late-walk := +only=late

# These edit a copy of the engine instead, since their terms have no
# define. The copy must differ from the source, so an edit that no longer
# matches stops the run. With every receive event taken as a SYN, a SYN
# direction learns from whichever segment arrives first.
EDITED := stream-full-ignored stream-full-crossed syn-ignored decide-ordinal-tail repeat-no-check \
          sent-repeat-any

EDIT_stream-full-ignored := s/ \&\& !stream_full\[p\]//
EDIT_stream-full-crossed := s/!stream_full\[p\]/!stream_full[1 - p]/
EDIT_syn-ignored         := s/= event_in\.syn;/= 1;/
EDIT_decide-ordinal-tail := /s5_meta\.info\.ordinal *<= s4_op\.info\.ordinal;/d
EDIT_repeat-no-check     := s/ || decision\.report_ack_repeat)/)/
EDIT_sent-repeat-any     := s/ *&& (info\.seq_end == info\.seq || serial_gt(info\.seq_end, own_dir\.sent_seq))//

EXPECT_stream-full-ignored := ^FAIL stream queue full .*granted to port 0 while its stream queue is full
EXPECT_stream-full-crossed := ^FAIL stream queue full .*granted to port 0 while its stream queue is full
EXPECT_syn-ignored         := ^FAIL SYN learning, SYN-ACK lost .*direction 1 learned from the FIN
EXPECT_decide-ordinal-tail := ^FAIL ordinal, stream decision
EXPECT_repeat-no-check     := ^FAIL ordinal, .*not settled by a check step
EXPECT_sent-repeat-any     := ^FAIL ordinal, retransmission, sweep, timeout .*with Z and its retransmission sent

ONLY_stream-full-ignored := +only=stream
ONLY_stream-full-crossed := +only=stream
ONLY_syn-ignored         := +only=SYN
ONLY_decide-ordinal-tail := +only=ordinal
ONLY_repeat-no-check     := +only=ordinal
ONLY_sent-repeat-any     := +only=ordinal

# A decision that compares the tail's ordinal instead of its own, a report
# that repeats sent_ack without queueing the check step, and a report that
# counts every repeat of sent_ack, a recorded retransmission too
SOURCE_repeat-no-check := $(ROOT)/rtl/engine/tgen_engine_step.sv
SOURCE_sent-repeat-any := $(ROOT)/rtl/engine/tgen_engine_decide.sv

ENGINE_SOURCE := $(ROOT)/rtl/engine/tgen_gate_engine.sv

mutant: mutant-hold-short

mutants: $(addprefix mutant-,$(MUTANTS) $(EDITED))

mutant-%: $(BUILD)/mutant-%/Vtb_gate_engine
	! $< $(ONLY_$*) > $(BUILD)/tb_gate_engine_mutant_$*.log 2>&1
	grep "^FAIL" $(BUILD)/tb_gate_engine_mutant_$*.log | head -5
	grep -q "$(EXPECT_$*)" $(BUILD)/tb_gate_engine_mutant_$*.log

$(BUILD)/mutant-%/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/mutant-$*
	$(VERILATE) -D$(DEFINE_$*) -Mdir $(BUILD)/mutant-$* -o Vtb_gate_engine $(RTL) tb_gate_engine.sv

edited_source = $(or $(SOURCE_$(1)),$(ENGINE_SOURCE))

$(foreach name,$(EDITED),$(BUILD)/mutant-$(name)/Vtb_gate_engine): $(BUILD)/mutant-%/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/mutant-$*
	sed '$(EDIT_$*)' $(call edited_source,$*) > $(BUILD)/mutant-$*/$(notdir $(call edited_source,$*))
	! cmp -s $(call edited_source,$*) $(BUILD)/mutant-$*/$(notdir $(call edited_source,$*))
	$(VERILATE) -Mdir $(BUILD)/mutant-$* -o Vtb_gate_engine \
	  $(patsubst $(call edited_source,$*),$(BUILD)/mutant-$*/$(notdir $(call edited_source,$*)),$(RTL)) tb_gate_engine.sv

lint:
	verilator --lint-only -Wall $(RTL) --top-module tgen_gate_engine

clean:
	rm -rf $(BUILD)
