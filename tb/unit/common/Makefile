# Unit tests of the shared crossing primitives
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/common
COMMON := $(ROOT)/rtl/common
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test guard-mutant gray-jump
test: guard-mutant
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_async_fifo \
	  --Mdir $(BUILD)/fifo $(COMMON)/tgen_sync.sv $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  tb_async_fifo.sv > $(BUILD)/fifo_build.log
	$(BUILD)/fifo/Vtb_async_fifo | tee $(BUILD)/fifo_run.log
	grep -q '^PASS' $(BUILD)/fifo_run.log
	$(VERILATOR) --top-module tb_async_fifo -GSINGLE=1 \
	  --Mdir $(BUILD)/single $(COMMON)/tgen_sync.sv $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  tb_async_fifo.sv > $(BUILD)/single_build.log
	$(BUILD)/single/Vtb_async_fifo | tee $(BUILD)/single_run.log
	grep -q '^PASS' $(BUILD)/single_run.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_gray_sync \
	  --Mdir $(BUILD)/gray $(COMMON)/tgen_sync.sv $(COMMON)/tgen_gray_sync.sv tb_gray_sync.sv > $(BUILD)/gray_build.log
	$(BUILD)/gray/Vtb_gray_sync | tee $(BUILD)/gray_run.log
	grep -q '^PASS' $(BUILD)/gray_run.log
	$(MAKE) gray-jump BUILD=$(BUILD)
	$(VERILATOR) --top-module tb_reg_crossing -GUNIT_HALF=5.555 \
	  --Mdir $(BUILD)/crossing_gate $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  $(COMMON)/tgen_reg_crossing.sv tb_reg_crossing.sv > $(BUILD)/crossing_gate_build.log
	$(BUILD)/crossing_gate/Vtb_reg_crossing | tee $(BUILD)/crossing_gate_run.log
	grep -q '^PASS' $(BUILD)/crossing_gate_run.log
	$(VERILATOR) --top-module tb_reg_crossing -GUNIT_HALF=3.75 \
	  --Mdir $(BUILD)/crossing_mem $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  $(COMMON)/tgen_reg_crossing.sv tb_reg_crossing.sv > $(BUILD)/crossing_mem_build.log
	$(BUILD)/crossing_mem/Vtb_reg_crossing | tee $(BUILD)/crossing_mem_run.log
	grep -q '^PASS' $(BUILD)/crossing_mem_run.log
	yosys -q -p "read_slang --keep-hierarchy $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  $(COMMON)/tgen_reg_crossing.sv --top tgen_reg_crossing; synth -top tgen_reg_crossing; \
	  write_json $(BUILD)/crossing.json"
	python3 crossing_paths.py $(BUILD)/crossing.json

# A copy of the register crossing without the request_taken term of
# req_fifo_ready must fail the tag queue check of the crossing testbench
guard-mutant:
	mkdir -p $(BUILD)/guard_mutant
	sed 's/ && !request_taken//' $(COMMON)/tgen_reg_crossing.sv > $(BUILD)/guard_mutant/tgen_reg_crossing.sv
	! cmp -s $(COMMON)/tgen_reg_crossing.sv $(BUILD)/guard_mutant/tgen_reg_crossing.sv
	$(VERILATOR) --top-module tb_reg_crossing -GUNIT_HALF=5.555 \
	  --Mdir $(BUILD)/guard_mutant/sim $(COMMON)/tgen_reset_sync.sv $(COMMON)/tgen_async_fifo.sv \
	  $(BUILD)/guard_mutant/tgen_reg_crossing.sv tb_reg_crossing.sv > $(BUILD)/guard_mutant/build.log
	$(BUILD)/guard_mutant/sim/Vtb_reg_crossing > $(BUILD)/guard_mutant/run.log || true
	grep -q 'the unit holds 5 unanswered requests' $(BUILD)/guard_mutant/run.log
	! grep -q '^PASS' $(BUILD)/guard_mutant/run.log
	@echo "register crossing guard mutant caught"

# Jumps between 0 and 32 on the skewed bus. With the error limit raised the
# testbench must see the wrong decodes and the source step check must fire
# at every jump, and without it the first jump must end the run.
gray-jump:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_gray_sync -GJUMP=1 \
	  --Mdir $(BUILD)/gray_jump $(COMMON)/tgen_sync.sv $(COMMON)/tgen_gray_sync.sv tb_gray_sync.sv > $(BUILD)/gray_jump_build.log
	$(BUILD)/gray_jump/Vtb_gray_sync +verilator+error+limit+1000 > $(BUILD)/gray_jump_run.log 2>&1
	grep '^PASS' $(BUILD)/gray_jump_run.log
	test $$(grep -c 'source moved from \(0 to 32\|32 to 0\) in one source cycle' $(BUILD)/gray_jump_run.log) -eq 160
	! $(BUILD)/gray_jump/Vtb_gray_sync > $(BUILD)/gray_jump_stop.log 2>&1
	grep -q 'source moved from 0 to 32 in one source cycle' $(BUILD)/gray_jump_stop.log
	! grep -q '^PASS' $(BUILD)/gray_jump_stop.log
	@echo "Gray bus source jump caught"
