# Unit testbench of the memory system
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/mem
COMMON := $(ROOT)/rtl/common
MEM    := $(ROOT)/rtl/mem

RTL := $(COMMON)/tgen_pkg.sv $(MEM)/tgen_mem_pkg.sv $(COMMON)/tgen_sync.sv $(COMMON)/tgen_reset_sync.sv $(MEM)/tgen_ring_count.sv $(MEM)/tgen_stream_crc.sv \
       $(COMMON)/tgen_ram_sdp.sv $(COMMON)/tgen_io.sv $(MEM)/tgen_sdram_ctrl.sv \
       $(MEM)/tgen_mem_arbiter.sv $(MEM)/tgen_ring_stager.sv $(MEM)/tgen_fill_engine.sv \
       $(MEM)/tgen_replay_reader.sv $(MEM)/tgen_capture_ring_writer.sv \
       $(MEM)/tgen_drain_engine.sv $(MEM)/tgen_mem_regs.sv $(MEM)/tgen_mem_system.sv
TB  := tb_sdram_model.sv tb_mem.sv
TB_INCLUDES := tb_mem_fill_errors.svh tb_mem_capture_start.svh tb_mem_syn_last.svh

.PHONY: test icarus lint clean

test: $(BUILD)/sim/Vtb_mem icarus
	$(BUILD)/sim/Vtb_mem | tee $(BUILD)/tb_mem.log
	grep -q "^PASS tb_mem" $(BUILD)/tb_mem.log

# Four-state run in Icarus
icarus: $(BUILD)/icarus/tb_mem_x.vvp
	vvp -n $< | tee $(BUILD)/tb_mem_x.log
	grep -q "^PASS tb_mem_x" $(BUILD)/tb_mem_x.log

$(BUILD)/sim/Vtb_mem: $(RTL) $(TB) $(TB_INCLUDES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 -Wno-fatal -DTGEN_SIM --timescale 1ns/1ps \
	  --top-module tb_mem -Mdir $(BUILD)/sim $(RTL) $(TB)

$(BUILD)/icarus/tb_mem_x.vvp: $(RTL) tb_mem_x.sv
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DTGEN_SIM -s tb_mem_x -o $@ $(RTL) tb_mem_x.sv

lint:
	verilator --lint-only -Wall -DTGEN_SIM --timescale 1ns/1ps lint.vlt $(RTL) --top-module tgen_mem_system

clean:
	rm -rf $(BUILD)/sim $(BUILD)/icarus $(BUILD)/tb_mem.log $(BUILD)/tb_mem_x.log
