#!/bin/bash
# Short four-state run of the top-level testbench in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
export PYTHONPATH=$PWD/model
build=$(realpath -m "${BUILD:-build/icarus}")
case_name=${ICARUS_CASE:-smoke}
# Checks start when reset ends at 20 us, and the SDRAM has finished its
# power-up by about 110 us, which the testbench requires
run_ns=${ICARUS_NS:-150000}
mkdir -p "$build"

rm -rf "$build/case" "$build/run"
mkdir -p "$build/case" "$build/run"
if ! $PYTHON -m tgen_model.case --name "$case_name" --out "$build/case" > "$build/generate.log" 2>&1; then
  echo "icarus: case $case_name was not generated"
  tail -n 20 "$build/generate.log"
  exit 1
fi

# Build
if ! make -s -C tb BUILD="$build" "$build/icarus/tb_top.vvp" > "$build/compile.log" 2>&1; then
  echo "icarus: the design does not build in $(iverilog -V 2>/dev/null | head -n 1)"
  grep -E 'error|sorry: .*not supported|I give up' "$build/compile.log" | grep -v 'constant selects' | head -n 40
  echo "icarus: $(grep -c 'error' "$build/compile.log") error lines, full log in $build/compile.log"
  exit 1
fi

# Run
start=$(date +%s)
make -s -C tb icarus BUILD="$build" CASE="$build/case" OUT="$build/run" TIMEOUT_NS="$run_ns" \
  > "$build/sim.log" 2>&1
result="$build/run/tb_result.txt"
if [ ! -s "$result" ]; then
  echo "icarus: the run wrote no verdict"
  tail -n 20 "$build/sim.log"
  exit 1
fi
verdict=$(head -n 1 "$result")
unknown=$(grep -c '^pins: ' "$build/run/tb_errors.txt" 2>/dev/null || true)
errors=$(grep -c . "$build/run/tb_errors.txt" 2>/dev/null || true)
unknown=${unknown:-0}
errors=${errors:-0}
echo "icarus: $case_name for ${run_ns} ns of device time in $(( $(date +%s) - start )) s: $verdict"
echo "icarus: $unknown unknown control outputs, $errors testbench error lines"

# A run cut short by its time limit is expected, a testbench error is not
if [ "$unknown" -ne 0 ] || [ "$errors" -ne 0 ]; then
  sed -n '2,21p' "$result"
  exit 1
fi
case "$verdict" in
  PASS | "FAIL timeout at "*" before the host script ended") ;;
  *) exit 1 ;;
esac
echo "icarus: pass"
