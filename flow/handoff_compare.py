#!/usr/bin/env python3
"""Holds the hand-off's own timing of the top to the sign-off's figures.

Reads the 'HANDOFF STA' lines of a session log and the sign-off report of
the same layout, and fails where a slack differs by more than 2% of the
clock period, or where either side lacks a figure.
"""
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": ("setup", "output_setup"), "hold": ("hold", "output_hold")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period", type=float, default=8.695)
    args = parser.parse_args()

    measured = {}
    with open(args.log) as handle:
        text = handle.read()
    if "HANDOFF STA done" not in text:
        sys.exit("COMPARE FAIL: the session did not finish")
    for mode, corner, check, slack in re.findall(
            r"^HANDOFF STA (\S+) (\S+) (\S+) (\S+) \S+$", text, flags=re.M):
        if mode == args.mode:
            measured[(corner, check)] = float(slack)

    with open(args.report) as handle:
        report = json.load(handle)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}

    bound = 0.02 * args.period
    failed = 0
    print(f"{'corner':8} {'check':6} {'hand-off':>9} {'sign-off':>9} {'diff':>7}  bound {bound:.3f} ns")
    for corner, full_corner in CORNERS.items():
        for check, names in CHECKS.items():
            values = []
            for name in names:
                key = f"{name}/{args.mode}/{full_corner}"
                if key not in items:
                    sys.exit(f"COMPARE FAIL: the sign-off report has no {key}")
                values.append(float(items[key]["text"].split()[0]))
            signoff = min(values)
            if (corner, check) not in measured:
                sys.exit(f"COMPARE FAIL: the session gave no {check} slack at {corner}")
            own = measured[(corner, check)]
            diff = own - signoff
            result = "ok" if abs(diff) <= bound else "FAIL"
            failed += result != "ok"
            print(f"{corner:8} {check:6} {own:9.4f} {signoff:9.4f} {diff:+7.4f}  {result}")
    if failed:
        sys.exit(f"COMPARE FAIL: {failed} slacks differ by more than {bound:.3f} ns")
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
