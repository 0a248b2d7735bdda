# dendera-tgen build and test entry points

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
SEED ?= 1
SEEDS ?= 1 2 3 4
LINT_WAIVERS := -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-DECLFILENAME -Wno-TIMESCALEMOD
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

mkdir_build := $(shell mkdir -p $(BUILD))

.PHONY: all ci lint lint-verilator lint-slang test test-model test-unit tb-smoke tb-cases synth pack pnr pnr-seeds model mutants faults \
        hold crossings bridge-timing bit netlist-smoke icarus coverage rate clean

all: ci

# What CI runs. The directed cases take about a quarter of an hour on their
# own cores, so they start first and run beside lint, the tests, synthesis
# and then pack and the planted faults. Their report is printed at the end.
ci:
	$(MAKE) tb-cases > $(BUILD)/tb-cases.log 2>&1 & cases=$$!; \
	$(MAKE) -j4 lint test-model test-unit synth && $(MAKE) pack faults; status=$$?; \
	wait $$cases; cases_status=$$?; \
	cat $(BUILD)/tb-cases.log; \
	test $$status -eq 0 -a $$cases_status -eq 0

lint: lint-verilator lint-slang

lint-verilator:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall $(LINT_WAIVERS) --timing -DTGEN_SIM -f rtl/files.f --top-module tgen_top

lint-slang:
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -D SYNTHESIS -v $(CELLS_BB) -f rtl/files.f --top tgen_top; hierarchy -check -top tgen_top"

test: test-model test-unit tb-smoke

test-model:
	$(PYTHON) -m pytest -q tests

UNITS := $(notdir $(wildcard tb/unit/*))

test-unit: $(addprefix unit-,$(UNITS))

unit-%:
	mkdir -p $(abspath $(BUILD))/unit/$*
	$(MAKE) -s -C tb/unit/$* test BUILD=$(abspath $(BUILD))/unit/$* > $(BUILD)/unit-$*.log 2>&1 || { tail -n 30 $(BUILD)/unit-$*.log; exit 1; }
	@echo "unit $*: pass"

tb-smoke:
	BUILD=$(BUILD) PYTHON=$(PYTHON) bash flow/tb_cases.sh smoke

# Every short directed case, side by side on one testbench build
TB_JOBS ?= 7
tb-cases:
	BUILD=$(BUILD) PYTHON=$(PYTHON) JOBS=$(TB_JOBS) CASE_TIMEOUT=900 bash flow/tb_cases.sh all

# Stages are redone when the content of their inputs changes
synth:
	$(PYTHON) flow/stage.py synth --filelist rtl/files.f --inputs flow/synth.sh \
	  --outputs $(BUILD)/synth/tgen_top.json -- sh flow/synth.sh $(BUILD)/synth

pack: synth
	sh flow/pack.sh $(BUILD)/pack $(BUILD)/synth/tgen_top.json

pnr: synth
	$(PYTHON) flow/stage.py pnr-seed$(SEED) --inputs $(BUILD)/synth/tgen_top.json constraints/tgen.lpf flow/pnr.sh flow/pnr_fixup.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/report.json -- sh flow/pnr.sh $(SEED) $(BUILD)/pnr/seed$(SEED) $(BUILD)/synth/tgen_top.json

pnr-seeds: synth
	for seed in $(SEEDS); do sh flow/pnr.sh $$seed $(BUILD)/pnr/seed$$seed $(BUILD)/synth/tgen_top.json & done; wait

# Checks of a routed run (make pnr SEED=n first)
PNR_RUN = $(BUILD)/pnr/seed$(SEED)

hold:
	$(PYTHON) flow/timing_check.py $(PNR_RUN)

# The crossing check takes the RTL names of the flops from the synthesized netlist
# of the run, and has nextpnr write the routed delays into the run folder (routed.sdf)
crossings:
	$(PYTHON) flow/crossing_check.py $(PNR_RUN) --netlist $(BUILD)/synth/tgen_top.json

# Bridge pins in the routed delays against the bridge timing budget (after make crossings, which writes routed.sdf)
bridge-timing:
	$(PYTHON) flow/bridge_timing.py $(PNR_RUN)

bit:
	sh flow/bit.sh $(PNR_RUN) $(BUILD)/bit

# Smoke case on the synthesized netlist
netlist-smoke:
	$(PYTHON) flow/stage.py netlist --filelist rtl/files.f --inputs flow/synth.sh flow/netlist/boxes.sv \
	  --outputs $(BUILD)/netlist/tgen_top_netlist.v -- sh flow/synth.sh $(BUILD)/netlist netlist
	TB_TARGET=netlist-sim NETLIST=$(abspath $(BUILD)/netlist/tgen_top_netlist.v) BUILD=$(BUILD)/netlist \
	  PYTHON=$(PYTHON) bash flow/tb_cases.sh smoke

# Four-state run of the top-level testbench in Icarus
icarus:
	BUILD=$(BUILD)/icarus PYTHON=$(PYTHON) bash flow/icarus.sh

# Line coverage over the smoke case and the directed cases. The cases run
# side by side on one coverage build, and the report is written even when a
# case fails, so that both the cases and the figure decide the result.
COVERAGE_CASES ?= all
COVERAGE_JOBS ?= 2
coverage:
	mkdir -p $(BUILD)/coverage
	COVERAGE=1 BUILD=$(BUILD)/coverage JOBS=$(COVERAGE_JOBS) PYTHON=$(PYTHON) \
	  bash flow/tb_cases.sh $(COVERAGE_CASES) > $(BUILD)/coverage/cases.log 2>&1; status=$$?; \
	cat $(BUILD)/coverage/cases.log; \
	$(PYTHON) flow/coverage_report.py $(BUILD)/coverage/tbcases --log $(BUILD)/coverage/cases.log \
	  --report $(BUILD)/coverage/coverage.md && exit $$status

# Full-length rate runs, as the reference model lists them
RATE_TIMEOUT_NS ?= 200000000
rate:
	@cases=$$(PYTHONPATH=model $(PYTHON) -m tgen_model.case --list-long 2>/dev/null) || \
	  { echo "rate: the reference model lists no long cases (python3 -m tgen_model.case --list-long failed)"; exit 1; }; \
	test -n "$$cases" || { echo "rate: the reference model lists no long cases"; exit 1; }; \
	TIMEOUT_NS=$(RATE_TIMEOUT_NS) BUILD=$(BUILD)/rate PYTHON=$(PYTHON) bash flow/tb_cases.sh $$cases

model:
	$(MAKE) -C formal model
	$(MAKE) -C formal mutants

faults:
	$(PYTHON) flow/faults.py --run

clean:
	rm -rf $(BUILD)/*
