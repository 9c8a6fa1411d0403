#!/usr/bin/env bash
# Runs the steps of make signoff by phases: the phases one after another, the chains of a phase side by side,
# the steps of a chain one after another. Every step runs whatever an earlier one gave, and the summary lists
# each with its result and time.
#
#   signoff_steps.sh STEP_DIR 'PLAN' [VARIABLE=VALUE ...]
#
# The assignments are given to every step's make.
# PLAN holds phases separated by ';', chains of a phase separated by '|', and steps separated by spaces. A step
# is a make target; 'build' stands for make -k $SIGNOFF_BUILD. A step named signoff-LEVEL passes only on the
# sign-off command's SIGNOFF PASS with exit 0; any other step passes on exit 0.
set -uo pipefail

step_dir=$1
plan=$2
shift 2
assignments=("$@")
make_cmd=${MAKE:-make}

rm -rf "$step_dir"
mkdir -p "$step_dir"
summary=$step_dir/summary.txt
: > "$summary"

run_step() {
  local step=$1 start status verdict target
  start=$(date +%s)
  if [ "$step" = build ]; then
    target=(-k "${SIGNOFF_BUILD:-gds}")
  else
    target=("$step")
  fi
  echo "step $step: started at $(date -u '+%F %T')"
  "$make_cmd" --no-print-directory "${assignments[@]}" "${target[@]}" > "$step_dir/$step.log" 2>&1
  status=$?
  case $step in
    signoff-*)
      verdict=$(grep -o "SIGNOFF [A-Z]*" "$step_dir/$step.log" | tail -1 | cut -d' ' -f2)
      [ -n "$verdict" ] || verdict=ERROR
      if [ "$status" -ne 0 ] && [ "$verdict" = PASS ]; then verdict=FAIL; fi ;;
    *)
      if [ "$status" -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi ;;
  esac
  printf "%-24s %-8s %6d s  %s\n" "$step" "$verdict" $(( $(date +%s) - start )) "$(date -u '+%F %T')" >> "$summary"
  echo "step $step: $verdict"
}

run_chain() {
  local step
  for step in $1; do
    run_step "$step"
  done
}

IFS=';' read -r -a phases <<< "$plan"
for phase in "${phases[@]}"; do
  IFS='|' read -r -a chains <<< "$phase"
  pids=()
  for chain in "${chains[@]}"; do
    run_chain "$chain" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
done

echo
printf "%-24s %-8s %8s  %s\n" step result time ended
cat "$summary"
expected=$(echo "$plan" | tr ';|' '  ' | wc -w)
listed=$(wc -l < "$summary")
if [ "$listed" -ne "$expected" ]; then
  echo "signoff: FAIL $listed of $expected steps reported"
  exit 1
fi
! awk '$2 != "PASS"' "$summary" | grep -q .
