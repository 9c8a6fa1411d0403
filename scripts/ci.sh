#!/usr/bin/env bash
# landing checks: specification, bench, coverage, the flow at full size, early sign-off and floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log $out/$name.log)"
  fi
}

levels="pms_bank pms_core pms_top"

# model self-test
python3 model/test_pms_model.py > "$out/model.log" 2>&1
record model $?

# specification, design, bench, coverage and mutants at every level, side by side
for level in $levels; do
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 4 --out "$out/spec-$level" \
    > "$out/spec-$level.log" 2>&1 &
  eval "spec_$level=$!"
done

# the flow at full size through the ECO stage and fill, the two partitions side by side and then the top,
# as far as each level goes; check_flow judges where each stopped. Equivalence takes each final netlist.
make -k -j 2 final-pms_bank final-pms_core > "$out/flow.log" 2>&1
make -k final >> "$out/flow.log" 2>&1
make -k equiv THREADS=8 > "$out/equiv.log" 2>&1
record equiv $?

for level in $levels; do
  pid_var="spec_$level"
  wait "${!pid_var}"
  record "spec-$level" $?
done

# early sign-off on each placed layout, side by side
for level in $levels; do
  signoff run "signoff/$level.toml" --early "build/$level/3_place.def" -j 4 --out "$out/early-$level" \
    > "$out/early-$level.log" 2>&1 &
  eval "early_$level=$!"
done
for level in $levels; do
  pid_var="early_$level"
  wait "${!pid_var}"
  record "early-$level" $?
done

# floorplan and scan targets, and each level's furthest stage against the pending list
for level in $levels; do
  make "check-$level" > "$out/floorplan-$level.log" 2>&1
  record "floorplan-$level" $?
  python3 scripts/check_flow.py "$level" > "$out/flow-$level.log" 2>&1
  record "flow-$level" $?
done

# reset from an unknown state, and a shift through every scan chain of the placed levels
make xcheck > "$out/xcheck.log" 2>&1
record xcheck $?
# the testbench's cut symbols at 1, 2 and 4 lanes, which the sign-off bench runs at 4 only
make bench-lanes > "$out/bench-lanes.log" 2>&1
record bench-lanes $?
make scan-sim > "$out/scan-sim.log" 2>&1
record scan-sim $?

for name in "${failures[@]}"; do
  echo "--- $name"
  tail -n 20 "$out/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
