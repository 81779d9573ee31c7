#!/bin/bash
# Mutants of release 1.6's self-test (controller, register, sequencer)
# against the sign-off bench, and the own runs that kill the ones it misses
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mbist_1_6/mutants}
threads=${THREADS:-3}
design=designs/drz_top_t64_1_6.json
design_tree=build/release_1_6/src
source_tree=${SOURCE_TREE:-$design_tree}
controller=$source_tree/rtl/drz_mbist.sv
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

cd "$root"

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done
if [[ ! -f $source_tree/patched ]]; then
  echo "$source_tree is not built; run make src-1-6"
  exit 1
fi
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for model in "${models[@]}"; do
  if [[ ! -f $model ]]; then
    echo "missing kit model $model"
    exit 1
  fi
done

# Mutated copy of the units
rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"
read -r -a mutate_options <<< "${MUTATE_OPTIONS:-}"
python3 tests/mutants_1_6/mutate.py --rtl "$source_tree/rtl" --controller "$controller" --out "$out/rtl" \
  "${mutate_options[@]}" > "$out/mutants.txt"

# Sources and runs as the sign-off's design file gives them, with the
# mutated units in place. The probes are the top, so an own run can check
# the run's length and the test pins inside the design; the sign-off runs
# do not read them.
mapfile -t rtl < <(python3 -c '
import json, os, sys
mutated = set(os.listdir(sys.argv[3]))
for name in json.load(open(sys.argv[1]))["files"]:
    base = os.path.basename(name)
    print(sys.argv[3] + "/" + base if base in mutated else name.replace(sys.argv[2] + "/", sys.argv[4] + "/"))
' "$design" "$design_tree" "$out/rtl" "$source_tree")
mapfile -t bench < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(name.replace(sys.argv[2] + "/", sys.argv[3] + "/"))
' "$design" "$design_tree" "$source_tree")
# Self-test runs first, since most mutants fail one of them
mapfile -t runs < <(python3 -c '
import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print("\n".join(sorted(runs, key=lambda run: "+mbist=" not in run)))
' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Own runs that kill what the sign-off bench misses, by mutant name
# Each must pass on the clean design. The test_mode window ends its run
# early, so its pass is the probe's own line.
test_mode_run="+test=mbist +seed=45 +mbist=clean +test_mode_window"
declare -A better=(
  [ascending_descending]="+test=mbist +seed=41 +mbist=fault +sram_fault=rise1 +sram_fault_bank=3 +sram_fault_word=612 +sram_fault_other=100"
  [no_checkerboard]="+test=mbist +seed=42 +mbist=fault +sram_fault=bridge_and +sram_fault_bank=8 +sram_fault_word=64 +sram_fault_bit=10 +sram_fault_other_bit=11"
  [checkerboard_phase_fixed]="+test=mbist +seed=46 +mbist=fault +sram_fault=checker_odd +sram_fault_bank=9 +sram_fault_word=200 +sram_fault_bit=1"
  [compare_low_half]="+test=mbist +seed=43 +mbist=fault +sram_fault=stuck1 +sram_fault_bank=12 +sram_fault_word=1023 +sram_fault_bit=31"
  [done_before_last_compare]="+test=mbist +seed=44 +mbist=clean +mbist_expected_cycles=21512"
  [test_mode_ignored]="$test_mode_run"
  [write_enable_ignores_test_mode]="$test_mode_run"
  [read_enable_ignores_test_mode]="$test_mode_run"
  [drain_flight_18]="+test=mbist +seed=21 +mbist=clean"
  [start_in_march_taken]="+test=mbist +seed=47 +mbist=clean +mbist_expected_cycles=21512 +mbist_start_in_march=5000"
  [done_flag_inverted_band0]="+test=mbist +seed=48 +mbist=clean"
  [descending_ends_at_once_band1]="+test=mbist +seed=48 +mbist=clean"
)

verilator --binary --timing -j "$threads" --Mdir "$out/obj" --top-module drz_test_mode_tb \
  -MAKEFLAGS "OPT_FAST=-O0" --output-split 20000 --output-split-cfuncs 2000 \
  --timescale 1ns/1ps +define+FUNCTIONAL --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
  "${models[@]}" "${rtl[@]}" tb/drz_sram_2p_1024x32_model.sv "${bench[@]}" tests/mbist_1_6/drz_mbist_probe_tb.sv \
  tests/mutants_1_6/drz_test_mode_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

# One run of one mutant: pass, fail or none (no verdict: a crash or a hang).
# The probe's findings count in the own runs only, since the sign-off bench
# has no probe.
run_one() {
  local mutant=$1
  local tag=$2
  local log=$out/runs/$mutant.$tag.log
  local failure='BENCH FAIL|%Error'
  shift 2
  if [[ $tag == own* ]]; then
    failure='BENCH FAIL|%Error|PROBE FAIL'
  fi
  timeout 600 "$out/obj/Vdrz_test_mode_tb" "$@" "+mutant=$mutant" "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q -E "$failure" "$log"; then
    echo fail > "$log.verdict"
  elif [[ " $* " == *" +test_mode_window "* ]]; then
    if grep -q '^PROBE PASS test_mode window' "$log"; then
      echo pass > "$log.verdict"
    else
      echo none > "$log.verdict"
    fi
  elif [[ $(grep 'BENCH' "$log" | tail -1) == "BENCH PASS" ]]; then
    echo pass > "$log.verdict"
  else
    echo none > "$log.verdict"
  fi
}

# The sign-off runs of one mutant, a batch at a time, stopping after the
# first batch with a failing run. Prints the verdict and the first failure.
run_mutant() {
  local mutant=$1
  local start
  local index
  local verdict
  for ((start = 0; start < ${#runs[@]}; start += threads)); do
    for ((index = start; index < start + threads && index < ${#runs[@]}; index++)); do
      read -r -a arguments <<< "${runs[$index]}"
      run_one "$mutant" "$index" "${arguments[@]}" &
    done
    wait
    for ((index = start; index < start + threads && index < ${#runs[@]}; index++)); do
      verdict=$(cat "$out/runs/$mutant.$index.log.verdict")
      if [[ $verdict != pass ]]; then
        echo "$verdict|${runs[$index]}|$(grep -m1 -E '^ERROR|%Error|BENCH' "$out/runs/$mutant.$index.log" || true)"
        return
      fi
    done
  done
  echo "pass||"
}

# The own run of a mutant that the sign-off bench misses
run_better() {
  local mutant=$1
  local name=$2
  local arguments
  read -r -a arguments <<< "${better[$name]:-}"
  if [[ ${#arguments[@]} -eq 0 ]]; then
    echo "none|no own run listed|"
    return
  fi
  run_one "$mutant" own "${arguments[@]}"
  echo "$(cat "$out/runs/$mutant.own.log.verdict")|${better[$name]}|$(grep -m1 -E '^ERROR|PROBE FAIL|%Error|BENCH' "$out/runs/$mutant.own.log" || true)"
}

status=0
IFS='|' read -r verdict run first <<< "$(run_mutant 0)"
if [[ $verdict != pass ]]; then
  echo "clean RTL: $verdict on $run: $first"
  exit 1
fi
printf '%-32s pass, %d runs\n' clean "${#runs[@]}"

# Every own run on the clean RTL, once each
mapfile -t own_runs < <(printf '%s\n' "${better[@]}" | sort -u)
index=0
for arguments in "${own_runs[@]}"; do
  read -r -a words <<< "$arguments"
  run_one 0 "own_clean_$index" "${words[@]}"
  verdict=$(cat "$out/runs/0.own_clean_$index.log.verdict")
  if [[ $verdict != pass ]]; then
    echo "clean RTL: $verdict on the own run $arguments: $(grep -m1 -E '^ERROR|PROBE FAIL|%Error|BENCH' "$out/runs/0.own_clean_$index.log" || true)"
    exit 1
  fi
  index=$((index + 1))
done
printf '%-32s pass, %d own runs\n' clean "${#own_runs[@]}"

killed=0
by_own=0
equivalent=0
while IFS='|' read -r number name expectation file_name description; do
  IFS='|' read -r verdict run first <<< "$(run_mutant "$number")"
  if [[ $verdict == none ]]; then
    printf '%-32s NO VERDICT on %s (%s)\n' "$name" "$run" "$out/runs/$number.*.log"
    status=1
  elif [[ $expectation == killed && $verdict == fail ]]; then
    printf '%-32s killed by %s, %s: %s\n' "$name" "$run" "$description" "$first"
    killed=$((killed + 1))
  elif [[ $expectation == equivalent && $verdict == pass ]]; then
    printf '%-32s passes every run as it must, %s\n' "$name" "$description"
    equivalent=$((equivalent + 1))
  elif [[ $expectation == better && $verdict == pass ]]; then
    IFS='|' read -r verdict run first <<< "$(run_better "$number" "$name")"
    if [[ $verdict == fail ]]; then
      printf '%-32s missed by the sign-off bench, killed by the own run %s, %s: %s\n' "$name" "$run" "$description" "$first"
      by_own=$((by_own + 1))
    else
      printf '%-32s SURVIVED the sign-off bench and its own run (%s), %s\n' "$name" "$run" "$description"
      status=1
    fi
  elif [[ $expectation == better ]]; then
    printf '%-32s killed by %s, although listed as one that the bench misses, %s: %s\n' "$name" "$run" "$description" "$first"
    killed=$((killed + 1))
  elif [[ $expectation == killed ]]; then
    printf '%-32s SURVIVED, %s (%s)\n' "$name" "$description" "$file_name"
    status=1
  else
    printf '%-32s FAILED %s although it changes nothing the bench can see, %s: %s\n' "$name" "$run" "$description" "$first"
    status=1
  fi
done < "$out/mutants.txt"

total=$(wc -l < "$out/mutants.txt")
echo "mutants: $killed killed by the sign-off bench, $by_own by own runs, $equivalent equivalent, of $total"
exit $status
