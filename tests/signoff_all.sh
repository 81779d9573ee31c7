#!/usr/bin/env bash
# Builds every level to GDS, release 1.1's top by its ECO, release 1.2's
# two levels at 130 MHz, release 1.3's base and metal-only change and
# release 1.4's 64-row derivative, release 1.5's memory self-test and
# release 1.6's self-test on the derivative, runs the whole sign-off of each
# and the project's own checks, goes on after a failure and ends with the
# count. Releases 1.6, 1.5 and 1.4 run first, their sign-offs with the
# release bars. 'signoff_all.sh "release 1.6"' runs release 1.6's steps
# alone, and 'signoff_all.sh "!release 1.6"' every other step.
set -u
cd "$(dirname "$0")/.."

steps=(
  "release 1.6: both levels to GDS|make layout-1-6"
  "release 1.6: release sign-off, partition|make signoff-band-1-6 SIGNOFF_FLAGS=--release"
  "release 1.6: release sign-off, top|make signoff-top-1-6 SIGNOFF_FLAGS=--release"
  "release 1.6: GDS equal to their recorded checksums|make release-gds-1-6"
  "release 1.6: routed partition equals release 1.6's RTL|make eq-1-6-band"
  "release 1.6: routed top equals release 1.6's RTL|make eq-1-6-top"
  "release 1.6: netlists with a changed self-test signal differ from the RTL|make eq-1-6-bad"
  "release 1.6: lint and unit benches|make unit-1-6"
  "release 1.6: the unit benches fail on broken copies|make unit-1-6-bad"
  "release 1.6: synthesis stops on a copy without the controller|make synth-1-6-bad"
  "release 1.6: the SRAM model's planted faults and pin rules|make mbist-model-1-6"
  "release 1.6: planted faults in each of the 16 banks|make mbist-faults-1-6"
  "release 1.6: the fault runs fail on a broken controller|make mbist-faults-1-6-bad"
  "release 1.6: starts and resets against drains, clears and runs|make mbist-modes-1-6"
  "release 1.6: planted faults on the routed netlists|make mbist-netlist-1-6"
  "release 1.6: mutants of the self-test|make mutants-1-6"
  "release 1.6: the mutant runner fails on a weakened bench|make mutants-1-6-bad"
  "release 1.6: the SRAM check stops on skewed test clocks|make sram-check-1-6-bad"
  "release 1.6: channel load at placement|make channel-1-6"
  "release 1.6: the channel check stops on a crowded channel|make channel-1-6-bad"
  "release 1.6: global placement stops on cells over the partitions|make global-place-1-6-bad"
  "release 1.6: placement repair stops on a cell over a partition|make place-repair-1-6-bad"
  "release 1.6: the floorplan stops on a die over its limit and a missing region|make floorplan-1-6-bad"
  "release 1.6: the SRAM model misses its faults with them turned off|make mbist-model-1-6-bad"
  "release 1.6: the mode runs fail on a short drain flight|make mbist-modes-1-6-bad"
  "release 1.6: the netlist runs fail on exchanged partitions|make mbist-netlist-1-6-bad"
  "release 1.6: the self-test power window refuses bad logs|make power-1-6-mbist-bad"
  "release 1.6: latency at the SRAM pins|make check-latency-1-6"
  "release 1.6: the latency check fails on a bad copy|make check-latency-1-6-bad"
  "release 1.6: four-state reset check|make check-xcheck-1-6"
  "release 1.6: the reset check fails on a bad copy|make check-xcheck-1-6-bad"
  "release 1.6: scan shift, partition|make check-scan-band-1-6"
  "release 1.6: scan shift, top|make check-scan-top-1-6"
  "release 1.6: flat timing across the hierarchy|make check-flat-1-6"
  "release 1.6: skew at port registers across the hierarchy|make check-port-skew-1-6"
  "release 1.6: port skew check fails on a tightened bound|make check-port-skew-bad-1-6"
  "release 1.6: TopMetal2 spacing TM2.bR|make check-tm2-1-6"
  "release 1.6: IR drop of both levels added|make check-ir-sum-1-6"
  "release 1.6: grid current density, partition|make check-em-band-1-6"
  "release 1.6: grid current density, top|make check-em-top-1-6"
  "release 1.6: floorplan and scan targets, partition|make band-1-6-check"
  "release 1.6: floorplan and scan targets, top|make top-1-6-check"
  "release 1.6 against release 1.4 on netlists|make regress-1-6-release"
  "release 1.6 comparison fails on bad logs and netlists|make regress-1-6-release-bad"
  "release 1.6: power on the workload and on a self-test run|make power-1-6"
  "release 1.6: the power table fails on a wrong figure|make power-1-6-bad"
  "release 1.6 hand-off|make handoff-1-6"
  "release 1.6: top outline, pins and order equal to release 1.4's|make handoff-1-6-compare"
  "release 1.6: the comparison fails on moved, widened and exchanged pins|make handoff-1-6-compare-bad"
  "release 1.6: top timed from its hand-off alone|make handoff-1-6-sta"
  "release 1.5: both levels to GDS|make layout-1-5"
  "release 1.5: release sign-off, partition|make signoff-band-1-5 SIGNOFF_FLAGS=--release"
  "release 1.5: release sign-off, top|make signoff-top-1-5 SIGNOFF_FLAGS=--release"
  "release 1.5: GDS equal to their recorded checksums|make release-gds-1-5"
  "release 1.5: routed partition equals release 1.5's RTL|make eq-1-5-band"
  "release 1.5: routed top equals release 1.5's RTL|make eq-1-5-top"
  "release 1.5: netlists with exchanged address bits differ from the RTL|make eq-1-5-bad"
  "release 1.5: lint and the controller's unit bench|make unit-1-5"
  "release 1.5: the SRAM model's planted faults and pin rules|make mbist-model-1-5"
  "release 1.5: planted faults in each of the 16 banks|make mbist-faults-1-5"
  "release 1.5: a controller with ascending down elements misses coupling faults|make mbist-faults-1-5-bad"
  "release 1.5: starts and resets against drains, clears and runs|make mbist-modes-1-5"
  "release 1.5: planted faults on the routed netlists|make mbist-netlist-1-5"
  "release 1.5: mutants of the self-test|make mutants-1-5"
  "release 1.5: the mutant runner reports the sign-off bench's two survivors|make mutants-1-5-bad"
  "release 1.5: the own runs kill those two and fail on them alone|make mutants-1-5-own-bad"
  "release 1.5: the SRAM check stops on skewed test clocks|make sram-check-1-5-bad"
  "release 1.5: latency at the SRAM pins|make check-latency-1-5"
  "release 1.5: the latency check fails with the macros on their test ports|make check-latency-1-5-bad"
  "release 1.5: four-state reset check|make check-xcheck-1-5"
  "release 1.5: the reset check fails with the macros on their test ports|make check-xcheck-1-5-bad"
  "release 1.5: scan shift, partition|make check-scan-band-1-5"
  "release 1.5: scan shift, top|make check-scan-top-1-5"
  "release 1.5: flat timing across the hierarchy|make check-flat-1-5"
  "release 1.5: skew at port registers across the hierarchy|make check-port-skew-1-5"
  "release 1.5: port skew check fails on a tightened bound|make check-port-skew-bad-1-5"
  "release 1.5: TopMetal2 spacing TM2.bR|make check-tm2-1-5"
  "release 1.5: IR drop of both levels added|make check-ir-sum-1-5"
  "release 1.5: grid current density, partition|make check-em-band-1-5"
  "release 1.5: grid current density, top|make check-em-top-1-5"
  "release 1.5: floorplan and scan targets, partition|make band-1-5-check"
  "release 1.5: floorplan and scan targets, top|make top-1-5-check"
  "release 1.5 against release 1.3 on netlists|make regress-1-5-release"
  "release 1.5 comparison fails on bad logs and netlists|make regress-1-5-release-bad"
  "release 1.5: power on the workload and on a self-test run|make power-1-5"
  "release 1.5: the power table fails on another partition's power|make power-1-5-bad"
  "release 1.5 hand-off|make handoff-1-5"
  "release 1.5: top outline, pins and order equal to release 1.1's|make handoff-1-5-compare"
  "release 1.5: the comparison fails on moved, widened and exchanged pins|make handoff-1-5-compare-bad"
  "release 1.5: top timed from its hand-off alone|make handoff-1-5-sta"
  "release 1.4: both levels to GDS|make layout-1-4"
  "release 1.4: release sign-off, partition|make signoff-band-t64 SIGNOFF_FLAGS=--release"
  "release 1.4: release sign-off, top|make signoff-top-t64 SIGNOFF_FLAGS=--release"
  "release 1.4: routed partition equals the derivative's RTL|make eq-1-4-band"
  "release 1.4: routed top equals the derivative's RTL|make eq-1-4-top"
  "release 1.4: netlists with an exchanged address bit differ from the RTL|make eq-1-4-bad"
  "release 1.4: the sources at 32 rows equal release 1.3|make eq-1-4-param"
  "release 1.4: the 32-row proof fails on a short sweep|make eq-1-4-param-bad"
  "release 1.4: mutant 9 equals the derivative's partition at its ports|make eq-1-4-mutant-9"
  "release 1.4: the mutant proofs find three changed designs different|make eq-1-4-mutants-bad"
  "release 1.4: the sequencer miter proves mutant 17 and refutes mutant 14|make mutants-1-4-miter"
  "release 1.4: bench run to ABORT_COUNT's limit|make abort-limit-1-4"
  "release 1.4: the limit run fails on a count that wraps|make abort-limit-1-4-bad"
  "release 1.4: unit benches|make unit-1-4"
  "release 1.4: mutants of the derivative's changed units|make mutants-1-4"
  "release 1.4: latency at the SRAM pins|make check-latency-1-4"
  "release 1.4: the latency check fails with the 512 x 32 bank|make check-latency-1-4-bad"
  "release 1.4: four-state reset check|make check-xcheck-1-4"
  "release 1.4: the reset check fails on a drain of 512 beats|make check-xcheck-1-4-bad"
  "release 1.4: scan shift, partition|make check-scan-band-1-4"
  "release 1.4: scan shift, top|make check-scan-top-1-4"
  "release 1.4: flat timing across the hierarchy|make check-flat-1-4"
  "release 1.4: skew at port registers across the hierarchy|make check-port-skew-1-4"
  "release 1.4: port skew check fails on a tightened bound|make check-port-skew-bad-1-4"
  "release 1.4: TopMetal2 spacing TM2.bR|make check-tm2-1-4"
  "release 1.4: IR drop of both levels added|make check-ir-sum-1-4"
  "release 1.4: grid current density, partition|make check-em-band-1-4"
  "release 1.4: grid current density, top|make check-em-top-1-4"
  "release 1.4: floorplan and scan targets, partition|make band-1-4-check"
  "release 1.4: floorplan and scan targets, top|make top-1-4-check"
  "release 1.4: test_mode tree stage stops on an unrepaired tree|make held-ports-1-4-bad"
  "release 1.4: ECO stage stops on routing violations|make eco-1-4-guard-bad"
  "release 1.4 against release 1.3 at 34 x 18 on netlists|make regress-1-4-release"
  "release 1.4 against its model at 34 x 34 on netlists|make regress-1-4-model"
  "release 1.4 comparison fails on bad netlists and logs|make regress-1-4-bad"
  "release 1.4 hand-off|make handoff-1-4"
  "release 1.4: top pins in release 1.1's edges and order|make handoff-1-4-compare"
  "release 1.4: the pin comparison fails on exchanged and moved pins|make handoff-1-4-compare-bad"
  "release 1.4: top timed from its hand-off alone|make handoff-1-4-sta"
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
  "release 1.1: unit tests|make eco-unit"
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
  "release 1.2: the SRAM check stops on a weakened tree|make sram-check-bad"
  "release 1.3: base of both levels to GDS with spares|make layout-1-3"
  "release 1.3: sign-off, base partition|make signoff-band-1-3"
  "release 1.3: sign-off, base top|make signoff-top-1-3"
  "release 1.3: metal-only change of the base's top|make eco-1-3"
  "release 1.3: sign-off, changed top|make signoff-eco-1-3"
  "release 1.3: changed top equals the 1.3 RTL|make eq-1-3"
  "release 1.3: the base's top differs from the 1.3 RTL|make eq-1-3-bad"
  "release 1.3: register file unit benches|make regs-1-3-unit"
  "release 1.3: ABORT_COUNT proof|make regs-1-3-proof"
  "release 1.3: the proof fails on a count that wraps|make regs-1-3-proof-bad"
  "release 1.3: bench run to ABORT_COUNT's limit|make abort-limit-1-3"
  "release 1.3: latency at the SRAM pins|make check-latency-1-3"
  "release 1.3: four-state reset check|make check-xcheck-1-3"
  "release 1.3: scan shift, partition|make check-scan-band-1-3"
  "release 1.3: scan shift, changed top|make check-scan-top-1-3"
  "release 1.3: flat timing across the hierarchy|make check-flat-1-3"
  "release 1.3: skew at port registers across the hierarchy|make check-port-skew-1-3"
  "release 1.3: port skew check fails on a tightened bound|make check-port-skew-bad-1-3"
  "release 1.3: TopMetal2 spacing TM2.bR|make check-tm2-1-3"
  "release 1.3: IR drop of both levels added|make check-ir-sum-1-3"
  "release 1.3: grid current density, partition|make check-em-band-1-3"
  "release 1.3: grid current density, changed top|make check-em-top-1-3"
  "release 1.3: scan shift, base top|make check-scan-top-1-3-base"
  "release 1.3: flat timing, base top|make check-flat-1-3-base"
  "release 1.3: skew at port registers, base top|make check-port-skew-1-3-base"
  "release 1.3: TopMetal2 spacing, base top|make check-tm2-1-3-base"
  "release 1.3: IR drop added, base top|make check-ir-sum-1-3-base"
  "release 1.3: grid current density, base top|make check-em-top-1-3-base"
  "release 1.3: floorplan and scan targets, partition|make band-1-3-check"
  "release 1.3: floorplan and scan targets, base top|make top-1-3-check"
  "release 1.3: floorplan and scan targets, changed top|make eco-1-3-check"
  "release 1.3 base against 1.2 on netlists|make regress-1-3"
  "release 1.3 base comparison fails on bad logs|make regress-1-3-bad"
  "release 1.3 change against the base on netlists|make regress-1-3-eco"
  "release 1.3 change comparison fails on bad logs|make regress-1-3-eco-bad"
  "release 1.3: sky130 reference against the IHP netlists|make compare-sky130-1-3"
  "release 1.3 hand-off|make handoff-1-3"
  "release 1.3: pins and outline equal to release 1.2's|make handoff-1-3-compare"
  "release 1.3: layers that the change re-cuts, metal and via only|make handoff-1-3-layers"
  "release 1.3: the layer check fails on moved cells|make handoff-1-3-layers-bad"
  "release 1.3: spares left by kind and group|make handoff-1-3-spares"
  "release 1.3: scan chains in release 1.2's order|make handoff-1-3-chains"
  "release 1.3: the chain order check fails on another order|make handoff-1-3-chains-bad"
  "release 1.3: top timed from its hand-off alone|make handoff-1-3-sta"
  "releases 1.0 to 1.6: every recorded GDS built|make release-gds-build"
  "releases 1.0 to 1.6: GDS equal to the recorded checksums|make release-gds"
  "recorded checksum check fails on a changed figure|make release-gds-bad"
)

# With an argument, only the steps whose name starts with it run, and the
# steps that build and check every recorded GDS. An argument that starts
# with '!' runs every step but those whose name starts with the rest.
# Either takes several names, separated by commas, so that the whole list
# can run in parts: 'release 1.6', 'release 1.5,release 1.4' and
# '!release 1.6,release 1.5,release 1.4', for instance.
only=${1:-}
except=
if [[ $only == '!'* ]]; then
  except=${only#!}
  only=
fi
IFS=',' read -r -a only_names <<< "$only"
IFS=',' read -r -a except_names <<< "$except"

# Whether a step's name starts with one of the names given
starts_with_any() {
  local name=$1
  shift
  local prefix
  for prefix in "$@"; do
    if [[ -n $prefix && $name == "$prefix"* ]]; then
      return 0
    fi
  done
  return 1
}

passed=0
failed=0
missed=()
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  if [ -n "$only" ] && [[ $name != releases* ]] && ! starts_with_any "$name" "${only_names[@]}"; then
    continue
  fi
  if [ -n "$except" ] && starts_with_any "$name" "${except_names[@]}"; then
    continue
  fi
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
