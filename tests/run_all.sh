#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

# The function sign-offs run in the background, each with a log of its own,
# beside the short steps, which run one after the other; their results are
# counted at the end. Each background job writes its own time beside its
# log, so the record shows which of them sets the length of CI.
# Release 1.6's function sign-offs and mutants read its own copy, made here
# once, since their benches run twice as long as release 1.5's. The
# function sign-offs and mutants of releases 1.1 to 1.5 are frozen and run
# in make signoff, whose whole sign-offs hold the same checks.
mkdir -p build
make src-1-6 > /dev/null

background=(
  "function sign-off, partition|build/function_band.log|make function-band"
  "function sign-off, top, with coverage and mutants|build/function_top.log|make function-top FUNCTION_CHECKS=lock,design,bench,coverage,mutants"
  "function sign-off, release 1.6 partition|build/function_1_6_band.log|make function-band-1-6"
  "function sign-off, release 1.6 top|build/function_1_6_top.log|make function-top-1-6"
  "mutants of the self-test, release 1.6|build/mutants_1_6.log|make mutants-1-6"
)
pids=()
for job in "${background[@]}"; do
  IFS='|' read -r name log command <<< "$job"
  echo "=== $name: $command, in the background ($log)"
  rm -f "$log.seconds"
  (
    start=$SECONDS
    $command > "$log" 2>&1
    rc=$?
    echo "$((SECONDS - start))" > "$log.seconds"
    exit "$rc"
  ) &
  pids+=($!)
done

steps=(
  "unit tests|make unit"
  "sequencer bench and proof for two mutant survivors|make mutant-survivors"
  "grid checks on cases that pass and fail|make check-grid-cases"
  "unit tests, release 1.6|make unit-1-6"
  "latency at the SRAM pins|make check-latency"
  "four-state reset check|make check-xcheck"
  "partition through placement|make band-place"
  "partition floorplan and scan targets|make band-check"
  "synthesized partition equals RTL|make eq-band"
  "placed partition equals RTL|make eq-band-placed"
  "early sign-off, both levels|make early"
)

passed=0
failed=0
missed=()
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  echo "=== $name: $command"
  start=$SECONDS
  if $command; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
done

# A background job whose time file is missing did not end normally, and
# counts as failed whatever its exit status.
for i in "${!background[@]}"; do
  IFS='|' read -r name log command <<< "${background[$i]}"
  if wait "${pids[$i]}" && [ -s "$log.seconds" ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(cat "$log.seconds") s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name: FAIL ($(cat "$log.seconds" 2>/dev/null || echo '?') s)"
  fi
  tail -n 3 "$log"
done

for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
