#!/usr/bin/env python3
"""Turn ports of a flat gate netlist into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="port to drop")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for port in args.port:
        name = re.escape(port)
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit(f"drop_ports: no module header in {args.netlist}")
        ports = [entry.strip() for entry in header.group(1).split(",")]
        if port not in ports:
            sys.exit(f"drop_ports: {port} is not a port of {args.netlist}")
        kept = ", ".join(entry for entry in ports if entry != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + name + r"\s*;", r"wire\1 " + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} is now a wire")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
