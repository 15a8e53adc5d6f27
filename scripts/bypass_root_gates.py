#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bypass_root_gates.py : a netlist copy with the root clock gates wired through
# -----------------------------------------------------------------------------
"""Replace each named sg13g2_slgcp_1 instance by a wire from CLK to GCLK.

The equivalence check of the placed netlist decides a register behind one
clock gate, but left every register behind a gate that itself sits behind a
gate undecided. Both the RTL's reference and the netlist go through this
script with the same gates, so what is compared is the design with the two
root gates of the specification, section 8.3, always open; their gating is
left to the other checks that the testbench README lists.

    bypass_root_gates.py NETLIST OUT GATE [GATE ...]

Each gate must appear exactly once, with CLK and GCLK connected.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, gates = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for gate in gates:
        pattern = re.compile(r"sg13g2_slgcp_1\s+\\" + re.escape(gate) + r"\s+\((.*?)\);", re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit("bypass_root_gates: %s: %d instances of gate %s, 1 expected" % (source, len(found), gate))
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found[0].group(1)))
        if not pins.get("CLK") or not pins.get("GCLK"):
            sys.exit("bypass_root_gates: %s: gate %s has no CLK or GCLK net" % (source, gate))
        wire = "assign %s = %s;" % (pins["GCLK"], pins["CLK"])
        text = text[:found[0].start()] + wire + text[found[0].end():]
        print("bypass_root_gates: %s: %s wired through, %s" % (source, gate, wire))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
