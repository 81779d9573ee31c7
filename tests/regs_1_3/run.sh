#!/bin/bash
# ABORT_COUNT proof on the register file of an RTL folder
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-2}

expect=pass
if [[ ${1:-} == --expect-fail ]]; then
  expect=fail
  shift
fi
if [[ $# -ne 1 ]]; then
  echo "usage: $0 [--expect-fail] RTL_DIR"
  echo "With --expect-fail the run passes only when the proof fails on a count that wraps."
  exit 1
fi
rtl=$(cd "$1" && pwd)

for tool in sby yosys yosys-abc yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done

sources=("$rtl/drz_sync.sv" "$rtl/ihp/drz_clock_gate.sv" "$rtl/drz_regs.sv")
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    exit 1
  fi
done

if [[ $expect == pass ]]; then
  out=${BUILD_DIR:-$root/build/regs_1_3/prove}
  tasks=(prove cover)
else
  out=${BUILD_DIR:-$root/build/regs_1_3/expect_fail}
  tasks=(prove)
fi
rm -rf "$out"
mkdir -p "$out"
cp "${sources[@]}" "$root/tests/regs_1_3/drz_regs_abort_props.sv" "$out/"

# Each task times out after 120 s, and a hung sby is stopped here
(cd "$out" && timeout 300 sby -f -j "$threads" --prefix abort_count \
  "$root/tests/regs_1_3/abort_count.sby" "${tasks[@]}" > sby.log 2>&1) || true

task_status() {
  local file=$out/abort_count_$1/status
  if [[ -f $file ]]; then
    cut -d' ' -f1 "$file"
  else
    echo none
  fi
}

task_seconds() {
  grep -o 'Elapsed clock time .*(\([0-9]*\))' "$out/abort_count_$1/logfile.txt" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()' || true
}

echo "register file: $rtl/drz_regs.sv"
prove=$(task_status prove)
log=$out/abort_count_prove/logfile.txt

if [[ $expect == pass ]]; then
  cover=$(task_status cover)
  echo "proof: sby $prove (abc pdr, $(task_seconds prove) s), covers: sby $cover (smtbmc z3, $(task_seconds cover) s)"
  if [[ $prove == PASS && $cover == PASS ]]; then
    echo "ABORT_COUNT PROOF PASS"
    exit 0
  fi
  echo "ABORT_COUNT PROOF FAIL (see $out/sby.log)"
  grep -h 'failed assertion\|ERROR\|Unreached cover' "$out"/abort_count_*/logfile.txt 2>/dev/null | head -5 || true
  exit 1
fi

# The count must wrap in a counterexample, on one of the two limit assertions
failed=$(grep -o 'failed assertion [^ ]*' "$log" 2>/dev/null | head -1 | sed 's/failed assertion //' || true)
trace=$(ls "$out"/abort_count_prove/engine_0/trace*.vcd 2>/dev/null | head -1 || true)
echo "proof: sby $prove (abc pdr, $(task_seconds prove) s), failed assertion ${failed:-none}, trace ${trace:-none}"
if [[ $prove == FAIL && $failed =~ abort_props\.(held|never_wraps)$ && -n $trace ]]; then
  echo "ABORT_COUNT PROOF FAILS AS IT MUST"
  exit 0
fi
echo "ABORT_COUNT PROOF DID NOT FAIL WITH A COUNTEREXAMPLE (see $out/sby.log)"
exit 1
