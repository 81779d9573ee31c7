#!/bin/bash
# Release 1.5's own self-test runs: planted faults in each bank, mode changes
# and sweeps of a start and of rst_n, on the RTL with probes inside the
# design, or planted faults on the routed netlists
#
# Usage: run.sh faults|modes|netlist [NAME_FILTER]. CONTROLLER names
# another source of the controller, for a bad case.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
suite=${1:?faults, modes or netlist}
filter=${2:-}
out=${BUILD_DIR:-$root/build/mbist_$suite}
threads=${THREADS:-4}
source_tree=${SOURCE_TREE:-build/release_1_5/src}
controller=${CONTROLLER:-rtl/drz_mbist.sv}
run_cycles=${MBIST_CYCLES:-10760}
band_netlist=${BAND_NETLIST:-build/drz_band_1_5/final.v}
top_netlist=${TOP_NETLIST:-build/drz_top_1_5/final.v}
design=designs/drz_top_1_5.json
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"

for tool in verilator python3 yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done
if [[ ! -f $source_tree/patched ]]; then
  echo "$source_tree is not built; run make src-1-5"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/runs"

# Sources as the sign-off's design file gives them
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[3] if name == "rtl/drz_mbist.sv" else name.replace("build/release_1_5/src/", sys.argv[2] + "/"))
' "$design" "$source_tree" "$controller")
mapfile -t bench < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["bench"]["files"]:
    print(name.replace("build/release_1_5/src/", sys.argv[2] + "/"))
' "$design" "$source_tree")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# The RTL runs take the probe as their top. The netlist runs take both
# routed levels, whose cells come from the slow Liberty, as the sign-off's
# gate-level runs do, and the bench alone.
if [[ $suite == netlist ]]; then
  for netlist in "$band_netlist" "$top_netlist"; do
    if [[ ! -f $netlist ]]; then
      echo "missing routed netlist $netlist: lay out release 1.5 first (both levels)"
      exit 1
    fi
  done
  # Liberty has no function for the clock gates, whose latch comes from the
  # kit's model as in the RTL runs
  yosys -q -p "read_liberty -overwrite -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $out/liberty_cells.v" \
    > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; echo "cell models from Liberty failed"; exit 1; }
  python3 -c '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^module sg13g2_s?lgcp_\d\b.*?^endmodule\n", "", text, flags=re.S | re.M)
open(sys.argv[2], "w").write(text)
' "$out/liberty_cells.v" "$out/cells.v"
  sources=("$out/cells.v" "$band_netlist" "$top_netlist" tb/drz_sram_2p_512x32_model.sv "${bench[@]}")
  libraries=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
  top=drz_tb
  random_start=(+verilator+rand+reset+2 +verilator+seed+7)
else
  models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
  sources=("${models[@]}" "${rtl[@]}" tb/drz_sram_2p_512x32_model.sv "${bench[@]}" tests/mbist/drz_mbist_probe_tb.sv)
  top=drz_mbist_probe_tb
  random_start=()
  libraries=()
fi
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source $file"
    exit 1
  fi
done

# The bench is large, so it is built without optimization
verilator --binary --timing -j "$threads" --Mdir "$out/obj" --top-module "$top" \
  -MAKEFLAGS "OPT_FAST=-O0" --output-split 20000 --output-split-cfuncs 2000 \
  --timescale 1ns/1ps +define+FUNCTIONAL --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
  "${sources[@]}" "${libraries[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

# Runs, one a line: name and plusargs
runs=$out/runs.txt
: > "$runs"

# Planted faults. Each run has one fault in one bank, and must report fail
# and that bank alone in the map. Words and bits move with the bank.
fault_specs() {
  local bank=$1
  local bit=$(( (5 + 7 * bank) % 31 ))
  local next=$(( bit + 1 ))
  local word=$(( (37 * bank + 11) % 250 ))
  cat << EOF
stuck0 +sram_fault=stuck0 +sram_fault_word=$word +sram_fault_bit=$bit
stuck1 +sram_fault=stuck1 +sram_fault_word=$(( 511 - word )) +sram_fault_bit=$next
stuck0_first +sram_fault=stuck0 +sram_fault_word=0 +sram_fault_bit=$bit
stuck1_last +sram_fault=stuck1 +sram_fault_word=511 +sram_fault_bit=$bit
rise +sram_fault=rise +sram_fault_word=$word +sram_fault_bit=$bit
fall +sram_fault=fall +sram_fault_word=$(( word + 7 )) +sram_fault_bit=$next
shared_adjacent_above +sram_fault=shared +sram_fault_word=$word +sram_fault_other=$(( word + 1 ))
shared_adjacent_below +sram_fault=shared +sram_fault_word=$(( word + 1 )) +sram_fault_other=$word
shared_apart_above +sram_fault=shared +sram_fault_word=$word +sram_fault_other=$(( word + 256 - bank % 2 ))
shared_apart_below +sram_fault=shared +sram_fault_word=$(( word + 256 - bank % 2 )) +sram_fault_other=$word
bridge_and +sram_fault=bridge_and +sram_fault_word=$word +sram_fault_bit=$bit +sram_fault_other_bit=$next
bridge_or +sram_fault=bridge_or +sram_fault_word=$word +sram_fault_bit=$bit +sram_fault_other_bit=$next
none +sram_fault=none +sram_fault_word=$word
double +sram_fault=double +sram_fault_word=$word +sram_fault_other=$(( word + 1 ))
invert_rise +sram_fault=invert_rise +sram_fault_word=$word +sram_fault_other=$(( word + 1 )) +sram_fault_bit=$bit
invert_fall +sram_fault=invert_fall +sram_fault_word=$(( word + 200 )) +sram_fault_other=$word +sram_fault_bit=$bit
state01 +sram_fault=state01 +sram_fault_word=$word +sram_fault_other=$(( word + 3 )) +sram_fault_bit=$bit
state10 +sram_fault=state10 +sram_fault_word=$(( word + 3 )) +sram_fault_other=$word +sram_fault_bit=$bit
EOF
  local kind
  for kind in rise0 rise1 fall0 fall1; do
    cat << EOF
${kind}_adjacent_above +sram_fault=$kind +sram_fault_word=$word +sram_fault_other=$(( word + 1 )) +sram_fault_bit=$bit
${kind}_adjacent_below +sram_fault=$kind +sram_fault_word=$(( word + 1 )) +sram_fault_other=$word +sram_fault_bit=$bit
${kind}_apart_above +sram_fault=$kind +sram_fault_word=$word +sram_fault_other=$(( word + 200 )) +sram_fault_bit=$bit
${kind}_apart_below +sram_fault=$kind +sram_fault_word=$(( word + 201 )) +sram_fault_other=$word +sram_fault_bit=$bit +sram_fault_other_bit=$next
EOF
  done
}

case $suite in
  faults)
    echo "clean +test=mbist +seed=21 +mbist=clean" >> "$runs"
    for bank in $(seq 0 15); do
      while read -r name arguments; do
        echo "bank${bank}_$name +test=mbist +seed=$(( 30 + bank )) +mbist=fault +sram_fault_bank=$bank $arguments" >> "$runs"
      done < <(fault_specs "$bank")
    done
    ;;
  modes)
    cat >> "$runs" << EOF
clean +test=mbist +seed=21 +mbist=clean
clean_after_tiles +test=forwarding +seed=3 +mbist=clean
modes +test=mbist +seed=22 +mbist=modes
modes_after_aborts +test=aborts +seed=13 +mbist=modes
resets +test=mbist +seed=23 +mbist=resets
resets_after_resets +test=resets +seed=8 +mbist=resets
registers +test=ring +seed=6
start_in_march_early +test=mbist +seed=27 +mbist=clean +mbist_expected_cycles=10760 +mbist_start_in_march=100
start_in_march_late +test=mbist +seed=28 +mbist=clean +mbist_expected_cycles=10760 +mbist_start_in_march=10100
second_run_own_map +test=mbist +seed=24 +mbist=fault +mbist_runs=3 +sram_fault=stuck0 +sram_fault_bank=2 +sram_fault_first_run=2 +sram_fault_last_run=2
EOF
    # Each shift moves the drain by one clk period against the ring's clock,
    # whose 40 ns the ring's synchronizer turns into steps of four or five
    # edges, so nine shifts put a start on every edge around the drain's end.
    # A start is taken 35 to 90 edges after the bench queues it, and the
    # last drained beat leaves 19 edges after the last issue.
    for shift in $(seq 0 8); do
      for offset in $(seq 75 -1 20); do
        echo "drain_${shift}_$offset +test=mbist +seed=25 +mbist=drain +mbist_shift=$shift +mbist_offset=$offset" >> "$runs"
      done
    done
    for offset in 500 300 40 20 0 -12; do
      echo "drain_$offset +test=mbist +seed=25 +mbist=drain +mbist_offset=$offset" >> "$runs"
    done
    for at in -40 -20 -8 $(seq 0 1 40) 100 1000 5000 10000 10200 10240 10250 10260 10300 10500 10700 10740 10750 10755; do
      echo "reset_$at +test=mbist +seed=26 +mbist=reset_at +mbist_reset_at=$at" >> "$runs"
    done
    ;;
  netlist)
    cat >> "$runs" << EOF
clean +test=mbist +seed=21 +mbist=clean
registers +test=ring +seed=6
bank0_stuck1 +test=mbist +seed=31 +mbist=fault +sram_fault_bank=0 +sram_fault=stuck1 +sram_fault_word=511 +sram_fault_bit=31
bank5_rise +test=mbist +seed=32 +mbist=fault +sram_fault_bank=5 +sram_fault=rise +sram_fault_word=44 +sram_fault_bit=6
bank6_stuck1_first_run +test=stalls +seed=7 +mbist=fault +mbist_runs=2 +sram_fault=stuck1 +sram_fault_bank=6 +sram_fault_word=77 +sram_fault_bit=13 +sram_fault_last_run=1
bank10_shared_adjacent +test=mbist +seed=33 +mbist=fault +sram_fault_bank=10 +sram_fault=shared +sram_fault_word=300 +sram_fault_other=301
bank11_bridge_or +test=mbist +seed=34 +mbist=fault +sram_fault_bank=11 +sram_fault=bridge_or +sram_fault_word=9 +sram_fault_bit=20 +sram_fault_other_bit=21
bank13_rise1_apart_above +test=stalls +seed=12 +mbist=fault +sram_fault=rise1 +sram_fault_bank=13 +sram_fault_word=100 +sram_fault_other=300
bank15_fall0_adjacent_below +test=mbist +seed=35 +mbist=fault +sram_fault_bank=15 +sram_fault=fall0 +sram_fault_word=201 +sram_fault_other=200 +sram_fault_bit=3
resets +test=mbist +seed=23 +mbist=resets
EOF
    ;;
  *)
    echo "unknown suite $suite"
    exit 1
    ;;
esac
if [[ -n $filter ]]; then
  grep -E "^[^ ]*($filter)" "$runs" > "$runs.kept" || true
  mv "$runs.kept" "$runs"
fi

# One run: pass when its last BENCH line is BENCH PASS and no probe failed
run_one() {
  local name=$1
  shift
  local log=$out/runs/$name.log
  local status=0
  # shellcheck disable=SC2068
  timeout 600 "$out/obj/V$top" $@ "${random_start[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  if [[ $(grep '^BENCH' "$log" | tail -1) == "BENCH PASS" ]] && ! grep -q 'PROBE FAIL' "$log"; then
    echo "pass $name"
  else
    echo "FAIL $name (exit $status): $(grep -m1 -E 'ERROR|PROBE FAIL|Error' "$log" || tail -1 "$log")"
  fi
}
export -f run_one
export out top period
export random_start_text="${random_start[*]}"

started=$(date +%s)
while read -r name arguments; do
  printf '%s\0' "$name $arguments"
done < "$runs" | xargs -0 -P "$threads" -I {} bash -c 'random_start=($random_start_text); run_one {}' > "$out/verdicts.txt"
sort -o "$out/verdicts.txt" "$out/verdicts.txt"

status=0
total=$(wc -l < "$runs")
passed=$(grep -c '^pass ' "$out/verdicts.txt" || true)
grep -v '^pass ' "$out/verdicts.txt" || true
echo "$suite: $passed of $total runs passed in $(( $(date +%s) - started )) s"
if [[ $passed -ne $total ]]; then
  status=1
fi

# Figures from the probes
if [[ $suite != netlist ]]; then
  figures=$(sed -n 's/^PROBE figure //p' "$out"/runs/*.log | sort -u | tr '\n' ' ')
  echo "mbist_cycles from the edge on which a run begins to the edge on which done rises: $figures"
  if [[ $figures != "$run_cycles " ]]; then
    echo "runs of other lengths than the interface's $run_cycles cycles"
    status=1
  fi
fi
# Coverage of the sweeps, on the whole suite only
if [[ $suite == modes && -z $filter ]]; then
  missing=""
  for offset in $(seq 1 19); do
    if ! cat "$out"/runs/drain_*.log 2> /dev/null | grep -c "^PROBE take $offset edges after the last drain issue" > /dev/null; then
      missing="$missing $offset"
    fi
  done
  echo "starts taken 1 to 19 edges after a drain's last issue, missing:${missing:- none}"
  if [[ -n $missing ]]; then
    status=1
  fi
  for place in "reset after the take, before the run began" "reset 0 edges into the run" "reset 1 edges into the run" \
               "reset 2 edges into the run" "in its closing sweep"; do
    count=$(cat "$out"/runs/reset_*.log 2> /dev/null | grep -c "PROBE .*$place" || true)
    echo "rst_n $place: $count runs"
    if [[ $count -eq 0 ]]; then
      status=1
    fi
  done
fi
exit $status
