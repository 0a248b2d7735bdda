#!/bin/sh
# Pack-only run of nextpnr on the synthesized netlist
set -eu
out=${1:-build/pack}
json=${2:-build/synth/tgen_top.json}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/tgen.lpf \
  --pack-only --log "$out/nextpnr.log"
