# Receive port unit testbench
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rx/tb_rx

RTL := $(ROOT)/rtl/common/tgen_pkg.sv \
       $(ROOT)/rtl/common/tgen_io.sv \
       $(ROOT)/rtl/common/tgen_sync.sv \
       $(ROOT)/rtl/common/tgen_reset_sync.sv \
       $(ROOT)/rtl/common/tgen_ram_sdp.sv \
       $(ROOT)/rtl/mac/tgen_crc_pkg.sv \
       $(ROOT)/rtl/mac/tgen_rgmii_rx.sv \
       $(ROOT)/rtl/mac/tgen_mac_rx.sv \
       $(ROOT)/rtl/mac/tgen_rx_stats.sv \
       $(ROOT)/rtl/rx/tgen_rx_classifier.sv \
       $(ROOT)/rtl/rx/tgen_rx_parser.sv \
       $(ROOT)/rtl/rx/tgen_capture_writer.sv \
       $(ROOT)/rtl/rx/tgen_rx_port.sv

VERILATOR_FLAGS := --binary --timing -j 2 -DTGEN_SIM --timescale 1ns/1ps -Wno-lint -Wno-style

.PHONY: test clean

test: $(BUILD)/Vtb_rx_port
	$(BUILD)/Vtb_rx_port

$(BUILD)/Vtb_rx_port: $(RTL) tb_rx_port.sv tb_rx_port_events.svh
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module tb_rx_port -Mdir $(BUILD) $(RTL) tb_rx_port.sv

clean:
	rm -rf $(BUILD)
