#!/usr/bin/env python3
"""Static IR drop of each rail over both levels."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

# Drop limit at the workload, shared by the levels (specification, Power)
LIMIT_PCT = 1.6
SUPPLY_V = 1.2

# Levels whose drops add on each rail
RAILS = {"VDD": ["txb"], "VDD_SW": ["txb", "upper_bank"], "VSS": ["txb", "upper_bank"]}

ITEM = re.compile(r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % \(at most [^)]*\), "
                  r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) mV at (.+)")


class ReportFault(Exception):
    pass


def close(first, second):
    """Whether two drops in mV agree within the rounding of the report's text."""
    return abs(first - second) <= max(0.01, 0.005 * abs(second))


def level_drops(folder, level, layout):
    """Return the drop in mV of each rail of a level, from its sign-off report on the layout."""
    path = folder / "report.json"
    if not path.is_file():
        raise ReportFault(f"{path} is missing, so the {level} drop is unknown")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportFault(f"{path} cannot be read: {error}")
    if layout is not None:
        if not layout.is_file():
            raise ReportFault(f"{layout} is missing")
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            raise ReportFault(f"{path} judged another layout than {layout}")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportFault(f"{path} has no figure {name}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise ReportFault(f"{path} has no ir check with items")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.fullmatch(item.get("text", ""))
        if not match:
            raise ReportFault(f"{path}: cannot parse the ir item {name}: '{item.get('text')}'")
        percent, millivolts, where = match.groups()
        percent, millivolts = float(percent), float(millivolts)
        drops[name[len("drop/"):]] = (millivolts, where, percent)
        if not close(percent / 100 * SUPPLY_V * 1000, millivolts):
            raise ReportFault(f"{path}: item {name} gives {percent} % and {millivolts} mV, which differ "
                              f"at {SUPPLY_V} V")
    if not drops:
        raise ReportFault(f"{path}: the ir check has no drop item")
    worst = max(drops.values(), key=lambda drop: drop[2])
    if abs(worst[2] - figures["ir_drop_pct"]) > 1e-4 or not close(worst[0], figures["ir_drop_mv"]):
        raise ReportFault(f"{path}: the worst rail ({worst[2]} %, {worst[0]} mV) does not give its figures "
                          f"ir_drop_pct {figures['ir_drop_pct']} and ir_drop_mv {figures['ir_drop_mv']}")
    print(f"  {level}: ir_drop_pct {figures['ir_drop_pct']:.4f} %, ir_drop_mv {figures['ir_drop_mv']:.3f} mV, "
          f"check {check.get('status')}")
    for rail, (millivolts, where, _) in sorted(drops.items()):
        print(f"    {rail:<7} {millivolts:7.3f} mV at {where}")
    return drops


def partition_pin_voltage(folder, rail, instance):
    """Return the lowest voltage on the partition's pins of a rail at the top."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise ReportFault(f"{path} is missing, so the {rail} drop at {instance} is unknown")
    lowest = None
    with path.open(newline="") as source:
        for number, row in enumerate(csv.DictReader(source), 2):
            try:
                if row["Instance"] == instance:
                    voltage = float(row["Voltage"])
                    lowest = voltage if lowest is None else min(lowest, voltage)
            except (KeyError, TypeError, ValueError):
                raise ReportFault(f"{path}:{number}: cannot parse the row {row}")
    if lowest is None:
        raise ReportFault(f"{path} has no pin of {instance}, so {rail} does not reach the partition")
    return lowest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="sign-off output of txb")
    parser.add_argument("--partition", type=Path, required=True, help="sign-off output of upper_bank")
    parser.add_argument("--instance", default="u_upper_bank")
    parser.add_argument("--top-def", type=Path, help="final layout that the top's report must have judged")
    parser.add_argument("--partition-def", type=Path, help="final layout that the partition's report must have judged")
    args = parser.parse_args()

    print("Reading the sign-off reports")
    faults = []
    drops = {}
    for level, folder, layout in (("txb", args.top, args.top_def), ("upper_bank", args.partition, args.partition_def)):
        try:
            drops[level] = level_drops(folder, level, layout)
        except ReportFault as error:
            faults.append(str(error))

    # Check that the top's switched rail reaches the partition, where its drop adds to the partition's own
    if "txb" in drops:
        try:
            voltage = partition_pin_voltage(args.top, "VDD_SW", args.instance)
            print(f"  txb: VDD_SW at the pins of {args.instance} {voltage:.6f} V at lowest, "
                  f"{(SUPPLY_V - voltage) * 1000:.3f} mV below the supply")
        except ReportFault as error:
            faults.append(str(error))

    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1000
    print(f"Rail sums against {LIMIT_PCT} % ({limit_mv:.1f} mV)")
    print(f"  {'rail':<7} {'txb (mV)':>9} {'upper_bank (mV)':>16} {'sum (mV)':>9} {'sum (%)':>8}")
    for rail, levels in RAILS.items():
        parts = {}
        for level in levels:
            if level not in drops:
                continue
            if rail not in drops[level]:
                faults.append(f"{level} reports no drop on {rail}")
                continue
            parts[level] = drops[level][rail][0]
        if len(parts) != len(levels):
            print(f"  {rail:<7} {'incomplete':>9}")
            continue
        total = sum(parts.values())
        shown = {level: f"{parts[level]:.3f}" if level in parts else "-" for level in ("txb", "upper_bank")}
        print(f"  {rail:<7} {shown['txb']:>9} {shown['upper_bank']:>16} {total:9.3f} "
              f"{100 * total / (SUPPLY_V * 1000):8.3f}")
        if total > limit_mv:
            faults.append(f"{rail} drops {total:.3f} mV over both levels, at most {limit_mv:.1f} mV")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"ir-sum: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        sys.exit(1)
    print(f"ir-sum: PASS, every rail within {LIMIT_PCT} % over both levels")


if __name__ == "__main__":
    main()
