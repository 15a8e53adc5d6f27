#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : workload power by class, unit and clock gate
# -----------------------------------------------------------------------------
"""Break a sign-off run's per-instance power down by class and by unit.

The clock network is traced from the clock ports through every cell that is
neither a register nor an SRAM, in the routed DEF. With the workload's
activity, registers are also judged by how many of their clock cycles change
their output, per unit and per clock gate.

    power_breakdown.py --power DIR/power/instances.tsv --def LAYOUT.def
                       [--activity DIR/activity/activity.tcl] [--label TEXT]
"""

import argparse
import collections
import re
import sys

CLOCK_PORTS = ("clk_wb", "clk_nb", "hclk", "scan_clk")
REGISTER = re.compile(r"^sg13g2_(s?df|dll|dlh|sdl)")
GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z"}


def fail(message):
    sys.stderr.write("power_breakdown: %s\n" % message)
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# =============================================================================
# Inputs
# =============================================================================

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail("%s: unexpected header %s" % (path, header))
        columns = {name: index for index, name in enumerate(header)}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(header)))
            values = [float(fields[columns[key]]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            power[clean(fields[0])] = (fields[1], values)
    if not power:
        fail("%s: no instances" % path)
    return power


def read_def(path):
    """Return the cell of each instance and the pins on each net."""
    cells = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip(), ""
            if not body.startswith("- "):
                continue
            if section == "components":
                fields = body.split()
                cells[clean(fields[1])] = fields[2]
            else:
                name = clean(body.split()[1])
                head = body.split(" + ")[0]
                nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not cells or not nets:
        fail("%s: no components or nets read" % path)
    return cells, nets


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail("%s: unparsed line %r" % (path, line[:80]))
            activity[clean(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("%s: no activity" % path)
    return activity


# =============================================================================
# Clock network
# =============================================================================

def clock_network(cells, nets):
    """Cells reached from the clock ports before a register or SRAM, and the
    clock gate (or port) that each register's clock comes through."""
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver_of[(inst, pin)] = net
            else:
                loads_of[net].append((inst, pin))
    outputs = collections.defaultdict(list)
    for (inst, pin), net in driver_of.items():
        outputs[inst].append(net)

    network = set()
    source_of = {}
    for port in CLOCK_PORTS:
        start = [net for net, pins in nets.items() if ("PIN", port) in pins]
        if not start:
            fail("clock port %s is on no net" % port)
        queue = [(start[0], port)]
        seen = set()
        while queue:
            net, source = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads_of[net]:
                cell = cells.get(inst, "")
                if REGISTER.match(cell):
                    if pin in ("CLK", "GATE", "GATE_N"):
                        source_of.setdefault(inst, source)
                    continue
                if SRAM.match(cell) or cell.startswith("sg13g2_antenna"):
                    continue
                if GATE.match(cell) and pin != "CLK":
                    continue
                network.add(inst)
                # The rate mux's own gates pass the core clock, so registers
                # behind them count as clocked from the port.
                gated = GATE.match(cell) and not inst.startswith("u_clock_mux.")
                next_source = inst if gated else source
                for out in outputs[inst]:
                    queue.append((out, next_source))
    return network, source_of


# =============================================================================
# Tables
# =============================================================================

def classify(inst, cell, network):
    if SRAM.match(cell):
        return "SRAMs"
    if REGISTER.match(cell):
        return "registers"
    if inst in network:
        return "clock gates" if GATE.match(cell) else "clock buffers"
    return "logic"


def unit_of(inst, cls):
    if cls in ("clock buffers",):
        return "clock network"
    if inst.startswith("u_") and "." in inst:
        return inst.split(".")[0]
    return "top level"


def table(title, header, rows, out):
    out.write("%s.\n\n" % title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n")
    out.write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--label", default="")
    parser.add_argument("--gates", type=int, default=15, help="clock gates listed")
    args = parser.parse_args()

    power = read_power(args.power)
    cells, nets = read_def(args.def_file)
    missing = [inst for inst in power if inst not in cells]
    if missing:
        fail("%d instances of the power table are not in the DEF (first %s)" % (len(missing), missing[0]))
    network, source_of = clock_network(cells, nets)

    out = sys.stdout
    total = sum(values[3] for _, values in power.values())
    title = "Power breakdown%s" % (" of " + args.label if args.label else "")
    out.write("%s\n%s\n\n" % (title, "=" * len(title)))
    out.write("Generated by scripts/power_breakdown.py from %s and %s.\n" % (args.power, args.def_file))
    out.write("Total %.2f mW over %d instances.\n\n" % (total * 1e3, len(power)))

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_cell = collections.defaultdict(lambda: [0, 0.0])
    for inst, (cell, values) in power.items():
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_antenna"):
            cls = "logic"
        else:
            cls = classify(inst, cell, network)
        entry = by_class[cls]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[1]
        entry[3] += values[3]
        by_unit[unit_of(inst, cls)][cls] += values[3]
        if cls in ("clock buffers", "clock gates"):
            by_cell[cell][0] += 1
            by_cell[cell][1] += values[3]

    order = ["registers", "SRAMs", "clock buffers", "clock gates", "logic"]
    rows = [[cls, "%.2f" % (by_class[cls][3] * 1e3), "%.1f" % (100 * by_class[cls][3] / total),
             "%.2f" % (by_class[cls][1] * 1e3), "%.2f" % (by_class[cls][2] * 1e3), by_class[cls][0]]
            for cls in order]
    table("Power by class", ["Class", "mW", "%", "Internal mW", "Switching mW", "Instances"], rows, out)

    rows = [[cell, count, "%.2f" % (watts * 1e3)] for cell, (count, watts) in
            sorted(by_cell.items(), key=lambda item: -item[1][1])]
    table("Clock network cells", ["Cell", "Instances", "mW"], rows, out)

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = [[unit, "%.2f" % (sum(by_unit[unit].values()) * 1e3)] +
            ["%.2f" % (by_unit[unit][cls] * 1e3) if by_unit[unit][cls] else "" for cls in order]
            for unit in units]
    table("Power by unit (mW)", ["Unit", "Total"] + order, rows, out)

    if not args.activity:
        out.write("No activity given, so register gating is not judged.\n")
        return
    activity = read_activity(args.activity)

    # A register cycle that leaves Q unchanged is an idle cycle. Registers on
    # a free clock and registers behind a gate are counted apart.
    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    unread = 0
    for inst, (cell, values) in power.items():
        if not REGISTER.match(cell):
            continue
        clock_pin = [pin for pin in ("CLK", "GATE", "GATE_N") if inst + "." + pin in activity]
        if not clock_pin or inst + ".Q" not in activity:
            unread += 1
            continue
        cycles = activity[inst + "." + clock_pin[0]][0] / 2
        changes = activity[inst + ".Q"][0]
        source = source_of.get(inst, "none")
        gated = source not in CLOCK_PORTS
        entry = registers[unit_of(inst, "registers")]
        entry[0] += 1
        entry[1] += 1 if gated else 0
        entry[2] += values[3]
        entry[3] += cycles
        entry[4] += max(cycles - changes, 0.0)
        if gated:
            gate = gates[source]
            gate[0] += 1
            gate[1] += values[3]
            gate[2] += cycles
            gate[3] += max(cycles - changes, 0.0)
    if unread:
        fail("%d registers have no clock or output activity" % unread)

    rows = []
    for unit in sorted(registers, key=lambda unit: -registers[unit][2]):
        count, gated, watts, cycles, idle, _ = registers[unit]
        rows.append([unit, count, gated, "%.2f" % (watts * 1e3), "%.1f" % (cycles / count / 1e6),
                     "%.1f" % (100 * (1 - idle / cycles)) if cycles else "-"])
    table("Registers by unit on the workload (clock in millions of cycles per second per register; "
          "efficiency is the share of clocked cycles that change the output)",
          ["Unit", "Registers", "Gated", "mW", "Clock", "Efficiency %"], rows, out)

    rows = []
    for gate in sorted(gates, key=lambda gate: -gates[gate][3])[:args.gates]:
        count, watts, cycles, idle = gates[gate]
        gate_in = activity.get(gate + ".CLK", (0.0, 0.0))[0]
        gate_out = activity.get(gate + ".GCLK", (0.0, 0.0))[0]
        rows.append([gate, count, "%.3f" % (watts * 1e3), "%.1f" % (100 * gate_out / gate_in) if gate_in else "-",
                     "%.1f" % (100 * (1 - idle / cycles)) if cycles else "-"])
    table("Clock gates with the most idle register cycles (enable is the share of input clock "
          "cycles passed)", ["Gate", "Registers", "mW", "Enable %", "Efficiency %"], rows, out)

    rows = []
    for inst, (cell, values) in sorted(power.items()):
        if not SRAM.match(cell):
            continue
        duties = []
        for port in ("A", "B"):
            if inst + "." + port + "_MEN" not in activity:
                continue
            men = activity[inst + "." + port + "_MEN"][1]
            ren = activity.get(inst + "." + port + "_REN", (0.0, 0.0))[1]
            wen = activity.get(inst + "." + port + "_WEN", (0.0, 0.0))[1]
            duties.append("%s %.3f/%.3f/%.3f" % (port, men, ren, wen))
        rows.append([inst, cell, "%.2f" % (values[3] * 1e3), ", ".join(duties)])
    table("SRAMs (duty of MEN/REN/WEN on each port)", ["Instance", "Macro", "mW", "Duty"], rows, out)


if __name__ == "__main__":
    main()
