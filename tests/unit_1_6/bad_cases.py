#!/usr/bin/env python3
"""Bad cases of release 1.6's unit benches.

Each case changes one thing in a copy of the patched RTL, runs the bench
that must see it, and passes only when that bench fails with every line
that the case expects among its FAIL and MISS lines. The script fails when
any case passes its bench or fails it for another reason.

Usage: bad_cases.py RTL_DIR BUILD_DIR [THREADS]
"""

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

CASES = [
    {
        "name": "unused signal in the controller",
        "bench": "lint",
        "edits": [("drz_mbist.sv", "  logic       marching;\n", "  logic       marching;\n  logic       spare_flag;\n")],
        "expect": ["FAIL lint drz_mbist"],
    },
    {
        "name": "march over 512 addresses",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "BANK_ADDRESS_BITS'(BANK_DEPTH - 1)", "BANK_ADDRESS_BITS'(BANK_DEPTH / 2 - 1)")],
        "expect": ["FAIL fault-free run", "FAIL decoder fault, 512 apart, bank 3",
                   "FAIL coupling <up;1>, aggressor 512 above, bank 2"],
    },
    {
        "name": "address bit 9 lost at the pins",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "assign bist_address = port_address;",
                   "assign bist_address = {1'b0, port_address[BANK_ADDRESS_BITS-2:0]};")],
        "expect": ["FAIL fault-free run", "FAIL stuck-at 0, bank 1"],
    },
    {
        "name": "descending elements run ascending",
        "bench": "mbist",
        "edits": [
            ("drz_mbist.sv", "assign descending = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);",
             "assign descending = 1'b0;"),
            ("drz_mbist.sv", "assign next_descending = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);",
             "assign next_descending = 1'b0;"),
        ],
        "expect": ["FAIL fault-free run", "FAIL coupling <up;1>, aggressor 512 above, bank 2"],
    },
    {
        "name": "odd bits on a fixed phase",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "odd_bits <= value ^ (checkerboard && address[0]);",
                   "odd_bits <= value ^ checkerboard;")],
        "expect": ["FAIL fault-free run", "FAIL odd bit between two 1s, checkerboard only, bank 2"],
    },
    {
        "name": "checkerboard phase turned by address bit 9",
        "bench": "mbist",
        "edits": [
            ("drz_mbist.sv", "even_bits <= value ^ (checkerboard && !address[0]);",
             "even_bits <= value ^ (checkerboard && !(address[0] ^ address[BANK_ADDRESS_BITS-1]));"),
            ("drz_mbist.sv", "odd_bits <= value ^ (checkerboard && address[0]);",
             "odd_bits <= value ^ (checkerboard && (address[0] ^ address[BANK_ADDRESS_BITS-1]));"),
        ],
        "expect": ["FAIL fault-free run"],
    },
    {
        "name": "compare that never fails",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "assign mismatch[bank] = register_read && (read_data[bank] != expected_word);",
                   "assign mismatch[bank] = 1'b0;")],
        "expect": ["FAIL stuck-at 0, bank 1", "FAIL decoder fault, 512 apart, bank 3"],
    },
    {
        "name": "read on the write's edge",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "assign read_op = (element == ELEMENT_R0) || (read_write_element && !write_phase);",
                   "assign read_op = (element == ELEMENT_R0) || read_write_element;")],
        "expect": ["read and write on one edge"],
    },
    {
        "name": "enable falls with the last op",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "end else if (tail[1]) begin", "end else if (tail[0]) begin")],
        "expect": ["memory enable high beside an enable change"],
    },
    {
        "name": "first write on the enable's edge",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "write_enable <= marching && write_op;",
                   "write_enable <= (marching || launch) && write_op;")],
        "expect": ["memory enable high beside an enable change"],
    },
    {
        "name": "done one edge early",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "if (tail[2]) begin", "if (tail[1]) begin")],
        "expect": ["edges after the start, expected 20483"],
    },
    {
        "name": "test_mode ignored on the enable",
        "bench": "mbist",
        "edits": [("drz_mbist.sv", "assign bist_enable = enable && !test_mode;", "assign bist_enable = enable;")],
        "expect": ["FAIL test_mode during a run"],
    },
    {
        "name": "flight of 18 edges",
        "bench": "idle",
        "edits": [("drz_sequencer.sv", "DRAIN_FLIGHT_CYCLES = 5'd19;", "DRAIN_FLIGHT_CYCLES = 5'd18;")],
        "expect": ["FAIL start 1 edges after the drain's last issue",
                   "FAIL start 18 edges after the drain's last issue"],
    },
    {
        "name": "wait without the flight",
        "bench": "idle",
        "edits": [("drz_sequencer.sv", "(drain_flight == 5'd0) && !ready;", "!ready;")],
        "expect": ["FAIL start 0 edges after the drain's last issue",
                   "FAIL start 1 edges after the drain's last issue"],
    },
    {
        "name": "wait for no accepted beat alone",
        "bench": "idle",
        "edits": [("drz_sequencer.sv", "assign mbist_ready = (state == STATE_SEARCH) && (drain_flight == 5'd0) && !ready;",
                   "assign mbist_ready = !ready;")],
        "expect": ["FAIL start -600 edges after the drain's last issue",
                   "FAIL start 1 edges after the drain's last issue"],
    },
    {
        "name": "closing clear of 512 addresses",
        "bench": "idle",
        "edits": [("drz_sequencer.sv",
                   "    if (mbist_clear) begin\n      state_next = STATE_SWEEP;\n      sweep_emit_next = 1'b0;\n"
                   "      sweep_address_next = '0;",
                   "    if (mbist_clear) begin\n      state_next = STATE_SWEEP;\n      sweep_emit_next = 1'b0;\n"
                   "      sweep_address_next = BANK_ADDRESS_BITS'(BANK_DEPTH / 2);")],
        "expect": ["FAIL start 1 edges after the drain's last issue", "FAIL tile after the last run"],
    },
    {
        "name": "done without the closing clear",
        "bench": "idle",
        "edits": [("drz_regs.sv", "        MBIST_CLEAR: begin\n          if (!sweep_running) begin",
                   "        MBIST_CLEAR: begin\n          if (1'b1) begin")],
        "expect": ["FAIL ring start, refusal in mid-run, CONTROL written during the run"],
    },
    {
        "name": "stream taken during a run",
        "bench": "idle",
        "edits": [("drz_regs.sv", "assign mbist_hold = mbist_busy;", "assign mbist_hold = 1'b0;")],
        "expect": ["FAIL ring start, refusal in mid-run, CONTROL written during the run"],
    },
    {
        "name": "start in mid-run not refused",
        "bench": "idle",
        "edits": [("drz_regs.sv", "assign mbist_refuse = config_enable | tile_in_progress | mbist_busy;",
                   "assign mbist_refuse = config_enable | tile_in_progress;")],
        "expect": ["FAIL ring start, refusal in mid-run, CONTROL written during the run"],
    },
    {
        "name": "release 1.4's ID",
        "bench": "idle",
        "edits": [("drz_regs.sv", "32'h445A_0106", "32'h445A_0104")],
        "expect": ["FAIL ID and the tile size"],
    },
]


def run_case(case, rtl, build, run_script):
    folder = build / case["name"].replace(" ", "_").replace("'", "")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder / "rtl")
    for file_name, before, after in case["edits"]:
        path = folder / "rtl" / file_name
        text = path.read_text()
        if text.count(before) != 1:
            return f"ERROR {case['name']}: the text to change is not found once in {file_name}"
        path.write_text(text.replace(before, after))
    result = subprocess.run(
        ["bash", str(run_script), case["bench"]],
        env=dict(os.environ, RTL_DIR=str(folder / "rtl"), UNIT_BUILD=str(folder / "unit"), THREADS="1"),
        capture_output=True, text=True, timeout=1800)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return f"CHECK FAIL {case['name']}: the {case['bench']} bench passed"
    lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "MISS"))]
    if any("(build" in line or "(exit code" in line for line in lines):
        return f"CHECK FAIL {case['name']}: the {case['bench']} bench did not build or run, see {folder}/run.log"
    missing = [text for text in case["expect"] if not any(text in line for line in lines)]
    if missing:
        return f"CHECK FAIL {case['name']}: failed, but not with: " + "; ".join(missing)
    return f"caught {case['name']}: " + "; ".join(case["expect"])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    rtl = pathlib.Path(sys.argv[1]).resolve()
    build = pathlib.Path(sys.argv[2]).resolve()
    workers = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    run_script = pathlib.Path(__file__).resolve().parent / "run.sh"
    if not (rtl / "drz_mbist.sv").is_file():
        sys.exit(f"no patched RTL in {rtl}")
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        verdicts = list(pool.map(lambda case: run_case(case, rtl, build, run_script), CASES))
    for verdict in verdicts:
        print(verdict)
    caught = sum(verdict.startswith("caught") for verdict in verdicts)
    print(f"{caught} of {len(CASES)} bad cases caught")
    sys.exit(0 if caught == len(CASES) else 1)


if __name__ == "__main__":
    main()
