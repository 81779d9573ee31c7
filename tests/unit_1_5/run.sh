#!/usr/bin/env bash
# Lints release 1.5's two levels and runs the self-test controller's unit
# bench in Verilator.
# Usage: tests/unit_1_5/run.sh (after make src-1-5)
set -u -o pipefail

unit_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$unit_dir/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/build/release_1_5/src/rtl}" && pwd) || { echo "0 passed, 1 failed"; exit 1; }
build=${UNIT_BUILD:-$repo/build/release_1_5/unit}
mbist=$repo/rtl/drz_mbist.sv

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
band_rtl=(
  "$rtl/drz_pkg.sv" "$rtl/drz_reset_sync.sv" "$rtl/drz_booth_mul.sv" "$rtl/drz_coord_gen.sv"
  "$rtl/drz_overlap.sv" "$rtl/drz_crossbar.sv" "$rtl/drz_bank_acc.sv" "$rtl/drz_normalizer.sv"
  "$mbist" "$rtl/drz_band.sv" "$rtl/ihp/drz_clock_gate.sv" "$rtl/ihp/drz_sram_512x32.sv"
)
top_rtl=(
  "${band_rtl[@]}" "$rtl/drz_sync.sv" "$rtl/drz_stream_in.sv" "$rtl/drz_sequencer.sv"
  "$rtl/drz_ring_node.sv" "$rtl/drz_regs.sv" "$rtl/drz_out.sv" "$rtl/drz_top.sv"
)

# The kit's cell models carry specify blocks that Verilator skips
verilator_options=(--timescale 1ns/1ps -Wno-SPECIFYIGN +define+FUNCTIONAL "$unit_dir/lint.vlt")

mkdir -p "$build"
for file in "${top_rtl[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# Lint of the controller and of both levels
lint() {
  local top=$1
  shift
  local log=$build/lint_$top.log
  if verilator --lint-only -Wall "${verilator_options[@]}" --top-module "$top" "$@" >"$log" 2>&1; then
    echo "PASS lint $top"
    passed=$((passed + 1))
  else
    echo "FAIL lint $top"
    grep -E '^%' "$log" | head -20
    failed=$((failed + 1))
  fi
}

lint drz_mbist "$mbist"
lint drz_band "${band_rtl[@]}" "${models[@]}"
lint drz_top "${top_rtl[@]}" "${models[@]}"

# Controller bench: it closes with a count of its groups
directory=$build/mbist
log=$build/mbist.log
rm -rf "$directory"
if ! verilator --binary --timing -j 4 "${verilator_options[@]}" --top-module mbist_tb \
    --Mdir "$directory" "$mbist" "$unit_dir/mbist_tb.sv" >"$build/mbist.build.log" 2>&1; then
  echo "FAIL mbist (build, see $build/mbist.build.log)"
  failed=$((failed + 1))
elif ! "$directory/Vmbist_tb" >"$log" 2>&1; then
  echo "FAIL mbist (exit code, see $log)"
  failed=$((failed + 1))
else
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ $closing =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && ((BASH_REMATCH[1] > 0)); then
    echo "PASS mbist: $closing, $(grep -E '^run: ' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL mbist (${closing:-no closing line}, see $log)"
    grep -E '^FAIL' "$log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
