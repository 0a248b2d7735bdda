#!/bin/sh
# Bitstream of a routed run
set -eu
run=${1:-build/pnr/seed1}
out=${2:-build/bit}

if ! grep -q '^Info: Routing complete' "$run/nextpnr.log" 2>/dev/null; then
  echo "bit: $run holds no finished routing"
  exit 1
fi
if [ ! -s "$run/tgen_top.config" ]; then
  echo "bit: $run/tgen_top.config is missing"
  exit 1
fi

mkdir -p "$out"
ecppack --input "$run/tgen_top.config" --bit "$out/tgen_top.bit"
echo "bit: $out/tgen_top.bit from $run"
