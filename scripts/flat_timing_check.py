#!/usr/bin/env python3
"""Flat timing summary of both levels."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
LINES = [
    ("mode", re.compile(r"mode (\S+)")),
    ("corner", re.compile(r"corner (\S+)")),
    ("setup", re.compile(rf"setup wns {NUMBER} tns {NUMBER}")),
    ("hold", re.compile(rf"hold wns {NUMBER} tns {NUMBER}")),
    ("boundary", re.compile(rf"boundary setup (?:{NUMBER}|none) hold (?:{NUMBER}|none)")),
    ("partition_cells", re.compile(r"partition_cells (\d+)")),
    ("unannotated", re.compile(r"unannotated (\d+)")),
    ("end", re.compile(r"end")),
]


def read_summary(path):
    """Return the fields of one session's summary, or a list of its faults."""
    if not path.is_file():
        return None, [f"{path}: no summary, so the session did not finish"]
    fields = {}
    faults = []
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    for number, line in enumerate(lines, 1):
        for key, pattern in LINES:
            match = pattern.fullmatch(line)
            if match:
                if key in fields:
                    faults.append(f"{path}:{number}: {key} given twice")
                fields[key] = match.groups()
                break
        else:
            faults.append(f"{path}:{number}: cannot parse '{line}'")
    for key, _ in LINES:
        if key not in fields:
            faults.append(f"{path}: the {key} line is absent")
    return fields, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of MODE_CORNER.txt summaries")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"Reading the flat timing summaries in {args.folder}")
    faults = []
    rows = []
    for corner in args.corners:
        for mode in args.modes:
            fields, found = read_summary(args.folder / f"{mode}_{corner}.txt")
            faults += found
            if found:
                continue
            if fields["mode"] != (mode,) or fields["corner"] != (corner,):
                faults.append(f"{mode}_{corner}.txt holds mode {fields['mode'][0]} at {fields['corner'][0]}")
                continue
            setup_wns, setup_tns = (float(value) for value in fields["setup"])
            hold_wns, hold_tns = (float(value) for value in fields["hold"])
            boundary = tuple("-" if value is None else f"{float(value):.3f}" for value in fields["boundary"])
            rows.append((mode, corner, setup_wns, setup_tns, hold_wns, hold_tns) + boundary)
            if setup_wns < 0 or setup_tns < 0:
                faults.append(f"{mode} at {corner}: setup WNS {setup_wns:.3f} ns, TNS {setup_tns:.3f} ns")
            if hold_wns < 0 or hold_tns < 0:
                faults.append(f"{mode} at {corner}: hold WNS {hold_wns:.3f} ns, TNS {hold_tns:.3f} ns")
            if int(fields["partition_cells"][0]) == 0:
                faults.append(f"{mode} at {corner}: the partition was timed without its cells")
            if int(fields["unannotated"][0]):
                faults.append(f"{mode} at {corner}: {fields['unannotated'][0]} loaded nets without parasitics")

    print("Slack in ns, and the worst through the partition's pins")
    print(f"{'mode':<12} {'corner':<7} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
          f"{'pins setup':>11} {'pins hold':>10}")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, pins_setup, pins_hold in rows:
        print(f"{mode:<12} {corner:<7} {setup_wns:10.3f} {setup_tns:10.3f} {hold_wns:10.3f} {hold_tns:10.3f} "
              f"{pins_setup:>11} {pins_hold:>10}")
    for fault in faults:
        print(f"FAIL  {fault}")
    runs = len(args.modes) * len(args.corners)
    if faults:
        print(f"flat-timing: FAIL, {len(faults)} faults in {runs} mode and corner runs")
        sys.exit(1)
    print(f"flat-timing: PASS, setup and hold met in all {runs} mode and corner runs")


if __name__ == "__main__":
    main()
