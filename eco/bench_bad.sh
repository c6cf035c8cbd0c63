#!/usr/bin/env bash
# Bad copies of the release 1.2 sources, one per line of a fault table: each
# is a sed edit of the register block, and the bench runs named for it run in
# the copy with tb/run_bench.sh. Every named run must fail.
set -euo pipefail

source=$1
faults=$2
out=$3
jobs=${BAD_JOBS:-2}
export source out

bad_copy() {
  local name runs script copy run key verdict
  IFS='|' read -r name runs script <<< "$1"
  name=$(echo "$name" | sed -e 's/ *$//')
  runs=$(echo "$runs" | sed -e 's/^ *//' -e 's/ *$//')
  script=$(echo "$script" | sed -e 's/^ *//')
  copy=$out/$name
  mkdir -p "$copy"
  cp -r "$source"/rtl "$source"/macros "$source"/tb "$source"/tests "$copy"/
  sed -i -e "$script" "$copy/rtl/dqb_regs.sv"
  if cmp -s "$source/rtl/dqb_regs.sv" "$copy/rtl/dqb_regs.sv"; then
    printf '%-20s %-28s %s\n' "$name" "-" "ERROR: the edit changed nothing"
    return
  fi
  # Each copy's simulator is compiled without C++ optimization, which takes a
  # third of the time for the few runs a copy makes; the simulation is the same.
  IFS=';' read -ra plusargs <<< "$runs"
  (cd "$copy" && MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O2" BENCH_JOBS=2 tb/run_bench.sh "${plusargs[@]}") \
    > "$copy/bench.log" 2>&1 || true
  if ! [ -s "$copy/build/bench/summary.txt" ]; then
    printf '%-20s %-28s %s\n' "$name" "-" "ERROR: no bench summary, see $copy/bench.log"
    return
  fi
  for run in "${plusargs[@]}"; do
    key=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    verdict=$(awk -v key="$key" '$1 == key { print $4 }' "$copy/build/bench/summary.txt")
    case $verdict in
      FAIL) verdict="caught: $(grep -m 1 -h 'BENCH FAIL at' "$copy/build/bench/logs/$key.log" | cut -c 1-110)" ;;
      PASS) verdict="MISSED" ;;
      *) verdict="ERROR: no verdict" ;;
    esac
    printf '%-20s %-28s %s\n' "$name" "${run%% +verilator*}" "$verdict"
  done
}
export -f bad_copy

grep -v -e '^#' -e '^[[:space:]]*$' "$faults" \
  | xargs -d '\n' -P "$jobs" -I{} bash -c 'bad_copy "$1"' _ {} | sort -s -k 1,1 | tee "$out/table.txt"
test -s "$out/table.txt"
! grep -qE 'MISSED|ERROR' "$out/table.txt"
