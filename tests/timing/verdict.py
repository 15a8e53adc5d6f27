#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# verdict.py : verdict of one timing simulation of the routed netlist
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

def matches(name, pattern):
    """Glob with * and ? only, so that the brackets of bus bits stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


# Changes of rate_nb closer than this are below the specified spacing
SPACING_MIN_NS = 70.0


def bursts(requests):
    """First and last request of each run of requests closer than the spacing."""
    runs = []
    ordered = sorted(requests)
    start = 0
    for index in range(1, len(ordered) + 1):
        if index == len(ordered) or ordered[index] - ordered[index - 1] >= SPACING_MIN_NS:
            if index - start >= 2:
                runs.append((ordered[start], ordered[index - 1]))
            start = index
    return runs


# Windows that open at an event of the log rather than at a time
EVENTS = {"request": "TSIM REQUEST ", "reset": "TSIM RESET ", "host_reset": "TSIM HOST RESET "}


# Sets that reset_clears.py traces for each port beside its registers
SET_KINDS = ("gates", "read", "macro", "scan")
# Sets that it traces once, for no reset port
SETS_ALONE = ("latch:scan",)


def read_clears(path):
    """Registers that each reset port clears, as reset_clears.py traced them."""
    clears = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"verdict: {path}:{number}: cannot read this line")
            clears.setdefault(words[0], set()).add(words[1])
    return clears


def read_pins(path):
    """Setup and hold limits in ps of each data pin of the registers that
    pin_limits.py named: {instance: {check: [(pin, limit)]}}."""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"verdict: {path}:{number}: cannot read this line")
            pins.setdefault(words[0], {}).setdefault(words[1], []).append((words[2], float(words[3])))
    return pins


# The simulator reports a limit in whole picoseconds
LIMIT_TOLERANCE_PS = 0.55


def on_pin(pins, instance, check, pin, limit_ps):
    """Whether a line's limit is that of the pin at the instance and of no
    other data pin of the same check."""
    limits = pins.get(instance, {}).get(check, [])
    near = {name for name, limit in limits if abs(limit - limit_ps) <= LIMIT_TOLERANCE_PS}
    return near == {pin}


class Explanations:
    def __init__(self, path, corner, clears, pins=None):
        self.violations = []
        self.counts = {}
        self.pins = pins
        label = ""
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("#"):
                    label = line.strip("#").strip()
                    continue
                if words[0] == "violation" and len(words) >= 7:
                    event = words[4] if words[4] in EVENTS else None
                    in_burst = words[4] == "burst"
                    from_ns = 0.0 if event or in_burst else float(words[4])
                    to_ns = float("inf") if words[5] == "end" else float(words[5])
                    # @PORT stands for the registers that the reset port PORT clears,
                    # @PORT:KIND for a set of gates or registers that it reaches
                    registers = None
                    if words[2].startswith("@"):
                        port, _, kind = words[2][1:].partition(":")
                        alone = words[2][1:] in SETS_ALONE
                        if clears is None or (not alone and (port not in clears or (kind and kind not in SET_KINDS))):
                            raise SystemExit(f"verdict: {path}:{number}: no list of the registers that "
                                             f"{words[2][1:]} clears")
                        # A set that the netlist leaves empty has no lines in the list
                        registers = clears.get(words[2][1:], set())
                    # A check may name its data pin, as $setup:SCD
                    checks = [tuple(item.split(":", 1)) if ":" in item else (item, None)
                              for item in words[1].split(",")]
                    self.violations.append({"checks": checks, "instance": words[2], "cell": words[3],
                                            "registers": registers, "event": event, "burst": in_burst,
                                            "from": from_ns, "to": to_ns, "window": f"{words[4]} {words[5]}",
                                            "label": label, "reason": " ".join(words[6:]), "line": number,
                                            "seen": 0})
                elif words[0] == "annotation" and len(words) >= 4:
                    by_corner = "=" in words[2] and not words[2].startswith("<=")
                    counts = dict(item.split("=") for item in words[2].split(",")) if by_corner else None
                    if counts is not None and corner not in counts:
                        raise SystemExit(f"verdict: {path}:{number}: no count for the {corner} corner")
                    count = counts[corner] if counts is not None else words[2]
                    self.counts[words[1]] = (count, " ".join(words[3:]), f"{path}:{number}")
                else:
                    raise SystemExit(f"verdict: {path}:{number}: cannot read this line")

    def expected(self, name, facts):
        """(count, bound) for an annotation count: a number, or a count of the
        corner's SDF by name, which a leading <= makes an upper bound."""
        if name not in self.counts:
            return 0, False
        count, _, where = self.counts[name]
        bound = count.startswith("<=")
        count = count[2:] if bound else count
        if count.isdigit():
            return int(count), bound
        if count not in facts:
            raise SystemExit(f"verdict: {where}: no count {count} of the SDF")
        return facts[count], bound

    def checked(self, entry, check, instance, limit_ps):
        for name, pin in entry["checks"]:
            if name != check:
                continue
            if pin is None:
                return True
            if self.pins is not None and limit_ps is not None and on_pin(self.pins, instance, check, pin, limit_ps):
                return True
        return False

    def explain(self, check, instance, cell, time_ns, events, limit_ps=None):
        for entry in self.violations:
            if entry["event"]:
                inside = any(0.0 <= time_ns - event <= entry["to"] for event in events[entry["event"]])
            elif entry["burst"]:
                inside = any(first <= time_ns <= last + entry["to"] for first, last in bursts(events["request"]))
            else:
                inside = entry["from"] <= time_ns < entry["to"]
            if entry["registers"] is not None:
                named = instance in entry["registers"]
            else:
                named = matches(instance, entry["instance"])
            if inside and named and matches(cell, entry["cell"]) and self.checked(entry, check, instance, limit_ps):
                entry["seen"] += 1
                return entry
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the simulation")
    parser.add_argument("--report", required=True, help="the simulator's annotation and timing checks as JSON")
    parser.add_argument("--explained", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--monitor", required=True, help="the monitor's plusargs")
    parser.add_argument("--scope", default="tb_txcal.dut")
    parser.add_argument("--changes", type=int, default=0, help="fewest selection changes of the rate mux")
    parser.add_argument("--clears", help="registers that each reset port clears, from reset_clears.py")
    parser.add_argument("--pins", help="limits of the data pins of named registers, from pin_limits.py")
    options = parser.parse_args()

    misses = []
    clears = read_clears(options.clears) if options.clears else None
    pins = read_pins(options.pins) if options.pins else None
    explanations = Explanations(options.explained, options.corner, clears, pins)

    with open(options.log, errors="replace") as handle:
        log = handle.read().splitlines()

    # -------------------------------------------------------------------------
    # Bench
    # -------------------------------------------------------------------------
    if options.status != 0:
        misses.append(f"simulation exit {options.status}")
    passes = sum(1 for line in log if line.strip() == "BENCH PASS")
    if passes != 1 or any(line.strip() == "BENCH FAIL" for line in log):
        misses.append("bench did not pass")
    bench_fails = [line for line in log if line.startswith("FAIL ")]
    if bench_fails:
        misses.append(f"{len(bench_fails)} bench FAIL lines, first: {bench_fails[0]}")
    with open(options.report) as handle:
        report = json.load(handle)
    misses += [f"simulator output: {problem}" for problem in report["problems"]]
    errors = report["error_lines"]
    if errors:
        misses.append(f"{len(errors)} error lines, first: {errors[0]}")

    # -------------------------------------------------------------------------
    # Annotation
    # -------------------------------------------------------------------------
    facts = {}
    with open(options.facts) as handle:
        for line in handle:
            key, value = line.split()
            facts[key] = int(value)
    annotated = report["annotation"]
    if annotated is not None:
        if annotated["scope"] != options.scope:
            misses.append(f"SDF annotated at {annotated['scope']}, not {options.scope}")
        not_applied, not_applied_bound = explanations.expected("wires_not_applied", facts)
        wanted = [
            ("cells matched", annotated["matched_cells"], annotated["sdf_cells"]),
            ("cells not found", annotated["cells_not_found"], 0),
            ("cell type mismatches", annotated["celltype_mismatches"], 0),
            ("annotatable instances", annotated["annotatable"], facts["timed_instances"]),
            ("SDF cells", annotated["sdf_cells"], facts["timed_instances"] + 1),
            ("paths applied", annotated["paths_applied"], annotated["paths"]),
            ("wires not applied", annotated["wires"] - annotated["wires_applied"], not_applied, not_applied_bound),
            ("wires unresolved", annotated["wires_unresolved"], 0),
            ("timing checks applied", annotated["checks_applied"], annotated["checks"]),
            ("negative delays clamped", annotated["clamped"], 0),
            ("skipped constructs", annotated["skipped"], 0),
            ("parse errors", annotated["parse_errors"], 0),
            ("instances not annotated", annotated["unannotated"], 0),
            ("instances fully or partly annotated", annotated["fully_annotated"] + annotated["partial_instances"],
             annotated["annotatable"]),
        ]
        for name in ("empty_delval", "infeasible_checks", "partial_instances", "paths_at_model_default"):
            wanted.append((name.replace("_", " "), annotated[name], *explanations.expected(name, facts)))
        for label, seen, needed, *bound in wanted:
            if bound and bound[0]:
                if seen > needed:
                    misses.append(f"annotation: {label} {seen}, at most {needed} expected")
            elif seen != needed:
                misses.append(f"annotation: {label} {seen}, expected {needed}")
        # The simulator's own warning counts path and check entries, not wires
        if report["entries_not_applied"]:
            misses.append(f"annotation: the simulator warns of {report['entries_not_applied']} SDF entries not applied")

    # -------------------------------------------------------------------------
    # Timing checks
    # -------------------------------------------------------------------------
    events = {name: [float(line[len(prefix):].split()[0]) for line in log if line.startswith(prefix)]
              for name, prefix in EVENTS.items()}
    reported = report["check_count"]
    rows = len(report["violations"])
    unexplained = []
    prefix = options.scope + "."
    for row in report["violations"]:
        instance = row["instance"][len(prefix):] if row["instance"].startswith(prefix) else row["instance"]
        if explanations.explain(row["check"], instance, row["cell"], row["time_ns"], events,
                                row.get("limit_ps")) is None:
            unexplained.append(f"{row['check']} {instance} ({row['cell']}) at {row['time_ns']:.3f} ns, "
                               f"short by {row['short_by_ps']} ps")
    if reported is not None and reported != rows:
        misses.append(f"timing-check summary gives {reported} lines, the report holds {rows}")
    if unexplained:
        misses.append(f"{len(unexplained)} unexplained timing-check lines")

    # -------------------------------------------------------------------------
    # Clock roots
    # -------------------------------------------------------------------------
    with open(options.monitor) as handle:
        roots = re.findall(r"\+tsim_(\w+)_floor_ns=", handle.read())
    monitor_fails = [line for line in log if line.startswith("TSIM FAIL")]
    root_lines = {}
    for line in log:
        match = re.match(r"^TSIM ROOT (\w+) pulses (\d+) high_ns (\S+) low_ns (\S+) .* misses (\d+)$", line)
        if match:
            root_lines.setdefault(match.group(1), []).append(match)
    for root in roots:
        if len(root_lines.get(root, [])) != 1:
            misses.append(f"clock root {root}: {len(root_lines.get(root, []))} summary lines")
    if monitor_fails:
        misses.append(f"{len(monitor_fails)} monitor FAIL lines, first: {monitor_fails[0]}")
    changes = [int(found) for line in log for found in re.findall(r"^TSIM CHANGES rate_mux changes (\d+)", line)]
    if len(changes) != 1:
        misses.append("no selection-change count of the rate mux")
    elif changes[0] < options.changes:
        misses.append(f"{changes[0]} selection changes of the rate mux, at least {options.changes} expected")

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------
    shortest = ", ".join(f"{root} {root_lines[root][0].group(3)}/{root_lines[root][0].group(4)}"
                         for root in roots if len(root_lines.get(root, [])) == 1)
    facts_line = (f"{rows} timing-check lines, {rows - len(unexplained)} explained; "
                  f"{annotated['fully_annotated'] + annotated['partial_instances'] if annotated else 0} instances annotated; "
                  f"rate mux changes {changes[0] if len(changes) == 1 else '?'}; "
                  f"shortest high/low ns {shortest}")
    print(f"timing-sim {options.name}: {'FAIL' if misses else 'PASS'} ({facts_line})")
    for entry in explanations.violations:
        checks = ",".join(name if pin is None else f"{name}:{pin}" for name, pin in entry["checks"])
        print(f"  explained {entry['seen']:>5} x line {entry['line']:>2} ({entry['label']}): "
              f"{checks} {entry['instance']} {entry['cell']} {entry['window']}")
    for line in unexplained[:20]:
        print(f"  unexplained {line}")
    if len(unexplained) > 20:
        print(f"  unexplained: {len(unexplained) - 20} more")
    for miss in misses:
        print(f"  miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
