# Host bridge unit testbench and checks
ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/host
HOST_RTL ?= $(ROOT)/rtl/host
TB_DIR   ?= $(BUILD)/tb
SEEDS    ?= 1 2 3 4 5 6 7 8

RTL := $(ROOT)/rtl/common/tgen_pkg.sv $(ROOT)/rtl/common/tgen_sync.sv $(ROOT)/rtl/common/tgen_ram_sdp.sv \
       $(HOST_RTL)/tgen_host_pins.sv $(HOST_RTL)/tgen_host_receiver.sv \
       $(HOST_RTL)/tgen_host_reg_master.sv $(HOST_RTL)/tgen_host_transmitter.sv \
       $(HOST_RTL)/tgen_host_global.sv $(HOST_RTL)/tgen_host_flash.sv \
       $(HOST_RTL)/tgen_host_bridge.sv
MODULES := tgen_host_bridge tgen_host_pins tgen_host_receiver tgen_host_reg_master \
           tgen_host_transmitter tgen_host_global tgen_host_flash

.PHONY: test faults lint synth pnr clean

# One run with the default seed, then runs with random seeds and random initial values
test: $(TB_DIR)/Vtb_host
	$(TB_DIR)/Vtb_host > $(TB_DIR)/result.txt
	for s in $(SEEDS); do \
	  $(TB_DIR)/Vtb_host +verilator+seed+$$s +verilator+rand+reset+2 > $(TB_DIR)/result_$$s.txt; \
	done
	grep -E "ERROR|PASS|FAIL" $(TB_DIR)/result.txt $(foreach s,$(SEEDS),$(TB_DIR)/result_$(s).txt)
	for f in $(TB_DIR)/result.txt $(foreach s,$(SEEDS),$(TB_DIR)/result_$(s).txt); do \
	  grep -qx PASS $$f && ! grep -q "ERROR\|FAIL" $$f || exit 1; \
	done

$(TB_DIR)/Vtb_host: tb_host.sv tb_host_status.svh $(RTL)
	mkdir -p $(TB_DIR)
	verilator --binary --timing -j 2 -DTGEN_SIM --top-module tb_host -Mdir $(TB_DIR) \
	  -Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND $(RTL) tb_host.sv -o Vtb_host

# Each planted fault in a copy of the transmitter must make the testbench fail
# with the message of the check that is meant to catch it
fault_packet_limit_sed     := s/DRAIN_PACKET_WORDS *= 256/DRAIN_PACKET_WORDS = 257/
fault_packet_limit_expect  := drain packet of 257 words, limit 256
fault_status_period_sed    := s/STATUS_PERIOD_CYCLES *= 8500/STATUS_PERIOD_CYCLES = 10000/
fault_status_period_expect := status gap of [0-9]+ ns under drain load
fault_credit_overdue_sed    := s/(status_overdue = status_late) && credit_known == 2.b11;/\1;/
fault_credit_overdue_expect := status packet started with credit_known 0[01]
fault_credit_change_sed     := s/(status_change) && credit_known == 2.b11\)/\1)/
fault_credit_change_expect  := status packet started with credit_known 0[01]

faults: fault-packet_limit fault-status_period fault-credit_overdue fault-credit_change

fault-%:
	rm -rf $(BUILD)/fault_$* && mkdir -p $(BUILD)/fault_$*
	cp -r $(ROOT)/rtl/host $(BUILD)/fault_$*/rtl
	sed -E -i '$(fault_$*_sed)' $(BUILD)/fault_$*/rtl/tgen_host_transmitter.sv
	! cmp -s $(ROOT)/rtl/host/tgen_host_transmitter.sv $(BUILD)/fault_$*/rtl/tgen_host_transmitter.sv
	$(MAKE) --no-print-directory HOST_RTL=$(BUILD)/fault_$*/rtl TB_DIR=$(BUILD)/fault_$*/tb $(BUILD)/fault_$*/tb/Vtb_host
	$(BUILD)/fault_$*/tb/Vtb_host > $(BUILD)/fault_$*/result.txt || true
	grep -E "ERROR.*$(fault_$*_expect)" $(BUILD)/fault_$*/result.txt > $(BUILD)/fault_$*/caught.txt
	head -3 $(BUILD)/fault_$*/caught.txt
	! grep -qx PASS $(BUILD)/fault_$*/result.txt
	@echo "fault $* caught"

# The package holds constants for every unit, so its unused ones are waived
# here, as is everything in the vendor cell library
lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*tgen_pkg.sv"\nlint_off -file "*cells_bb.v"\n' \
	  > $(BUILD)/pkg.vlt
	for m in $(MODULES); do \
	  verilator --lint-only -Wall -DTGEN_SIM $(BUILD)/pkg.vlt $(RTL) --top-module $$m || exit 1; \
	done
	verilator --lint-only -Wall $(BUILD)/pkg.vlt $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL) --top-module tgen_host_bridge

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -D SYNTHESIS -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(RTL) --top tgen_host_bridge; synth_ecp5 -nowidelut -top tgen_host_bridge -json $(BUILD)/out.json; stat"

pnr: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/out.json --out-of-context \
	  --placer static --freq 133 --threads 2 --report $(BUILD)/report.json -l $(BUILD)/pnr.log

clean:
	rm -rf $(TB_DIR)
