# Transmit port unit testbench
ROOT  := ../../..
BUILD := $(ROOT)/build/tx/unit

RTL := $(ROOT)/rtl/common/tgen_pkg.sv \
       $(ROOT)/rtl/common/tgen_sync.sv \
       $(ROOT)/rtl/common/tgen_ram_sdp.sv \
       $(ROOT)/rtl/common/tgen_pending_store.sv \
       $(ROOT)/rtl/tx/tgen_tx_schedule.sv \
       $(ROOT)/rtl/tx/tgen_tx_builder.sv \
       $(ROOT)/rtl/tx/tgen_tx_port.sv \
       $(ROOT)/rtl/tx/tgen_tx_mdio.sv \
       $(ROOT)/rtl/tx/tgen_tx_common.sv

TB := tb_tx_mac.sv tb_tx_mdio_phy.sv tb_tx_port.sv

.PHONY: test lint clean

test: $(BUILD)/Vtb_tx_port
	$(BUILD)/Vtb_tx_port

$(BUILD)/Vtb_tx_port: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_tx_port --Mdir $(BUILD) -o Vtb_tx_port $(RTL) $(TB)

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/common/tgen_pkg.sv $(ROOT)/rtl/common/tgen_ram_sdp.sv \
	  $(ROOT)/rtl/tx/tgen_tx_schedule.sv $(ROOT)/rtl/tx/tgen_tx_builder.sv \
	  $(ROOT)/rtl/tx/tgen_tx_port.sv --top-module tgen_tx_port
	verilator --lint-only -Wall $(ROOT)/rtl/common/tgen_sync.sv $(ROOT)/rtl/tx/tgen_tx_mdio.sv \
	  $(ROOT)/rtl/tx/tgen_tx_common.sv --top-module tgen_tx_common

clean:
	rm -rf $(BUILD)
