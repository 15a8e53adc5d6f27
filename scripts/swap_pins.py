#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_pins.py : a netlist copy with one pin's nets swapped between two cells
# -----------------------------------------------------------------------------
"""Swap the nets on pin PIN of two instances of a flat netlist.

An instance is named as in the design, without the backslash; a suffix that
synthesis adds after a '$' may be left off (u_farrow.env_out[0] finds
u_farrow.env_out[0]$_DFF_PP0_).

    swap_pins.py NETLIST OUT PIN INSTANCE_A INSTANCE_B
"""

import re
import sys


def pin_span(text, source, instance, pin):
    pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(instance) + r"(\$\S*)?\s+\(.*?\);", re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit("swap_pins: %s: %d instances %s, 1 expected" % (source, len(found), instance))
    net = re.search(r"\." + re.escape(pin) + r"\(\s*([^()]*?)\s*\)", found[0].group(0))
    if net is None or not net.group(1):
        sys.exit("swap_pins: %s: %s has no net on %s" % (source, instance, pin))
    return found[0].start() + net.start(1), found[0].start() + net.end(1), net.group(1)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, pin, first, second = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    spans = sorted([pin_span(text, source, first, pin), pin_span(text, source, second, pin)])
    (start_a, end_a, net_a), (start_b, end_b, net_b) = spans
    if net_a == net_b:
        sys.exit("swap_pins: %s: %s of both instances is on net %s" % (source, pin, net_a))

    # a space ends an escaped name before the parenthesis
    text = text[:start_a] + net_b + " " + text[end_a:start_b] + net_a + " " + text[end_b:]
    print("swap_pins: %s: %s of %s and %s swapped (%s, %s)" % (source, pin, first, second, net_a, net_b))

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
