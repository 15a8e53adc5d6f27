#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# verdict.py : verdict of one timing simulation of the routed netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<field>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_delval>\d+); "
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); "
    r"NTC .*?, (?P<infeasible_checks>\d+) infeasible; "
    r"coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial_instances>\d+) partial, (?P<unannotated>\d+) not, (?P<path_rows_at_default>\d+) path rows at default\)")

CHECK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation")


def matches(name, pattern):
    """Glob with * and ? only, so that the brackets of bus bits stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


class Explanations:
    def __init__(self, path, corner):
        self.violations = []
        self.counts = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "violation" and len(words) >= 7:
                    after_request = words[4] == "request"
                    from_ns = 0.0 if after_request else float(words[4])
                    to_ns = float("inf") if words[5] == "end" else float(words[5])
                    self.violations.append({"checks": words[1].split(","), "instance": words[2], "cell": words[3],
                                            "request": after_request, "from": from_ns, "to": to_ns,
                                            "reason": " ".join(words[6:]), "line": number, "seen": 0})
                elif words[0] == "annotation" and len(words) >= 4:
                    counts = dict(item.split("=") for item in words[2].split(",")) if "=" in words[2] else None
                    if counts is not None and corner not in counts:
                        raise SystemExit(f"verdict: {path}:{number}: no count for the {corner} corner")
                    count = int(counts[corner]) if counts is not None else int(words[2])
                    self.counts[words[1]] = (count, " ".join(words[3:]))
                else:
                    raise SystemExit(f"verdict: {path}:{number}: cannot read this line")

    def explain(self, check, instance, cell, time_ns, requests):
        for entry in self.violations:
            if entry["request"]:
                inside = any(0.0 <= time_ns - request <= entry["to"] for request in requests)
            else:
                inside = entry["from"] <= time_ns < entry["to"]
            if (inside and check in entry["checks"] and matches(instance, entry["instance"])
                    and matches(cell, entry["cell"])):
                entry["seen"] += 1
                return entry
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the simulation")
    parser.add_argument("--checks", required=True, help="the simulator's timing-check report")
    parser.add_argument("--explained", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--monitor", required=True, help="the monitor's plusargs")
    parser.add_argument("--scope", default="tb_txcal.dut")
    parser.add_argument("--changes", type=int, default=0, help="fewest selection changes of the rate mux")
    options = parser.parse_args()

    misses = []
    notes = []
    explanations = Explanations(options.explained, options.corner)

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
    errors = [line for line in log if re.match(r"^(ERROR|FATAL|poppy: error)", line)]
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
    summaries = [ANNOTATION.match(line) for line in log if line.startswith("[sdf]")]
    if len(summaries) != 1 or summaries[0] is None:
        misses.append(f"annotation summary: {len(summaries)} [sdf] lines, none readable" if not any(summaries)
                      else "annotation summary unreadable")
        annotated = None
    else:
        annotated = {key: (int(value) if value.isdigit() else value) for key, value in summaries[0].groupdict().items()}
        if annotated["scope"] != options.scope:
            misses.append(f"SDF annotated at {annotated['scope']}, not {options.scope}")
        expected = {name: count for name, (count, _) in explanations.counts.items()}
        wanted = [
            ("cells matched", annotated["matched"], annotated["cells"]),
            ("cells not found", annotated["not_found"], 0),
            ("CELLTYPE mismatches", annotated["mismatch"], 0),
            ("annotatable instances", annotated["annotatable"], facts["timed_instances"]),
            ("SDF cells", annotated["cells"], facts["timed_instances"] + 1),
            ("IOPATH applied", annotated["iopath_applied"], annotated["iopath"]),
            ("INTERCONNECT applied", annotated["interconnect_applied"],
             annotated["interconnect"] - expected.get("interconnect_not_applied", 0)),
            ("INTERCONNECT unresolved", annotated["unresolved"], 0),
            ("TIMINGCHECK applied", annotated["checks_applied"], annotated["checks"]),
            ("negative delays clamped", annotated["clamped"], 0),
            ("skipped constructs", annotated["skipped"], 0),
            ("parse errors", annotated["parse_errors"], 0),
            ("instances not annotated", annotated["unannotated"], 0),
            ("instances fully or partly annotated", annotated["full"] + annotated["partial_instances"],
             annotated["annotatable"]),
        ]
        for name in ("empty_delval", "infeasible_checks", "partial_instances", "path_rows_at_default"):
            wanted.append((name.replace("_", " "), annotated[name], expected.get(name, 0)))
        for label, seen, needed in wanted:
            if seen != needed:
                misses.append(f"annotation: {label} {seen}, expected {needed}")
        # The simulator's own warning counts path and check entries, not wires
        not_applied = [int(found) for line in log for found in re.findall(r"(\d+) entries were not applied", line)]
        if sum(not_applied):
            misses.append(f"annotation: the simulator warns of {sum(not_applied)} SDF entries not applied")

    # -------------------------------------------------------------------------
    # Timing checks
    # -------------------------------------------------------------------------
    summary = [CHECK_SUMMARY.match(line) for line in log if line.startswith("[tchk]")]
    reported = None
    if len(summary) != 1 or summary[0] is None:
        misses.append("timing-check summary missing or unreadable")
    else:
        reported = int(summary[0].group(2))
        notes.append(f"checks {summary[0].group(1)}")
    requests = [float(line.split()[2]) for line in log if line.startswith("TSIM REQUEST ")]
    rows = 0
    unexplained = []
    try:
        with open(options.checks) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]:
                misses.append(f"timing-check report {options.checks} has an unknown header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8 or not fields[0].isdigit():
                    misses.append(f"timing-check report: unreadable line '{line.strip()}'")
                    continue
                rows += 1
                instance = fields[1]
                prefix = options.scope + "."
                if instance.startswith(prefix):
                    instance = instance[len(prefix):]
                if explanations.explain(fields[3], instance, fields[2], int(fields[0]) / 1000.0, requests) is None:
                    unexplained.append(f"{fields[3]} {instance} ({fields[2]}) at {int(fields[0]) / 1000.0:.3f} ns, "
                                       f"short by {fields[7]} ps")
    except OSError as error:
        misses.append(f"no timing-check report: {error}")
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
    explained = [entry for entry in explanations.violations if entry["seen"]]
    shortest = ", ".join(f"{root} {root_lines[root][0].group(3)}/{root_lines[root][0].group(4)}"
                         for root in roots if len(root_lines.get(root, [])) == 1)
    facts_line = (f"{rows} timing-check lines, {rows - len(unexplained)} explained; "
                  f"{annotated['full'] + annotated['partial_instances'] if annotated else 0} instances annotated; "
                  f"rate mux changes {changes[0] if len(changes) == 1 else '?'}; "
                  f"shortest high/low ns {shortest}")
    print(f"timing-sim {options.name}: {'FAIL' if misses else 'PASS'} ({facts_line})")
    for entry in explained:
        print(f"  explained {entry['seen']:>5} x line {entry['line']}: {' '.join(entry['checks'])} "
              f"{entry['instance']}")
    for line in unexplained[:20]:
        print(f"  unexplained {line}")
    if len(unexplained) > 20:
        print(f"  unexplained: {len(unexplained) - 20} more")
    for miss in misses:
        print(f"  miss: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
