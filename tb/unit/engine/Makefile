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
      tb_gate_engine_latewalk.svh tb_gate_engine_ahead.svh

VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
           -DTGEN_SIM --top-module tb_gate_engine

.PHONY: test mutant mutant-late-walk lint clean

test: $(BUILD)/sim/Vtb_gate_engine
	$(BUILD)/sim/Vtb_gate_engine | tee $(BUILD)/tb_gate_engine.log
	grep -q "^PASS tb_gate_engine" $(BUILD)/tb_gate_engine.log

# The build without the second-history entry bypass must fail the test
mutant: $(BUILD)/mutant/Vtb_gate_engine
	! $(BUILD)/mutant/Vtb_gate_engine > $(BUILD)/tb_gate_engine_mutant.log 2>&1
	grep "^FAIL" $(BUILD)/tb_gate_engine_mutant.log | head -5
	grep -q "^FAIL loop distance, variant 0, k 5" $(BUILD)/tb_gate_engine_mutant.log

# The build whose walk check leaves out a decision in stage 6 must fail the
# late-walk test
mutant-late-walk: $(BUILD)/mutant-late-walk/Vtb_gate_engine
	! $(BUILD)/mutant-late-walk/Vtb_gate_engine +only=late > $(BUILD)/tb_gate_engine_mutant_late_walk.log 2>&1
	grep "^FAIL" $(BUILD)/tb_gate_engine_mutant_late_walk.log | head -5
	grep -q "^FAIL late walk, offset" $(BUILD)/tb_gate_engine_mutant_late_walk.log

$(BUILD)/sim/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/sim
	$(VERILATE) -Mdir $(BUILD)/sim -o Vtb_gate_engine $(RTL) tb_gate_engine.sv

$(BUILD)/mutant/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/mutant
	$(VERILATE) -DTGEN_MUTANT_NO_BYPASS2 -Mdir $(BUILD)/mutant -o Vtb_gate_engine $(RTL) tb_gate_engine.sv

$(BUILD)/mutant-late-walk/Vtb_gate_engine: $(RTL) $(TB)
	mkdir -p $(BUILD)/mutant-late-walk
	$(VERILATE) -DTGEN_MUTANT_LATE_WALK -Mdir $(BUILD)/mutant-late-walk -o Vtb_gate_engine $(RTL) tb_gate_engine.sv

lint:
	verilator --lint-only -Wall $(RTL) --top-module tgen_gate_engine

clean:
	rm -rf $(BUILD)
