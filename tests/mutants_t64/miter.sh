#!/bin/bash
# Miter proof of the sequencer's height mutant, with a killed mutant as its bad case
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mutants_t64_miter}
source_tree=${SOURCE_TREE:-$root/build/release_1_4/src}

cd "$root"

for tool in sby yosys yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done
if [[ ! -f $source_tree/patched ]]; then
  echo "$source_tree is not built; run make src-1-4"
  exit 1
fi

# Clean and mutated copies, each under a module name of its own
rm -rf "$out"
mkdir -p "$out"
cp "$source_tree/rtl/drz_pkg.sv" tests/mutants_t64/sequencer_miter.sv tests/mutants_t64/sequencer_miter.sby "$out/"
sed 's/^module drz_sequencer$/module drz_sequencer_gold/' "$source_tree/rtl/drz_sequencer.sv" > "$out/gold.sv"
for mutant in 17 14; do
  python3 tests/mutants_t64/apply_mutant.py --rtl "$source_tree/rtl" --out "$out/mutant$mutant" --mutant "$mutant"
  sed 's/^module drz_sequencer$/module drz_sequencer_gate/' "$out/mutant$mutant/drz_sequencer.sv" > "$out/mutant$mutant.sv"
done
for copy in gold mutant17 mutant14; do
  if [[ $(grep -c '^module drz_sequencer_g' "$out/$copy.sv") != 1 ]]; then
    echo "module line of drz_sequencer not found once in $copy.sv"
    exit 1
  fi
done

# Each task must end as wanted: the height mutant proved, the drain count
# mutant (one address short) refuted
cd "$out"
status=0
for task in equivalent:PASS bad:FAIL; do
  name=${task%%:*}
  wanted=${task##*:}
  sby -f sequencer_miter.sby "$name" > "$name.log" 2>&1 || true
  result=$(sed -n 's/^.*DONE (\([A-Z]*\), rc=.*$/\1/p' "$name.log" | tail -1)
  echo "$name: ${result:-no result}, $wanted wanted ($(grep -m1 -o 'Elapsed clock time \[H:MM:SS (secs)\]: [^ ]* ([0-9]*)' "$name.log" || echo 'no time'))"
  if [[ $result != "$wanted" ]]; then
    tail -20 "$name.log"
    status=1
  fi
done
exit $status
