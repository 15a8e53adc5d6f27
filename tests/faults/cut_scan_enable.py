#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_scan_enable.py : deliberate test bug, one chain flop out of shift
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(message):
    print(f"cut scan enable: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Tie the scan enable of one chain flop of a netlist low, in place")
    parser.add_argument("netlist")
    parser.add_argument("--skip", type=int, default=1000, help="chain flops passed over before the one cut")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Chain flops have their scan data on a net; the spare flops' pins are tied
    flops = re.finditer(r"\s(sg13g2_sdf\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*?)\);", text)
    chained = []
    for match in flops:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "SCE" in pins and "SCD" in pins and "'b" not in pins["SCD"] + pins["SCE"]:
            chained.append(match)
    if len(chained) <= args.skip:
        fail(f"{len(chained)} chain flops in {args.netlist}, none after {args.skip}")
    flop = chained[args.skip]
    pin = re.compile(r"\.SCE\(([^()]*)\)").search(text, flop.start(3), flop.end(3))
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]

    # A new file takes the old one's name, so that a linked copy stays whole
    temporary = args.netlist + ".cut"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.netlist)
    print(f"cut scan enable: {flop.group(2).strip()} ({flop.group(1)}) SCE was {pin.group(1).strip()}, "
          f"now 1'b0, in {args.netlist}")


if __name__ == "__main__":
    main()
