#!/bin/bash
# Sequencer bench and miter proofs on the sign-off survivors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/mutants}
threads=${THREADS:-4}

cd "$root"

for tool in verilator sby yosys yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    exit 1
  fi
done

# Release 1.1 patches the register file only, so the sequencer comes from rtl/
if grep -q '^+++ .*drz_sequencer' eco/rtl.patch; then
  echo "eco/rtl.patch changes rtl/drz_sequencer.sv; apply it before mutating"
  exit 1
fi

# Each case is name, expectation (pass, fail or equivalent) and the sign-off's
# description or the reason it is equivalent
cases=(
  "clean|pass|unmutated rtl/drz_sequencer.sv"
  "header_position|equivalent|position differs only while no header is expected, and is then seen only as command_header_index with command_header_valid low"
  "framing_error_reset|fail|rtl/drz_sequencer.sv:312: u_sequencer.framing_error_event is never reset"
)

# Exact text edits of the copy, which stop if the text is not found once
mutate() {
  python3 - "$1" "$2" <<'EOF'
import sys

name, path = sys.argv[1], sys.argv[2]
edits = {
    # Search state, no header expected: header_position_next takes position
    # with bit 1 forced to 1
    "header_position": [
        ("            end\n"
         "          end\n"
         "        end\n"
         "      end\n"
         "\n"
         "      STATE_TILE: begin\n",
         "            end\n"
         "          end else begin\n"
         "            header_position_next = {header_position[2], 1'b1, header_position[0]};\n"
         "          end\n"
         "        end\n"
         "      end\n"
         "\n"
         "      STATE_TILE: begin\n"),
    ],
    # Module names of the miter's two copies
    "gold": [("module drz_sequencer (\n", "module drz_sequencer_gold (\n")],
    "gate": [("module drz_sequencer (\n", "module drz_sequencer_gate (\n")],
    # The flop loses its asynchronous reset and loads on every rising edge
    "framing_error_reset": [
        ("      framing_error_event <= 1'b0;\n", ""),
        ("      framing_error_event <= framing_error_next;\n", ""),
        ("  assign s_axis_tready = ready;\n",
         "  always_ff @(posedge clk) begin\n"
         "    framing_error_event <= framing_error_next;\n"
         "  end\n"
         "\n"
         "  assign s_axis_tready = ready;\n"),
    ],
}

text = open(path).read()
for old, new in edits[name]:
    found = text.count(old)
    if found != 1:
        sys.exit(f"{name}: expected text found {found} times in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# Build and run one case, leaving its log in the case's folder
run_case() {
  local name=$1
  local folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp rtl/drz_sequencer.sv "$folder/rtl/"
  if [[ $name != clean ]]; then
    mutate "$name" "$folder/rtl/drz_sequencer.sv"
  fi

  verilator --binary --timing -j "$threads" --Mdir "$folder/obj" \
    --top-module drz_sequencer_tb \
    -Wno-fatal -Wno-lint -Wno-style \
    "$folder/rtl/drz_sequencer.sv" tests/mutants/drz_sequencer_tb.sv \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; echo "$name: build failed"; exit 1; }

  timeout 60 "$folder/obj/Vdrz_sequencer_tb" > "$folder/run.log" 2>&1 || true
}

status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expect text <<< "$entry"

  # Proved by the miter below instead
  if [[ $expect == equivalent ]]; then
    continue
  fi

  run_case "$name"
  log=$out/$name/run.log
  if grep -q '^TEST PASS$' "$log" && ! grep -q 'TEST FAIL' "$log"; then
    verdict=pass
  elif grep -q 'TEST FAIL' "$log"; then
    verdict=fail
  else
    verdict=none
  fi

  # A mutant counts as killed only on a bench verdict, never on a crash
  if [[ $expect == pass && $verdict == pass ]]; then
    printf '%-20s pass (%s)\n' "$name" "$(grep -m1 'checks$' "$log")"
  elif [[ $expect == fail && $verdict == fail ]]; then
    printf '%-20s killed, %s: %s\n' "$name" "$text" "$(grep -m1 '^MISS' "$log" || grep -m1 'TEST FAIL' "$log")"
  elif [[ $verdict == none ]]; then
    printf '%-20s NO VERDICT (see %s)\n' "$name" "$log"
    status=1
  elif [[ $expect == pass ]]; then
    printf '%-20s FAIL on the clean RTL\n' "$name"
    grep '^MISS' "$log" | head -5
    exit 1
  else
    printf '%-20s SURVIVED, %s\n' "$name" "$text"
    status=1
  fi
done

# Miter copies, renamed and mutated by the same exact edits
proof=$out/proof
rm -rf "$proof"
mkdir -p "$proof"
cp rtl/drz_sequencer.sv "$proof/gold.sv"
mutate gold "$proof/gold.sv"
for name in header_position framing_error_reset; do
  cp rtl/drz_sequencer.sv "$proof/$name.sv"
  mutate "$name" "$proof/$name.sv"
  mutate gate "$proof/$name.sv"
done
cp tests/mutants/miter.sv "$proof/"

# Each task is one single-threaded solver, so -j caps the threads. The
# tasks time out after 120 s each, and a hung sby is stopped here.
(cd "$proof" && timeout 300 sby -f -j "$threads" --prefix sequencer_miter \
  "$root/tests/mutants/sequencer_miter.sby" > sby.log 2>&1) || true

# Status word of a task, or none if it left no status
proof_status() {
  local file=$proof/sequencer_miter_$1/status
  if [[ -f $file ]]; then
    cut -d' ' -f1 "$file"
  else
    echo none
  fi
}

# Failed assertion, its step and the wall time of a task
proof_detail() {
  local log=$proof/sequencer_miter_$1/logfile.txt
  local failed
  local seconds
  if [[ ! -f $log ]]; then
    echo "no log"
    return
  fi
  failed=$(grep -o 'failed assertion drz_sequencer_miter\.[a-z_]* at [^ ]* step [0-9]*' "$log" | sed 's/failed assertion drz_sequencer_miter\.//; s/ at [^ ]*//' || true)
  seconds=$(grep -o 'Elapsed clock time .*(\([0-9]*\))' "$log" | grep -o '([0-9]*)' | tr -d '()' || true)
  echo "${failed:+$failed, }${seconds:-?} s"
}

# The first survivor must be proved, its difference must be reached, and the
# second survivor must fail the same proof on its own output
result=$(proof_status equivalent)
if [[ $result == PASS ]]; then
  printf '%-20s equivalent, proved (sby PASS, abc pdr, %s): every output but command_header_index, and command_header_index while command_header_valid is high\n' \
    header_position "$(proof_detail equivalent)"
else
  printf '%-20s NOT PROVED (sby %s, %s, see %s)\n' header_position "$result" "$(proof_detail equivalent)" "$proof/sequencer_miter_equivalent/logfile.txt"
  status=1
fi

result=$(proof_status reach)
detail=$(proof_detail reach)
if [[ $result == FAIL && $detail == unqualified_index_equal* ]]; then
  printf '%-20s reached: command_header_index differs while command_header_valid is low (sby FAIL as it must, %s)\n' \
    proof_reach "$detail"
else
  printf '%-20s NOT REACHED (sby %s, %s, see %s)\n' proof_reach "$result" "$detail" "$proof/sequencer_miter_reach/logfile.txt"
  status=1
fi

result=$(proof_status bad)
detail=$(proof_detail bad)
if [[ $result == FAIL && $detail == framing_error_equal* ]]; then
  printf '%-20s fails as it must with framing_error_reset as the gate (sby FAIL, %s)\n' \
    proof_bad "$detail"
else
  printf '%-20s DID NOT FAIL with framing_error_reset as the gate (sby %s, %s, see %s)\n' proof_bad "$result" "$detail" "$proof/sequencer_miter_bad/logfile.txt"
  status=1
fi

exit $status
