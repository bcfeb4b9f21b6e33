#!/bin/bash
# Checks of the final hierarchy: flat timing and skew at both corners, partition fit, SLVT share
# and the steering copies. Inputs and limits come from the scripts' own variables.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${HIER_OUT:-build/hier}
mkdir -p $out
top_netlist=${FLAT_TOP_V:-build/flow_top/results/asap7/mir_top/eco3/6_final.v}
top_odb=${FIT_TOP_ODB:-build/flow_top/results/asap7/mir_top/eco3/6_final.odb}
slice_lef=${HIER_SLICE_LEF:-build/flow_top/slice_views/mir_slice.lef}
misses=0

# Run one check into its log, then list its items. A check counts as run only if it ends with
# its own summary line.
check() {
  local name=$1 summary=$2
  shift 2
  local start=$SECONDS
  "$@" > $out/$name.log 2>&1
  local status=$?
  local items
  items=$(grep -E '^(pass|MISS)  ' $out/$name.log | sed -e 's/^pass /PASS /')
  [ -n "$items" ] && echo "$items"
  misses=$((misses + $(grep -c '^MISS  ' <<< "$items")))
  if ! grep -qE "^$summary" $out/$name.log; then
    echo "MISS  $name did not run to the end (exit $status): $(grep -m1 -E 'FAIL|Error|error' $out/$name.log)"
    misses=$((misses + 1))
  elif [ $status -ne 0 ] && ! grep -q '^MISS  ' <<< "$items"; then
    echo "MISS  $name exited $status without a miss"
    misses=$((misses + 1))
  fi
  echo "      $name: $((SECONDS - start)) s, log $out/$name.log"
}

check flat_ss 'flat_timing ss:' env FLAT_CORNER=ss sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
check flat_ff 'flat_timing ff:' env FLAT_CORNER=ff sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
check partition_fit 'partition_fit:' openroad -no_init -no_splash -threads 4 -exit scripts/partition_fit.tcl
check vt_share 'vt_share:' openroad -no_init -no_splash -threads 4 -exit scripts/vt_share.tcl

# Steering copies in the final netlist and database
steer() {
  local name=$1 source=$2
  shift 2
  local start=$SECONDS
  env "$@" openroad -no_init -no_splash -threads 4 -exit scripts/check_steer_copies.tcl > $out/$name.log 2>&1
  if grep -q '^STEER CHECK PASS' $out/$name.log; then
    printf 'PASS  %-26s %s\n' "$name" "both present in $source"
  else
    printf 'MISS  %-26s %s\n' "$name" "$(grep -m1 -E 'FAIL|Error' $out/$name.log || echo "no verdict")"
    misses=$((misses + 1))
  fi
  echo "      $name: $((SECONDS - start)) s, log $out/$name.log"
}
steer steer_netlist $top_netlist CHECK_NETLIST=$top_netlist CHECK_LEFS=$slice_lef
steer steer_database $top_odb CHECK_ODB=$top_odb

echo "hier_checks: $misses misses"
[ $misses -eq 0 ]
