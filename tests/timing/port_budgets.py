#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_budgets.py : bench port plusargs from the timer's constraints
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# port group, direction, match, clock in each mode, plusarg stem
GROUPS = [
    ("mod", "input",  r"mod_",  {"wideband": "clk_wb_core", "narrowband": "clk_nb_core"}, "mod_in"),
    ("fb",  "input",  r"fb_",   {"wideband": "clk_wb_core", "narrowband": "clk_nb_core"}, "fb_in"),
    ("tx",  "output", r"tx_",   {"wideband": "clk_wb_core", "narrowband": "clk_nb_core"}, "tx_out"),
    ("ahb", "input",  r"ahb_",  {"wideband": "hclk", "narrowband": "hclk"}, "ahb_in"),
    ("ahb", "output", r"ahb_",  {"wideband": "hclk", "narrowband": "hclk"}, "ahb_out"),
]

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\](.*)"
                   r"\[get_ports (?:\{([^}]+)\}|(\S+))\]\s*$")


def delays(path):
    """{(direction, port): {side: (value, clock)}} of every port delay."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not re.match(r"^set_(input|output)_delay ", line):
                continue
            match = DELAY.match(line)
            if not match:
                raise SystemExit(f"port_budgets: {path}: cannot read '{line.strip()}'")
            direction, value, clock, options, braced, bare = match.groups()
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            for side in sides:
                found.setdefault((direction, braced or bare), {})[side] = (float(value), clock)
    if not found:
        raise SystemExit(f"port_budgets: no port delay in {path}")
    return found


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "latency_ns":
                found[words[1]] = float(words[2])
    return found


def group_value(found, direction, stem, clock, side, path):
    values = {value for (kind, port), sides in found.items()
              if kind == direction and port.startswith(stem) and side in sides
              for value, named in [sides[side]] if named == clock}
    others = [port for (kind, port), sides in found.items()
              if kind == direction and port.startswith(stem) and (side not in sides or sides[side][1] != clock)]
    if others:
        raise SystemExit(f"port_budgets: {path}: {others[0]} has no {side} {direction} delay on {clock}")
    if len(values) != 1:
        raise SystemExit(f"port_budgets: {path}: {stem}* {direction}s hold {len(values)} {side} delays on {clock}")
    count = sum(1 for kind, port in found if kind == direction and port.startswith(stem))
    return values.pop(), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corner", choices=["slow", "typ", "fast"], required=True)
    options = parser.parse_args()
    base = f"{options.dir}/{options.corner}"

    wideband = figures(f"{base}.wideband.figures")
    narrowband = figures(f"{base}.narrowband.figures")
    try:
        latency = {"wb": wideband["clk_wb_core"], "nb": narrowband["clk_nb_core"], "hclk": wideband["hclk"]}
    except KeyError as missing:
        raise SystemExit(f"port_budgets: no latency of {missing} for the {options.corner} corner")
    if abs(narrowband.get("hclk", -1.0) - latency["hclk"]) > 0.001:
        raise SystemExit("port_budgets: hclk arrives differently in the two modes")

    # By default inputs change at the latest time at the slow and typical
    # corners and at the earliest at the fast one. Outputs are sampled at the
    # latest time the budget allows. Each end also gets a file of its own,
    # for runs that drive every input there at any corner.
    default_side = "min" if options.corner == "fast" else "max"
    plusargs = {"min": ["+port_timing"], "max": ["+port_timing"]}
    print(f"port budgets, {options.corner} corner (inputs at their {default_side} delay unless a run "
          f"asks for the other end, outputs at their max)")
    for mode, suffix in (("wideband", "_wb"), ("narrowband", "_nb")):
        path = f"{base}.{mode}.sdc"
        found = delays(path)
        for group, direction, stem, clocks, plusarg in GROUPS:
            if group == "ahb" and mode != "wideband":
                continue
            name = plusarg + (suffix if group != "ahb" else "")
            for input_side in ("min", "max"):
                side = input_side if direction == "input" else "max"
                value, count = group_value(found, direction, stem, clocks[mode], side, path)
                plusargs[input_side].append(f"+{name}_ns={value:.4f}")
                if direction == "input" or input_side == "max":
                    print(f"  {name:<12} {value:7.4f} ns  ({side} {direction} delay on {clocks[mode]}, "
                          f"{mode}, {count} ports)")

    with open(f"{base}.latency", "w") as handle:
        handle.write(" ".join(f"+{name}_latency_ns={value:.4f}" for name, value in latency.items()) + "\n")
    with open(f"{base}.ports", "w") as handle:
        handle.write(" ".join(plusargs[default_side]) + "\n")
    for side, words in plusargs.items():
        with open(f"{base}.{side}.ports", "w") as handle:
            handle.write(" ".join(words) + "\n")
    for name, value in latency.items():
        print(f"  {name + '_latency':<12} {value:7.4f} ns  (mean clock arrival at the registers)")


if __name__ == "__main__":
    sys.exit(main())
