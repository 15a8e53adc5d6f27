#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# detour_clock_net.py : deliberate test bug, one clock sink detoured
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(message):
    print(f"detour clock net: {message}", file=sys.stderr)
    sys.exit(1)


def clock_wire_rc(path):
    with open(path) as handle:
        match = re.search(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", handle.read())
    if not match:
        fail(f"no clock wire RC in {path}")
    # kohm and pF per um, as the timer takes them
    return float(match.group(1)) * 1000.0, float(match.group(2))


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Lengthen the branch to one clock sink in a SPEF, in place")
    parser.add_argument("spef")
    parser.add_argument("--net", default=r"clknet_leaf_\d+_clknet_core_free",
                        help="pattern of the leaf nets, by default those of the core clock's free branch")
    parser.add_argument("--length-um", type=float, default=1000.0)
    parser.add_argument("--rc", default=os.path.join(platform, "setRC.tcl"))
    args = parser.parse_args()

    ohm_per_um, pf_per_um = clock_wire_rc(args.rc)
    resistance = ohm_per_um * args.length_um
    capacitance = pf_per_um * args.length_um

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # Name map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)

    # First leaf net with a flip-flop's clock pin among its loads
    start = sink = None
    for number, line in enumerate(lines):
        match = re.match(r"^\*D_NET (\*\d+) ", line)
        if not match or not re.match(args.net, names.get(match.group(1), "")):
            continue
        for item in lines[number + 1:]:
            if item == "*END":
                break
            load = re.match(r"^\*I (\*\d+:CLK) I \*D sg13g2_s?df", item)
            if load:
                start, sink = number, load.group(1)
                break
        if sink:
            break
    if sink is None:
        fail(f"no net {args.net} drives a flip-flop's clock pin in {args.spef}")
    net = lines[start].split()[1]

    # The detour's resistance goes in series with the branch into the pin,
    # and its capacitance sits at the pin.
    section = None
    resistor = capacitor = False
    for number in range(start, len(lines)):
        fields = lines[number].split()
        if lines[number] == "*END":
            break
        if lines[number] in ("*CAP", "*RES", "*CONN"):
            section = lines[number]
            continue
        if section == "*CAP" and len(fields) == 3 and fields[1] == sink and not capacitor:
            fields[2] = "%g" % (float(fields[2]) + capacitance)
            capacitor = True
        elif section == "*RES" and len(fields) == 4 and sink in fields[1:3] and not resistor:
            fields[3] = "%g" % (float(fields[3]) + resistance)
            resistor = True
        else:
            continue
        lines[number] = " ".join(fields)
    if not (resistor and capacitor):
        fail(f"no resistor or capacitor at {sink} in net {names[net]}")
    total = lines[start].split()
    lines[start] = "*D_NET %s %g" % (net, float(total[2]) + capacitance)

    # A new file takes the old one's name, so that a linked copy stays whole
    temporary = args.spef + ".detour"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.spef)
    instance = names.get(sink.split(":")[0], sink).replace("\\", "")
    print(f"detour clock net: {names[net]} to {instance}/CLK {args.length_um:.0f} um longer, "
          f"{resistance:.0f} ohm and {capacitance * 1000:.0f} fF more, in {args.spef}")


if __name__ == "__main__":
    main()
