#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_report.py : Poppy's annotation and timing-check output as JSON
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<field>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched_cells>\d+)/(?P<sdf_cells>\d+) matched "
    r"\((?P<cells_not_found>\d+) not found, (?P<celltype_mismatches>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_delval>\d+); "
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); "
    r"NTC .*?, (?P<infeasible_checks>\d+) infeasible; "
    r"coverage: (?P<fully_annotated>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial_instances>\d+) partial, (?P<unannotated>\d+) not, (?P<paths_at_model_default>\d+) path rows at default\)")

CHECK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation")
CHECK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--checks", required=True, help="the -tchk_report file")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    report = {"problems": []}
    with open(options.log, errors="replace") as handle:
        log = handle.read().splitlines()

    # annotation summary, one a SDF
    found = [line for line in log if line.startswith("[sdf]")]
    matched = [ANNOTATION.match(line) for line in found]
    if len(found) != 1 or matched[0] is None:
        report["problems"].append(f"{len(found)} annotation summaries, {sum(1 for m in matched if m)} readable")
        report["annotation"] = None
    else:
        report["annotation"] = {key: (int(value) if value.isdigit() else value)
                                for key, value in matched[0].groupdict().items()}
    report["entries_not_applied"] = sum(int(count) for line in log
                                        for count in re.findall(r"(\d+) entries were not applied", line))

    # errors of the run: $error and $fatal, and the simulator's own
    report["error_lines"] = [line for line in log if re.match(r"^(ERROR|FATAL|poppy: error)", line)]

    # timing checks: the summary and every row of the report
    summaries = [CHECK_SUMMARY.match(line) for line in log if line.startswith("[tchk]")]
    if len(summaries) != 1 or summaries[0] is None:
        report["problems"].append("timing-check summary missing or unreadable")
        report["check_mode"], report["check_count"] = None, None
    else:
        report["check_mode"], report["check_count"] = summaries[0].group(1), int(summaries[0].group(2))
    report["violations"] = []
    try:
        with open(options.checks) as handle:
            if handle.readline().rstrip("\n").split("\t") != CHECK_HEADER:
                report["problems"].append(f"{options.checks} has an unknown header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(CHECK_HEADER) or not all(field.lstrip("-").isdigit() for field in fields[4:] + fields[:1]):
                    report["problems"].append(f"unreadable timing-check row '{line.strip()}'")
                    continue
                report["violations"].append({"time_ns": int(fields[0]) / 1000.0, "instance": fields[1],
                                             "cell": fields[2], "check": fields[3],
                                             "limit_ps": int(fields[6]), "short_by_ps": int(fields[7])})
    except OSError as error:
        report["problems"].append(f"no timing-check report: {error}")

    with open(options.out, "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    sys.exit(main())
