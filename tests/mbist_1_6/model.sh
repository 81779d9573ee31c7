#!/bin/bash
# The derivative's 1024 x 32 SRAM model alone: every fault found by March C-
# in exactly its macro, pairs 512 words apart, the faults that the broken
# controllers must miss, and every pin rule seen to stop a run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mbist_1_6/model}
threads=${THREADS:-3}
model=${SRAM_MODEL:-tb/drz_sram_2p_1024x32_model.sv}
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "verilator not found on PATH"
  exit 1
fi
if [[ ! -f $model ]]; then
  echo "missing SRAM model $model"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing -j "$threads" --Mdir "$out/obj" --top-module sram_model_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  "$model" tests/mbist_1_6/sram_model_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "model bench build failed"; exit 1; }

status=0
count=0
wrong=0

# One run that must pass or fail, with a line of its log that must appear
expect() {
  local verdict=$1
  local pattern=$2
  shift 2
  local log
  log=$out/$(echo "$*" | tr -c 'A-Za-z0-9=_\n' '_').log
  count=$((count + 1))
  "$out/obj/Vsram_model_tb" "$@" > "$log" 2>&1 || true
  if [[ $verdict == pass ]] && grep -q '^SRAM MODEL PASS$' "$log"; then
    printf 'pass  %s\n' "$*"
  elif [[ $verdict == fail ]] && ! grep -q '^SRAM MODEL PASS' "$log" && grep -q -- "$pattern" "$log"; then
    printf 'fail  %s, as it must: %s\n' "$*" "$(grep -m1 -- "$pattern" "$log" | sed 's/.*: //')"
  else
    printf 'WRONG %s: expected %s (%s)\n' "$*" "$verdict" "$log"
    wrong=$((wrong + 1))
    status=1
  fi
}

expect pass "" +order=march

# Faults at three macros whose names come in the three forms, at neighbours
# in both orders, and at pairs that differ in address bit 9 alone. The bench
# reports a failing macro that should pass, and a passing one that should
# fail, so a pass means exactly its map bit.
places=("100 101 5 5" "101 100 5 5" "100 300 5 9" "300 100 5 9" "100 612 5 5" "612 100 5 5" "1023 511 0 0")
for bank in 9 3 14; do
  for kind in stuck0 stuck1 rise fall; do
    expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word=777 +sram_fault_bit=31
  done
  for kind in bridge_and bridge_or; do
    expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word=777 +sram_fault_bit=4 \
      +sram_fault_other_bit=5
  done
  expect pass "" +sram_fault=none +sram_fault_bank=$bank +sram_fault_word=0
  expect pass "" +sram_fault=none +sram_fault_bank=$bank +sram_fault_word=1023
  expect pass "" +sram_fault=checker_odd +sram_fault_bank=$bank +sram_fault_word=100 +sram_fault_bit=1
  expect pass "" +sram_fault=checker_odd +sram_fault_bank=$bank +sram_fault_word=1022 +sram_fault_bit=31
  for place in "${places[@]}"; do
    read -r word other bit other_bit <<< "$place"
    for kind in shared double rise0 rise1 fall0 fall1 invert_rise invert_fall state00 state01 state10 state11; do
      expect pass "" +sram_fault=$kind +sram_fault_bank=$bank +sram_fault_word="$word" +sram_fault_other="$other" \
        +sram_fault_bit="$bit" +sram_fault_other_bit="$other_bit"
    done
  done
done

# The sign-off's planted faults: <up;1> with its aggressor above the victim,
# across bit 9, is missed when the descending elements run ascending
expect fail "passed with the fault planted" +order=ascending +sram_fault=rise1 +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_other=612
expect fail "passed with the fault planted" +order=ascending +sram_fault=fall0 +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_other=612
expect pass "" +order=ascending +sram_fault=rise1 +sram_fault_bank=9 +sram_fault_word=612 +sram_fault_other=100

# The checkerboard fault on an odd bit: missed by the solid background alone
# and by a checkerboard whose odd bits keep one phase, found by the
# address-phased one. A bridge between neighbouring bits needs a
# checkerboard, and with the odd bits' phase fixed only the odd words hold
# neighbouring bits apart.
expect fail "passed with the fault planted" +backgrounds=solid +sram_fault=checker_odd +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_bit=1
expect fail "passed with the fault planted" +checker=fixed +sram_fault=checker_odd +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_bit=1
expect fail "passed with the fault planted" +checker=fixed +sram_fault=checker_odd +sram_fault_bank=14 \
  +sram_fault_word=1022 +sram_fault_bit=31
expect pass "" +checker=fixed +order=march
expect pass "" +checker=fixed +sram_fault=bridge_and +sram_fault_bank=9 +sram_fault_word=101 +sram_fault_bit=4 \
  +sram_fault_other_bit=5
expect fail "passed with the fault planted" +checker=fixed +sram_fault=bridge_and +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_bit=4 +sram_fault_other_bit=5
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

# Faults that the model cannot place
expect fail "needs two different words" +sram_fault=rise1 +sram_fault_bank=9 +sram_fault_word=7 +sram_fault_other=7
expect fail "unknown fault" +sram_fault=stuck2 +sram_fault_bank=9
expect fail "needs an even word from 2 to 1022 and an odd bit" +sram_fault=checker_odd +sram_fault_bank=9 \
  +sram_fault_word=101 +sram_fault_bit=1
expect fail "needs an even word from 2 to 1022 and an odd bit" +sram_fault=checker_odd +sram_fault_bank=9 \
  +sram_fault_word=100 +sram_fault_bit=2
expect fail "needs an even word from 2 to 1022 and an odd bit" +sram_fault=checker_odd +sram_fault_bank=9 \
  +sram_fault_word=0 +sram_fault_bit=1
expect fail "word, other word or bit out of range" +sram_fault=stuck0 +sram_fault_bank=9 +sram_fault_word=1024

echo "SRAM model: $((count - wrong)) passed, $wrong failed"
exit $status
