#!/usr/bin/env bash
# Top-level proof of one source tree against another, with black boxes
set -euo pipefail
gold=$1
gold_design=$2
gate=$3
gate_design=$4
log=$5

boxes=(dqb_sram_cell ICGx1_ASAP7_75t_R INVx2_ASAP7_75t_R AO22x2_ASAP7_75t_R
       fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64)
script=${log%.log}.ys
ports=${log%.log}_ports
rm -rf "$ports"
mkdir -p "$ports"

# Every black box instance is turned into ports of the top (its inputs as
# outputs, its outputs as inputs), so that the proof compares what drives
# each box pin and takes what the boxes return as shared inputs.
read_tree() {
  local root=$1 design=$2 name=$3 files
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  for file in $files "$root/tb/kit_cells.sv" "$root"/macros/*.sv; do
    test -f "$file" || { echo "bank pairs proof: missing $file" >&2; exit 1; }
  done
  cat <<END
read_slang --top cotinga_dqb ${boxes[@]/#/--blackboxed-module } $files $root/tb/kit_cells.sv $(echo "$root"/macros/*.sv)
hierarchy -top cotinga_dqb
proc
flatten
opt_clean
expose -evert ${boxes[@]/#/cotinga_dqb/t:}
select -assert-none cotinga_dqb/t:* cotinga_dqb/t:\$* %d
tee -o $ports/$name.txt portlist cotinga_dqb
rename cotinga_dqb $name
design -stash $name
END
}

{
  read_tree "$gold" "$gold_design" gold
  read_tree "$gate" "$gate_design" gate
  cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_status -assert
END
} > "$script"

status=0
yosys -q -l "$log" "$script" > /dev/null 2>&1 || status=$?
grep -E 'Of those cells|Equivalence successfully proven|unproven \$equiv' "$log" | tail -3 || true

# Port lists
for side in gold gate; do
  test -s "$ports/$side.txt" || { echo "bank pairs proof: no port list of $side, see $log"; exit 1; }
done
if ! diff <(sort "$ports/gold.txt") <(sort "$ports/gate.txt") > "$ports/difference.txt"; then
  head -10 "$ports/difference.txt"
  echo "bank pairs proof: the ports differ, see $ports/difference.txt"
  exit 1
fi
echo "$(grep -c -E '^(input|output)' "$ports/gold.txt") ports on either side, of which" \
  "$(grep -c -E '^(input|output) .*\.u_cell_bank\.' "$ports/gold.txt") are pins of the cell banks"

# Only a full proof over the same ports passes.
if [ $status -ne 0 ] || ! grep -q 'Equivalence successfully proven' "$log"; then
  echo "bank pairs proof: not proven, see $log"
  exit 1
fi
