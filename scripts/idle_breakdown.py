#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_breakdown.py : power of one use case by unit, clock gate and tree part
# -----------------------------------------------------------------------------
"""Break the power of one case of `make power-cases` down by clock tree part.

Every clock net is traced from the clock ports in the routed DEF. A tree
buffer lies above the gates when no clock gate outside the rate mux stands
between it and its port, and below a gate otherwise. Each part is given as
the buffers' internal power, the switching power of the nets that they drive
(wire and the pins on it), the clock gates' own power and the registers'
power. The tree behind hclk is counted apart from the core tree, which is
everything else behind clk_wb, clk_nb and scan_clk.

    idle_breakdown.py CASE_DIR --def LAYOUT.def [--label TEXT] [--gates N]
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (GATE, OUTPUT_PINS, REGISTER, SRAM, clean, fail,  # noqa: E402
                             read_def, read_power, table)

CORE_PORTS = ("clk_wb", "clk_nb", "scan_clk")
HCLK_PORTS = ("hclk",)


def read_toggles(path):
    """Toggle count of each net of the simulation, and the window in s."""
    toggles = {}
    duration = None
    unit = None
    pattern = re.compile(r"^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG) \d+\))+)\)$")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = pattern.match(text)
            if match:
                found = re.search(r"\(TC (\d+)\)", match.group(2))
                if not found:
                    fail("%s: no toggle count in %r" % (path, text[:80]))
                toggles[clean(match.group(1))] = int(found.group(1))
                continue
            found = re.match(r"^\(DURATION (\d+)\)$", text)
            if found:
                duration = int(found.group(1))
            found = re.match(r"^\(TIMESCALE 1 ?(\w+)\)$", text)
            if found:
                unit = found.group(1)
    scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    if not toggles or duration is None or unit not in scale:
        fail("%s: no nets, duration or time scale" % path)
    return toggles, duration * scale[unit]


def trace(cells, nets):
    """Walk the clock nets from each port. Returns, for every cell on the
    tree, its tree ('core' or 'hclk') and the clock gate above it (None above
    the gates), and the same for each register and SRAM clock pin."""
    loads_of = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                outputs[inst].append(net)
            else:
                loads_of[net].append((inst, pin))

    tree_cells = {}
    sinks = {}
    fanout = collections.defaultdict(set)
    # hclk first, since scan_clk reaches its tree through the test mux too
    for tree, ports in (("hclk", HCLK_PORTS), ("core", CORE_PORTS)):
        for port in ports:
            start = [net for net, pins in nets.items() if ("PIN", port) in pins]
            if not start:
                fail("clock port %s is on no net" % port)
            queue = [(start[0], None, None)]
            seen = set()
            while queue:
                net, gate, driver = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in loads_of[net]:
                    cell = cells.get(inst, "")
                    if REGISTER.match(cell) or SRAM.match(cell):
                        if REGISTER.match(cell) and pin not in ("CLK", "GATE", "GATE_N"):
                            continue
                        if SRAM.match(cell) and not pin.endswith("CLK"):
                            continue
                        sinks.setdefault(inst, (tree, gate))
                        if driver is not None:
                            fanout[driver].add(inst)
                        continue
                    if cell.startswith("sg13g2_antenna"):
                        continue
                    if GATE.match(cell) and pin != "CLK":
                        continue
                    tree_cells.setdefault(inst, (tree, gate))
                    if driver is not None:
                        fanout[driver].add(inst)
                    below = gate
                    if GATE.match(cell) and not inst.startswith("u_clock_mux.") and gate is None:
                        below = inst
                    for out in outputs[inst]:
                        queue.append((out, below, inst))
    return tree_cells, sinks, fanout


def unit_of(inst):
    if inst.startswith("u_") and "." in inst:
        return inst.split(".")[0]
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case_dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--gates", type=int, default=20, help="clock gates listed")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=UNIT,UNIT",
                        help="units that a planned gate near the root would stop")
    args = parser.parse_args()

    case_dir = Path(args.case_dir)
    power = read_power(case_dir / "instances.tsv")
    toggles, window_s = read_toggles(case_dir / "activity.saif")
    cells, nets = read_def(args.def_file)
    missing = [inst for inst in power if inst not in cells]
    if missing:
        fail("%d instances of the power table are not in the DEF (first %s)" % (len(missing), missing[0]))
    tree_cells, sinks, fanout = trace(cells, nets)
    gate_of_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "GCLK":
                gate_of_net[inst] = net

    out = sys.stdout
    total = sum(values[3] for _, values in power.values())
    title = "Power by clock tree part%s" % (", " + args.label if args.label else "")
    out.write("%s\n%s\n\n" % (title, "=" * len(title)))
    out.write("Generated by scripts/idle_breakdown.py from %s and %s.\n" % (case_dir, args.def_file))
    out.write("Total %.3f mW over %d instances, window %.1f us.\n\n" % (total * 1e3, len(power), window_s * 1e6))

    # Parts of each tree
    parts = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    for inst, (cell, values) in power.items():
        internal, switching, leakage, whole = values
        if inst in tree_cells:
            tree, gate = tree_cells[inst]
            level = "above the gates" if gate is None else "below the gates"
            if inst.startswith("u_clock_mux.") or inst.startswith("u_hclk_test_mux."):
                kind = "rate and test muxes"
                level = "root"
            elif GATE.match(cell):
                kind = "clock gates (own power)"
            else:
                kind = "buffers"
            if kind == "buffers":
                parts[(tree, level, "buffers, internal")] += internal + leakage
                parts[(tree, level, "wire and pins, switching")] += switching
                counts[(tree, level, "buffers, internal")] += 1
            else:
                parts[(tree, level, kind)] += whole
                counts[(tree, level, kind)] += 1
        elif inst in sinks:
            tree, gate = sinks[inst]
            level = "above the gates" if gate is None else "below the gates"
            kind = "SRAMs" if SRAM.match(cell) else "registers"
            parts[(tree, level, kind)] += whole
            counts[(tree, level, kind)] += 1
        else:
            parts[("other", "", "logic and other cells")] += whole
            counts[("other", "", "logic and other cells")] += 1

    order_levels = ["root", "above the gates", "below the gates", ""]
    order_kinds = ["rate and test muxes", "buffers, internal", "wire and pins, switching",
                   "clock gates (own power)", "registers", "SRAMs", "logic and other cells"]
    rows = []
    for tree in ("core", "hclk", "other"):
        for level in order_levels:
            for kind in order_kinds:
                key = (tree, level, kind)
                if key in parts:
                    rows.append([tree, level or "-", kind, counts[key], "%.3f" % (parts[key] * 1e3),
                                 "%.1f" % (100 * parts[key] / total)])
    out.write("A gate's own power is its internal power, mostly at its clock pin, plus the switching\n"
              "power of the net that it drives. A register's power is its whole power.\n\n")
    table("Power by tree and part", ["Tree", "Level", "Part", "Instances", "mW", "%"], rows, out)

    # Units
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, (cell, values) in power.items():
        if inst in tree_cells and not GATE.match(cell):
            unit = "clock tree (%s)" % tree_cells[inst][0]
            cls = "tree"
        elif GATE.match(cell):
            unit, cls = unit_of(inst), "gates"
        elif REGISTER.match(cell):
            unit, cls = unit_of(inst), "registers"
        elif SRAM.match(cell):
            unit, cls = unit_of(inst), "SRAMs"
        else:
            unit, cls = unit_of(inst), "logic"
        by_unit[unit][cls] += values[3]
    classes = ["tree", "gates", "registers", "SRAMs", "logic"]
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = [[unit, "%.3f" % (sum(by_unit[unit].values()) * 1e3)] +
            ["%.3f" % (by_unit[unit][cls] * 1e3) if by_unit[unit][cls] else "" for cls in classes]
            for unit in units]
    table("Power by unit (mW)", ["Unit", "Total"] + classes, rows, out)

    # Registers on a free clock by unit
    free = collections.defaultdict(lambda: [0, 0.0])
    for inst, (tree, gate) in sinks.items():
        if gate is None and inst in power and REGISTER.match(power[inst][0]):
            entry = free["%s (%s)" % (unit_of(inst), tree)]
            entry[0] += 1
            entry[1] += power[inst][1][3]
    rows = [[unit, count, "%.3f" % (watts * 1e3)] for unit, (count, watts) in
            sorted(free.items(), key=lambda item: -item[1][1])]
    table("Registers clocked on every edge (no gate between them and the port)",
          ["Unit (tree)", "Registers", "mW"], rows, out)

    # Clock gates with their branch
    branch = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for inst, (tree, gate) in tree_cells.items():
        if gate is not None and inst != gate:
            branch[gate][1] += 1
            branch[gate][3] += power.get(inst, ("", [0, 0, 0, 0]))[1][3]
    for inst, (tree, gate) in sinks.items():
        if gate is not None:
            branch[gate][0] += 1
            branch[gate][4] += power.get(inst, ("", [0, 0, 0, 0]))[1][3]
    for gate in list(branch):
        branch[gate][2] = power.get(gate, ("", [0, 0, 0, 0]))[1][3]
    gate_names = [inst for inst, (cell, _) in power.items()
                  if GATE.match(cell) and not inst.startswith("u_clock_mux.")]
    for gate in gate_names:
        branch.setdefault(gate, [0, 0, power[gate][1][3], 0.0, 0.0])
    by_gate_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate in gate_names:
        sinks_n, buffers_n, own, tree_w, sink_w = branch[gate]
        entry = by_gate_unit[unit_of(gate)]
        entry[0] += 1
        entry[1] += sinks_n
        entry[2] += own
        entry[3] += tree_w + sink_w
    rows = [[unit, n, sinks_n, "%.3f" % (own * 1e3), "%.3f" % (behind * 1e3)]
            for unit, (n, sinks_n, own, behind) in sorted(by_gate_unit.items(), key=lambda item: -item[1][2])]
    table("Clock gates by unit (own power, and the power of the buffers and sinks behind them)",
          ["Unit", "Gates", "Sinks", "Gates mW", "Behind mW"], rows, out)

    rows = []
    clock_rate = None
    for gate in sorted(gate_names, key=lambda gate: -(branch[gate][2] + branch[gate][3] + branch[gate][4])):
        sinks_n, buffers_n, own, tree_w, sink_w = branch[gate]
        gclk = toggles.get(gate_of_net.get(gate, ""), None)
        clk_net = [net for net, pins in nets.items() if (gate, "CLK") in pins]
        clk = toggles.get(clk_net[0]) if clk_net else None
        enable = "%.1f" % (100.0 * gclk / clk) if gclk is not None and clk else "-"
        rows.append([gate, sinks_n, buffers_n, "%.4f" % (own * 1e3), "%.4f" % ((tree_w + sink_w) * 1e3), enable])
        if len(rows) >= args.gates:
            break
    table("Clock gates with the most power, own and behind (enable is the share of clock edges passed)",
          ["Gate", "Sinks", "Buffers", "Own mW", "Behind mW", "Enable %"], rows, out)

    if args.group:
        groups = {}
        for text in args.group:
            name, _, units = text.partition("=")
            if not units:
                fail("group %r is not NAME=UNIT,UNIT" % text)
            for unit in units.split(","):
                groups[unit] = name
        reach(power, tree_cells, sinks, fanout, groups, total, out)


def reach(power, tree_cells, sinks, fanout, groups, total, out):
    """Share the power of the core tree above the gates among the groups of
    its end points (registers on a free clock and the clock gates) by how
    many end points of each group a cell feeds, and give what a gate near the
    root of each group would stop."""
    def group_of(inst):
        return groups.get(unit_of(inst), "always running")

    ends = {}

    def end_points(inst):
        if inst in ends:
            return ends[inst]
        counts = collections.Counter()
        cell = power.get(inst, ("", None))[0]
        if inst in sinks or GATE.match(cell) and not inst.startswith("u_clock_mux."):
            counts[group_of(inst)] += 1
        else:
            for child in fanout.get(inst, ()):
                counts.update(end_points(child))
        ends[inst] = counts
        return counts

    shares = collections.defaultdict(float)
    for inst, (tree, gate) in tree_cells.items():
        cell = power.get(inst, ("", None))[0]
        if tree != "core" or gate is not None or GATE.match(cell):
            continue
        if inst.startswith("u_clock_mux.") or inst.startswith("u_hclk_test_mux."):
            continue
        counts = end_points(inst)
        whole = sum(counts.values())
        if not whole:
            continue
        for name, count in counts.items():
            shares[name] += power[inst][1][3] * count / whole
    stopped = collections.defaultdict(float)
    for inst, (cell, values) in power.items():
        if inst in tree_cells and tree_cells[inst][1] is None and not GATE.match(cell):
            continue
        if inst in tree_cells and tree_cells[inst][0] != "core":
            continue
        if inst in sinks and sinks[inst][0] != "core":
            continue
        if inst in sinks or (GATE.match(cell) and not inst.startswith("u_clock_mux.")):
            stopped[group_of(inst)] += values[3]
    rows = []
    for name in sorted(set(shares) | set(stopped)):
        rows.append([name, "%.3f" % (shares[name] * 1e3), "%.3f" % (stopped[name] * 1e3),
                     "%.3f" % ((shares[name] + stopped[name]) * 1e3)])
    table("Core tree above the gates shared by end point, and the end points' own power (mW); "
          "a gate near the root of a group would stop both parts of its row",
          ["Group", "Tree above", "End points", "Together"], rows, out)
    saved = sum(shares[name] + stopped[name] for name in shares if name != "always running")
    out.write("Of %.3f mW, the groups' rows hold %.3f mW; %.3f mW would remain before the new gates' own power.\n"
              % (total * 1e3, saved * 1e3, (total - saved) * 1e3))


if __name__ == "__main__":
    main()
