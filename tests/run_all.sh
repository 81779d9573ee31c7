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

# Release 1.1's function sign-off (lock, design and bench on the patched
# copy) runs in the background too, after the copy is made.
make eco-src > /dev/null
eco_name="function sign-off, release 1.1 top"
eco_log=build/function_eco.log
echo "=== $eco_name: make eco-function, in the background ($eco_log)"
make eco-function > "$eco_log" 2>&1 &
eco_pid=$!

# Release 1.2's function sign-off of both levels reads the same copy and
# runs in the background as well.
g130_name="function sign-off, release 1.2 partition and top"
g130_log=build/function_130.log
echo "=== $g130_name: make function-130, in the background ($g130_log)"
make function-130 > "$g130_log" 2>&1 &
g130_pid=$!

# Release 1.3's function sign-off of its three configurations reads its own
# copy, made here once, and runs in the background too.
make src-1-3 > /dev/null
r13_name="function sign-off, release 1.3 base partition, base top and changed top"
r13_log=build/function_1_3.log
echo "=== $r13_name: make function-1-3, in the background ($r13_log)"
make function-1-3 > "$r13_log" 2>&1 &
r13_pid=$!

# Release 1.4's function sign-off of its two levels reads its own copy,
# made here once, and each level runs in the background on its own, since
# its bench on 34 x 34 tiles runs about twice as long as the released one.
make src-1-4 > /dev/null
r14_band_name="function sign-off, release 1.4 partition"
r14_band_log=build/function_1_4_band.log
echo "=== $r14_band_name: make function-band-t64, in the background ($r14_band_log)"
make function-band-t64 > "$r14_band_log" 2>&1 &
r14_band_pid=$!
r14_top_name="function sign-off, release 1.4 top"
r14_top_log=build/function_1_4_top.log
echo "=== $r14_top_name: make function-top-t64, in the background ($r14_top_log)"
make function-top-t64 > "$r14_top_log" 2>&1 &
r14_top_pid=$!

# Release 1.5's function sign-off of both levels reads its own copy, made
# here once, and runs in the background like release 1.4's.
make src-1-5 > /dev/null
r15_name="function sign-off, release 1.5 partition and top"
r15_log=build/function_1_5.log
echo "=== $r15_name: make function-1-5, in the background ($r15_log)"
make function-1-5 > "$r15_log" 2>&1 &
r15_pid=$!
r15_mutants_name="mutants of the self-test, release 1.5"
r15_mutants_log=build/mutants_1_5.log
echo "=== $r15_mutants_name: make mutants-1-5, in the background ($r15_mutants_log)"
make mutants-1-5 > "$r15_mutants_log" 2>&1 &
r15_mutants_pid=$!

steps=(
  "unit tests|make unit"
  "unit tests, release 1.1|make eco-unit"
  "sequencer bench and proof for two mutant survivors|make mutant-survivors"
  "register file unit benches, release 1.3|make regs-1-3-unit"
  "ABORT_COUNT proof, release 1.3|make regs-1-3-proof"
  "unit tests, release 1.4|make unit-1-4"
  "grid checks on cases that pass and fail|make check-grid-cases"
  "mutants of the derivative's changed units, release 1.4|make mutants-1-4"
  "unit tests, release 1.5|make unit-1-5"
  "the ABORT_COUNT proof fails on a count that wraps|make regs-1-3-proof-bad"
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

if wait "$eco_pid"; then
  passed=$((passed + 1))
  echo "=== $eco_name: pass ($((SECONDS - background_start)) s)"
else
  failed=$((failed + 1))
  missed+=("$eco_name")
  echo "=== $eco_name: FAIL ($((SECONDS - background_start)) s)"
fi
tail -n 3 "$eco_log"

if wait "$g130_pid"; then
  passed=$((passed + 1))
  echo "=== $g130_name: pass ($((SECONDS - background_start)) s)"
else
  failed=$((failed + 1))
  missed+=("$g130_name")
  echo "=== $g130_name: FAIL ($((SECONDS - background_start)) s)"
fi
tail -n 3 "$g130_log"

if wait "$r13_pid"; then
  passed=$((passed + 1))
  echo "=== $r13_name: pass ($((SECONDS - background_start)) s)"
else
  failed=$((failed + 1))
  missed+=("$r13_name")
  echo "=== $r13_name: FAIL ($((SECONDS - background_start)) s)"
fi
tail -n 3 "$r13_log"

for job in "$r14_band_pid|$r14_band_name|$r14_band_log" "$r14_top_pid|$r14_top_name|$r14_top_log" \
  "$r15_pid|$r15_name|$r15_log" "$r15_mutants_pid|$r15_mutants_name|$r15_mutants_log"; do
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
