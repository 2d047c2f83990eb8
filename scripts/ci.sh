#!/usr/bin/env bash
# ============================================================================
# ci.sh : every check of a landing, side by side
# ============================================================================
set -u

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
  tail -25 "$logs/$name.log" | sed 's/^/    /'
  return 1
}

tally() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$1")
  fi
}

record() {
  wait "$1"
  tally "$2" $?
}

run_now() {
  step "$1" make --no-print-directory "$1"
  tally "$1" $?
}

# Quick checks
for name in lock check-docs test-model function-slice fourstate bench-banks; do
  run_now "$name"
done

# Bench and mutants beside the slice flow, then the top flow on the slice's
# views
step function-top make --no-print-directory function-top &
function_job=$!
step synth-top make --no-print-directory synth-top &
synth_top_job=$!
step flow-slice make --no-print-directory gds-slice check-route-slice views-slice &
slice_job=$!

record "$synth_top_job" synth-top
record "$slice_job" flow-slice

step early-slice make --no-print-directory early-slice &
early_slice_job=$!
step slack-slice make --no-print-directory ci-slack-slice &
slack_slice_job=$!
step flow-top make --no-print-directory gds-top check-route-top &
top_job=$!

record "$early_slice_job" early-slice
record "$top_job" flow-top

step early-top make --no-print-directory early-top &
early_top_job=$!
step slack-top make --no-print-directory ci-slack-top &
slack_top_job=$!
for name in check-layout equiv-slice equiv-top scan-slice scan-top fourstate-netlist; do
  run_now "$name"
done

record "$early_top_job" early-top
record "$slack_slice_job" slack-slice
record "$slack_top_job" slack-top
record "$function_job" function-top

[ "$failed" -eq 0 ] || echo "failed steps: ${failed_steps[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
