#!/usr/bin/env python3
"""Tabulates the sign-off's workload power of two releases, per partition and in all, from each level's report."""

import argparse
import json
import pathlib
import sys

SHARES = [
    ("SRAM macros", "macro_power_mw"),
    ("Sequential", "sequential_power_mw"),
    ("Clock network", "clock_power_mw"),
    ("Combinational", "combinational_power_mw"),
]
TOLERANCE = 0.001


class TableError(Exception):
    pass


def read_report(path):
    path = pathlib.Path(path)
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: figure["value"] for name, figure in power["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise TableError(f"{path}: no power figures ({error})")
    if power.get("status") != "pass":
        raise TableError(f"{path}: the power check says {power.get('status')}")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if total is None:
        raise TableError(f"{path}: no total item in the power check")
    return {"path": path.parent, "name": report.get("name"), "verdict": report.get("verdict"),
            "whole": not report.get("not_run"), "total": total, "figures": figures}


def close(a, b):
    return abs(a - b) <= TOLERANCE * max(abs(a), abs(b), 1e-9)


def level_figures(band, top, copies):
    """Each share per partition and in all, with the top's own cells added to the partitions."""
    partition, whole = band["figures"], top["figures"]
    counted = whole["macro_power_mw"]
    if not close(counted, copies * partition["power_mw"]):
        raise TableError(f"{top['path']} counts {counted:.3f} mW for its partitions, not {copies} x "
                         f"{partition['power_mw']:.3f} mW of {band['path']}")
    rows = {}
    for label, key in SHARES:
        own = 0.0 if key == "macro_power_mw" else whole[key]
        rows[label] = (partition[key], copies * partition[key] + own)
    rows["Total"] = (partition["power_mw"], whole["power_mw"])
    summed = sum(value[1] for label, value in rows.items() if label != "Total")
    if not close(summed, whole["power_mw"]):
        raise TableError(f"{top['path']}: the shares add up to {summed:.3f} mW, not {whole['power_mw']:.3f} mW")
    rows["Workload time"] = (partition["workload_ns"] / 1000.0, whole["workload_ns"] / 1000.0)
    rows["Workload energy"] = (partition["workload_energy_nj"] / 1000.0, whole["workload_energy_nj"] / 1000.0)
    return rows


def cell(label, value, total):
    if label == "Workload time":
        return f"{value:,.1f} us"
    if label == "Workload energy":
        return f"{value:.2f} uJ"
    if label == "Total":
        return f"{value:.2f} mW"
    return f"{value:.2f} mW ({100.0 * value / total:.1f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "BAND", "TOP"),
                        help="a release's partition and top reports")
    parser.add_argument("--copies", type=int, default=4, help="partitions in the top")
    args = parser.parse_args()

    releases = []
    try:
        for name, band_path, top_path in args.release:
            band, top = read_report(band_path), read_report(top_path)
            releases.append((name, band, top, level_figures(band, top, args.copies)))
    except TableError as error:
        print(f"POWER FAIL {error}")
        return 1

    corners = {run["total"].rsplit("corner ", 1)[-1] for _, band, top, _ in releases for run in (band, top)}
    print("Workload power, estimated at the typical corner alone "
          f"({', '.join(sorted(corners))}), each partition counted {args.copies} times in all.\n")
    for name, band, top, _ in releases:
        for level, run in (("partition", band), ("top", top)):
            kind = "whole run" if run["whole"] else "power check alone"
            counted = f", each partition counted at the partition's {band['figures']['power_mw']:.2f} mW" \
                if level == "top" else ""
            print(f"- Release {name} {level}: {run['path']} ({run['name']}, {kind}, {run['verdict']}): "
                  f"{run['total']}{counted}")
    print()

    columns = [f"Release {name}, {level}" for name, *_ in releases for level in ("partition", "in all")]
    change = len(releases) == 2
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Share")
    for column in columns:
        print(f"     - {column}")
    if change:
        print("     - Change in all")
    for label in [label for label, _ in SHARES] + ["Total", "Workload time", "Workload energy"]:
        print(f"   * - {label}")
        for _, _, _, rows in releases:
            for place in (0, 1):
                print(f"     - {cell(label, rows[label][place], rows['Total'][place])}")
        if change:
            before, after = releases[0][3][label][1], releases[1][3][label][1]
            print(f"     - {100.0 * (after - before) / before:+.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
