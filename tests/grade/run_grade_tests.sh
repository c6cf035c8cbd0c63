#!/usr/bin/env bash
# Builds the grade testbench on one copy of the sources and runs its tests
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ] || { [ "$2" != pass ] && [ "$2" != fail ]; }; then
  echo "usage: run_grade_tests.sh OUT pass|fail TEST..., with GRADE_TEST_SOURCES in sign-off's order"
  exit 1
fi
out=$1
expect=$2
shift 2
tests=("$@")
period_ns=${GRADE_TEST_PERIOD_NS:?}
cycles_per_us=${GRADE_TEST_CYCLES_PER_US:?}
read -ra sources <<< "${GRADE_TEST_SOURCES:?}"
for source in "${sources[@]}"; do
  test -f "$source" || { echo "run_grade_tests.sh: missing $source"; exit 1; }
done

mkdir -p "$out/logs"
rm -f "$out"/logs/*.log "$out/summary.txt"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module cotinga_dqb_grade_tb -Mdir "$out/obj" -o cotinga_dqb_grade_tb \
    "${sources[@]}" tests/grade/cotinga_dqb_grade_tb.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20 || tail -20 "$out/build.log"
  echo "grade tests: build failed, see $out/build.log"
  exit 1
fi

# The last line, less the simulator's report lines, must be BENCH PASS. In
# fail mode a run counts only when it ends in BENCH FAIL, so a time-out or a
# crash fails either way.
status=0
for name in "${tests[@]}"; do
  log=$out/logs/$name.log
  start=$(date +%s.%N)
  run_status=0
  timeout 300 "$out/obj/cotinga_dqb_grade_tb" +test="$name" +core_cycles_per_us="$cycles_per_us" \
    +period_ns="$period_ns" > "$log" 2>&1 || run_status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  elif [ "$run_status" -eq 124 ]; then
    verdict=TIMEOUT
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
  else
    verdict=BROKEN
  fi
  case $expect:$verdict in
    pass:PASS | fail:FAIL) result=ok ;;
    *) result=wrong; status=1 ;;
  esac
  detail=$(grep -h '^FIGURE' "$log" | tr '\n' ' ' || true)
  if [ "$verdict" != PASS ]; then
    detail=$(grep -m 1 -E 'BENCH FAIL at|%Error' "$log" | cut -c 1-200 || true)
  fi
  printf '%-16s %6s s  %-7s expected %-4s %s  %s\n' "$name" "$seconds" "$verdict" "$expect" "$result" "$detail" \
    | tee -a "$out/summary.txt"
done
exit $status
