#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sdf_counts.py : counts of one corner's SDF for the annotation check
# -----------------------------------------------------------------------------

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([^()]*)\)")
WIRE = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH\s+\S+\s+\S+\s+(.*)\)\s*$")


def values(fields):
    """Numbers of every delay triple on a line; an empty triple gives none."""
    found = []
    for triple in TRIPLE.findall(fields):
        found += [float(item) for item in triple.split(":") if item.strip()]
    return found


def precision_ns(text):
    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise SystemExit(f"sdf_counts: cannot read the precision '{text}'")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--precision", required=True, help="precision of the simulation, such as 1ps")
    options = parser.parse_args()
    half_tick = precision_ns(options.precision) / 2.0

    empty_fields = 0
    port_wires = 0
    subtick_port_wires = 0
    timescale = None
    with open(options.sdf) as handle:
        for line in handle:
            if "(TIMESCALE" in line:
                timescale = line.split("TIMESCALE", 1)[1].strip(" )\n")
                continue
            match = IOPATH.match(line)
            if match:
                empty_fields += len(re.findall(r"\(\s*\)", match.group(1)))
                continue
            match = WIRE.match(line)
            if match and "/" not in match.group(2):
                port_wires += 1
                numbers = values(match.group(3))
                if numbers and all(abs(number) < half_tick for number in numbers):
                    subtick_port_wires += 1

    # Delays are compared in ns
    if timescale != "1ns":
        raise SystemExit(f"sdf_counts: {options.sdf} has timescale {timescale}, not 1ns")
    if port_wires == 0:
        raise SystemExit(f"sdf_counts: no wire to an output port in {options.sdf}")
    print(f"empty_fields {empty_fields}")
    print(f"subtick_port_wires {subtick_port_wires}")


if __name__ == "__main__":
    sys.exit(main())
