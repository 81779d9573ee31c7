#!/usr/bin/env bash
# Lints the band partition and runs the unit benches in Verilator.
# Usage: tests/unit/run.sh [bench name pattern]
set -u -o pipefail

unit_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$unit_dir/../.." && pwd)
rtl=$repo/rtl
build=${UNIT_BUILD:-$repo/build/unit}
pattern=${1:-}
jobs=4

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models=(
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_models=(
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
band_rtl=(
  "$rtl/drz_pkg.sv" "$rtl/drz_reset_sync.sv" "$rtl/drz_booth_mul.sv" "$rtl/drz_coord_gen.sv"
  "$rtl/drz_overlap.sv" "$rtl/drz_crossbar.sv" "$rtl/drz_bank_acc.sv" "$rtl/drz_normalizer.sv"
  "$rtl/drz_band.sv" "$rtl/ihp/drz_clock_gate.sv" "$rtl/ihp/drz_sram_512x32.sv"
)

# The kit's cell models carry specify blocks that Verilator skips
verilator_options=(--timescale 1ns/1ps -Wno-SPECIFYIGN +define+FUNCTIONAL "$unit_dir/lint.vlt")

mkdir -p "$build"
for model in "${sram_models[@]}" "${cell_models[@]}"; do
  if [[ $model != -v && ! -f $model ]]; then
    echo "missing PDK model $model"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Bench list: name, top, parameters, sources
benches=()
add_bench() {
  benches+=("$1|$2|$3|$4")
}

booth_sources="$rtl/drz_booth_mul.sv $unit_dir/booth_mul_tb.sv"
for frac in 6 8 10; do
  axis=$((frac + 1))
  half=$((1 << (2 * frac - 1)))
  add_bench "booth_area_f${frac}_${axis}x${axis}" booth_mul_tb \
    "-GMULTIPLIER_WIDTH=$axis -GMULTIPLICAND_WIDTH=$axis -GPRODUCT_WIDTH=$((2 * frac + 1))" "$booth_sources"
  add_bench "booth_area_f${frac}_${frac}x${axis}" booth_mul_tb \
    "-GMULTIPLIER_WIDTH=$frac -GMULTIPLICAND_WIDTH=$axis -GPRODUCT_WIDTH=$((2 * frac))" "$booth_sources"
  add_bench "booth_area_f${frac}_${frac}x${frac}" booth_mul_tb \
    "-GMULTIPLIER_WIDTH=$frac -GMULTIPLICAND_WIDTH=$frac -GPRODUCT_WIDTH=$((2 * frac))" "$booth_sources"
  add_bench "booth_weight_f${frac}_6x$((2 * frac + 1))" booth_mul_tb \
    "-GMULTIPLIER_WIDTH=6 -GMULTIPLICAND_WIDTH=$((2 * frac + 1)) -GPRODUCT_WIDTH=$((2 * frac + 6)) -GADDEND=$half" "$booth_sources"
  add_bench "booth_weight_f${frac}_6x$((2 * frac))" booth_mul_tb \
    "-GMULTIPLIER_WIDTH=6 -GMULTIPLICAND_WIDTH=$((2 * frac)) -GPRODUCT_WIDTH=$((2 * frac + 6)) -GADDEND=$half" "$booth_sources"
done
add_bench booth_value_6x12 booth_mul_tb "-GMULTIPLIER_WIDTH=6 -GMULTIPLICAND_WIDTH=12" "$booth_sources"
add_bench bank_acc bank_acc_tb "" \
  "$rtl/drz_pkg.sv $rtl/drz_bank_acc.sv $rtl/ihp/drz_sram_512x32.sv ${sram_models[*]} $unit_dir/bank_acc_tb.sv"
add_bench normalizer normalizer_tb "" "$rtl/drz_pkg.sv $rtl/drz_normalizer.sv $unit_dir/normalizer_tb.sv"
add_bench band band_tb "--assert" \
  "${band_rtl[*]} ${sram_models[*]} ${cell_models[*]} $unit_dir/band_tb.sv"

# Lint of the whole partition
lint_log=$build/lint.log
if verilator --lint-only -Wall "${verilator_options[@]}" --top-module drz_band \
    "${band_rtl[@]}" "${sram_models[@]}" "${cell_models[@]}" >"$lint_log" 2>&1; then
  lint_result=pass
else
  lint_result=fail
fi
echo "lint drz_band: $lint_result"
[[ $lint_result == fail ]] && grep -E '^%' "$lint_log" | head -20

# One bench: build, run, and read its closing line
run_bench() {
  local name=$1 top=$2 parameters=$3 sources=$4
  local directory=$build/$name
  local log=$build/$name.log
  rm -rf "$directory"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 1 "${verilator_options[@]}" --top-module "$top" \
      --Mdir "$directory" $parameters $sources >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)" >"$build/$name.result"
    return
  fi
  local start=$SECONDS
  if ! "$directory/V$top" >"$log" 2>&1; then
    echo "FAIL $name (exit code, see $log)" >"$build/$name.result"
    return
  fi
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ $closing =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && ((BASH_REMATCH[1] > 0 && BASH_REMATCH[2] == 0)); then
    echo "PASS $name ($((SECONDS - start)) s): $(grep -v '^-' "$log" | grep -vE '^(PASS|[0-9]+ passed)' | tail -1)" >"$build/$name.result"
  else
    echo "FAIL $name (${closing:-no closing line}, see $log)" >"$build/$name.result"
  fi
}

selected=()
for entry in "${benches[@]}"; do
  IFS='|' read -r name top parameters sources <<<"$entry"
  [[ -n $pattern && $name != *$pattern* ]] && continue
  selected+=("$name")
  rm -f "$build/$name.result"
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  run_bench "$name" "$top" "$parameters" "$sources" &
done
wait

passed=0
failed=0
[[ $lint_result == pass ]] && passed=$((passed + 1)) || failed=$((failed + 1))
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
