#!/usr/bin/env python3
"""Turns output ports of a flat netlist into plain wires.

The scan outputs exist in the layout's netlist but not in the RTL, so the
equivalence check compares a copy without them.
"""
import argparse
import re
import sys


def strip(text, top, ports):
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"strip_port: module {top} not found")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_port: not in the port list of {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]
    body_start = header.index(");", start.end()) + 2
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                              lambda m: "wire" + (m.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"strip_port: {count} output declarations of {port}")
    return header[:body_start] + body + header[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
