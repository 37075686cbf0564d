#!/usr/bin/env python3
"""Check a testbench transcript against the reference model.

Reads a simulation log on standard input. Lines that begin with TXN are the
transcript; every other line is passed over. Exits 1 on the first mismatch,
on a transcript line that does not parse, or when there is no transcript.
"""

import re
import sys

from txb_model import Beat, TransmitBuffer

FIELD = re.compile(r"(\w+)=(\S+)")


def lanes(word_hex):
    """The 16 lane bytes of a 128-bit word printed as hex, lane 0 first."""
    return int(word_hex, 16).to_bytes(16, "little")


def fields_of(text, names):
    found = dict(FIELD.findall(text))
    if set(found) != set(names):
        raise ValueError(f"expected the fields {', '.join(names)}")
    return found


def cycle_of(line):
    parts = line.split(None, 2)
    return int(parts[1]) if len(parts) > 2 and parts[1].isdigit() else None


def in_cycle_order(lines):
    """The TXN lines, numbered, with every SDU taken ahead of the commands printed before it in its cycle.

    The model then knows an SDU of a command's own edge when it resolves the command,
    and allows both outcomes where the interface leaves them free."""
    ordered = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("TXN "):
            continue
        place = len(ordered)
        cycle = cycle_of(line)
        if line.split()[2:3] == ["SDU"] and cycle is not None:
            back = place
            while back > 0 and cycle_of(ordered[back - 1][1]) == cycle:
                back -= 1
                if ordered[back][1].split()[2:3] == ["CMD"]:
                    place = back
        ordered.insert(place, (number, line))
    return ordered


def check(lines):
    model = TransmitBuffer()
    counts = {}
    for number, line in in_cycle_order(lines):
        parts = line.split(None, 3)
        try:
            if len(parts) < 3:
                raise ValueError("too few words")
            cycle = int(parts[1])
            kind = parts[2]
            rest = parts[3] if len(parts) > 3 else ""
            fault = step(model, cycle, kind, rest)
        except (ValueError, KeyError, IndexError) as error:
            print(f"line {number}: cannot read {line.strip()[:120]!r}: {error}")
            return 1
        if fault:
            print(f"line {number}, cycle {cycle}: {fault}")
            return 1
        counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        print("no transcript")
        return 1
    left = len(model.open_grants) + (model.grant is not None)
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
    print(f"transcript agrees with the model: {summary}; {left} grants open at the end")
    return 0


def step(model, cycle, kind, rest):
    if kind != "SDU":
        model.start_drain_by(cycle)
    if kind == "REGSTART":
        direction, text = rest.split(None, 1)
        # runs with the synchronizer model give the extra edge that the write takes
        names = ["addr", "data", "reg_edge"] + (["extra"] if "extra=" in text else [])
        found = fields_of(text, names)
        if direction != "write":
            raise ValueError("a start line for a read")
        int(found["reg_edge"])
        extra = int(found.get("extra", "0"))
        if extra not in (0, 1):
            raise ValueError("an extra edge other than 0 or 1")
        return model.register_start(cycle, int(found["addr"], 16), int(found["data"], 16), extra)
    if kind == "SDU":
        found = fields_of(rest, ["dest", "keep", "data"])
        dests = [int(dest, 16) for dest in found["dest"].split(",")]
        keeps = [int(keep, 16) for keep in found["keep"].split(",")]
        data = found["data"]
        if not len(dests) == len(keeps) == len(data) // 32 or len(data) % 32:
            raise ValueError("beat lists of different lengths")
        beats = [(lanes(data[32 * i:32 * i + 32]), keeps[i], dests[i]) for i in range(len(keeps))]
        outcome = model.sdu(cycle, beats)
        if outcome not in ("queued", "dropped", "overflow"):
            return outcome
        return None
    if kind == "REQ":
        found = fields_of(rest, ["q", "bytes"])
        return model.request(cycle, int(found["q"]), int(found["bytes"]))
    if kind == "BEAT":
        found = fields_of(rest, ["dest", "keep", "last", "data"])
        beat = Beat(lanes(found["data"]), int(found["keep"], 16), int(found["dest"], 16), found["last"] == "1")
        return model.beat_out(beat)
    if kind == "CMD":
        found = fields_of(rest, ["op", "q", "bytes"])
        return model.command(cycle, int(found["op"]), int(found["q"]), int(found["bytes"]))
    if kind == "RSP":
        found = fields_of(rest, ["op", "q", "bytes", "blocks", "error"])
        return model.response(cycle, [int(found[name]) for name in ["op", "q", "bytes", "blocks", "error"]])
    if kind in ("REG", "REGDROP"):
        direction, text = rest.split(None, 1)
        found = fields_of(text, ["addr", "data", "start"])
        address = int(found["addr"], 16)
        value = int(found["data"], 16)
        start = int(found["start"])
        if direction not in ("read", "write"):
            raise ValueError("neither read nor write")
        if kind == "REGDROP":
            if direction == "write":
                model.register_dropped(address, value)
            return None
        if direction == "write":
            return model.register_write(cycle, address, value, start)
        return model.register_read(cycle, address, value, start)
    if kind == "RESET":
        domain, level = rest.split()
        if domain not in ("core", "reg") or level not in ("0", "1"):
            raise ValueError("unknown reset")
        if domain == "core":
            if level == "0":
                model.core_reset(cycle)
            else:
                model.core_release(cycle)
        return None
    if kind == "PIN":
        name, level = rest.split()
        if name not in ("pwr_sw_en", "pwr_good", "test_mode") or level not in ("0", "1"):
            raise ValueError("unknown pin")
        model.pin(cycle, name, level == "1")
        return None
    raise ValueError(f"unknown kind {kind}")


if __name__ == "__main__":
    sys.exit(check(sys.stdin.read().splitlines()))
