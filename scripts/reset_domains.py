#!/usr/bin/env python3
"""Reset domains of a clock's flops."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

STATE_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
               "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2"}
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
MAX_PASSES = 100

# Kit cells that the RTL instantiates, by function. A clock gate passes only
# its clock input to a clock trace.
KIT_CELLS = {
    "sg13g2_and2_1": {"X": ("and", ["A", "B"])},
    "sg13g2_slgcp_1": {"GCLK": ("clock", ["CLK"])},
}


def write_boxes(models, out):
    """Write an empty module with the ports of each macro model."""
    lines = []
    for path in models:
        name = os.path.basename(path).rsplit(".", 1)[0]
        with open(path) as source:
            text = source.read()
        start = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.M)
        if start is None:
            raise ValueError(f"{path} does not define module {name}")
        body = text[start.end():]
        ports = re.findall(r"\w+", body[:body.index(");")])
        declared = {port: (direction, width or "") for direction, width, port in
                    re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M)}
        missing = [port for port in ports if port not in declared]
        if missing:
            raise ValueError(f"{path}: no direction for {', '.join(missing)}")
        lines.append(f"module {name} ({', '.join(ports)});")
        lines += [f"    {declared[port][0]} {declared[port][1]} {port};" for port in ports]
        lines.append("endmodule")
        print(f"Box {name}: {len(ports)} ports")
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, path, top, memories):
        with open(path) as source:
            design = json.load(source)
        if top not in design.get("modules", {}):
            raise ValueError(f"{path} holds no module {top}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.port_bit = {}
        self.names = {}
        self.widths = {}
        self.states = []
        self.combinational = []
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.port_bit[bit] = (name, index)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in STATE_TYPES:
                self.states.append(name)
            elif kind.startswith("$") or kind in KIT_CELLS:
                self.combinational.append(name)
            elif kind in memories:
                self.states.append(name)
            else:
                raise ValueError(f"cell {name} of type {kind} is neither a known cell nor a listed macro")
            for pin, bits in cell["connections"].items():
                if self.direction(name, pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin, index)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.widths[name] = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit][0])):
                    self.names[bit] = (name, index)
        self.state_set = set(self.states)
        self.order = self.levelize()

    def direction(self, cell, pin):
        directions = self.cells[cell].get("port_directions", {})
        if pin in directions:
            return directions[pin]
        kind = self.cells[cell]["type"]
        if kind in KIT_CELLS:
            return "output" if pin in KIT_CELLS[kind] else "input"
        if kind.startswith("$"):
            return "output" if pin in ("Y", "Q", "RD_DATA", "CO", "X") else "input"
        raise ValueError(f"no direction for pin {pin} of {cell} ({kind})")

    def label(self, cell):
        return cell[len("$driver$"):] if cell.startswith("$driver$") else cell

    def net_name(self, bit):
        if bit in self.names:
            name, index = self.names[bit]
            return f"{name}[{index}]" if self.widths[name] > 1 else name
        return f"net {bit}"

    def inputs_of(self, cell, pin, index):
        """Input bits on which output bit index of pin depends."""
        data = self.cells[cell]
        kind = data["type"]
        connections = data["connections"]
        if kind in KIT_CELLS:
            return [bit for source in KIT_CELLS[kind][pin][1] for bit in connections[source]]
        if kind in BITWISE_TYPES:
            picked = []
            for source in ("A", "B"):
                if source in connections:
                    bits = connections[source]
                    if index < len(bits):
                        picked.append(bits[index])
                    elif number(data["parameters"].get(f"{source}_SIGNED", "0")) and bits:
                        picked.append(bits[-1])
            return picked
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        return [bit for source, bits in connections.items() if self.direction(cell, source) == "input"
                for bit in bits]

    def levelize(self):
        """Order the combinational cells so that every cell follows its drivers."""
        depends = {}
        for cell in self.combinational:
            needed = set()
            for pin, bits in self.cells[cell]["connections"].items():
                if self.direction(cell, pin) != "input":
                    continue
                for bit in bits:
                    driver = self.driver.get(bit) if isinstance(bit, int) else None
                    if driver and driver[0] != cell and driver[0] not in self.state_set:
                        needed.add(driver[0])
            depends[cell] = needed
        order, done, active = [], set(), set()
        for first in self.combinational:
            stack = [(first, iter(sorted(depends[first])))]
            if first in done:
                continue
            active.add(first)
            while stack:
                cell, pending = stack[-1]
                following = next(pending, None)
                if following is None:
                    stack.pop()
                    active.discard(cell)
                    done.add(cell)
                    order.append(cell)
                elif following in active:
                    raise ValueError(f"combinational loop through {cell} and {following}")
                elif following not in done:
                    active.add(following)
                    stack.append((following, iter(sorted(depends[following]))))
        return order



def state_pins(netlist, cell):
    """Return per Q bit: (clock bit, async bit, active level, reset value bit, data bits)."""
    data = netlist.cells[cell]
    kind = data["type"]
    connections = data["connections"]
    parameters = data.get("parameters", {})
    if kind not in STATE_TYPES or kind.startswith("$mem"):
        return None
    width = len(connections["Q"])
    clock = connections.get("CLK", connections.get("EN", [None]))[0]
    data_bits = [[connections["D"][index]] + connections.get("EN", []) + connections.get("SRST", [])
                 for index in range(width)]
    if kind in ("$adff", "$adffe", "$adlatch"):
        level = number(parameters["ARST_POLARITY"])
        value = format(number(parameters["ARST_VALUE"]), f"0{width}b")[::-1]
        return [(clock, connections["ARST"][0], level, value[index], data_bits[index]) for index in range(width)]
    if kind in ("$aldff", "$aldffe"):
        level = number(parameters["ALOAD_POLARITY"])
        return [(clock, connections["ALOAD"][0], level, connections["AD"][index], data_bits[index])
                for index in range(width)]
    if kind in ("$dffsr", "$dffsre", "$dlatchsr"):
        clear = number(parameters["CLR_POLARITY"])
        return [(clock, connections["CLR"][index], clear, "0", data_bits[index]) for index in range(width)]
    return [(clock, None, None, None, data_bits[index]) for index in range(width)]


def known(bits):
    return all(value is not None for value in bits)


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def to_int(bits):
    return sum(value << index for index, value in enumerate(bits))


def evaluate(netlist, cell, value):
    """Three-valued outputs of a combinational cell: {bit: 0, 1 or None}."""
    data = netlist.cells[cell]
    kind = data["type"]
    connections = data["connections"]
    parameters = data.get("parameters", {})
    inputs = {pin: [value(bit) for bit in bits] for pin, bits in connections.items()
              if netlist.direction(cell, pin) == "input"}
    outputs = {pin: bits for pin, bits in connections.items() if netlist.direction(cell, pin) == "output"}
    result = {}

    def put(pin, values):
        for bit, level in zip(outputs[pin], values):
            if isinstance(bit, int):
                result[bit] = level

    if kind in KIT_CELLS:
        for pin, (function, sources) in KIT_CELLS[kind].items():
            levels = [level for source in sources for level in inputs[source]]
            if function == "and":
                put(pin, [0 if 0 in levels else (1 if known(levels) else None)])
            else:
                put(pin, [None])
        return result
    width = len(outputs.get("Y", []))

    def operand(pin):
        return extend(inputs[pin], width, number(parameters.get(f"{pin}_SIGNED", "0")))

    def reduce_or(levels):
        return 1 if 1 in levels else (0 if known(levels) else None)

    def reduce_and(levels):
        return 0 if 0 in levels else (1 if known(levels) else None)

    def invert(level):
        return None if level is None else 1 - level

    if kind in ("$pos", "$buf"):
        put("Y", operand("A"))
    elif kind == "$not":
        put("Y", [invert(level) for level in operand("A")])
    elif kind in ("$and", "$or", "$xor", "$xnor"):
        levels = []
        for left, right in zip(operand("A"), operand("B")):
            if kind == "$and":
                levels.append(reduce_and([left, right]))
            elif kind == "$or":
                levels.append(reduce_or([left, right]))
            elif left is None or right is None:
                levels.append(None)
            else:
                levels.append((left ^ right) ^ (kind == "$xnor"))
        put("Y", levels)
    elif kind in ("$mux", "$bwmux"):
        select = inputs["S"]
        levels = []
        for index, (left, right) in enumerate(zip(inputs["A"], inputs["B"])):
            choice = select[index] if kind == "$bwmux" else select[0]
            if choice is None:
                levels.append(left if left == right else None)
            else:
                levels.append(right if choice else left)
        put("Y", levels)
    elif kind == "$pmux":
        select = inputs["S"]
        slices = [inputs["B"][index * width:(index + 1) * width] for index in range(len(select))]
        if known(select) and sum(select) <= 1:
            put("Y", slices[select.index(1)] if 1 in select else inputs["A"])
        else:
            candidates = [inputs["A"]] + [part for part, choice in zip(slices, select) if choice != 0]
            put("Y", [column[0] if len(set(column)) == 1 else None for column in zip(*candidates)])
    elif kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$logic_and", "$logic_or"):
        if kind == "$reduce_and":
            level = reduce_and(inputs["A"])
        elif kind == "$logic_not":
            level = invert(reduce_or(inputs["A"]))
        elif kind == "$logic_and":
            level = reduce_and([reduce_or(inputs["A"]), reduce_or(inputs["B"])])
        elif kind == "$logic_or":
            level = reduce_or([reduce_or(inputs["A"]), reduce_or(inputs["B"])])
        else:
            level = reduce_or(inputs["A"])
        put("Y", extend([level], width, False))
    elif kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(inputs["A"]), len(inputs["B"]))
        signed = number(parameters.get("A_SIGNED", "0")) and number(parameters.get("B_SIGNED", "0"))
        pairs = list(zip(extend(inputs["A"], size, signed), extend(inputs["B"], size, signed)))
        if any(left is not None and right is not None and left != right for left, right in pairs):
            equal = 0
        else:
            equal = 1 if all(left is not None and right is not None for left, right in pairs) else None
        put("Y", extend([equal if kind in ("$eq", "$eqx") else invert(equal)], width, False))
    else:
        for pin, bits in outputs.items():
            put(pin, [None] * len(bits))
    return result


def settle(netlist, ties, asserted, start):
    """Fixpoint of the design's state under one set of port levels.

    Flops that the asserted levels reset take their reset value. Every other
    flop keeps its value from start, or, with start None, takes the value of
    its D input once that is a constant, as reset synchronizer stages do."""
    values = {}
    pins = {cell: state_pins(netlist, cell) for cell in netlist.states}

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        return values.get(bit)

    state_values = dict(start or {})
    for port_bit, (name, index) in netlist.port_bit.items():
        level = asserted.get(name, ties.get(name))
        if level is not None:
            state_values[port_bit] = level
    triggered = {}
    for passes in range(MAX_PASSES):
        values = dict(state_values)
        for cell in netlist.order:
            values.update(evaluate(netlist, cell, value))
        changed = False
        for cell in netlist.states:
            if pins[cell] is None:
                continue
            for index, (clock, reset, level, reset_value, data) in enumerate(pins[cell]):
                q = netlist.cells[cell]["connections"]["Q"][index]
                if not isinstance(q, int):
                    continue
                active = None if reset is None else value(reset)
                trigger = "no" if reset is None or (active is not None and active != level) else (
                    "yes" if active == level else "maybe")
                if trigger == "yes":
                    new = value(reset_value)
                elif start is not None:
                    new = start.get(q)
                    if trigger == "maybe" and new != value(reset_value):
                        new = None
                else:
                    new = value(data[0]) if len(data) == 1 else None
                    if trigger == "maybe" and new != value(reset_value):
                        new = None
                triggered[(cell, index)] = trigger
                if state_values.get(q) != new:
                    state_values[q] = new
                    changed = True
        if not changed:
            return values, triggered, passes + 1
    raise ValueError(f"the state did not settle in {MAX_PASSES} passes")


def trace_clock(netlist, bit):
    """Clock ports that reach a clock pin through logic and clock gates."""
    found, seen, pending = set(), set(), [bit]
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.port_bit:
            found.add(netlist.port_bit[bit][0])
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        cell, pin, index = driver
        if cell in netlist.state_set:
            found.add(f"flop {netlist.label(cell)}")
            continue
        pending += netlist.inputs_of(cell, pin, index)
    return found


def fan_in(netlist, bits, selects=None):
    """State bits and input ports in the combinational fan-in of bits.

    With selects, a multiplexer whose select is constant there is followed
    only through its chosen input."""
    sources, ports, seen, pending = set(), set(), set(), list(bits)
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.port_bit:
            ports.add(netlist.port_bit[bit][0])
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        cell, pin, index = driver
        if cell in netlist.state_set:
            sources.add((cell, index) if netlist.cells[cell]["type"] in STATE_TYPES else (cell, None))
            continue
        data = netlist.cells[cell]
        choice = selects.get(data["connections"]["S"][0]) if selects and data["type"] == "$mux" else None
        if choice is not None:
            pending.append(data["connections"]["B" if choice else "A"][index])
        else:
            pending += netlist.inputs_of(cell, pin, index)
    return sources, ports


def source_files(cell_data, root):
    source = cell_data.get("attributes", {}).get("src", "")
    return {os.path.realpath(os.path.join(root, part.rsplit(":", 1)[0])) for part in source.split("|") if part}


def bit_range(indices, width):
    indices = sorted(index for index in indices if index is not None)
    if not indices or width == 1:
        return ""
    if len(indices) == 1:
        return f"[{indices[0]}]"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]"
    return f"[{len(indices)} bits]"


def check(arguments):
    with open(arguments.design) as source:
        design = json.load(source)
    resets = {entry["port"]: 0 if entry["active"] == "low" else 1
              for entry in [design["reset"]] + design.get("more_resets", [])}
    clocks = {entry["port"] for entry in design["clocks"]}
    if arguments.clock not in clocks:
        raise ValueError(f"{arguments.clock} is not a clock of {arguments.design}")
    ties = {}
    for tie in arguments.tie:
        name, level = tie.split("=")
        ties[name] = int(level)
    memories = set(design.get("macros", []))

    print(f"Reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, design["top"], memories)
    absent = sorted((set(ties) | set(resets) | {arguments.clock}) - set(netlist.ports))
    if absent:
        raise ValueError(f"{design['top']} has no port {', '.join(absent)}")
    flop_bits = sum(len(netlist.cells[cell]["connections"]["Q"]) for cell in netlist.states
                    if netlist.cells[cell]["type"] in STATE_TYPES)
    print(f"Elaborated {design['top']}: {len(netlist.cells)} cells, {flop_bits} flop bits, "
          f"{sum(1 for cell in netlist.states if netlist.cells[cell]['type'] not in STATE_TYPES)} macros")

    # Find the synchronizer modules' files
    synchronizers = {}
    for path in arguments.source:
        with open(path) as source:
            for name in re.findall(r"^\s*module\s+(\w+)", source.read(), re.M):
                if name in arguments.synchronizer:
                    synchronizers[os.path.realpath(path)] = name
    missing = set(arguments.synchronizer) - set(synchronizers.values())
    if missing:
        raise ValueError(f"no source file defines {', '.join(sorted(missing))}")

    # Sort the flops by clock
    pins = {cell: state_pins(netlist, cell) for cell in netlist.states}
    domain = {}
    for cell, bits in pins.items():
        if bits is not None:
            domain[cell] = frozenset(trace_clock(netlist, bits[0][0]))
    checked = sorted(cell for cell, found in domain.items() if found == {arguments.clock})
    checked_bits = sum(len(pins[cell]) for cell in checked)
    mixed = sorted(cell for cell, found in domain.items() if arguments.clock in found and len(found) > 1)
    print(f"Flops on {arguments.clock}: {len(checked)} registers, {checked_bits} bits")
    for cell in mixed:
        print(f"  ERROR: {netlist.label(cell)} has a clock from {', '.join(sorted(domain[cell]))}")
    if not checked:
        print(f"ERROR: no flop is clocked by {arguments.clock} alone, so nothing was checked")
        print("RESET DOMAINS FAIL, the check could not run")
        return 1

    # Yosys writes source paths with links resolved, so compare real paths
    sources = {os.path.realpath(path) for path in arguments.source}
    if not any(source_files(netlist.cells[cell], arguments.root) & sources for cell in checked):
        raise ValueError(f"no flop on {arguments.clock} names a source file that was read")

    def module_of(cell):
        for path in source_files(netlist.cells[cell], arguments.root):
            if path in synchronizers:
                return synchronizers[path]
        return None

    # Assert each reset alone from the quiet state
    released_levels = {port: 1 - level for port, level in resets.items()}
    quiet, _, passes = settle(netlist, ties, released_levels, None)
    print(f"Quiet state with {', '.join(f'{name}={level}' for name, level in sorted({**ties, **released_levels}.items()))}: "
          f"{passes} passes")
    quiet_state = {}
    for cell in netlist.states:
        if pins[cell] is not None:
            for bit in netlist.cells[cell]["connections"]["Q"]:
                if isinstance(bit, int):
                    quiet_state[bit] = quiet.get(bit)
    triggers = {}
    for port, level in sorted(resets.items()):
        _, triggered, passes = settle(netlist, ties, {**released_levels, port: level}, quiet_state)
        triggers[port] = triggered
        held = {cell for (cell, index), trigger in triggered.items() if trigger == "yes"}
        unknown = defaultdict(set)
        for (cell, index), trigger in triggered.items():
            if trigger == "maybe":
                unknown[netlist.net_name(pins[cell][index][1])].add(cell)
        print(f"{port} asserted alone: {len(held)} registers reset, {passes} passes")
        for net, cells in sorted(unknown.items()):
            print(f"  {len(cells)} registers with a reset of unknown level on {net}")

    def resets_of(cell, index, kinds):
        return {port for port in resets if triggers[port].get((cell, index)) in kinds}

    def reset_net(cell, index):
        reset = pins[cell][index][1]
        return netlist.net_name(reset) if isinstance(reset, int) else "none"

    # Judge the fan-in of every flop on the clock
    failures = 0
    offending = defaultdict(lambda: defaultdict(set))
    skipped = []
    for cell in checked:
        if module_of(cell):
            skipped.append(cell)
            continue
        for index, (clock, reset, level, reset_value, data) in enumerate(pins[cell]):
            own = resets_of(cell, index, {"yes"})
            sources, _ = fan_in(netlist, data)
            for source, source_index in sources:
                if source_index is None:
                    continue
                for port in resets_of(source, source_index, {"yes", "maybe"}) - own:
                    offending[(cell, port)][source].add((index, source_index))
    print(f"Fan-in of {len(checked) - len(skipped)} registers judged; "
          f"{len(skipped)} synchronizer registers take asynchronous inputs by design: "
          f"{', '.join(netlist.label(cell) for cell in skipped)}")
    accepted = {}
    if arguments.accept:
        with open(arguments.accept) as handle:
            for number_, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split(None, 2)
                if len(fields) < 3:
                    raise ValueError(f"{arguments.accept}:{number_}: want a register, a reset port and a reason")
                accepted[(fields[0], fields[1])] = fields[2]
    used = set()
    for (cell, port), sources in sorted(offending.items()):
        indices = {index for pairs in sources.values() for index, _ in pairs}
        name = netlist.label(cell)
        if (name, port) in accepted:
            used.add((name, port))
            print(f"  accepted: {name} reads flops that {port} resets asynchronously, "
                  f"because {accepted[(name, port)]}")
            continue
        own = sorted(resets_of(cell, next(iter(indices)), {"yes"}))
        if own:
            own = f"reset by {', '.join(own)}"
        else:
            own = "no reset" if pins[cell][0][1] is None else "not cleared by any one reset"
        print(f"  ERROR: {netlist.label(cell)}{bit_range(indices, len(pins[cell]))} ({own}) reads flops "
              f"that {port} resets asynchronously:")
        for source, pairs in sorted(sources.items()):
            source_indices = {source_index for _, source_index in pairs}
            trigger = "resets" if resets_of(source, next(iter(source_indices)), {"yes"}) else "may reset"
            print(f"      {netlist.label(source)}{bit_range(source_indices, len(pins[source]))}, which {port} {trigger} through "
                  f"{reset_net(source, next(iter(source_indices)))}")
        failures += 1

    # Every acceptance must still match a finding
    for name, port in sorted(set(accepted) - used):
        print(f"  ERROR: the acceptance of {name} against {port} matches no finding")
        failures += 1

    # Each reset on the clock must release on that clock
    functional = {bit: level for bit, level in quiet.items() if level is not None}
    released = 0
    for cell in checked:
        reset = pins[cell][0][1]
        if reset is None:
            continue
        released += 1
        sources, ports = fan_in(netlist, [pins[cell][index][1] for index in range(len(pins[cell]))], functional)
        foreign = sorted({netlist.label(source) for source, _ in sources
                          if domain.get(source) != frozenset({arguments.clock})})
        direct = sorted(ports & set(resets))
        if foreign:
            print(f"  ERROR: the reset of {netlist.label(cell)} ({netlist.net_name(reset)}) is released by "
                  f"{', '.join(foreign)}, not on {arguments.clock}")
            failures += 1
        synchronizer = module_of(cell) and all(quiet_state.get(bit) is not None
                                               for bit in netlist.cells[cell]["connections"]["Q"])
        if direct and not synchronizer:
            print(f"  ERROR: the reset of {netlist.label(cell)} ({netlist.net_name(reset)}) comes straight "
                  f"from {', '.join(direct)}, not through a reset synchronizer on {arguments.clock}")
            failures += 1
    print(f"Reset release judged on {released} registers")

    # List the flops that another domain's reset clears
    for port in sorted(resets):
        cleared = sorted({cell for cell in checked for index in range(len(pins[cell]))
                          if triggers[port].get((cell, index)) == "yes"})
        print(f"Registers on {arguments.clock} that {port} resets asynchronously: {len(cleared)}")
        for cell in cleared:
            print(f"  {netlist.label(cell)} through {reset_net(cell, 0)}")

    failures += len(mixed)
    print(f"FIGURE clock_registers {len(checked)}")
    print(f"FIGURE clock_bits {checked_bits}")
    print(f"FIGURE synchronizer_registers {len(skipped)}")
    print(f"FIGURE failures {failures}")
    print("RESET DOMAINS PASS" if failures == 0 else f"RESET DOMAINS FAIL, {failures} findings")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    boxes = commands.add_parser("boxes", help="write empty modules for macro models")
    boxes.add_argument("--out", required=True)
    boxes.add_argument("models", nargs="+")
    judge = commands.add_parser("check", help="judge the reset domains of a clock's flops")
    judge.add_argument("--design", required=True, help="design description")
    judge.add_argument("--netlist", required=True, help="netlist written by write_json")
    judge.add_argument("--clock", required=True)
    judge.add_argument("--tie", action="append", default=[], help="port=level held in functional mode")
    judge.add_argument("--synchronizer", action="append", default=[], help="module whose flops take asynchronous inputs")
    judge.add_argument("--accept", help="file of findings accepted with a reason: register, reset port, reason")
    judge.add_argument("--root", default=".", help="folder that the netlist's source paths are relative to")
    judge.add_argument("source", nargs="+", help="RTL files read")
    arguments = parser.parse_args()
    try:
        if arguments.command == "boxes":
            write_boxes(arguments.models, arguments.out)
            return 0
        return check(arguments)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR: {error}")
        print("RESET DOMAINS FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
