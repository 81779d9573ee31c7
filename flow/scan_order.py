#!/usr/bin/env python3
"""Order of the flops on every scan chain of two layouts of one level, compared chain by chain."""

import argparse
import re
import sys

from check_floorplan import Checker, Def, Lef, read_settings


class RoutedDef(Def):
    """A routed DEF, whose nets' connections stop at their first option."""

    def read_nets(self, body):
        for statement in self.statements(body):
            head = statement.split(" + ")[0]
            name = head.split()[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = members
            for member in members:
                self.members_of_pin[member] = name


def chains_of(def_path, level, lef, settings):
    checker = Checker(level, RoutedDef(def_path), lef, settings)
    chains = {}
    for clock, scan_in, scan_out in settings["scan_chains"]:
        flops, end, error = checker.trace_chain(scan_in)
        if error or end != ("PIN", scan_out):
            sys.exit(f"scan_order: {scan_in} in {def_path} does not reach {scan_out}: {error or end}")
        chains[scan_in] = (clock, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--old", required=True, help="DEF of the older layout")
    parser.add_argument("--new", required=True, help="DEF of the newer layout")
    parser.add_argument("--names", nargs=2, default=("old", "new"), metavar="NAME")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--require-same", action="store_true", help="fail unless every chain keeps its order")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    settings = read_settings(args.settings)
    old = chains_of(args.old, args.level, lef, settings)
    new = chains_of(args.new, args.level, lef, settings)

    same = 0
    print(f"{'chain':14} {'clock':9} {args.names[0] + ' flops':>10} {args.names[1] + ' flops':>10} "
          f"{'in place':>9}  first difference")
    for scan_in in sorted(old, key=lambda name: int(name.split("[")[1].rstrip("]"))):
        clock, old_flops = old[scan_in]
        new_flops = new[scan_in][1]
        in_place = sum(a == b for a, b in zip(old_flops, new_flops))
        first = next((index for index, (a, b) in enumerate(zip(old_flops, new_flops)) if a != b), None)
        if first is None and len(old_flops) != len(new_flops):
            first = min(len(old_flops), len(new_flops))
        if first is None:
            same += 1
            where = "none, the same order"
        else:
            where = (f"position {first}: {old_flops[first] if first < len(old_flops) else '-'} and "
                     f"{new_flops[first] if first < len(new_flops) else '-'}")
        print(f"{scan_in:14} {clock:9} {len(old_flops):10} {len(new_flops):10} {in_place:9}  {where}")
    print()
    if args.require_same and same != len(old):
        print(f"SCAN ORDER FAIL {args.level}: {len(old) - same} of {len(old)} chains changed their order")
        return 1
    print(f"SCAN ORDER {args.level}: {same} of {len(old)} chains in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
