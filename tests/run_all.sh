#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with the count.
set -u
cd "$(dirname "$0")/.."

# The partition's function sign-off runs beside the other steps, since the
# top's with coverage and mutants takes longer than the two did together
# on most cores. Its output goes to a log of its own and its result is
# counted at the end.
mkdir -p build
background_name="function sign-off, partition"
background_log=build/function_band.log
echo "=== $background_name: make function-band, in the background ($background_log)"
make function-band > "$background_log" 2>&1 &
background_pid=$!
background_start=$SECONDS

# Release 1.6's function sign-off of each level and its mutants read its
# own copy, made here once, and each runs in the background, since their
# benches run twice as long as release 1.5's. The function
# sign-offs and mutants of releases 1.1 to 1.5 are frozen and run in
# make signoff, whose whole sign-offs hold the same checks.
make src-1-6 > /dev/null
r16_band_name="function sign-off, release 1.6 partition"
r16_band_log=build/function_1_6_band.log
echo "=== $r16_band_name: make function-band-1-6, in the background ($r16_band_log)"
make function-band-1-6 > "$r16_band_log" 2>&1 &
r16_band_pid=$!
r16_top_name="function sign-off, release 1.6 top"
r16_top_log=build/function_1_6_top.log
echo "=== $r16_top_name: make function-top-1-6, in the background ($r16_top_log)"
make function-top-1-6 > "$r16_top_log" 2>&1 &
r16_top_pid=$!
r16_mutants_name="mutants of the self-test, release 1.6"
r16_mutants_log=build/mutants_1_6.log
echo "=== $r16_mutants_name: make mutants-1-6, in the background ($r16_mutants_log)"
make mutants-1-6 > "$r16_mutants_log" 2>&1 &
r16_mutants_pid=$!

steps=(
  "unit tests|make unit"
  "sequencer bench and proof for two mutant survivors|make mutant-survivors"
  "grid checks on cases that pass and fail|make check-grid-cases"
  "unit tests, release 1.6|make unit-1-6"
  "latency at the SRAM pins|make check-latency"
  "four-state reset check|make check-xcheck"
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

if wait "$background_pid"; then
  passed=$((passed + 1))
  echo "=== $background_name: pass ($((SECONDS - background_start)) s)"
else
  failed=$((failed + 1))
  missed+=("$background_name")
  echo "=== $background_name: FAIL ($((SECONDS - background_start)) s)"
fi
tail -n 3 "$background_log"

for job in "$r16_band_pid|$r16_band_name|$r16_band_log" "$r16_top_pid|$r16_top_name|$r16_top_log" \
  "$r16_mutants_pid|$r16_mutants_name|$r16_mutants_log"; do
  IFS='|' read -r pid name log <<< "$job"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - background_start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name: FAIL ($((SECONDS - background_start)) s)"
  fi
  tail -n 3 "$log"
done

for name in "${missed[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
