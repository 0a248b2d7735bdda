#!/bin/bash
# Top-level testbench cases: generate, simulate, check.
# Cases named in tests/known_misses.txt are expected to fail and are reported
# as listed misses; one of them passing is reported too, so the list stays true.
# TB_TARGET names the testbench build that runs them (sim, or netlist-sim).
set -uo pipefail
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
export PYTHONPATH=$PWD/model

# Cases side by side
jobs=${JOBS:-1}
while getopts j: option; do
  case $option in
    j) jobs=$OPTARG ;;
    *) echo "usage: flow/tb_cases.sh [-j jobs] [all | case ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
case $jobs in
  '' | *[!0-9]* | 0) echo "tb cases: job count '$jobs' is not a positive number"; exit 2 ;;
esac

if [ $# -eq 0 ] || [ "$1" = all ]; then
  set -- $($PYTHON -m tgen_model.case --list)
fi
if [ $# -eq 0 ]; then
  echo "tb cases: no case to run (python3 -m tgen_model.case --list gave none)"
  exit 1
fi
if [ "$(printf '%s\n' "$@" | sort | uniq -d)" ]; then
  echo "tb cases: a case is named twice: $(printf '%s\n' "$@" | sort | uniq -d | tr '\n' ' ')"
  exit 2
fi

root=$(realpath -m "${BUILD:-build}")
build=$root/tbcases
target=${TB_TARGET:-sim}
mkdir -p "$build"

# One model for every case
if ! make -s -C tb "$target-model" BUILD="$root/tb" > "$build/model.log" 2>&1; then
  echo "tb cases: the $target model did not build"
  tail -n 30 "$build/model.log" | sed 's/^/    /'
  echo "tb cases: 0 passed, $# failed, 0 listed misses, 0 listed but passing"
  exit 1
fi

# A run that hangs is stopped after this many seconds of wall time
case_timeout=${CASE_TIMEOUT:-3600}

generate() {
  local dir=$build/$1
  rm -rf "$dir"
  mkdir -p "$dir/case" "$dir/run"
  $PYTHON -m tgen_model.case --name "$1" --out "$dir/case" > "$dir/generate.log" 2>&1 \
    || echo "error: the case was not generated" > "$dir/result"
}

simulate() {
  local dir=$build/$1
  local start=$SECONDS
  timeout "$case_timeout" make -s -C tb "$target" PREBUILT=1 BUILD="$root/tb" CASE="$dir/case" OUT="$dir/run" \
    > "$dir/sim.log" 2>&1
  local status=$?
  local verdict
  verdict=$(head -n 1 "$dir/run/tb_result.txt" 2>/dev/null)
  if [ $status -eq 124 ]; then
    echo "error: stopped after $case_timeout s" > "$dir/result"
  elif [ -z "$verdict" ]; then
    echo "error: the testbench wrote no verdict (exit status $status)" > "$dir/result"
  elif [ "$verdict" != PASS ]; then
    echo "fail: testbench $verdict" > "$dir/result"
  elif [ $status -ne 0 ]; then
    echo "error: the simulation exited with status $status" > "$dir/result"
  else
    $PYTHON -m tgen_model.check "$dir/case" "$dir/run" > "$dir/check.log" 2>&1
    case $? in
      0) echo "pass" > "$dir/result" ;;
      1) echo "fail: $(tail -n 1 "$dir/check.log") from the checker" > "$dir/result" ;;
      *) echo "error: the checker could not read the run" > "$dir/result" ;;
    esac
  fi
  echo "$((SECONDS - start))" > "$dir/seconds"
}

# Generate every case first, so the longest runs can start first
for name in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  generate "$name" &
done
wait

order=$(for name in "$@"; do
  run_ns=$($PYTHON -c 'import json, sys; print(json.load(open(sys.argv[1]))["run_ns"])' \
    "$build/$name/case/expected.json" 2>/dev/null || echo 0)
  echo "$run_ns $name"
done | sort -k1,1nr | cut -d' ' -f2)

for name in $order; do
  [ -e "$build/$name/result" ] && continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  simulate "$name" &
done
wait

# Results in the order asked for. Only a case that ran to a verdict can be a
# listed miss, so a listed case that crashes or hangs still fails.
passed=0; failed=0; missed=0; unexpected=0
for name in "$@"; do
  dir=$build/$name
  result=$(cat "$dir/result" 2>/dev/null || echo "error: the run left no result")
  seconds=$(cat "$dir/seconds" 2>/dev/null || echo 0)
  listed=no
  grep -qx "$name" tests/known_misses.txt 2>/dev/null && listed=yes
  if [ "$result" = pass ] && [ $listed = no ]; then
    passed=$((passed + 1)); echo "case $name: pass ($seconds s)"
  elif [ "${result%%:*}" = fail ] && [ $listed = yes ]; then
    missed=$((missed + 1)); echo "case $name: fail (listed miss, ${result#fail: }, $seconds s)"
  elif [ "$result" = pass ]; then
    unexpected=$((unexpected + 1)); echo "case $name: pass, but listed as a miss ($seconds s)"
  else
    failed=$((failed + 1)); echo "case $name: FAIL, ${result#*: } ($seconds s)"
    tail -n 20 "$dir"/*.log "$dir/run/tb_result.txt" 2>/dev/null | sed 's/^/    /'
  fi
done

echo "tb cases: $passed passed, $failed failed, $missed listed misses, $unexpected listed but passing"
[ $failed -eq 0 ] && [ $unexpected -eq 0 ]
