#!/bin/sh
# Whole-design synthesis for the LFE5U-85F
set -eu
out=${1:-build/synth}
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS -v $cells -f rtl/files.f --top tgen_top
  hierarchy -check -top tgen_top
  synth_ecp5 -nowidelut -top tgen_top -json $out/tgen_top.json
  tee -q -o $out/utilization.txt stat
"
