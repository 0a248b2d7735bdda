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

VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
           --top-module tb_tx_port

.PHONY: test verilator icarus mutants lint clean

test: verilator icarus

verilator: $(BUILD)/Vtb_tx_port
	$(BUILD)/Vtb_tx_port

$(BUILD)/Vtb_tx_port: $(RTL) $(TB)
	mkdir -p $(BUILD)
	$(VERILATE) --Mdir $(BUILD) -o Vtb_tx_port $(RTL) $(TB)

# Each mutant is a copy of the port with its stream queue level broken by one
# edit, and must fail the testbench at the named check. The copy must differ
# from the source, so an edit that no longer matches stops the run.
MUTANTS := stream-full-late stream-full-early stream-full-sticky

EDIT_stream-full-late   := s/stream_entries >= /stream_entries > /
EDIT_stream-full-early  := s/STREAM_QUEUE_RECORDS)/STREAM_QUEUE_RECORDS - 1)/
EDIT_stream-full-sticky := s/<= !rst && stream_entries/<= !rst \&\& stream_full || stream_entries/

EXPECT_stream-full-late   := ^ERROR .*stream_full 0 with 16 records queued
EXPECT_stream-full-early  := ^ERROR .*stream_full 1 with 15 records queued
EXPECT_stream-full-sticky := ^ERROR .*stream_full rose 1 and fell 0 times

PORT_SOURCE := $(ROOT)/rtl/tx/tgen_tx_port.sv

mutants: $(addprefix mutant-,$(MUTANTS))

mutant-%: $(BUILD)/mutant-%/Vtb_tx_port
	! $< > $(BUILD)/mutant-$*/run.log 2>&1
	grep "^ERROR" $(BUILD)/mutant-$*/run.log | head -5
	grep -q "$(EXPECT_$*)" $(BUILD)/mutant-$*/run.log

$(BUILD)/mutant-%/Vtb_tx_port: $(RTL) $(TB)
	mkdir -p $(BUILD)/mutant-$*
	sed '$(EDIT_$*)' $(PORT_SOURCE) > $(BUILD)/mutant-$*/tgen_tx_port.sv
	! cmp -s $(PORT_SOURCE) $(BUILD)/mutant-$*/tgen_tx_port.sv
	$(VERILATE) --Mdir $(BUILD)/mutant-$* -o Vtb_tx_port \
	  $(patsubst $(PORT_SOURCE),$(BUILD)/mutant-$*/tgen_tx_port.sv,$(RTL)) $(TB)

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
