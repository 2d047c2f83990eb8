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
for name in lock check-docs test-model function-slice; do
  run_now "$name"
done

# Bench and mutants beside the slice flow, then the top flow
step function-top make --no-print-directory function-top &
function_job=$!
step flow-slice make --no-print-directory place-slice abstract-slice &
slice_job=$!
step synth-top make --no-print-directory synth-top &
synth_top_job=$!

record "$slice_job" flow-slice
record "$synth_top_job" synth-top

step route-slice make --no-print-directory gds-slice check-route-slice &
route_job=$!

step flow-top make --no-print-directory place-top &
top_job=$!
step early-slice make --no-print-directory early-slice &
early_slice_job=$!
record "$early_slice_job" early-slice
record "$top_job" flow-top

step early-top make --no-print-directory early-top &
early_top_job=$!
for name in check-layout equiv-slice equiv-top scan-slice scan-top; do
  run_now "$name"
done

record "$early_top_job" early-top
record "$route_job" route-slice
record "$function_job" function-top

[ "$failed" -eq 0 ] || echo "failed steps: ${failed_steps[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
