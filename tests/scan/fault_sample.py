#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fault_sample.py : sampled stuck-at faults for the capture bench
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import math
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*)\)")

# Cells without a logic function: fill and decap cells have no signal pin, and
# an antenna diode's pin is only another load on its net.
NO_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")

FIELDS = ["fault", "instance", "cell", "pin", "direction", "value", "net", "unit", "wire"]
RESULT_FIELDS = ["outcome", "stopped_at", "mismatches", "status"]
OUTCOMES = ["detected", "unknown only", "undetected", "not run"]
FLOP = re.compile(r"^sg13g2_s?df")
SHIFT_PINS = {"SCD", "SCE", "CLK", "RESET_B"}

# Furthest a fault can reach in one capture, best first
REACH = ["scan or clock pin of a chain register", "data input of a compared register",
         "data input of left-out registers only", "outputs or SRAMs only", "no load"]


def fail(message):
    print(f"fault sample: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unit_of(instance):
    if "." not in instance:
        return "top level"
    return re.sub(r"\[\d+\]$", "", instance.split(".")[0])


def read_directions(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                pin = None
    if not directions:
        fail(f"no cells in {path}")
    return directions


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} is not a flat netlist of one module")
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = []
        for connection in CONNECTION.finditer(body):
            pins.append((connection.group(1), connection.group(2).strip(),
                         match.start(3) + connection.start(2), match.start(3) + connection.end(2)))
        instances.append((cell, name, pins))
    if not instances:
        fail(f"no cells in {path}")

    population = []
    drivers = {}
    left_out = collections.Counter()
    for cell, name, pins in instances:
        for pin, net, start, end in pins:
            if cell in directions and directions[cell].get(pin) == "output":
                drivers[plain(net)] = (name, cell)
        if not cell.startswith("sg13g2_") or NO_LOGIC.match(cell):
            left_out[re.sub(r"_\d+$", "", cell)] += 1
            continue
        if cell not in directions:
            fail(f"no Liberty cell {cell} for {name}")
        for pin, net, start, end in pins:
            direction = directions[cell].get(pin)
            if direction not in ("input", "output"):
                fail(f"pin {pin} of {cell} is {direction or 'not in the Liberty'}")
            population.append({"instance": name, "cell": cell, "pin": pin, "direction": direction,
                               "net": plain(net), "unit": unit_of(name), "span": (start, end)})
    return text, population, drivers, left_out


def parse_fault(spec):
    match = re.fullmatch(r"(.+)/(\w+)=([01])", spec)
    if not match:
        fail(f"fault {spec} is not INSTANCE/PIN=0 or 1")
    return match.group(1), match.group(2), int(match.group(3))


# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------

def draw(args):
    directions = read_directions(args.liberty)
    text, population, drivers, left_out = read_netlist(args.netlist, directions)
    os.makedirs(args.out, exist_ok=True)

    # Each pin gives two faults, so fault k is pin k // 2 stuck at k % 2.
    if args.fault:
        by_pin = {(pin["instance"], pin["pin"]): index for index, pin in enumerate(population)}
        chosen = []
        for spec in args.fault:
            instance, pin, value = parse_fault(spec)
            if (instance, pin) not in by_pin:
                fail(f"no pin {pin} on {instance} in the population")
            chosen.append(2 * by_pin[(instance, pin)] + value)
    else:
        if args.count > 2 * len(population):
            fail(f"{args.count} faults asked of {2 * len(population)}")
        chosen = random.Random(args.seed).sample(range(2 * len(population)), args.count)

    wires = {}
    faults = []
    for number, code in enumerate(chosen):
        pin = population[code // 2]
        key = (pin["instance"], pin["pin"])
        wires.setdefault(key, f"fault_pin_{len(wires)}")
        faults.append({"fault": number, "value": code % 2, "wire": wires[key],
                       **{field: pin[field] for field in ("instance", "cell", "pin", "direction", "net", "unit")}})

    # Netlist copy: a wire of its own between each drawn pin and its net,
    # which takes the stuck value when the bench selects one of the pin's
    # faults. An input pin is stuck alone, and an output pin's wire drives
    # every load of the net. Forces are not used, because a force statement
    # for each of 1,000 faults slowed even the fault-free run about tenfold.
    spans = {}
    for fault in faults:
        pin = population[chosen[fault["fault"]] // 2]
        wire, direction, net, stuck = spans.setdefault(pin["span"], (fault["wire"], fault["direction"], fault["net"], []))
        stuck.append((fault["fault"], fault["value"]))
    first = INSTANCE.search(text).start()
    declarations = [f" wire {wire};" for wire in sorted(set(wires.values()), key=lambda name: int(name.split("_")[-1]))]
    pieces = [text[:first], "\n".join([" // fault wires written by fault_sample.py"] + declarations) + "\n\n"]
    assigns = []
    last = first
    for (start, end), (wire, direction, net, stuck) in sorted(spans.items()):
        pieces.append(text[last:start])
        pieces.append(wire)
        last = end
        net_text = ("\\" + net + " ") if text[start:end].strip().startswith("\\") else net
        source, target = (net_text, wire) if direction == "input" else (wire, net_text)
        choice = "".join(f"{args.select} == {number} ? 1'b{value} : " for number, value in stuck)
        assigns.append(f" assign {target} = {choice}{source};")
    pieces.append(text[last:])
    faulty = "".join(pieces)
    tail = faulty.rfind("endmodule")
    faulty = faulty[:tail] + "\n".join(assigns) + "\n" + faulty[tail:]
    with open(os.path.join(args.out, "faulty.v"), "w") as handle:
        handle.write(faulty)

    module, variable = args.select.split(".")
    with open(os.path.join(args.out, f"{module}.sv"), "w") as handle:
        handle.write(f"""// Written by tests/scan/fault_sample.py: the fault that +fault=N selects

module {module};

    integer {variable} = -1;

    initial begin
        void'($value$plusargs("fault=%d", {variable}));
        if ({variable} < -1 || {variable} >= {len(faults)}) $fatal(1, "capture faults: no fault %0d", {variable});
        $display("capture faults: fault %0d", {variable});
    end

endmodule
""")

    with open(os.path.join(args.out, "faults.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(faults)

    with open(os.path.join(args.out, "lanes.txt"), "w") as handle:
        handle.write("+fault=-1\n")
        for fault in faults:
            handle.write(f"+fault={fault['fault']}\n")

    cells = len({pin["instance"] for pin in population})
    print(f"fault sample: population {2 * len(population)} faults on {len(population)} pins of {cells} cells"
          f" of {args.netlist}")
    print("fault sample: left out " + ", ".join(f"{count} {cell}" for cell, count in sorted(left_out.items())))
    if args.fault:
        for fault in faults:
            driver = drivers.get(fault["net"])
            source = f", net {fault['net']} driven by {driver[0]} ({driver[1]})" if driver else f", net {fault['net']}"
            print(f"fault sample: fault {fault['fault']}, {fault['instance']} ({fault['cell']}) "
                  f"{fault['pin']} stuck-at-{fault['value']}{source}")
    else:
        print(f"fault sample: {len(faults)} faults drawn with seed {args.seed} on {len(wires)} pins")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def reach_of(args):
    directions = read_directions(args.liberty)
    text, population, drivers, left_out = read_netlist(args.netlist, directions)
    with open(args.registers) as handle:
        compared = {row["instance"]: row["compared"] == "1" for row in csv.DictReader(handle)}
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            outputs.update(f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(match.group(3))

    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        for connection in CONNECTION.finditer(match.group(3)):
            pin = connection.group(1)
            for net in connection.group(2).strip("{} \n").split(","):
                if directions.get(cell, {}).get(pin) == "output":
                    driven[name].append(plain(net))
                else:
                    loads[plain(net)].append((name, cell, pin))

    # Chain registers stop the walk, every other cell passes it on, clock
    # gates, lock-up latches and the registers outside the chains among them.
    def walk(nets, start):
        seen = set(nets)
        queue = list(nets)
        best = len(REACH) - 1
        for name, cell, pin in start:
            queue.extend(driven[name])
        while queue:
            net = queue.pop()
            if net in outputs:
                best = min(best, 3)
            for name, cell, pin in loads[net]:
                if cell.startswith("RM_IHPSG13_"):
                    best = min(best, 3)
                elif FLOP.match(cell) and name in compared:
                    best = min(best, 0 if pin in SHIFT_PINS else 1 if compared[name] else 2)
                else:
                    for following in driven[name]:
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
        return REACH[best]

    def reach(fault):
        if fault["direction"] == "output":
            return walk([fault["net"]], [])
        name, cell, pin = fault["instance"], fault["cell"], fault["pin"]
        if FLOP.match(cell) and name in compared:
            return REACH[0 if pin in SHIFT_PINS else 1 if compared[name] else 2]
        return walk([], [(name, cell, pin)])

    return reach


def figures(path):
    values = {}
    if not os.path.exists(path):
        return values
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"FIGURE capture_(\w+) (\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_status(path):
    status = {}
    if not os.path.exists(path):
        fail(f"no run status {path}")
    with open(path) as handle:
        for line in handle:
            row, _, text = line.strip().partition(" ")
            status[int(row)] = text
    return status


def outcome(values):
    needed = ("mismatches", "unknown_observed", "unknown_expected", "stopped_at")
    if any(name not in values for name in needed):
        return "not run"
    if values["unknown_expected"] != "0":
        return "not run"
    known = int(values["mismatches"]) - int(values["unknown_observed"])
    if known > 0:
        return "detected"
    if int(values["unknown_observed"]) > 0:
        return "unknown only"
    return "undetected"


def wilson(detected, total, z=1.959964):
    share = detected / total
    scale = 1 + z * z / total
    centre = (share + z * z / (2 * total)) / scale
    half = z * math.sqrt(share * (1 - share) / total + z * z / (4 * total * total)) / scale
    return centre - half, centre + half


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def report(args):
    with open(args.faults) as handle:
        faults = list(csv.DictReader(handle))
    if not faults:
        fail(f"no faults in {args.faults}")
    status = read_status(args.status)

    # Row 0 is the fault-free run, row n + 1 is fault n.
    problems = []
    good = figures(os.path.join(args.logs, "0.log"))
    if status.get(0) != "exit 0" or good.get("mismatches") != "0" or good.get("unknown_expected") != "0" \
            or good.get("stopped_at") != "-1" or good.get("unknown_observed") != "0":
        problems.append(f"fault-free run not clean ({status.get(0, 'no status')}, "
                        f"{good.get('mismatches', 'no')} mismatches)")

    for fault in faults:
        row = int(fault["fault"]) + 1
        values = figures(os.path.join(args.logs, f"{row}.log"))
        fault["outcome"] = outcome(values)
        fault["status"] = status.get(row, "no status")
        fault["stopped_at"] = values.get("stopped_at", "")
        fault["mismatches"] = values.get("mismatches", "")
    not_run = [fault for fault in faults if fault["outcome"] == "not run"]
    if not_run:
        problems.append(f"{len(not_run)} faulty runs ended without figures")

    total = len(faults)
    detected = sum(fault["outcome"] == "detected" for fault in faults)
    low, high = wilson(detected, total)
    counts = collections.Counter(fault["outcome"] for fault in faults)
    lines = [f"fault coverage: {detected} of {total} sampled faults detected, {100 * detected / total:.1f}%, "
             f"95% Wilson interval {100 * low:.1f}% to {100 * high:.1f}%"]
    lines.append("fault coverage: " + ", ".join(f"{counts[name]} {name}" for name in OUTCOMES))

    units = collections.defaultdict(collections.Counter)
    for fault in faults:
        units[fault["unit"]][fault["outcome"]] += 1
    rows = []
    for unit, count in sorted(units.items()):
        share = sum(count.values())
        rows.append([unit, share, count["detected"], count["unknown only"], count["undetected"], count["not run"],
                     f"{100 * count['detected'] / share:.1f}"])
    rows.append(["all", total, detected, counts["unknown only"], counts["undetected"], counts["not run"],
                 f"{100 * detected / total:.1f}"])
    lines += ["", "By unit", ""]
    lines += table(["Unit", "Faults", "Detected", "Unknown only", "Undetected", "Not run", "Coverage (%)"], rows)

    missed = [fault for fault in faults if fault["outcome"] != "detected"]
    kinds = collections.Counter((fault["cell"], fault["pin"], fault["value"], fault["outcome"]) for fault in missed)
    rows = [[cell, pin, f"stuck-at-{value}", name, count]
            for (cell, pin, value, name), count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))]
    lines += ["", "Faults not detected by kind", ""]
    lines += table(["Cell", "Pin", "Value", "Outcome", "Faults"], rows) if rows else ["none"]

    if args.netlist:
        reach = reach_of(args)
        for fault in faults:
            fault["reach"] = reach(fault)
        counts = collections.Counter((fault["reach"], fault["outcome"]) for fault in faults)
        rows = [[name] + [counts[(name, outcome)] for outcome in OUTCOMES] for name in REACH]
        lines += ["", "Faults by how far they reach in one capture", ""]
        lines += table(["Reach"] + [outcome.capitalize() for outcome in OUTCOMES], rows)

    kinds = collections.Counter((fault["unit"], fault["value"]) for fault in missed)
    rows = [[unit, f"stuck-at-{value}", count] for (unit, value), count in sorted(kinds.items())]
    lines += ["", "Faults not detected by unit and value", ""]
    lines += table(["Unit", "Value", "Faults"], rows) if rows else ["none"]

    if args.expect:
        wrong = [fault for fault in faults if fault["outcome"] != args.expect]
        for fault in faults:
            if not fault["stopped_at"]:
                ended = "no figures"
            elif fault["stopped_at"] == "-1":
                ended = "all patterns run"
            else:
                ended = f"stopped at pattern {fault['stopped_at']}"
            lines.append(f"fault self-test: {fault['instance']} {fault['pin']} stuck-at-{fault['value']}: "
                         f"{fault['outcome']} ({fault['status']}, {fault['mismatches'] or 'no'} mismatches, "
                         f"{ended}), {args.expect} expected")
        if wrong:
            problems.append(f"{len(wrong)} of {len(faults)} faults not {args.expect}")

    with open(args.results, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS + RESULT_FIELDS + (["reach"] if args.netlist else []))
        writer.writeheader()
        writer.writerows(faults)

    verdict = "PASS" if not problems else "FAIL, " + "; ".join(problems)
    lines.append("")
    lines.append(f"fault coverage: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Sampled stuck-at faults for the capture bench")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="draw faults, write the netlist copy and the selection")
    command.add_argument("--netlist", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--count", type=int, default=1000)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--fault", action="append", help="INSTANCE/PIN=VALUE instead of a draw")
    command.add_argument("--select", default="capture_faults.fault", help="MODULE.VARIABLE of the selection")
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="judge the faulty runs")
    command.add_argument("--faults", required=True)
    command.add_argument("--logs", required=True, help="folder of ROW.log, row 0 without a fault")
    command.add_argument("--status", required=True, help="lines of ROW and 'exit N' or why it ended")
    command.add_argument("--results", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--expect", choices=["detected", "undetected"])
    command.add_argument("--netlist", help="with --liberty and --registers: how far each fault reaches")
    command.add_argument("--liberty")
    command.add_argument("--registers", help="the capture set-up's registers.csv")

    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
