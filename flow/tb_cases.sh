#!/bin/bash
# Top-level testbench cases: generate, simulate, check.
# Cases named in tests/known_misses.txt are expected to fail and are reported
# as listed misses; one of them passing is reported too, so the list stays true.
# TB_TARGET names the testbench build that runs them (sim, or netlist-sim).
set -uo pipefail
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
export PYTHONPATH=$PWD/model
build=$(realpath -m "${BUILD:-build}")/tbcases

if [ $# -eq 0 ] || [ "$1" = all ]; then
  set -- $($PYTHON -m tgen_model.case --list)
fi

passed=0; failed=0; missed=0; unexpected=0
for name in "$@"; do
  case_dir=$build/$name/case
  run_dir=$build/$name/run
  rm -rf "$build/$name"; mkdir -p "$case_dir" "$run_dir"

  status=pass
  $PYTHON -m tgen_model.case --name "$name" --out "$case_dir" > "$build/$name/generate.log" 2>&1 || status=fail
  if [ $status = pass ]; then
    make -s -C tb "${TB_TARGET:-sim}" CASE="$case_dir" OUT="$run_dir" > "$build/$name/sim.log" 2>&1 || status=fail
  fi
  if [ $status = pass ]; then
    grep -qx PASS "$run_dir/tb_result.txt" 2>/dev/null || status=fail
  fi
  if [ $status = pass ]; then
    $PYTHON -m tgen_model.check "$case_dir" "$run_dir" > "$build/$name/check.log" 2>&1 || status=fail
  fi

  listed=no
  grep -qx "$name" tests/known_misses.txt 2>/dev/null && listed=yes
  if [ $status = pass ] && [ $listed = no ]; then
    passed=$((passed + 1)); echo "case $name: pass"
  elif [ $status = fail ] && [ $listed = yes ]; then
    missed=$((missed + 1)); echo "case $name: fail (listed miss)"
  elif [ $status = pass ]; then
    unexpected=$((unexpected + 1)); echo "case $name: pass, but listed as a miss"
  else
    failed=$((failed + 1)); echo "case $name: FAIL"
    tail -n 20 "$build/$name"/*.log "$run_dir/tb_result.txt" 2>/dev/null | sed 's/^/    /'
  fi
done

echo "tb cases: $passed passed, $failed failed, $missed listed misses, $unexpected listed but passing"
[ $failed -eq 0 ] && [ $unexpected -eq 0 ]
