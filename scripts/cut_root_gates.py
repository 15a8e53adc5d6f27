#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_root_gates.py : a netlist copy with the root clock gates cut out
# -----------------------------------------------------------------------------
"""Replace each named sg13g2_slgcp_1 instance by ports of the top module.

The gate's output net is then driven by a new input, and the nets on its
CLK, GATE and SCE pins drive new outputs. For gate u_live_gate.u_icg the
ports are u_live_gate_u_icg_gclk (input) and u_live_gate_u_icg_clk,
u_live_gate_u_icg_gate and u_live_gate_u_icg_sce (outputs).

    cut_root_gates.py NETLIST OUT GATE [GATE ...]

Each gate must appear exactly once, with all four pins connected.
"""

import re
import sys

PINS = ("CLK", "GATE", "SCE")


def port_name(gate, pin):
    return "%s_%s" % (gate.replace(".", "_"), pin.lower())


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, gates = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("cut_root_gates: %s: no module header found" % source)

    ports = []
    lines = []
    for gate in gates:
        pattern = re.compile(r"sg13g2_slgcp_1\s+\\" + re.escape(gate) + r"\s+\((.*?)\);", re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit("cut_root_gates: %s: %d instances of gate %s, 1 expected" % (source, len(found), gate))
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found[0].group(1)))
        missing = [pin for pin in PINS + ("GCLK",) if not pins.get(pin)]
        if missing:
            sys.exit("cut_root_gates: %s: gate %s has no net on %s" % (source, gate, " ".join(missing)))

        clock_in = port_name(gate, "GCLK")
        ports.append(clock_in)
        lines.append("  input %s;" % clock_in)
        # a space ends an escaped name before the semicolon
        wires = ["assign %s = %s ;" % (pins["GCLK"], clock_in)]
        for pin in PINS:
            name = port_name(gate, pin)
            ports.append(name)
            lines.append("  output %s;" % name)
            wires.append("assign %s = %s ;" % (name, pins[pin]))
        text = text[:found[0].start()] + "\n  ".join(wires) + text[found[0].end():]
        print("cut_root_gates: %s: %s cut, %s" % (source, gate, " ".join(wires)))

    # new ports first in the header, declared just after it
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    text = (text[:header.start(1)] + ", ".join(ports) + ", " + text[header.start(1):header.end()]
            + "\n" + "\n".join(lines) + text[header.end():])

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
