#!/usr/bin/env python3
"""Lists the flops of every scan chain of a routed level in shift order, for pattern generation."""

import argparse
import sys

from check_floorplan import Lef, read_settings
from scan_order import RoutedDef

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
INVERTERS = ("sg13g2_inv_",)


class Tracer:
    def __init__(self, design, lef, partitions):
        self.design = design
        self.lef = lef
        self.partitions = partitions

    def sinks(self, net, inverted):
        """Scan inputs, partition scan inputs and output ports that a net reaches, through buffers
        and inverters, each with the polarity it sees."""
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out") and self.design.pins[pin]["direction"] == "OUTPUT":
                    found.append(("port", inverted, pin))
                continue
            master = self.design.components[inst]["master"]
            if self.lef.direction[master].get(pin) != "INPUT":
                continue
            if inst in self.partitions:
                if pin.startswith("scan_in"):
                    found.append(("partition", inverted, inst, pin))
                continue
            if pin == "SCD":
                found.append(("flop", inverted, inst))
                continue
            if master.startswith(BUFFERS):
                next_inverted = inverted
            elif master.startswith(INVERTERS):
                next_inverted = not inverted
            else:
                continue
            for out_pin, direction in self.lef.direction[master].items():
                if direction == "OUTPUT" and (inst, out_pin) in self.design.members_of_pin:
                    found += self.sinks(self.design.members_of_pin[(inst, out_pin)], next_inverted)
        return found

    def trace(self, scan_in):
        """The chain's steps from its scan_in port: flops, or a partition's chain, to its scan_out port."""
        net = self.design.members_of_pin.get(("PIN", scan_in))
        steps = []
        inverted = False
        while True:
            if net is None:
                raise ValueError("%s ends open after %d steps" % (scan_in, len(steps)))
            sinks = self.sinks(net, inverted)
            if len(sinks) != 1:
                raise ValueError("%s has %d successors on net %s" % (scan_in, len(sinks), net))
            sink = sinks[0]
            inverted = sink[1]
            if sink[0] == "port":
                return steps, sink[2], inverted
            if sink[0] == "flop":
                steps.append(("flop", sink[2], inverted))
                net = self.design.members_of_pin.get((sink[2], "Q"))
            else:
                out_pin = sink[3].replace("scan_in", "scan_out")
                steps.append(("partition", "%s %s to %s" % (sink[2], sink[3], out_pin), inverted))
                net = self.design.members_of_pin.get((sink[2], out_pin))
            if len(steps) > 100000:
                raise ValueError("%s does not end" % scan_in)


def port_index(name):
    return int(name.split("[")[1].rstrip("]"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    design = RoutedDef(args.def_file)
    tracer = Tracer(design, lef, settings.get("partitions", []))
    clock_of = {scan_in: clock for clock, scan_in, _ in settings["scan_chains"]}

    scan_ins = sorted((name for name, pin in design.pins.items()
                       if name.startswith("scan_in") and pin["direction"] == "INPUT"), key=port_index)
    if not scan_ins:
        sys.exit("CHAINS FAIL: no scan_in port in %s" % args.def_file)
    print("# Scan chains of %s in shift order, from scan_in to scan_out. A flop marked" % args.design)
    print("# inverted takes the complement of the bit that left the chain's previous element.")
    if tracer.partitions:
        print("# A chain through a partition runs through the partition's chain of that pin.")
    flops = 0
    for scan_in in scan_ins:
        try:
            steps, scan_out, inverted = tracer.trace(scan_in)
        except ValueError as error:
            sys.exit("CHAINS FAIL: %s" % error)
        if port_index(scan_out) != port_index(scan_in):
            sys.exit("CHAINS FAIL: %s ends at %s" % (scan_in, scan_out))
        count = sum(kind == "flop" for kind, _, _ in steps)
        flops += count
        print()
        if scan_in in clock_of:
            print("chain %s %s clock %s flops %d" % (scan_in, scan_out, clock_of[scan_in], count))
        elif steps and count == 0:
            print("chain %s %s through a partition" % (scan_in, scan_out))
        else:
            sys.exit("CHAINS FAIL: %s is not in the settings and does not pass through a partition" % scan_in)
        previous = False
        for position, (kind, name, polarity) in enumerate(steps, 1):
            mark = " inverted" if polarity != previous else ""
            print("  %4d %s %s%s" % (position, kind, name.replace("\\", ""), mark))
            previous = polarity
        if inverted != previous:
            print("  out inverted")
    print()
    print("# %d chains, %d flops of %s's own" % (len(scan_ins), flops, args.design))


if __name__ == "__main__":
    main()
