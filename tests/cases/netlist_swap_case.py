#!/usr/bin/env python3
"""Copies a netlist with two bits of one instance's bus pin exchanged."""

import argparse
import re
import sys

# An escaped name runs to the next white space, so it may hold commas and
# braces; anything else in a concatenation ends at a comma.
TOKEN = re.compile(r"\\\S+|[^,\s{}]+")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--bits", nargs=2, type=int, required=True, metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.compile(r"^\s*\S+\s+\\?%s\s*\(" % re.escape(arguments.instance), re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit("CASE FAIL: %d instances named %s in %s" % (len(matches), arguments.instance, arguments.netlist))
    start = matches[0].end()
    end = text.find(");", start)
    connection = re.compile(r"\.%s\s*\(\s*\{(.*?)\}\s*\)" % re.escape(arguments.pin), re.S)
    match = connection.search(text, start, end)
    if not match:
        sys.exit("CASE FAIL: %s of %s is not joined to a concatenation" % (arguments.pin, arguments.instance))

    # A concatenation lists the most significant bit first
    bits = TOKEN.findall(match.group(1))
    first, second = (len(bits) - 1 - bit for bit in arguments.bits)
    if not (0 <= first < len(bits) and 0 <= second < len(bits)):
        sys.exit("CASE FAIL: %s of %s has %d bits" % (arguments.pin, arguments.instance, len(bits)))
    if bits[first] == bits[second]:
        sys.exit("CASE FAIL: bits %d and %d of %s are one net, %s" % (
            arguments.bits[0], arguments.bits[1], arguments.pin, bits[first]))
    bits[first], bits[second] = bits[second], bits[first]
    joined = ".%s({ %s })" % (arguments.pin, ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits))
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + joined + text[match.end():])
    print("case: %s.%s[%d] and [%d] exchanged (%s, %s)" % (
        arguments.instance, arguments.pin, arguments.bits[0], arguments.bits[1], bits[second], bits[first]))


if __name__ == "__main__":
    main()
