#!/usr/bin/env python3
"""Bad input of the top's constraint gap stop.

Writes copies of the top's functional constraints into OUT_DIR in which
m_axis_tdata[7] has no output delay, so that global placement must stop on
one new unconstrained endpoint. Fails if the lines that it edits are not
found, so that a change of the constraints cannot leave the case unchanged.
"""
import pathlib
import re
import sys

PORT = "m_axis_tdata[7]"


def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    func = pathlib.Path("constraints/drz_top_func.sdc").read_text()
    common = pathlib.Path("constraints/drz_top_common.sdc").read_text()

    func, count = re.subn(r"^source constraints/drz_top_common\.sdc$",
                          f"source {out_dir}/drz_top_common.sdc", func, flags=re.M)
    if count != 1:
        sys.exit("CASE FAIL: the func constraints do not source the common file once")

    keep = ("# Case: every m_axis port but one keeps its output delay\n"
            "set m_axis_kept {}\n"
            "foreach port [get_ports m_axis_*] {\n"
            f"  if {{[get_full_name $port] ne {{{PORT}}}}} {{\n"
            "    lappend m_axis_kept $port\n"
            "  }\n"
            "}\n")
    common, count = re.subn(r"^(set_output_delay .*) \[get_ports m_axis_\*\]$",
                            r"\1 $m_axis_kept", common, flags=re.M)
    if count != 2:
        sys.exit(f"CASE FAIL: expected the two m_axis output delays, found {count}")
    common = common.replace("# Output stream (east)\n", "# Output stream (east)\n" + keep, 1)
    if keep not in common:
        sys.exit("CASE FAIL: no output stream section in the common constraints")

    (out_dir / "drz_top_func.sdc").write_text(func)
    (out_dir / "drz_top_common.sdc").write_text(common)
    print(f"case written: {PORT} without output delay, in {out_dir}")


if __name__ == "__main__":
    main()
