#!/bin/sh
# Place and route on the LFE5U-85F-8 CABGA554, one seed
set -eu
seed=${1:-1}
out=${2:-build/pnr/seed$seed}
json=${3:-build/synth/tgen_top.json}
mkdir -p "$out"
nextpnr-ecp5 --version > "$out/version.txt" 2>&1

# router1 because on the same placement router2 left clk_mem 19 MHz and
# clk_tx 11 MHz slower (runs/pnr_standin)

# PNR_EXTRA is for exploratory runs only (their records say what it held);
# sign-off runs leave it empty.

# The static placer leaves a few hundred flops far from all their logic, and
# most failing paths start or end at one of them, so flow/pnr_fixup.py moves
# them back between placement and routing (runs/pnr, run 6).

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/tgen.lpf \
  --placer static --router router1 --seed "$seed" \
  --pre-route flow/pnr_fixup.py \
  --textcfg "$out/tgen_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" ${PNR_EXTRA:-}
