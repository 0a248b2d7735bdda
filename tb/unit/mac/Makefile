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

test: $(BUILD)/Vtb_mac_loop
	$(BUILD)/Vtb_mac_loop

$(BUILD)/Vtb_mac_loop: $(RTL) tb_mac_loop.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_mac_loop -Mdir $(BUILD) $^

clean:
	rm -rf $(BUILD)
