#!/bin/bash
# The testbench's SRAM model alone: every fault found by March C- in exactly
# its macro, the two faults that the sign-off's broken controllers must miss,
# and every pin rule seen to stop a run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mbist_model}
threads=${THREADS:-4}
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "verilator not found on PATH"
  exit 1
fi

mkdir -p "$out"
verilator --binary --timing -j "$threads" --Mdir "$out/obj" --top-module sram_model_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  tb/drz_sram_2p_512x32_model.sv tests/mbist/sram_model_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "model bench build failed"; exit 1; }

status=0

# One run that must pass or fail, with a line of its log that must appear
expect() {
  local verdict=$1
  local pattern=$2
  shift 2
  local log
  log=$out/$(echo "$*" | tr -c 'A-Za-z0-9=_\n' '_').log
  "$out/obj/Vsram_model_tb" "$@" > "$log" 2>&1 || true
  if [[ $verdict == pass ]] && grep -q '^SRAM MODEL PASS$' "$log"; then
    printf 'pass  %s\n' "$*"
  elif [[ $verdict == fail ]] && ! grep -q '^SRAM MODEL PASS' "$log" && grep -q -- "$pattern" "$log"; then
    printf 'fail  %s, as it must: %s\n' "$*" "$(grep -m1 -- "$pattern" "$log" | sed 's/.*: //')"
  else
    printf 'WRONG %s: expected %s (%s)\n' "$*" "$verdict" "$log"
    status=1
  fi
}

expect pass "" +order=march

# Faults at three macros whose names come in the three forms, and at the
# neighbours in both orders. The bench reports a failing macro that should
# pass, and a passing one that should fail, so a pass means exactly its map bit.
places=("100 101 5 5" "101 100 5 5" "100 300 5 9" "300 100 5 9")
for bank in 9 3 14; do
  for kind in stuck0 stuck1 rise fall; do
    expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word=77 +sram_fault_bit=31
  done
  for kind in bridge_and bridge_or; do
    expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word=77 +sram_fault_bit=4 \
      +sram_fault_other_bit=5
  done
  expect pass "" +sram_fault=none +sram_fault_bank=$bank +sram_fault_word=0
  for place in "${places[@]}"; do
    read -r word other bit other_bit <<< "$place"
    for kind in shared double rise0 rise1 fall0 fall1 invert_rise invert_fall state00 state01 state10 state11; do
      expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word="$word" +sram_fault_other="$other" \
        +sram_fault_bit="$bit" +sram_fault_other_bit="$other_bit"
    done
  done
done

# The sign-off's planted faults: <up;1> with its aggressor above the victim
# and apart is missed when the descending elements run ascending, and a
# bridge between neighbouring bits is missed by the solid background alone
expect fail "passed with the fault planted" +order=ascending +sram_fault=rise1 +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_other=300
expect fail "passed with the fault planted" +order=ascending +sram_fault=fall0 +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_other=300
expect pass "" +order=ascending +sram_fault=rise1 +sram_fault_bank=9 +sram_fault_word=300 +sram_fault_other=100
expect fail "passed with the fault planted" +backgrounds=solid +sram_fault=bridge_and +sram_fault_bank=9 \
  +sram_fault_bit=4 +sram_fault_other_bit=5

# Pin rules
expect fail "on the edge before A_BIST_EN changed" +violate=before
expect fail "on the edge after A_BIST_EN changed" +violate=after
expect fail "functional access on port A while A_BIST_EN is high" +violate=functional
expect fail "test access on port A while A_BIST_EN is low" +violate=low
expect fail "one edge writes and reads test address" +violate=same_address
expect fail "away from a rising edge" +violate=away
expect pass "" +violate=reset_drop

# A fault that the model cannot place
expect fail "needs two different words" +sram_fault=rise1 +sram_fault_bank=9 +sram_fault_word=7 +sram_fault_other=7
expect fail "unknown fault" +sram_fault=stuck2 +sram_fault_bank=9

exit $status
