#!/usr/bin/env python3
"""Register and macro lists of the netlists for the power-cycle testbench."""

import argparse
import re
import sys

from netlist import Connectivity, read_directions, read_modules

REGISTER = re.compile(r"sg13g2_s?df\w+|sg13g2_dl[hl]\w+")
MACRO = re.compile(r"RM_IHPSG13_2P_(\d+)x(\d+)_\w+")
PARTITION = "upper_bank"
PARTITION_INSTANCE = "u_upper_bank"
MODEL = "i_SRAM_2P_behavioral_bm_bist"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
ISOLATION_REGISTER = re.compile(r"u_power_control\.isolate_q(\$.*)?")


def reference(*names):
    """A hierarchical reference from the testbench, escaping the netlist's flat names."""
    parts = ["dut"]
    for name in names:
        parts.append(name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} ")
    return ".".join(parts)


def state_nets(paths):
    """The net inside each register cell's model that holds its state and drives Q."""
    nets = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.MULTILINE | re.DOTALL):
            driver = re.search(r"\bbuf\s*\(\s*Q\s*,\s*(\w+)\s*\)", match.group(2))
            if driver:
                nets[match.group(1)] = driver.group(1)
    return nets


def first_loads(netlist, instance, outputs):
    """Cells that take an instance's outputs, through buffers, with the input pin of each.
    Cells without outputs, such as antenna diodes, are passed over."""
    found = {}
    instance_outputs = outputs[netlist.cell(instance)]
    pending = [netlist.net(instance, pin) for (name, pin) in netlist.pin_bits
               if name == instance and pin.split("[")[0] in instance_outputs]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin in netlist.loads.get(bit, []):
            if load in ("PORT", "ASSIGN"):
                found[f"{load} {pin}"] = None
            elif BUFFER.fullmatch(netlist.cell(load)):
                pending.append(netlist.net(load, "X"))
            elif outputs.get(netlist.cell(load)):
                found[load] = pin
    return found


def macros_of(module):
    found = []
    for name, (cell, _) in sorted(module.instances.items()):
        match = MACRO.fullmatch(cell)
        if match:
            found.append((name, int(match.group(1))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of txb")
    parser.add_argument("--partition", required=True, help="netlist of upper_bank")
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    print(f"Reading {args.partition} and {args.top}")
    partition = read_modules(args.partition).get(PARTITION)
    top = read_modules(args.top).get("txb")
    if partition is None or top is None:
        print(f"netlist state: {args.top} must hold txb and {args.partition} must hold {PARTITION}")
        sys.exit(1)
    instances = [name for name, (cell, _) in top.instances.items() if cell == PARTITION]
    if instances != [PARTITION_INSTANCE]:
        print(f"netlist state: txb holds {PARTITION} as {instances}, {PARTITION_INSTANCE} expected")
        sys.exit(1)

    always_on = sorted(name for name, (cell, _) in top.instances.items() if REGISTER.fullmatch(cell))
    switched = sorted(name for name, (cell, _) in partition.instances.items() if REGISTER.fullmatch(cell))
    inside = state_nets(args.cells)
    unmodelled = sorted({partition.instances[name][0] for name in switched} - set(inside))
    if unmodelled:
        print(f"netlist state: no state net found in the models of {', '.join(unmodelled)}")
        sys.exit(1)

    # Take as clamps the cells that the partition's outputs reach first, whatever their names
    outputs = read_directions(args.cells)
    partition_outputs = {port for port, direction in partition.direction.items() if direction == "output"}
    outputs[PARTITION] = partition_outputs
    loads = first_loads(Connectivity(top, outputs), PARTITION_INSTANCE, outputs)
    unclamped = sorted(name for name, pin in loads.items() if pin is None)
    if unclamped:
        print(f"netlist state: a partition output reaches {unclamped[0]} through buffers alone")
        sys.exit(1)
    clamps = sorted(loads)
    clamp_pins = {name: sorted(outputs[top.instances[name][0]])[0] for name in clamps}
    clamp_cells = sorted({top.instances[name][0] for name in clamps})
    isolation = [name for name in top.instances if ISOLATION_REGISTER.fullmatch(name)]
    always_on_macros = macros_of(top)
    switched_macros = macros_of(partition)
    print(f"txb: {len(always_on)} registers and {len(always_on_macros)} macros on VDD")
    print(f"{PARTITION}: {len(switched)} registers and {len(switched_macros)} macros on VDD_SW")
    print(f"txb: {len(clamps)} cells ({', '.join(clamp_cells)}) take the partition's outputs, "
          f"isolation register {', '.join(isolation) or 'missing'}")
    if not always_on or not switched or not switched_macros or not clamps:
        print("netlist state: a list is empty")
        sys.exit(1)
    if len(isolation) != 1:
        print("netlist state: txb must hold exactly one isolation register")
        sys.exit(1)

    lines = [f"// Registers and macros of {args.top} and {args.partition}", ""]

    # Read the lists once a cycle from functions, which costs far less than continuous assignments
    register_pins = {name: "Q" for name in always_on}
    for group, names, pins in (("registers", always_on, register_pins), ("clamps", clamps, clamp_pins)):
        lines.append(f"localparam int ALWAYS_ON_{group.upper()} = {len(names)};")
        lines.append("")
        lines.append(f"function automatic bit {group}_unknown();")
        lines.append("    return $isunknown({")
        lines.append(",\n".join(f"        {reference(name, pins[name])}" for name in names))
        lines.append("    });")
        lines.append("endfunction")
        lines.append("")
        lines.append(f"function automatic void unknown_{group}(ref string found [$]);")
        for name in names:
            lines.append(f'    if ($isunknown({reference(name, pins[name])})) found.push_back("{name}");')
        lines.append("endfunction")
        lines.append("")

    lines.append("logic isolation_register;")
    lines.append(f"assign isolation_register = {reference(isolation[0], 'Q')};")
    lines.append("")

    # Force the net behind each register's output inside its cell model, which the simulator
    # runs far faster than a force on the output pin. A released register returns to the cell's
    # stored state, which is its reset value only because the partition's reset is held all the
    # time that the rail is down. The testbench checks that it is.
    lines.append("task automatic lose_upper_state();")
    for name in switched:
        state = inside[partition.instances[name][0]]
        lines.append(f"    force {reference(PARTITION_INSTANCE, name, state)} = 1'bx;")
    for name, words in switched_macros:
        model = reference(PARTITION_INSTANCE, name, MODEL)
        lines.append(f"    for (int address = 0; address < {words}; address++)")
        lines.append(f"        {model}.mem_arr[address] = 'x;")
        lines.append(f"    {model}.dr_a_r = 'x;")
        lines.append(f"    {model}.dr_b_r = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic int upper_registers_known();")
    lines.append("    int known = 0;")
    for name in switched:
        lines.append(f"    known += !$isunknown({reference(PARTITION_INSTANCE, name, 'Q')});")
    lines.append("    return known;")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic restore_upper_state();")
    for name in switched:
        state = inside[partition.instances[name][0]]
        lines.append(f"    release {reference(PARTITION_INSTANCE, name, state)};")
    for name, words in switched_macros:
        model = reference(PARTITION_INSTANCE, name, MODEL)
        lines.append(f"    for (int address = 0; address < {words}; address++)")
        lines.append(f"        {model}.mem_arr[address] = $urandom;")
        lines.append(f"    {model}.dr_a_r = $urandom;")
        lines.append(f"    {model}.dr_b_r = $urandom;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic fill_always_on_macros();")
    for name, words in always_on_macros:
        model = reference(name, MODEL)
        lines.append(f"    for (int address = 0; address < {words}; address++)")
        lines.append(f"        {model}.mem_arr[address] = $urandom;")
        lines.append(f"    {model}.dr_a_r = $urandom;")
        lines.append(f"    {model}.dr_b_r = $urandom;")
    lines.append("endtask")

    with open(args.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {args.include}")


if __name__ == "__main__":
    main()
