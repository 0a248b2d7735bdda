#!/bin/sh
# Whole-design synthesis for the LFE5U-85F
#
# With "netlist" as the second argument the run writes a Verilog netlist for
# simulation as well. That run keeps tgen_clocks, which holds the four PLLs,
# as a black box, so the netlist simulation can use the RTL's own clock models.
set -eu
out=${1:-build/synth}
mode=${2:-device}
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

if [ "$mode" = netlist ]; then
  grep -v -E '^rtl/top/(tgen_pll|tgen_clocks)\.sv$' rtl/files.f > "$out/files.f"
  echo flow/netlist/boxes.sv >> "$out/files.f"
  yosys -q -l "$out/yosys.log" -p "
    read_slang -D SYNTHESIS -v $cells -f $out/files.f --top tgen_top --blackboxed-module tgen_clocks
    hierarchy -check -top tgen_top
    synth_ecp5 -nowidelut -top tgen_top -json $out/tgen_top.json
    tee -q -o $out/utilization.txt stat
    write_verilog -noattr $out/tgen_top_netlist.v
  "
  exit 0
fi

yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -v $cells -f rtl/files.f --top tgen_top
  hierarchy -check -top tgen_top
  synth_ecp5 -nowidelut -top tgen_top -json $out/tgen_top.json
  tee -q -o $out/utilization.txt stat
"
