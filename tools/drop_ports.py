#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py : turn output ports of a flat netlist into wires
# -----------------------------------------------------------------------------

import re
import sys


def drop_ports(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header found")

    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        missing = sorted(set(names) - set(ports))
        sys.exit(f"drop_ports: not in the header: {' '.join(missing)}")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2 {name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == "__main__":
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1:]))
