"""Find the nets of a routed netlist that carry given functions."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist  # noqa: E402

PATTERNS = 4096
STATUS_ADDRESS = 0x02
ID_ADDRESS = 0x00
POWER_OFF = 0
POWER_ON = 6


def fail(message):
    print(f"find nets: {message}")
    sys.exit(1)


def read_liberty(path):
    """Output functions, input pins and sequential flag of every cell."""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
            elif direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        cells[name] = (outputs, inputs, sequential)
    if not cells:
        fail(f"no cells in {path}")
    return cells


class Simulation:
    """Bit-parallel values of every net, with register outputs, macro outputs and ports free."""

    def __init__(self, module, cells, seed):
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.cells = cells
        self.instances = module.instances
        self.driver = {}
        self.values = {}
        for name, (cell, pins) in module.instances.items():
            outputs = cells.get(cell, ({}, [], True))[0]
            for pin, bits in pins.items():
                if pin in outputs:
                    for bit in bits:
                        self.driver[bit] = (name, pin)

    def set(self, net, value):
        self.values[net] = value & self.mask

    def free(self, net):
        if net not in self.values:
            self.values[net] = self.random.getrandbits(PATTERNS)
        return self.values[net]

    def value(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.free(current)
                pending.pop()
                continue
            instance, pin = driver
            cell, pins = self.instances[instance]
            outputs, inputs, sequential = self.cells[cell]
            if sequential:
                self.free(current)
                pending.pop()
                continue
            missing = [pins[name][0] for name in inputs
                       if pins.get(name) and pins[name][0] not in self.values and pins[name][0] not in ("1'b0", "1'b1")]
            if missing:
                pending.extend(missing)
                continue
            scope = {name: (self.value(pins[name][0]) if pins.get(name) else 0) for name in inputs}
            expression = outputs[pin].replace("!", "~").replace("*", "&").replace("+", "|")
            self.values[current] = eval(expression, {}, scope) & self.mask
            pending.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="txb")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True, help="Tcl file to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"find nets: reading {arguments.netlist}")
    module = netlist.read_modules(arguments.netlist).get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    simulation = Simulation(module, read_liberty(arguments.liberty), arguments.seed)
    mask = simulation.mask

    # Drive the register address mostly over the low numbers, where the
    # registers are, so that each decode is true in many patterns
    address_random = random.Random(arguments.seed + 1)
    addresses = [index % 16 if index % 4 != 3 else address_random.getrandbits(8) for index in range(PATTERNS)]
    address = []
    for bit in range(8):
        net = f"u_register_port.access_address_q[{bit}]"
        if net not in simulation.driver:
            fail(f"no register drives {net}")
        value = sum(1 << index for index, number in enumerate(addresses) if (number >> bit) & 1)
        simulation.set(net, value)
        address.append(value)

    def register(net):
        if net not in simulation.driver:
            fail(f"no register drives {net}")
        return simulation.value(net)

    # A register that resets to 1 sits in a flop that resets to 0 and holds
    # its complement, which the suffix of the flop's name tells
    def flop_value(name):
        for instance, (cell, pins) in module.instances.items():
            match = re.fullmatch(re.escape(name) + r"\$_DFFE?_P[PN]([01])P?_", instance)
            if match:
                value = simulation.value(pins["Q"][0])
                return ~value & mask if match.group(1) == "1" else value
        fail(f"no flop holds {name}")

    def decode(number):
        result = mask
        for bit in range(8):
            result &= address[bit] if (number >> bit) & 1 else ~address[bit]
        return result & mask

    valid = register("u_register_port.access_valid_q")
    write = register("u_register_port.access_write_q")
    upper_on = register("u_power_control.upper_on_q")
    upper_enabled = register("u_power_control.upper_enabled_q")
    spare_count = register("u_ingress.spare_count_q[0]") | register("u_ingress.spare_count_q[1]")
    spare_upper = register("u_ingress.spare_q[0][8]")
    spare_barred = ~upper_enabled & spare_upper
    state = [register(f"u_power_control.state[{bit}]") for bit in range(4)]
    isolated = flop_value("u_power_control.isolate_q") & ~simulation.free("test_mode")

    def state_is(number):
        result = mask
        for bit in range(4):
            result &= state[bit] if (number >> bit) & 1 else ~state[bit]
        return result & mask

    # The power controller's states are numbered as declared, off first and on seventh
    power_busy = ~state_is(POWER_OFF) & ~state_is(POWER_ON)

    # Name the functions that the change reads
    wanted = {
        "status_selected": decode(STATUS_ADDRESS),
        "status_read": valid & ~write & decode(STATUS_ADDRESS),
        "id_read": valid & ~write & decode(ID_ADDRESS),
        "write_strobe": valid & write,
        "upper_off": ~upper_on,
        "power_busy": power_busy,
        "isolated": isolated,
        "drain": ~upper_enabled,
        "spare_barred_n": ~spare_barred,
        "spare_unusable": ~(spare_count & ~spare_barred),
    }

    # Evaluate every driven net and index it by value
    for net in list(simulation.driver):
        simulation.value(net)
    by_value = {}
    for net, value in simulation.values.items():
        if net in simulation.driver:
            by_value.setdefault(value, []).append(net)

    lines = []
    for name, value in wanted.items():
        value &= mask
        if bin(value).count("1") < 16:
            fail(f"{name} is true in too few patterns to be told apart")
        found = sorted(by_value.get(value, []))
        if not found:
            fail(f"no net carries {name}")
        print(f"find nets: {name} on {' '.join(found)}")
        lines.append(f"set eco_candidates({name}) {{{' '.join(found)}}}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"find nets: wrote {arguments.output}")


if __name__ == "__main__":
    main()
