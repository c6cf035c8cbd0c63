#!/usr/bin/env bash
# Proves the migration controller of one source tree equal to another's, with
# the kit's clock gate as a black box. Extra arguments go to the front end of
# the second tree (such as -G NAME=VALUE). Passes only on a full proof.
set -euo pipefail
gold=$1
gate=$2
log=$3
shift 3

read_tree() {
  local root=$1 name=$2 extra=$3
  for file in tb/kit_cells.sv rtl/dqb_clock_gate.sv rtl/dqb_migrate.sv; do
    test -f "$root/$file" || { echo "core tick proof: missing $root/$file"; exit 1; }
  done
  cat <<END
read_slang --top dqb_migrate $extra --blackboxed-module ICGx1_ASAP7_75t_R $root/tb/kit_cells.sv $root/rtl/dqb_clock_gate.sv $root/rtl/dqb_migrate.sv
hierarchy -top dqb_migrate
proc
flatten
opt_clean
rename dqb_migrate $name
design -stash $name
END
}

script=${log%.log}.ys
{
  read_tree "$gold" gold ""
  read_tree "$gate" gate "$*"
  cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
END
} > "$script"

status=0
yosys -q -l "$log" "$script" > /dev/null 2>&1 || status=$?
grep -E 'Of those cells|Equivalence successfully proven|unproven \$equiv' "$log" | tail -3 || true
if [ $status -ne 0 ] || ! grep -q 'Equivalence successfully proven' "$log"; then
  echo "core tick proof: not proven, see $log"
  exit 1
fi
