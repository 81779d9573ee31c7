#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "unit tests|make unit"
  "latency at the SRAM pins|make check-latency"
  "four-state reset check|make check-xcheck"
  "function sign-off, partition|make function-band"
  "function sign-off, top, with coverage and mutants|make function-top FUNCTION_CHECKS=lock,design,bench,coverage,mutants"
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

for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
