#!/bin/bash
# Mutants of the 64-row derivative's changed units against its bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mutants_t64}
threads=${THREADS:-4}
design=designs/drz_top_t64.json
design_tree=build/release_1_4/src
source_tree=${SOURCE_TREE:-$design_tree}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

cd "$root"

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done
if [[ ! -f $source_tree/patched ]]; then
  echo "$source_tree is not built; run make src-1-4"
  exit 1
fi

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  if [[ ! -f $model ]]; then
    echo "missing kit model $model"
    exit 1
  fi
done

# Mutated copy of the RTL
rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"
cp -r "$source_tree/rtl/." "$out/rtl/"
read -r -a mutate_options <<< "${MUTATE_OPTIONS:-}"
python3 tests/mutants_t64/mutate.py --rtl "$source_tree/rtl" --out "$out/rtl" "${mutate_options[@]}" > "$out/mutants.txt"

# Sources and runs as the sign-off's design file gives them, from the
# mutated copy and the source tree
mapfile -t rtl < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name.replace(sys.argv[2] + "/rtl/", sys.argv[3] + "/rtl/"))
' "$design" "$design_tree" "$out")
mapfile -t bench < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["bench"]["files"]:
    print(name.replace(sys.argv[2] + "/", sys.argv[3] + "/"))
' "$design" "$design_tree" "$source_tree")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# The bench's own code is large, so it is compiled without optimization:
# about a minute on four threads, against six with the default.
verilator --binary --timing -j "$threads" --Mdir "$out/obj" --top-module drz_tb \
  -MAKEFLAGS "OPT_FAST=-O0" --output-split 20000 --output-split-cfuncs 2000 \
  --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

# One run of one mutant: pass, fail or none (no verdict: a crash or a hang)
run_one() {
  local mutant=$1
  local index=$2
  local log=$out/runs/$mutant.$index.log
  read -r -a arguments <<< "${runs[$index]}"
  timeout 300 "$out/obj/Vdrz_tb" "${arguments[@]}" "+mutant=$mutant" "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL' "$log"; then
    echo fail > "$log.verdict"
  elif [[ $(grep 'BENCH' "$log" | tail -1) == "BENCH PASS" ]]; then
    echo pass > "$log.verdict"
  else
    echo none > "$log.verdict"
  fi
}

# Runs of one mutant, a batch of parallel runs at a time, stopping after the
# first batch with a failing run. Prints the verdict and the first failing run.
run_mutant() {
  local mutant=$1
  local start
  local index
  local verdict
  for ((start = 0; start < ${#runs[@]}; start += threads)); do
    for ((index = start; index < start + threads && index < ${#runs[@]}; index++)); do
      run_one "$mutant" "$index" &
    done
    wait
    for ((index = start; index < start + threads && index < ${#runs[@]}; index++)); do
      verdict=$(cat "$out/runs/$mutant.$index.log.verdict")
      if [[ $verdict != pass ]]; then
        echo "$verdict|${runs[$index]}|$(grep -m1 -E '^ERROR|BENCH' "$out/runs/$mutant.$index.log" || true)"
        return
      fi
    done
  done
  echo "pass||"
}

status=0
IFS='|' read -r verdict run first <<< "$(run_mutant 0)"
if [[ $verdict != pass ]]; then
  echo "clean RTL: $verdict on $run: $first"
  exit 1
fi
printf '%-28s pass, %d runs\n' clean "${#runs[@]}"

killed=0
equivalent=0
while IFS='|' read -r number name expectation file_name description; do
  IFS='|' read -r verdict run first <<< "$(run_mutant "$number")"
  if [[ $verdict == none ]]; then
    printf '%-28s NO VERDICT on %s (%s)\n' "$name" "$run" "$out/runs/$number.*.log"
    status=1
  elif [[ $expectation == killed && $verdict == fail ]]; then
    printf '%-28s killed by %s, %s: %s\n' "$name" "$run" "$description" "$first"
    killed=$((killed + 1))
  elif [[ $expectation == equivalent && $verdict == pass ]]; then
    printf '%-28s passes every run as it must, %s\n' "$name" "$description"
    equivalent=$((equivalent + 1))
  elif [[ $expectation == killed ]]; then
    printf '%-28s SURVIVED, %s (%s)\n' "$name" "$description" "$file_name"
    status=1
  else
    printf '%-28s FAILED %s although it changes no port, %s: %s\n' "$name" "$run" "$description" "$first"
    status=1
  fi
done < "$out/mutants.txt"

total=$(wc -l < "$out/mutants.txt")
echo "mutants: $killed killed and $equivalent equivalent of $total"
exit $status
