#!/bin/bash
# Directed test of the top's own units, in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/top}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rtl=(
  rtl/drz_pkg.sv
  rtl/drz_reset_sync.sv
  rtl/drz_sync.sv
  rtl/drz_booth_mul.sv
  rtl/drz_coord_gen.sv
  rtl/drz_overlap.sv
  rtl/drz_crossbar.sv
  rtl/drz_bank_acc.sv
  rtl/drz_normalizer.sv
  rtl/ihp/drz_clock_gate.sv
  rtl/ihp/drz_sram_512x32.sv
  rtl/drz_band.sv
  rtl/drz_stream_in.sv
  rtl/drz_sequencer.sv
  rtl/drz_ring_node.sv
  rtl/drz_regs.sv
  rtl/drz_out.sv
  rtl/drz_top.sv
)

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

cd "$root"
mkdir -p "$out"

verilator --binary --timing -j "$threads" --Mdir "$out/obj" \
  --top-module drz_top_unit_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "${rtl[@]}" "${models[@]}" tests/unit/top/drz_top_unit_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vdrz_top_unit_tb" | tee "$out/run.log"
grep -q '^TEST PASS$' "$out/run.log"
! grep -q 'TEST FAIL' "$out/run.log"
