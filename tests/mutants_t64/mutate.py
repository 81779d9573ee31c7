#!/usr/bin/env python3
"""Copies the derivative's mutated units with every mutant selected by +mutant=N, and lists them."""
import argparse
import pathlib
import re
import sys

# Number, name, expectation, file, text, replacement, description. The text
# is an expression, found once in the file, or once in the anchor that
# follows it after " @ ". Mutants on the same text become arms of one
# selection. "killed" mutants must fail a run of the bench, and
# "equivalent" ones change no port, so they must pass.
MUTANTS = [
    (1, "clip_row_32", "killed", "drz_overlap.sv",
     "integer_y <= LAST_ROW", "integer_y <= 11'sd31",
     "row Yi clipped at 31, as in release 1.3"),
    (2, "clip_next_row_32", "killed", "drz_overlap.sv",
     "integer_y < LAST_ROW", "integer_y < 11'sd31",
     "row Yi+1 clipped at 31, as in release 1.3"),
    (3, "clip_row_62", "killed", "drz_overlap.sv",
     "integer_y <= LAST_ROW", "integer_y < LAST_ROW",
     "row Yi clipped one row early, at 62"),
    (4, "clip_next_row_64", "killed", "drz_overlap.sv",
     "integer_y < LAST_ROW", "integer_y <= LAST_ROW",
     "row Yi+1 kept at 64, which wraps to row 0"),
    (5, "pixel_row_bit", "killed", "drz_overlap.sv",
     "integer_y[QUAD_ROW_BITS:0]", "{1'b0, integer_y[QUAD_ROW_BITS-1:0]}",
     "pixel ops lose row bit 5"),
    (6, "drain_row_bit", "killed", "drz_overlap.sv",
     "sample[BANK_ADDRESS_BITS-1:QUAD_COLUMN_BITS]", "{1'b0, sample[BANK_ADDRESS_BITS-2:QUAD_COLUMN_BITS]}",
     "drain ops lose quad row bit 4"),
    (7, "bank_address_high_zero", "killed", "drz_crossbar.sv",
     "{row_address, column_address}", "{1'b0, row_address[QUAD_ROW_BITS-2:0], column_address}",
     "bank address bit 9 stuck at 0"),
    (8, "even_row_carry", "killed", "drz_crossbar.sv",
     "tile_row[QUAD_ROW_BITS:1] + QUAD_ROW_BITS'(tile_row[0])",
     "{tile_row[QUAD_ROW_BITS], tile_row[QUAD_ROW_BITS-1:1] + (QUAD_ROW_BITS-1)'(tile_row[0])}",
     "even banks' row address loses the carry into its top bit (row 31 to 32)"),
    (9, "bank_address_high_inverted", "equivalent", "drz_crossbar.sv",
     "{row_address, column_address}", "{~row_address[QUAD_ROW_BITS-1], row_address[QUAD_ROW_BITS-2:0], column_address}",
     "bank address bit 9 inverted at every access, pixel and drain alike"),
    (10, "newer_compare_high", "killed", "drz_bank_acc.sv",
     "read_address == write_address",
     "read_address[BANK_ADDRESS_BITS-2:0] == write_address[BANK_ADDRESS_BITS-2:0]",
     "forwarding from the write on the pins ignores address bit 9"),
    (11, "older_compare_high", "killed", "drz_bank_acc.sv",
     "read_address == newer_address",
     "read_address[BANK_ADDRESS_BITS-2:0] == newer_address[BANK_ADDRESS_BITS-2:0]",
     "forwarding from the kept write ignores address bit 9"),
    (12, "drain_sample_high", "killed", "drz_band.sv",
     "13'(drain_address)", "13'(drain_address[BANK_ADDRESS_BITS-2:0])",
     "the partition's drain op loses address bit 9"),
    (13, "drain_count_512", "killed", "drz_sequencer.sv",
     "sweep_address == SWEEP_LAST", "sweep_address == BANK_ADDRESS_BITS'(511)",
     "drains and clears of 512 addresses, as in release 1.3"),
    (14, "drain_count_1023", "killed", "drz_sequencer.sv",
     "sweep_address == SWEEP_LAST", "sweep_address == BANK_ADDRESS_BITS'(BANK_DEPTH - 2)",
     "drains and clears one address short"),
    (15, "id_release_1_3", "killed", "drz_regs.sv",
     "BLOCK_ID @ read_value = BLOCK_ID;", "32'h445A_0003",
     "ID reads release 1.3's value"),
    (16, "frame_size_height_18", "killed", "drz_regs.sv",
     "8'(PATCH_HEIGHT)", "8'd18",
     "FRAME_SIZE resets to height 18 in the register file"),
    (17, "active_height_18", "equivalent", "drz_sequencer.sv",
     "8'(PATCH_HEIGHT)", "8'd18",
     "the sequencer's height resets to 18, but its copy loads the register file's "
     "height on every edge outside a tile, from the first edge after reset on"),
]

DECLARATION = """
  // Mutant selection of the mutant runner
  int unsigned mutant;
  initial begin
    if (!$value$plusargs("mutant=%d", mutant))
      mutant = 0;
  end
"""


def schema(source, edits):
    """Replace each text once by a selection among its mutants."""
    sites = {}
    for number, _, _, _, text, replacement, _ in edits:
        sites.setdefault(text, []).append((number, replacement))

    # Every text is found in the original, so no arm is taken for a site
    places = []
    for site, arms in sites.items():
        text, _, anchor = site.partition(" @ ")
        anchor = anchor or text
        found = source.count(anchor)
        if found != 1 or anchor.count(text) != 1:
            sys.exit(f"expected text found {found} times: {site}")
        selection = "".join(f"mutant == {number} ? ({replacement}) : " for number, replacement in arms)
        places.append((source.index(anchor) + anchor.index(text), text, f"({selection}({text}))"))
    for start, text, selected in sorted(places, reverse=True):
        source = source[:start] + selected + source[start + len(text):]

    # The selection variable goes after the port list
    header = re.search(r"^module \w+.*?^\);\n", source, re.S | re.M)
    if header is None:
        sys.exit("no port list found")
    return source[:header.end()] + DECLARATION + source[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the derivative's RTL")
    parser.add_argument("--out", required=True, help="folder of the mutated copy")
    parser.add_argument("--only", help="numbers of the mutants to list, separated by commas")
    parser.add_argument("--expect-killed", action="store_true",
                        help="list every mutant as one that must be killed, for the runner's bad case")
    arguments = parser.parse_args()

    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in sorted({entry[3] for entry in MUTANTS}):
        edits = [entry for entry in MUTANTS if entry[3] == name]
        (out / name).write_text(schema((rtl / name).read_text(), edits))

    listed = {int(number) for number in arguments.only.split(",")} if arguments.only else None
    for number, name, expectation, file_name, _, _, description in MUTANTS:
        if listed is not None and number not in listed:
            continue
        if arguments.expect_killed:
            expectation = "killed"
        print(f"{number}|{name}|{expectation}|{file_name}|{description}")


if __name__ == "__main__":
    main()
