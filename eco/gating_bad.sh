#!/usr/bin/env bash
# Bad copies of the release 1.3 sources, and the good copy's bench
set -euo pipefail

usage="usage: eco/gating_bad.sh SOURCE DESIGN FAULTS OUT | --good SOURCE DESIGN OUT"
good=0
if [ "${1:-}" = --good ]; then
  good=1
  shift
fi
[ $# -eq $((4 - good)) ] || { echo "$usage"; exit 2; }

source=$1
design=$2
if [ $good = 1 ]; then
  out=$3
else
  faults=$3
  out=$4
fi
jobs=${BAD_JOBS:-2}
scan_threads=${SCAN_THREADS:-4}
export source design out scan_threads

# bench entries of a design description
design_runs() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1"
}

copy_sources() {
  mkdir -p "$2"
  cp -r "$1"/rtl "$1"/macros "$1"/tb "$1"/tests "$2"/
}

# verdict of one run from a bench summary
run_verdict() {
  local copy=$1 run=$2 key verdict
  key=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  verdict=$(awk -v key="$key" '$1 == key { print $4 }' "$copy/build/bench/summary.txt")
  case $verdict in
    FAIL) echo "FAIL $(grep -m 1 -h -E 'BENCH FAIL at|%Error|Assertion failed' "$copy/build/bench/logs/$key.log" | cut -c 1-110)" ;;
    PASS) echo "PASS" ;;
    *) echo "ERROR: no verdict" ;;
  esac
}
export -f run_verdict

# good copy, every entry, compiled as sign-off compiles it
if [ $good = 1 ]; then
  rm -rf "$out"
  copy_sources "$source" "$out"
  mapfile -t runs < <(design_runs "$design")
  test ${#runs[@]} -gt 0
  (cd "$out" && BENCH_JOBS=${BENCH_JOBS:-4} tb/run_bench.sh "${runs[@]}") > "$out/bench.log" 2>&1 || true
  if ! [ -s "$out/build/bench/summary.txt" ]; then
    echo "ERROR: no bench summary, see $out/bench.log"
    exit 1
  fi
  for run in "${runs[@]}"; do
    printf '%-60s %s\n' "${run%% +verilator*}" "$(run_verdict "$out" "$run")"
  done | tee "$out/table.txt"
  test "$(grep -c ' PASS$' "$out/table.txt")" = ${#runs[@]}
  exit 0
fi

# Synthesis, floorplan and scan stages of a copy, run from the project root,
# then the shift through the stitched chains
scan_shift() {
  local copy=$1 files stage
  stage=$copy/build
  files=$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
    "$design" "$source" "$copy")
  if ! make --no-print-directory scan BUILD_DIR="$stage" RTL_FILES="$files" THREADS="$scan_threads" \
      > "$copy/scan.log" 2>&1; then
    echo "ERROR: scan stages failed, see $copy/scan.log"
    return
  fi

  # The scan stage writes a database only, so the netlist is written from it.
  STAGE_DB=$stage/scan.odb STAGE_NETLIST=$stage/scan.v "$PNR" -exit eco/scan_netlist.tcl > "$copy/netlist.log" 2>&1 || true
  if ! [ -s "$stage/scan.v" ] || ! [ -s "$stage/scan_chains.txt" ]; then
    echo "ERROR: no scan netlist or chain report, see $copy/netlist.log"
    return
  fi

  if make --no-print-directory scan-shift NETLIST="$stage/scan.v" SCAN_CHAINS="$stage/scan_chains.txt" \
      NETLIST_SIM_DIR="$copy/netlist_sim" > "$copy/scan_shift.log" 2>&1; then
    echo "PASS"
  elif grep -q 'scan_shift_tb: .* failures' "$copy/netlist_sim/scan_shift.log" 2>/dev/null; then
    echo "FAIL $(grep -m 1 -h -o -E 'chain [0-9]+ of [0-9]+ flops: [0-9]+ of [0-9]+ bits wrong' "$copy/netlist_sim/scan_shift.log"), $(grep -c -E 'chain [0-9]+ of [0-9]+ flops:' "$copy/netlist_sim/scan_shift.log") chains wrong"
  else
    echo "ERROR: scan shift did not finish, see $copy/scan_shift.log"
  fi
}
export -f scan_shift

bad_copy() {
  local name file checks script copy run verdict
  IFS='|' read -r name file checks script <<< "$1"
  name=$(echo "$name" | sed -e 's/ *$//')
  file=$(echo "$file" | sed -e 's/^ *//' -e 's/ *$//')
  checks=$(echo "$checks" | sed -e 's/^ *//' -e 's/ *$//')
  script=$(echo "$script" | sed -e 's/^ *//')
  copy=$out/$name
  copy_sources "$source" "$copy"
  if ! [ -f "$source/rtl/$file" ]; then
    printf '%-26s %-28s %s\n' "$name" "-" "ERROR: no file rtl/$file"
    return
  fi
  sed -i -e "$script" "$copy/rtl/$file"
  if cmp -s "$source/rtl/$file" "$copy/rtl/$file"; then
    printf '%-26s %-28s %s\n' "$name" "-" "ERROR: the edit changed nothing in rtl/$file"
    return
  fi
  diff "$source/rtl/$file" "$copy/rtl/$file" > "$copy/edit.diff" || true

  if [ "$checks" = scan-shift ]; then
    verdict=$(scan_shift "$copy")
    case $verdict in
      FAIL*) verdict="caught: ${verdict#FAIL }" ;;
      PASS) verdict="MISSED" ;;
    esac
    printf '%-26s %-28s %s\n' "$name" "scan-shift" "$verdict"
    return
  fi

  # Each copy's simulator is compiled without C++ optimization, which takes a
  # third of the time for the few runs a copy makes; the simulation is the same.
  IFS=';' read -ra plusargs <<< "$checks"
  (cd "$copy" && MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O2" BENCH_JOBS=2 tb/run_bench.sh "${plusargs[@]}") \
    > "$copy/bench.log" 2>&1 || true
  if ! [ -s "$copy/build/bench/summary.txt" ]; then
    printf '%-26s %-28s %s\n' "$name" "-" "ERROR: no bench summary, see $copy/bench.log"
    return
  fi
  for run in "${plusargs[@]}"; do
    verdict=$(run_verdict "$copy" "$run")
    case $verdict in
      FAIL*) verdict="caught: ${verdict#FAIL }" ;;
      PASS) verdict="MISSED" ;;
    esac
    printf '%-26s %-28s %s\n' "$name" "${run%% +verilator*}" "$verdict"
  done
}
export -f bad_copy copy_sources

mkdir -p "$out"
lines=$(grep -v -e '^#' -e '^[[:space:]]*$' "$faults")
test -n "$lines"

# The unchanged sources, built as the scan-shift copies are, must pass: a
# failing shift on a bad copy means nothing otherwise. They build while the
# copies run.
rm -f "$out/control.txt"
control_pid=
if echo "$lines" | awk -F'|' '{ gsub(/ /, "", $3) } $3 == "scan-shift"' | grep -q .; then
  test -n "${PNR:-}" || { echo "ERROR: PNR is not set"; exit 1; }
  (
    copy_sources "$source" "$out/control"
    verdict=$(scan_shift "$out/control")
    case $verdict in
      PASS) verdict="passes" ;;
      *) verdict="ERROR: the control must pass: $verdict" ;;
    esac
    printf '%-26s %-28s %s\n' "control" "scan-shift" "$verdict" > "$out/control.txt"
  ) &
  control_pid=$!
fi

echo "$lines" | xargs -d '\n' -P "$jobs" -I{} bash -c 'bad_copy "$1"' _ {} | sort -s -k 1,1 > "$out/faults.txt"
if [ -n "$control_pid" ]; then
  wait "$control_pid" || true
  test -s "$out/control.txt" || echo "control                    scan-shift                   ERROR: no verdict" > "$out/control.txt"
fi
cat "$out/control.txt" "$out/faults.txt" 2>/dev/null | tee "$out/table.txt"
test -s "$out/faults.txt"
! grep -qE 'MISSED|ERROR' "$out/table.txt"
