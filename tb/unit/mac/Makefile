# MAC unit testbench
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rx/tb_mac

RTL := $(ROOT)/rtl/common/tgen_pkg.sv \
       $(ROOT)/rtl/common/tgen_io.sv \
       $(ROOT)/rtl/mac/tgen_crc_pkg.sv \
       $(ROOT)/rtl/mac/tgen_mac_tx.sv \
       $(ROOT)/rtl/mac/tgen_rgmii_tx.sv \
       $(ROOT)/rtl/mac/tgen_tx_mac.sv \
       $(ROOT)/rtl/mac/tgen_rgmii_rx.sv \
       $(ROOT)/rtl/mac/tgen_mac_rx.sv

# The loopback has no board, so the pads get no delay
VERILATOR_FLAGS := --binary --timing -j 2 -DTGEN_SIM -DTGEN_SIM_CLOCK_TO_PAD_NS=0.0 -DTGEN_SIM_PAD_TO_REGISTER_NS=0.0 --timescale 1ns/1ps -Wno-lint -Wno-style

.PHONY: test clean

test: $(BUILD)/Vtb_mac_loop $(BUILD)/stats/Vtb_rx_stats
	$(BUILD)/Vtb_mac_loop
	$(BUILD)/stats/Vtb_rx_stats | tee $(BUILD)/stats_run.log
	grep -q '^PASS' $(BUILD)/stats_run.log

$(BUILD)/Vtb_mac_loop: $(RTL) tb_mac_loop.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_mac_loop -Mdir $(BUILD) $^

$(BUILD)/stats/Vtb_rx_stats: $(ROOT)/rtl/mac/tgen_rx_stats.sv tb_rx_stats.sv
	mkdir -p $(BUILD)/stats
	verilator $(VERILATOR_FLAGS) --top-module tb_rx_stats -Mdir $(BUILD)/stats $^

clean:
	rm -rf $(BUILD)
