# Top-level testbench: Verilator and Icarus builds, model self-test
ROOT := $(abspath ..)
BUILD ?= build/tb
# A relative BUILD is taken from the repository root, as flow/tb_cases.sh gives it
BUILD_DIR := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD)))

TB_SOURCES := tb_pkg.sv phy_model.sv dut_model.sv sdram_model.sv usb_host_model.sv x_check.sv
RTL_LIST ?= $(ROOT)/rtl/files.f
RTL_SOURCES = $(addprefix $(ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null))
RTL_INCLUDES = $(addprefix -I,$(sort $(dir $(RTL_SOURCES))))

# ZERODLY flags every computed delay in the models
VERILATOR := verilator
VERILATOR_JOBS ?= 2
VERILATOR_FLAGS := --binary --timing -j $(VERILATOR_JOBS) -O2 -Wno-ZERODLY --timescale 1ns/1ps
IVERILOG := iverilog
IVERILOG_FLAGS := -g2012

SEED ?= 1
TIMEOUT_NS ?= 5000000
SDRAM_ARGS ?= +sdram_refresh_scale=64
PLUSARGS ?=
RUN_ARGS = +case=$(abspath $(CASE)) +out=$(abspath $(OUT)) +seed=$(SEED) +timeout_ns=$(TIMEOUT_NS) \
           $(SDRAM_ARGS) $(PLUSARGS)

.PHONY: sim sim-model icarus netlist-sim netlist-sim-model selftest selftest-verilator selftest-icarus case-args clean

# COVERAGE=1 builds the Verilator model with line coverage in its own folder
# and writes each run's counts into the run folder
ifeq ($(COVERAGE),1)
VERILATOR_FLAGS += --coverage-line
MODEL_DIR := $(BUILD_DIR)/coverage
RUN_ARGS += +verilator+coverage+file+$(abspath $(OUT))/coverage.dat
else
MODEL_DIR := $(BUILD_DIR)/obj
endif

# Runs side by side share one model. Build it once with sim-model (or
# netlist-sim-model), then give each run PREBUILT=1 so that none of them
# starts a rebuild of its own when a source changes meanwhile.
PREBUILT ?=

sim-model: $(MODEL_DIR)/Vtb_top

netlist-sim-model: $(BUILD_DIR)/netlist/Vtb_top

sim: $(if $(PREBUILT),,$(MODEL_DIR)/Vtb_top) case-args
	mkdir -p $(OUT)
	$(MODEL_DIR)/Vtb_top $(RUN_ARGS)
	@grep -qx PASS $(OUT)/tb_result.txt

icarus: $(BUILD_DIR)/icarus/tb_top.vvp case-args
	mkdir -p $(OUT)
	vvp -n $(BUILD_DIR)/icarus/tb_top.vvp $(RUN_ARGS)
	@grep -qx PASS $(OUT)/tb_result.txt

case-args:
	@test -n "$(CASE)" -a -n "$(OUT)" || { echo "usage: make sim CASE=<case dir> OUT=<run dir>"; exit 1; }
	@test -f $(CASE)/host_script.txt -a -f $(CASE)/dut.txt || { echo "$(CASE) is not a case directory"; exit 1; }

$(RTL_LIST):
	@echo "$(RTL_LIST) is missing"; exit 1

$(MODEL_DIR)/Vtb_top: $(TB_SOURCES) tb_top.sv $(RTL_LIST) $(RTL_SOURCES)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -DTGEN_SIM $(RTL_INCLUDES) --top-module tb_top -Mdir $(MODEL_DIR) \
	  $(RTL_SOURCES) $(TB_SOURCES) tb_top.sv

# Synthesized netlist (flow/synth.sh with "netlist") with the ECP5 cell models.
# The PLLs and I/O cells take the RTL's own simulation models. The Yosys cell
# library declares DP16KD only as a black box, which would leave every block
# RAM output undriven, so the build takes a copy of the library without that
# declaration and the block RAM model of flow/netlist/cells.sv.
NETLIST ?=
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5
NETLIST_LIBRARY = $(BUILD_DIR)/netlist/cells_sim.v
NETLIST_SOURCES = $(abspath $(NETLIST)) $(ROOT)/rtl/common/tgen_io.sv $(ROOT)/rtl/top/tgen_pll.sv \
                  $(ROOT)/rtl/top/tgen_clocks.sv $(ROOT)/flow/netlist/cells.sv $(NETLIST_LIBRARY)

# The netlist model is about 190 MB of C++ in some 160 files. Built with four
# jobs at -O1 rather than -Os it compiles in about half the time, and the
# smoke case still runs at about a quarter of the RTL's speed.
NETLIST_JOBS ?= 4
NETLIST_FLAGS := --binary --timing -j $(NETLIST_JOBS) -O2 -Wno-ZERODLY --timescale 1ns/1ps -MAKEFLAGS OPT_FAST=-O1

netlist-sim: $(if $(PREBUILT),,$(BUILD_DIR)/netlist/Vtb_top) case-args
	mkdir -p $(OUT)
	$(BUILD_DIR)/netlist/Vtb_top $(RUN_ARGS)
	@grep -qx PASS $(OUT)/tb_result.txt

$(NETLIST_LIBRARY): $(ECP5_CELLS)/cells_sim.v
	mkdir -p $(dir $@)
	awk '/^\(\* blackbox \*\)$$/ { held = $$0; next } \
	     held != "" && /^module DP16KD\(/ { skip = 1 } \
	     held != "" { if (!skip) print held; held = "" } \
	     skip { if (/^endmodule/) skip = 0; next } { print }' $< > $@
	@! grep -q 'module DP16KD' $@ || { echo "$@ still declares DP16KD"; rm -f $@; exit 1; }

$(BUILD_DIR)/netlist/Vtb_top: $(TB_SOURCES) tb_top.sv $(NETLIST_SOURCES)
	@test -n "$(NETLIST)" -a -f "$(NETLIST)" || { echo "netlist $(NETLIST) is missing"; exit 1; }
	mkdir -p $(BUILD_DIR)/netlist
	$(VERILATOR) $(NETLIST_FLAGS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DTGEN_SIM \
	  -I$(ECP5_CELLS) --top-module tb_top -Mdir $(BUILD_DIR)/netlist $(NETLIST_SOURCES) $(TB_SOURCES) tb_top.sv

# The first file gives a time unit to RTL files that have none
$(BUILD_DIR)/icarus/tb_top.vvp: $(TB_SOURCES) tb_top.sv $(RTL_LIST) $(RTL_SOURCES)
	mkdir -p $(BUILD_DIR)/icarus
	printf '`timescale 1ns/1ps\n' > $(BUILD_DIR)/icarus/timescale.v
	$(IVERILOG) $(IVERILOG_FLAGS) -DTGEN_SIM $(RTL_INCLUDES) -s tb_top -o $@ \
	  $(BUILD_DIR)/icarus/timescale.v $(RTL_SOURCES) $(TB_SOURCES) tb_top.sv

# Self-test of the models, without tgen_top
SELFTEST_ARGS := +seed=$(SEED) +sdram_powerup_ns=2000 +sdram_refresh_scale=8192

selftest: selftest-verilator selftest-icarus

selftest-verilator: $(BUILD_DIR)/selftest/obj/Vselftest_top
	rm -rf $(BUILD_DIR)/selftest/verilator && mkdir -p $(BUILD_DIR)/selftest/verilator
	$< +out=$(BUILD_DIR)/selftest/verilator +case=$(BUILD_DIR)/selftest/verilator $(SELFTEST_ARGS) \
	  > $(BUILD_DIR)/selftest/verilator.log 2>&1 || { tail -n 30 $(BUILD_DIR)/selftest/verilator.log; exit 1; }
	@grep 'selftest:' $(BUILD_DIR)/selftest/verilator.log
	@grep -qx PASS $(BUILD_DIR)/selftest/verilator/selftest_result.txt

selftest-icarus: $(BUILD_DIR)/selftest/selftest_top.vvp
	rm -rf $(BUILD_DIR)/selftest/icarus && mkdir -p $(BUILD_DIR)/selftest/icarus
	vvp -n $< +out=$(BUILD_DIR)/selftest/icarus +case=$(BUILD_DIR)/selftest/icarus $(SELFTEST_ARGS) \
	  > $(BUILD_DIR)/selftest/icarus.log 2>&1 || { tail -n 30 $(BUILD_DIR)/selftest/icarus.log; exit 1; }
	@grep 'selftest:' $(BUILD_DIR)/selftest/icarus.log
	@grep -qx PASS $(BUILD_DIR)/selftest/icarus/selftest_result.txt

$(BUILD_DIR)/selftest/obj/Vselftest_top: $(TB_SOURCES) selftest_top.sv
	mkdir -p $(BUILD_DIR)/selftest
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module selftest_top -Mdir $(BUILD_DIR)/selftest/obj $(TB_SOURCES) selftest_top.sv

$(BUILD_DIR)/selftest/selftest_top.vvp: $(TB_SOURCES) selftest_top.sv
	mkdir -p $(BUILD_DIR)/selftest
	$(IVERILOG) $(IVERILOG_FLAGS) -s selftest_top -o $@ $(TB_SOURCES) selftest_top.sv

clean:
	rm -rf $(BUILD_DIR)
