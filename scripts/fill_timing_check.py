#!/usr/bin/env python3
"""Slack of both levels with and without their fill"""

import argparse
import sys
from pathlib import Path


def read_summary(path):
    """Worst slacks and worst paths of one session."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} was cut off")
    summary = {"paths": {}, "nets": {"setup": {}, "hold": {}}}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("setup", "hold") and words[1] == "wns":
            summary[words[0]] = float(words[2])
        elif words[0] == "path":
            summary["paths"][words[1]] = (float(words[3]), words[5], words[7])
        elif words[0] == "net":
            summary["nets"][words[1]][words[2]] = float(words[3])
        elif words[0] not in ("mode", "corner"):
            raise ValueError(f"{path}: unread line '{line}'")
    for key in ("setup", "hold"):
        if key not in summary or key not in summary["paths"]:
            raise ValueError(f"{path} has no {key} figures")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("without", type=Path, help="sessions on the parasitics without fill")
    parser.add_argument("with_fill", type=Path, help="sessions on the parasitics with the fill as ground")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = ["Slack of both levels, flat, with and without the fill taken as ground (ns)", "",
             "mode         corner  setup without  with     change   hold without  with     change"]
    failed = []
    paths = []
    for mode in args.modes:
        for corner in args.corners:
            try:
                without = read_summary(args.without / f"{mode}_{corner}.txt")
                with_fill = read_summary(args.with_fill / f"{mode}_{corner}.txt")
            except ValueError as problem:
                failed.append(str(problem))
                continue
            lines.append(f"{mode:12s} {corner:6s}  {without['setup']:13.4f}  {with_fill['setup']:7.4f}  "
                         f"{with_fill['setup'] - without['setup']:+7.4f}   {without['hold']:12.4f}  "
                         f"{with_fill['hold']:7.4f}  {with_fill['hold'] - without['hold']:+7.4f}")
            for check in ("setup", "hold"):
                if with_fill[check] <= 0:
                    failed.append(f"{check} slack {with_fill[check]:.4f} ns in {mode} at {corner} with the fill")
            paths.append((mode, corner, without, with_fill))

    # List the wires of each worst path, and what the fill adds to them
    lines += ["", "Wire capacitance of the nets on the worst paths without fill, and with it (pF)"]
    for mode, corner, without, with_fill in paths:
        for check in ("setup", "hold"):
            slack, start, end = without["paths"][check]
            after = with_fill["paths"][check]
            same = (after[1], after[2]) == (start, end)
            lines.append(f"{mode} {corner} {check}: {start} -> {end}, slack {slack:.4f} without, "
                         + (f"{after[0]:.4f} with the fill" if same else
                            f"worst with the fill {after[0]:.4f} on {after[1]} -> {after[2]}"))
            if not same:
                continue
            added = [(with_fill["nets"][check].get(net, wire) - wire, net, wire)
                     for net, wire in without["nets"][check].items()]
            total = sum(wire for _, _, wire in added)
            lines.append(f"    {len(added)} nets, wire capacitance {total:.5f} without, "
                         f"{total + sum(delta for delta, _, _ in added):.5f} with the fill")
            for delta, net, wire in sorted(added, reverse=True)[:3]:
                lines.append(f"    {net}: {wire:.5f} -> {wire + delta:.5f}")
    lines += ["", "failures: " + ("; ".join(failed) if failed else "none")]
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
