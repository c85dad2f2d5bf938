#!/usr/bin/env python3
"""Copy a flat netlist with some of its output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for port in args.port:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [item.strip() for item in header.group(1).split(",")]
        if port not in ports:
            sys.exit(f"remove_port: {port} is not a port of the top")
        kept = ",\n    ".join(item for item in ports if item != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        # The drivers of the port stay, on a wire that nothing reads
        text, declarations = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                                     r"\1wire\2", text, flags=re.M)
        if declarations != 1:
            sys.exit(f"remove_port: {port} has {declarations} output declarations")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
