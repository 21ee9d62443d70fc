#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into wires."""

import re
import sys


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"drop_ports: no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {port} is no port of {path}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, found = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.MULTILINE)
        if not found:
            sys.exit(f"drop_ports: {port} is not declared as an output in {path}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
