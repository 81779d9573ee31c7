#!/usr/bin/env bash
# Lints the 64-row derivative and runs its unit benches in Verilator.
# Usage: RTL_DIR=build/release_1_4/src/rtl tests/unit_t64/run.sh [bench name pattern]
set -u -o pipefail

unit_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$unit_dir/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/build/release_1_4/src/rtl}" && pwd) || { echo "0 passed, 1 failed"; exit 1; }
build=${UNIT_BUILD:-$repo/build/release_1_4/unit}
pattern=${1:-}
jobs=4

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models=(
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_models=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
band_rtl=(
  "$rtl/drz_pkg.sv" "$rtl/drz_reset_sync.sv" "$rtl/drz_booth_mul.sv" "$rtl/drz_coord_gen.sv"
  "$rtl/drz_overlap.sv" "$rtl/drz_crossbar.sv" "$rtl/drz_bank_acc.sv" "$rtl/drz_normalizer.sv"
  "$rtl/drz_band.sv" "$rtl/ihp/drz_clock_gate.sv" "$rtl/ihp/drz_sram_1024x32.sv"
)
top_rtl=(
  "${band_rtl[@]}" "$rtl/drz_sync.sv" "$rtl/drz_stream_in.sv" "$rtl/drz_sequencer.sv"
  "$rtl/drz_ring_node.sv" "$rtl/drz_regs.sv" "$rtl/drz_out.sv" "$rtl/drz_top.sv"
)

# The kit's cell models carry specify blocks that Verilator skips
verilator_options=(--timescale 1ns/1ps -Wno-SPECIFYIGN +define+FUNCTIONAL "$unit_dir/lint.vlt")

mkdir -p "$build"
for file in "${sram_models[@]}" "${cell_models[@]}" "${top_rtl[@]}"; do
  if [[ $file != -v && ! -f $file ]]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Bench list: name, top, options, sources
benches=()
add_bench() {
  benches+=("$1|$2|$3|$4")
}

add_bench bank_acc bank_acc_tb "" \
  "$rtl/drz_pkg.sv $rtl/drz_bank_acc.sv $rtl/ihp/drz_sram_1024x32.sv ${sram_models[*]} $unit_dir/bank_acc_tb.sv"
add_bench band band_tb "--assert" \
  "${band_rtl[*]} ${sram_models[*]} ${cell_models[*]} $unit_dir/band_tb.sv"
add_bench top drz_top_unit_tb "--assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD" \
  "${top_rtl[*]} ${sram_models[*]} ${cell_models[*]} $unit_dir/drz_top_unit_tb.sv"
add_bench regs drz_regs_tb "-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD" \
  "$rtl/drz_pkg.sv $rtl/drz_sync.sv $rtl/ihp/drz_clock_gate.sv $rtl/drz_regs.sv ${cell_models[*]} $unit_dir/drz_regs_tb.sv"

# Lint of both levels
lint_passed=0
lint_failed=0
lint_level() {
  local top=$1
  shift
  local log=$build/lint_$top.log
  if verilator --lint-only -Wall "${verilator_options[@]}" --top-module "$top" "$@" >"$log" 2>&1; then
    echo "lint $top: pass"
    lint_passed=$((lint_passed + 1))
  else
    echo "lint $top: fail"
    grep -E '^%' "$log" | head -20
    lint_failed=$((lint_failed + 1))
  fi
}

if [[ -z $pattern ]]; then
  lint_level drz_band "${band_rtl[@]}" "${sram_models[@]}" "${cell_models[@]}"
  lint_level drz_top "${top_rtl[@]}" "${sram_models[@]}" "${cell_models[@]}"
fi

# One bench: build, run, and read its closing line. The top's benches close
# with TEST PASS or TEST FAIL, the others with a count.
run_bench() {
  local name=$1 top=$2 options=$3 sources=$4
  local directory=$build/$name
  local log=$build/$name.log
  rm -rf "$directory"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 1 "${verilator_options[@]}" --top-module "$top" \
      --Mdir "$directory" $options $sources >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)" >"$build/$name.result"
    return
  fi
  local start=$SECONDS
  if ! "$directory/V$top" >"$log" 2>&1; then
    echo "FAIL $name (exit code, see $log)" >"$build/$name.result"
    return
  fi
  local closing
  closing=$(grep -E '^([0-9]+ passed, [0-9]+ failed|TEST PASS|TEST FAIL.*)$' "$log" | tail -1)
  if [[ $closing == "TEST PASS" ]] && ! grep -q 'TEST FAIL' "$log"; then
    echo "PASS $name ($((SECONDS - start)) s): $(grep -E '^[0-9]+ checks' "$log" | tail -1)" >"$build/$name.result"
  elif [[ $closing =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && ((BASH_REMATCH[1] > 0 && BASH_REMATCH[2] == 0)); then
    echo "PASS $name ($((SECONDS - start)) s): $(grep -v '^-' "$log" | grep -vE '^(PASS|[0-9]+ passed)' | tail -1)" >"$build/$name.result"
  else
    echo "FAIL $name (${closing:-no closing line}, see $log)" >"$build/$name.result"
  fi
}

selected=()
for entry in "${benches[@]}"; do
  IFS='|' read -r name top options sources <<<"$entry"
  [[ -n $pattern && $name != *$pattern* ]] && continue
  selected+=("$name")
  rm -f "$build/$name.result"
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  run_bench "$name" "$top" "$options" "$sources" &
done
wait

passed=$lint_passed
failed=$lint_failed
for name in "${selected[@]}"; do
  if [[ -f $build/$name.result ]]; then
    cat "$build/$name.result"
    grep -q '^PASS' "$build/$name.result" && passed=$((passed + 1)) || failed=$((failed + 1))
  else
    echo "FAIL $name (no result)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
