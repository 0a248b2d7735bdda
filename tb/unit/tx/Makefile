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
       $(ROOT)/rtl/tx/tgen_tx_common.sv \
       $(ROOT)/rtl/mac/tgen_crc_pkg.sv \
       $(ROOT)/rtl/mac/tgen_mac_tx.sv

TB := tb_tx_mac.sv tb_tx_mdio_phy.sv tb_tx_port.sv

.PHONY: test verilator icarus lint clean

test: verilator icarus

verilator: $(BUILD)/Vtb_tx_port
	$(BUILD)/Vtb_tx_port

$(BUILD)/Vtb_tx_port: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_tx_port --Mdir $(BUILD) -o Vtb_tx_port $(RTL) $(TB)

# Icarus takes the time units from a file in front of the sources, since the
# sources carry none. Its build log holds only notes unless the build fails.
icarus: $(BUILD)/icarus/tb_tx_port.vvp
	vvp -n $< | tee $(BUILD)/icarus/run.log
	grep -qx PASS $(BUILD)/icarus/run.log

$(BUILD)/icarus/tb_tx_port.vvp: $(RTL) $(TB)
	mkdir -p $(BUILD)/icarus
	printf '`timescale 1ns/1ps\n' > $(BUILD)/icarus/timescale.v
	iverilog -g2012 -s tb_tx_port -o $@ $(BUILD)/icarus/timescale.v $(RTL) $(TB) \
	  2> $(BUILD)/icarus/build.log || { cat $(BUILD)/icarus/build.log; exit 1; }

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/common/tgen_pkg.sv $(ROOT)/rtl/common/tgen_ram_sdp.sv \
	  $(ROOT)/rtl/tx/tgen_tx_schedule.sv $(ROOT)/rtl/tx/tgen_tx_builder.sv \
	  $(ROOT)/rtl/tx/tgen_tx_port.sv --top-module tgen_tx_port
	verilator --lint-only -Wall $(ROOT)/rtl/common/tgen_sync.sv $(ROOT)/rtl/tx/tgen_tx_mdio.sv \
	  $(ROOT)/rtl/tx/tgen_tx_common.sv --top-module tgen_tx_common

clean:
	rm -rf $(BUILD)
