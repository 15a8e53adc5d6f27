#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tie_gate_enable.py : netlist copy with a clock gate's enable tied high
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"tie gate enable: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Tie the enable of one clock gate of a netlist high")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="the clock gate, as u_live_gate.u_icg")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    match = re.search(r"\ssg13g2_s?lgcp_\w+\s+\\?" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no clock gate {args.instance} in {args.netlist}")
    start, end = match.span(1)
    pin = re.compile(r"\.GATE\(([^()]*)\)").search(text, start, end)
    if not pin:
        fail(f"no GATE pin on {args.instance}")
    print(f"tie gate enable: {args.instance}.GATE was {pin.group(1).strip()}, now 1'b1")
    text = text[:pin.start(1)] + "1'b1" + text[pin.end(1):]

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
