#!/usr/bin/env bash
# Lints release 1.6's controller and both levels, and runs its two unit
# benches in Verilator: the controller alone over 1,024 words, and the wait
# for idle, run length and closing clear at the top.
# Usage: tests/unit_1_6/run.sh [lint|mbist|idle] (after make src-1-6).
# RTL_DIR names another patched tree, for the bad cases.
set -u -o pipefail

unit_dir=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$unit_dir/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/build/release_1_6/src/rtl}" && pwd) || { echo "0 passed, 1 failed"; exit 1; }
build=${UNIT_BUILD:-$repo/build/release_1_6/unit}
pattern=${1:-}
threads=${THREADS:-4}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
band_rtl=(
  "$rtl/drz_pkg.sv" "$rtl/drz_reset_sync.sv" "$rtl/drz_booth_mul.sv" "$rtl/drz_coord_gen.sv"
  "$rtl/drz_overlap.sv" "$rtl/drz_crossbar.sv" "$rtl/drz_bank_acc.sv" "$rtl/drz_normalizer.sv"
  "$rtl/drz_mbist.sv" "$rtl/drz_band.sv" "$rtl/ihp/drz_clock_gate.sv" "$rtl/ihp/drz_sram_1024x32.sv"
)
top_rtl=(
  "${band_rtl[@]}" "$rtl/drz_sync.sv" "$rtl/drz_stream_in.sv" "$rtl/drz_sequencer.sv"
  "$rtl/drz_ring_node.sv" "$rtl/drz_regs.sv" "$rtl/drz_out.sv" "$rtl/drz_top.sv"
)

# The kit's cell models carry specify blocks that Verilator skips
verilator_options=(--timescale 1ns/1ps -Wno-SPECIFYIGN +define+FUNCTIONAL "$unit_dir/lint.vlt")

mkdir -p "$build"
for file in "${top_rtl[@]}" "${models[@]}"; do
  if [[ $file != -v && ! -f $file ]]; then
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

if [[ -z $pattern || $pattern == lint ]]; then
  lint drz_mbist "$rtl/drz_pkg.sv" "$rtl/drz_mbist.sv"
  lint drz_band "${band_rtl[@]}" "${models[@]}"
  lint drz_top "${top_rtl[@]}" "${models[@]}"
fi

# One bench: build, run, and read its closing count of groups. Every group
# that failed is listed, for the bad cases.
bench() {
  local name=$1 top=$2
  shift 2
  local directory=$build/$name
  local log=$build/$name.log
  [[ -n $pattern && $name != "$pattern" ]] && return
  rm -rf "$directory"
  if ! verilator --binary --timing -j "$threads" "${verilator_options[@]}" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD --top-module "$top" --Mdir "$directory" "$@" >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  if ! timeout 600 "$directory/V$top" >"$log" 2>&1; then
    echo "FAIL $name (exit code, see $log)"
    failed=$((failed + 1))
    return
  fi
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [[ $closing =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && ((BASH_REMATCH[1] > 0)); then
    echo "PASS $name: $closing"
    grep -E '^run: ' "$log"
    passed=$((passed + 1))
  else
    echo "FAIL $name (${closing:-no closing line}, see $log)"
    grep -E '^(FAIL|MISS)' "$log"
    failed=$((failed + 1))
  fi
}

bench mbist mbist_tb "$rtl/drz_pkg.sv" "$rtl/drz_mbist.sv" "$unit_dir/mbist_tb.sv"
bench idle idle_tb "${top_rtl[@]}" "${models[@]}" "$unit_dir/idle_tb.sv"

echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
