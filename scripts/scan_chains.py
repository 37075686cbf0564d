#!/usr/bin/env python3
"""Scan chains of the netlists."""

import argparse
import re
import sys

from netlist import Connectivity, read_directions, read_modules

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp_\d+")
SCAN_MUX = re.compile(r"sg13g2_mux2_\d+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLAMP = re.compile(r"sg13g2_and2_\d+")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+")
PARTITION = "upper_bank"


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


def source_port(netlist, bit):
    """The port that drives a bit through buffers and inverters, and whether it arrives
    inverted, or None."""
    inverted = False
    for _ in range(256):
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PORT":
            return pin, inverted
        if instance == "ASSIGN":
            bit = pin
            continue
        cell = netlist.cell(instance)
        if INVERTER.fullmatch(cell):
            inverted = not inverted
        elif not BUFFER.fullmatch(cell):
            return None
        bit = netlist.net(instance, "A")
    return None


def muxed_flop(netlist, mux):
    """The plain flop that a scan mux feeds alone, with scan_en on its select, or None."""
    if source_port(netlist, netlist.net(mux, "S")) != ("scan_en", False):
        return None
    loads = netlist.loads.get(netlist.net(mux, "X"), [])
    if len(loads) != 1:
        return None
    instance, pin = loads[0]
    if instance in ("PORT", "ASSIGN") or pin != "D" or not PLAIN_FLOP.fullmatch(netlist.cell(instance)):
        return None
    return instance


def next_on_chain(netlist, bit):
    """Scan inputs, partition scan input or ports that a bit reaches through buffers and clamps."""
    found = []
    pending = [(bit, False, None)]
    seen = set()
    while pending:
        current, inverted, clamp = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "PORT":
                if pin.startswith("scan_out"):
                    found.append((instance, pin, inverted, clamp))
                continue
            if instance == "ASSIGN":
                pending.append((pin, inverted, clamp))
                continue
            cell = netlist.cell(instance)
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append((instance, pin, inverted, clamp))
            elif SCAN_MUX.fullmatch(cell) and pin == "A1" and muxed_flop(netlist, instance):
                found.append((muxed_flop(netlist, instance), "D", inverted, clamp))
            elif cell == PARTITION and pin == "scan_in":
                found.append((instance, pin, inverted, clamp))
            elif BUFFER.fullmatch(cell):
                pending.append((netlist.net(instance, "X"), inverted, clamp))
            elif INVERTER.fullmatch(cell):
                pending.append((netlist.net(instance, "Y"), not inverted, clamp))
            elif CLAMP.fullmatch(cell):
                pending.append((netlist.net(instance, "X"), inverted, instance))
    return found


def clock_of(netlist, bit):
    """The port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(256):
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        instance, pin = driver
        if instance in ("PORT", "ASSIGN"):
            if instance == "PORT":
                return pin
            bit = pin
            continue
        cell = netlist.cell(instance)
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            bit = netlist.net(instance, "A")
        elif CLOCK_GATE.fullmatch(cell):
            bit = netlist.net(instance, "CLK")
        else:
            return f"{instance}/{pin}"
    return None


def trace(netlist, start, end_name, partition_chain):
    """Flops of one chain from a scan input bit to the scan output named end_name, each with
    the partition instance that holds it, or None."""
    flops = []
    inversions = 0
    clamps = []
    bit = start
    limit = len(netlist.module.instances) + 2
    for _ in range(limit):
        found = next_on_chain(netlist, bit)
        where = flops[-1][0] if flops else start
        if not found:
            fail(f"the chain from {start} stops after {where}")
        if len(found) > 1:
            fail(f"the chain from {start} branches after {where} to {', '.join(f'{i}/{p}' for i, p, _, _ in found)}")
        instance, pin, inverted, clamp = found[0]
        inversions += inverted
        if clamp:
            clamps.append(clamp)
        if instance == "PORT":
            if pin != end_name:
                fail(f"the chain from {start} ends at {pin}, not at {end_name}")
            return flops, inversions % 2 == 1, clamps
        if pin in ("SCD", "D"):
            flops.append((instance, None))
            bit = netlist.net(instance, "Q")
        else:
            if partition_chain is None:
                fail(f"the chain from {start} enters {instance} without its netlist")
            flops.extend((flop, instance) for flop, _ in partition_chain["flops"])
            inversions += partition_chain["inverted"]
            bit = netlist.net(instance, "scan_out")
        if bit is None:
            fail(f"the chain from {start} has no net after {instance}")
    fail(f"the chain from {start} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of txb")
    parser.add_argument("--partition", required=True, help="netlist of upper_bank")
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--order", help="text file to write with every chain's flops in shift order")
    args = parser.parse_args()

    print(f"Reading {args.partition} and {args.top}")
    outputs = read_directions(args.cells)
    partition_modules = read_modules(args.partition)
    if PARTITION not in partition_modules:
        fail(f"{args.partition} holds no module {PARTITION}")
    partition_module = partition_modules[PARTITION]
    outputs[PARTITION] = {port for port, direction in partition_module.direction.items() if direction == "output"}
    top_modules = read_modules(args.top)
    if "txb" not in top_modules:
        fail(f"{args.top} holds no module txb")

    # Trace the partition's chain first, since chain 5 of the top runs through it
    partition = Connectivity(partition_module, outputs)
    flops, inverted, _ = trace(partition, "scan_in", "scan_out", None)
    partition_flops = {name for name, (cell, _) in partition_module.instances.items() if SCAN_FLOP.fullmatch(cell)}
    missing = partition_flops - {flop for flop, _ in flops}
    if missing:
        fail(f"{len(missing)} flops of {PARTITION} are on no chain, {sorted(missing)[0]} first")
    partition_chain = {"flops": flops, "inverted": inverted}
    print(f"{PARTITION}: one chain of {len(flops)} flops")

    top = Connectivity(top_modules["txb"], outputs)
    chains = []
    on_chains = set()
    for index in range(len(top.module.bits("scan_in"))):
        flops, inverted, clamps = trace(top, f"scan_in[{index}]", f"scan_out[{index}]", partition_chain)
        clocks = set()
        for flop, holder in flops:
            if holder:
                clocks.add(clock_of(top, top.net(holder, "clk")))
            else:
                clocks.add(clock_of(top, top.net(flop, "CLK")))
                on_chains.add(flop)
        clock = ", ".join(sorted(str(c) for c in clocks))
        chains.append((flops, inverted, clock))
        print(f"chain {index}: {len(flops)} flops on {clock}{', inverted' if inverted else ''}"
              f"{', through ' + ', '.join(clamps) if clamps else ''}")

    # Every clocked flop must be on a chain, a plain one behind its scan mux.
    # Spare flops with tied clocks are not registers of the design.
    top_flops = {name for name, (cell, _) in top.module.instances.items() if SCAN_FLOP.fullmatch(cell)}
    for name, (cell, _) in top.module.instances.items():
        if PLAIN_FLOP.fullmatch(cell) and clock_of(top, top.net(name, "CLK")) in ("clk_core", "clk_reg"):
            top_flops.add(name)
    missing = top_flops - on_chains
    if missing:
        fail(f"{len(missing)} flops of txb are on no chain, {sorted(missing)[0]} first")

    with open(args.include, "w") as handle:
        handle.write(f"// Scan chains of {args.top} and {args.partition}\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(len(flops)) for flops, _, _ in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{"
                     + ", ".join(str(int(inverted)) for _, inverted, _ in chains) + "};\n")
        handle.write("localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{"
                     + ", ".join(f'"{clock}"' for _, _, clock in chains) + "};\n")
    if args.order:
        with open(args.order, "w") as handle:
            for index, (flops, _, clock) in enumerate(chains):
                handle.write(f"chain {index} {clock} {len(flops)}\n")
                handle.writelines(f"    {holder + '.' if holder else ''}{flop}\n" for flop, holder in flops)
    print(f"Wrote {args.include}")


if __name__ == "__main__":
    main()
