#!/usr/bin/env python3
"""Copies release 1.6's self-test units with every mutant selected by +mutant=N, and lists them."""
import argparse
import pathlib
import re
import sys

# Number, name, expectation, file, text, replacement, description. The text
# is an expression, found once in the file, or once in the anchor that
# follows it after " @ ". Mutants on the same text become arms of one
# selection. "killed" mutants must fail a run of the sign-off bench.
# "better" ones pass it, and are listed with the own run that kills them.
# "equivalent" ones change nothing that the planted faults or the ports
# can show, so they must pass. A mutant of several texts has a line for each.
MUTANTS = [
    # March order
    (1, "elements_1_2_swapped", "killed", "drz_mbist.sv",
     "element[0] ^ read_op", "(element == 3'd1 || element == 3'd2 ? !element[0] : element[0]) ^ read_op",
     "up(r1,w0) runs before up(r0,w1)"),
    (2, "element_3_skipped", "killed", "drz_mbist.sv",
     "element + 3'd1", "element + (element == ELEMENT_UP_R1_W0 ? 3'd2 : 3'd1)",
     "down(r0,w1) left out"),
    (3, "one_background", "killed", "drz_mbist.sv",
     "marching <= !checkerboard;", "marching <= 1'b0;",
     "the march stops after the solid background"),
    # Address direction and range
    (4, "descending_ascending", "killed", "drz_mbist.sv",
     "(element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0)", "1'b0",
     "down elements step up (from address 1023, so they end at once)"),
    (5, "descending_from_zero_up", "killed", "drz_mbist.sv",
     "(element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1) @ assign next_descending = "
     "(element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);",
     "1'b0",
     "down elements start at address 0, where they end at once"),
    (6, "ascending_descending", "better", "drz_mbist.sv",
     "(element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0)", "read_write_element",
     "every read-write element descends; an idempotent coupling fault with its aggressor below the victim "
     "(the own runs' rise1_bit9_below) is missed"),
    (6, "ascending_descending", "better", "drz_mbist.sv",
     "(element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1) @ assign next_descending = "
     "(element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R0_W1);",
     "element < ELEMENT_DOWN_R1_W0",
     "every read-write element descends"),
    (7, "last_address_1022", "killed", "drz_mbist.sv",
     "(address == LAST_ADDRESS)", "(address == LAST_ADDRESS - 1'b1)",
     "ascending elements end one address early"),
    # Background
    (8, "no_checkerboard", "better", "drz_mbist.sv",
     "value ^ (checkerboard && !address[0])", "value",
     "the second background is solid again; a bridge between neighbouring bits (the own runs' bridge "
     "faults) is missed"),
    (8, "no_checkerboard", "better", "drz_mbist.sv",
     "value ^ (checkerboard && address[0])", "value",
     "the second background is solid again"),
    (9, "checkerboard_phase_fixed", "better", "drz_mbist.sv",
     "value ^ (checkerboard && address[0])", "value ^ checkerboard",
     "the odd bits of the checkerboard keep one phase at every address; the checkerboard fault on an odd "
     "bit of an even word (the own runs' checker_odd) is missed"),
    # Compare
    (10, "compare_low_half", "better", "drz_mbist.sv",
     "read_data[bank] != expected_word", "read_data[bank][15:0] != expected_word[15:0]",
     "bits 31:16 never compared; a stuck bit above 15 (the own runs' stuck1_last and others) is missed"),
    (11, "compare_one_edge_early", "killed", "drz_mbist.sv",
     "register_read @ assign mismatch[bank] = register_read &&", "macro_read",
     "the compare takes the read-data register one edge before it holds the read"),
    (12, "fail_kept_over_runs", "killed", "drz_mbist.sv",
     "fail <= 4'd0; @ end else if (launch) begin\n      fail <= 4'd0;", "fail <= fail;",
     "a start does not clear the partition's fail flags"),
    # Map
    (13, "map_bands_swapped", "killed", "drz_regs.sv",
     "{16{mbist_done}} & band_mbist_fail", "{16{mbist_done}} & {band_mbist_fail[3], band_mbist_fail[2], band_mbist_fail[0], band_mbist_fail[1]}",
     "bands 0 and 1 swapped in the map"),
    (14, "map_without_done", "killed", "drz_regs.sv",
     "{16{mbist_done}} & band_mbist_fail", "band_mbist_fail",
     "the map shows the partitions' flags at once, also those of the last run while a new one waits"),
    (15, "done_kept_at_start", "killed", "drz_regs.sv",
     "mbist_done <= 1'b0; @ mbist_state <= MBIST_WAIT;\n            mbist_done <= 1'b0;", "mbist_done <= mbist_done;",
     "a taken start leaves done set"),
    # Refusal
    (16, "taken_with_control_set", "killed", "drz_regs.sv",
     "config_enable | tile_in_progress | mbist_busy", "tile_in_progress | mbist_busy",
     "a start with CONTROL[0] set is taken"),
    (17, "taken_in_mid_tile", "killed", "drz_regs.sv",
     "config_enable | tile_in_progress | mbist_busy", "config_enable | mbist_busy",
     "a start in mid-tile is taken"),
    (18, "no_refusal_in_mid_run", "killed", "drz_regs.sv",
     "config_enable | tile_in_progress | mbist_busy", "config_enable | tile_in_progress",
     "a start in mid-run sets no refusal"),
    (19, "refusal_cleared_by_bit_2", "killed", "drz_regs.sv",
     "ring_write_data[3] @ (mbist_refused & ~(mbist_status_write & ring_write_data[3]))", "ring_write_data[2]",
     "the refusal is cleared by writing bit 2"),
    # Enables and the wait for idle
    (20, "write_on_enable_edge", "killed", "drz_mbist.sv",
     "write_enable <= marching && write_op;", "write_enable <= (marching || launch) && write_op;",
     "the first write comes on the edge after the enable rises"),
    (21, "enable_falls_early", "killed", "drz_mbist.sv",
     "tail[1] @ end else if (tail[1]) begin", "tail[0]",
     "the enable falls on the edge after the last access"),
    (22, "ready_in_mid_run", "killed", "drz_sequencer.sv",
     "ready_next = active_enable && !mbist_hold; @ STATE_SEARCH: begin\n        ready_next = active_enable && !mbist_hold;",
     "ready_next = active_enable;",
     "s_axis_tready rises in mid-run with CONTROL[0] set"),
    (23, "begin_with_drain_in_flight", "killed", "drz_sequencer.sv",
     "(drain_flight == 5'd0)", "1'b1",
     "the run begins while the last drain ops are in flight"),
    (24, "done_before_last_compare", "better", "drz_mbist.sv",
     "tail[2] @ if (tail[2]) begin", "tail[1]",
     "done one edge before the last compare; only a fault that the last read alone shows is missed, "
     "and no planted fault is one; the own run checks the run's length"),
    (25, "test_mode_ignored", "better", "drz_mbist.sv",
     "enable && !test_mode @ assign bist_enable = enable && !test_mode;", "enable",
     "the test enables ignore test_mode, which every sign-off run holds low; the own run raises test_mode "
     "in mid-run"),
    # Release 1.6: address width, run length, closing clear and drain flight
    (26, "address_bit9_stuck_low", "killed", "drz_mbist.sv",
     "port_address <= address;", "port_address <= {1'b0, address[BANK_ADDRESS_BITS-2:0]};",
     "the test address loses bit 9, so the march runs twice over words 0 to 511 and never reaches the rest"),
    (27, "march_ends_at_511", "killed", "drz_mbist.sv",
     "(address == LAST_ADDRESS)", "(address == BANK_ADDRESS_BITS'(511))",
     "ascending elements end at address 511, as over a 512-word bank"),
    (28, "descending_from_511", "killed", "drz_mbist.sv",
     "{BANK_ADDRESS_BITS{next_descending}}", "{1'b0, {(BANK_ADDRESS_BITS - 1){next_descending}}}",
     "descending elements start at address 511"),
    (29, "write_enable_ignores_test_mode", "better", "drz_mbist.sv",
     "write_enable && !test_mode @ assign bist_write_enable = write_enable && !test_mode;", "write_enable",
     "A_BIST_MEN ignores test_mode; the own run raises test_mode in mid-run"),
    (30, "read_enable_ignores_test_mode", "better", "drz_mbist.sv",
     "read_enable && !test_mode @ assign bist_read_enable = read_enable && !test_mode;", "read_enable",
     "B_BIST_MEN ignores test_mode; the own run raises test_mode in mid-run"),
    (31, "done_before_clear_ends", "killed", "drz_regs.sv",
     "!sweep_running @ if (!sweep_running) begin", "1'b1",
     "done rises as the closing clear begins"),
    (32, "run_ends_on_old_done", "killed", "drz_regs.sv",
     "bands_done && !bands_done_history", "bands_done",
     "a run ends on the partitions' done flags of the run before, in a second run"),
    (32, "run_ends_on_old_done", "killed", "drz_regs.sv",
     "bands_done & ~bands_done_history", "bands_done",
     "a run ends on the partitions' done flags of the run before"),
    (33, "drain_flight_18", "better", "drz_sequencer.sv",
     "drain_flight <= DRAIN_FLIGHT_CYCLES;", "drain_flight <= 5'd18;",
     "the wait for idle counts 18 edges of flight after the drain's last issue, not 19; the run then begins "
     "on the first edge with m_axis_tvalid low, which the ports allow, one edge before the edge after the "
     "flight, and only the probe's check of that edge sees it"),
    # Survivors of the sign-off's draws (R48), each with an own run
    (34, "start_in_march_taken", "better", "drz_mbist.sv",
     "!marching @ assign launch = start && !marching", "1'b1",
     "a start in mid-march launches the march again; the top never passes one to a partition, so only the "
     "own run that forces a start into partition 1 in mid-march sees the run grow"),
    (35, "done_flag_inverted_band0", "better", "drz_mbist.sv",
     "tail[2] @ if (tail[2]) begin", "!tail[2]",
     "in u_band0 alone, done rises on every edge but the launch's; the top ANDs the four flags, so only the "
     "probe's check that the partitions' flags are equal sees it"),
    (36, "descending_ends_at_once_band1", "better", "drz_mbist.sv",
     "(address == '0)", "1'b1",
     "in u_band1 alone, the descending elements end after their first address, so its march and done come "
     "early; the top waits for all four flags, and the sign-off's stuck-at fault in band 1 (bank 6) is "
     "caught by the ascending elements as well, so only the probe's check that the partitions' flags are "
     "equal sees it"),
]

# Mutants drawn in one instance only, as the sign-off's draw of the top does:
# the number and a part of the instance path
INSTANCES = {
    35: "u_band0",
    36: "u_band1",
}

DECLARATION = """
  // Mutant selection of the mutant runner
  int unsigned mutant;
  initial begin
    if (!$value$plusargs("mutant=%d", mutant))
      mutant = 0;
INSTANCE_GATES  end
"""

# A mutant of one instance is turned off in every instance whose path does
# not hold the name
INSTANCE_GATE = """    if (mutant == {number}) begin
      automatic string path = $sformatf("%m");
      automatic bit found = 0;
      for (int i = 0; i + {length} <= path.len(); i++)
        if (path.substr(i, i + {length} - 1) == "{name}")
          found = 1;
      if (!found)
        mutant = 0;
    end
"""


def schema(source, edits):
    """Replace each text once by a selection among its mutants."""
    sites = {}
    for number, _, _, _, text, replacement, _ in edits:
        sites.setdefault(text, []).append((number, replacement))

    places = []
    for site, arms in sites.items():
        text, _, anchor = site.partition(" @ ")
        anchor = anchor or text
        found = source.count(anchor)
        if found != 1 or anchor.count(text) != 1:
            sys.exit(f"expected text found {found} times: {site}")
        start = source.index(anchor) + anchor.index(text)
        if text.endswith(";"):
            # A whole statement becomes a case on the mutant number
            arms_text = " ".join(f"{number}: {replacement}" for number, replacement in arms)
            selected = f"case (mutant) {arms_text} default: {text} endcase"
        else:
            selection = "".join(f"mutant == {number} ? ({replacement}) : " for number, replacement in arms)
            selected = f"({selection}({text}))"
        places.append((start, text, selected))
    for start, text, selected in sorted(places, reverse=True):
        source = source[:start] + selected + source[start + len(text):]

    # The selection variable goes after the port list
    header = re.search(r"^module \w+.*?^\);\n", source, re.S | re.M)
    if header is None:
        sys.exit("no port list found")
    numbers = sorted({number for number, *_ in edits if number in INSTANCES})
    gates = "".join(INSTANCE_GATE.format(number=number, name=INSTANCES[number], length=len(INSTANCES[number]))
                    for number in numbers)
    return source[:header.end()] + DECLARATION.replace("INSTANCE_GATES", gates) + source[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of release 1.6's patched RTL")
    parser.add_argument("--controller", required=True, help="the controller's source")
    parser.add_argument("--out", required=True, help="folder of the mutated copy")
    parser.add_argument("--only", help="numbers of the mutants to list, separated by commas")
    parser.add_argument("--expect-killed", action="store_true",
                        help="list every mutant as one that must be killed, for the runner's bad case")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in sorted({entry[3] for entry in MUTANTS}):
        source = pathlib.Path(arguments.controller if name == "drz_mbist.sv" else pathlib.Path(arguments.rtl) / name)
        edits = [entry for entry in MUTANTS if entry[3] == name]
        (out / name).write_text(schema(source.read_text(), edits))

    listed = {int(number) for number in arguments.only.split(",")} if arguments.only else None
    printed = set()
    for number, name, expectation, file_name, _, _, description in MUTANTS:
        if (listed is not None and number not in listed) or number in printed:
            continue
        printed.add(number)
        if arguments.expect_killed:
            expectation = "killed"
        print(f"{number}|{name}|{expectation}|{file_name}|{description}")


if __name__ == "__main__":
    main()
