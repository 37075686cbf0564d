#!/usr/bin/env python3
"""Clock latency and SRAM advance across both levels."""

import argparse
import re
import sys
from pathlib import Path

# Least SRAM clock advance at each corner, after derating (specification,
# SRAM read and input hold). The typical corner is reported only.
NEEDED_ADVANCE = {"slow": 1.0, "fast": 0.45}
SRAM_COUNT = 12
GROUPS = {"clk_core": ["txb", "upper_bank", "registers", "sram"], "clk_reg": ["txb", "registers"]}

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
LATENCY = re.compile(rf"latency (\S+) (\S+) (\d+) {NUMBER} (\S+) {NUMBER} (\S+) {NUMBER} {NUMBER}")
ADVANCE = re.compile(rf"advance (\S+) (?:{NUMBER}|(none)) (\d+) (?:{NUMBER}|none)")
PLAIN = re.compile(r"(mode|corner) (\S+)")
UNCLOCKED = re.compile(r"unclocked (\d+)")


def read_summary(path):
    """Return latencies, advances and plain fields of one corner, and the faults found."""
    if not path.is_file():
        return None, [f"{path}: no summary, so the session did not finish"]
    latencies = {}
    advances = {}
    fields = {}
    faults = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end":
            ended = True
        elif match := LATENCY.fullmatch(line):
            clock, group, count, earliest, _, latest, _, skew, mean = match.groups()
            latencies[(clock, group)] = {"count": int(count), "min": float(earliest), "max": float(latest),
                                         "skew": float(skew), "mean": float(mean)}
        elif match := ADVANCE.fullmatch(line):
            macro, advance, none, registers, hold = match.groups()
            advances[macro] = (None if none else float(advance), int(registers),
                               None if hold is None else float(hold))
        elif match := PLAIN.fullmatch(line):
            fields[match.group(1)] = match.group(2)
        elif match := UNCLOCKED.fullmatch(line):
            fields["unclocked"] = int(match.group(1))
        else:
            faults.append(f"{path}:{number}: cannot parse '{line}'")
    for key in ("mode", "corner", "unclocked"):
        if key not in fields:
            faults.append(f"{path}: the {key} line is absent")
    if not ended:
        faults.append(f"{path}: the end line is absent")
    for clock, groups in GROUPS.items():
        for group in groups:
            if (clock, group) not in latencies:
                faults.append(f"{path}: no latency of {clock} at the {group} clock pins")
    if not advances:
        faults.append(f"{path}: the SRAM advance is absent")
    return (latencies, advances, fields), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of skew_CORNER.txt summaries")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    print(f"Reading the clock summaries in {args.folder}")
    faults = []
    for corner in args.corners:
        summary, found = read_summary(args.folder / f"skew_{corner}.txt")
        faults += found
        if summary is None:
            continue
        latencies, advances, fields = summary
        if fields.get("corner") != corner:
            faults.append(f"skew_{corner}.txt holds corner {fields.get('corner')}")

        print(f"Clock latency at {corner} (ns, midway between early and late)")
        print(f"  {'clock':<9} {'group':<11} {'pins':>5} {'min':>7} {'max':>7} {'skew':>7} {'mean':>7}")
        for (clock, group), item in sorted(latencies.items()):
            print(f"  {clock:<9} {group:<11} {item['count']:5d} {item['min']:7.3f} {item['max']:7.3f} "
                  f"{item['skew']:7.3f} {item['mean']:7.3f}")
        partition = latencies.get(("clk_core", "upper_bank"))
        top = latencies.get(("clk_core", "txb"))
        if partition and top:
            offset = partition["mean"] - top["mean"]
            print(f"  upper_bank registers are clocked {abs(offset):.3f} ns {'after' if offset >= 0 else 'before'} "
                  f"the txb registers on average")
        if fields.get("unclocked"):
            faults.append(f"{corner}: {fields['unclocked']} register or SRAM clock pins without a clock")

        needed = NEEDED_ADVANCE.get(corner)
        print(f"SRAM clock advance over the input registers at {corner}, and the inputs' hold slack (ns)"
              + (f", advance at least {needed:.3f}" if needed is not None else ", no advance limit at this corner"))
        print(f"  {'macro':<42} {'advance':>7} {'registers':>9} {'input hold':>10}")
        for macro, (advance, registers, hold) in sorted(advances.items()):
            text = "none" if advance is None else f"{advance:.3f}"
            slack = "none" if hold is None else f"{hold:.3f}"
            print(f"  {macro:<42} {text:>7} {registers:9d} {slack:>10}")
            if advance is None:
                faults.append(f"{corner}: {macro} has no input register to compare with")
            elif needed is not None and advance < needed:
                faults.append(f"{corner}: {macro} is clocked {advance:.3f} ns ahead of its input registers, "
                              f"{needed:.3f} needed")
        if advances and len(advances) != SRAM_COUNT:
            faults.append(f"{corner}: {len(advances)} SRAMs found, {SRAM_COUNT} expected")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"level-skew: FAIL, {len(faults)} faults at {len(args.corners)} corners")
        sys.exit(1)
    print(f"level-skew: PASS, every clock pin clocked and every SRAM advance met at {len(args.corners)} corners")


if __name__ == "__main__":
    main()
