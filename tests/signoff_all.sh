#!/usr/bin/env bash
# Builds every level to GDS, release 1.1's top by its ECO and release 1.2's
# two levels at 130 MHz, runs the whole sign-off of each and the project's
# own checks, goes on after a failure and ends with the count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "both levels to GDS|make place-and-route band-views"
  "sign-off, partition|make signoff-band"
  "sign-off, top|make signoff-top"
  "latency at the SRAM pins|make check-latency"
  "four-state reset check|make check-xcheck"
  "scan shift, partition|make check-scan-band"
  "scan shift, top|make check-scan-top"
  "flat timing across the hierarchy|make check-flat"
  "skew at port registers across the hierarchy|make check-port-skew"
  "port skew check fails on a tightened bound|make check-port-skew-bad"
  "top's placement stops on a new constraint gap|make check-gaps-bad"
  "floorplan and scan targets, partition|make band-check"
  "floorplan and scan targets, top|make top-check"
  "TopMetal2 spacing TM2.bR|make check-tm2"
  "IR drop of both levels added|make check-ir-sum"
  "grid current density|make check-em"
  "sky130 reference against the IHP netlist|make compare-sky130"
  "release 1.1: ECO of the released top|make eco"
  "release 1.1: sign-off, top|make signoff-eco"
  "release 1.1: routed top equals the patched RTL|make eq-eco"
  "release 1.1: release 1.0's top differs from the patched RTL|make eq-eco-bad"
  "release 1.1: latency at the SRAM pins|make check-latency-eco"
  "release 1.1: four-state reset check|make check-xcheck-eco"
  "release 1.1: scan shift, top|make check-scan-top-eco"
  "release 1.1: flat timing across the hierarchy|make check-flat-eco"
  "release 1.1: skew at port registers across the hierarchy|make check-port-skew-eco"
  "release 1.1: floorplan and scan targets, top|make eco-check"
  "release 1.1: TopMetal2 spacing TM2.bR|make check-tm2-eco"
  "release 1.1: IR drop of both levels added|make check-ir-sum-eco"
  "release 1.1: grid current density, top|make check-em-top-eco"
  "release 1.1 against 1.0 on netlists|make regress-release"
  "release 1.1 comparison fails on bad logs|make regress-release-bad"
  "release 1.1: sky130 reference against the IHP netlist|make compare-sky130-eco"
  "release 1.2: both levels to GDS at 130 MHz|make layout-130"
  "release 1.2: sign-off, partition|make signoff-band-130"
  "release 1.2: sign-off, top|make signoff-top-130"
  "release 1.2: routed top equals the patched RTL|make eq-130"
  "release 1.2: latency at the SRAM pins|make check-latency-130"
  "release 1.2: four-state reset check|make check-xcheck-130"
  "release 1.2: scan shift, partition|make check-scan-band-130"
  "release 1.2: scan shift, top|make check-scan-top-130"
  "release 1.2: flat timing across the hierarchy|make check-flat-130"
  "release 1.2: skew at port registers across the hierarchy|make check-port-skew-130"
  "release 1.2: port skew check fails on a tightened bound|make check-port-skew-bad-130"
  "release 1.2: floorplan and scan targets, partition|make band-130-check"
  "release 1.2: floorplan and scan targets, top|make top-130-check"
  "release 1.2: TopMetal2 spacing TM2.bR|make check-tm2-130"
  "release 1.2: IR drop of both levels added|make check-ir-sum-130"
  "release 1.2: grid current density, partition|make check-em-band-130"
  "release 1.2: grid current density, top|make check-em-top-130"
  "release 1.2 against 1.1 on netlists|make regress-130"
  "release 1.2 comparison fails on bad logs|make regress-130-bad"
  "release 1.2: sky130 reference of release 1.1 against the IHP netlist|make compare-sky130-130"
  "release 1.1 hand-off|make handoff-1-1"
  "release 1.2 hand-off|make handoff-1-2"
  "release 1.2: pins and outline equal to release 1.1's|make handoff-1-2-compare"
  "release 1.2: the pin comparison fails on a moved pin|make handoff-1-2-compare-bad"
  "release 1.2: top timed from its hand-off alone|make handoff-1-2-sta"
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
