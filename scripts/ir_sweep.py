#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sweep.py : static drop of each rail at each chip pitch
# -----------------------------------------------------------------------------

import csv
import json
import os
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)")
POINTS = re.compile(r"(\w+) at the (\d+) points of power\.sources")


def feed_points(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"sources\.(\w+) = ", line)
            if match:
                counts[match.group(1)] = line.count('["TopMetal1"')
    return counts


def total_power_mw(path):
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        return 1000.0 * sum(float(row["total_w"]) for row in rows)


def read_run(folder):
    match = re.search(r"pitch_(\d+)$", folder.rstrip("/"))
    if not match:
        return ["%s is not named pitch_<um>" % folder], []
    pitch = int(match.group(1))
    problems = []
    rows = []
    sources = os.path.join(folder, "power_sources.toml")
    report = os.path.join(folder, "signoff", "report.json")
    if not os.path.exists(sources):
        return ["pitch %d: no %s" % (pitch, sources)], []
    if not os.path.exists(report):
        return ["pitch %d: no %s" % (pitch, report)], []
    expected = feed_points(sources)
    with open(report) as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if not check or not check.get("items"):
        return ["pitch %d: the report has no ir result" % pitch], []
    errors = [item["text"] for item in check["items"] if item["status"] == "error"]
    if errors:
        return ["pitch %d: the ir check could not run: %s" % (pitch, text) for text in errors], []

    # The run must have used the generated feed points, not the committed ones.
    used = {}
    for note in check.get("notes", []):
        for net, count in POINTS.findall(note):
            used[net] = int(count)

    power_path = os.path.join(folder, "signoff", "power", "instances.tsv")
    if not os.path.exists(power_path):
        return ["pitch %d: no %s" % (pitch, power_path)], []
    power = total_power_mw(power_path)

    items = {item["name"]: item for item in check["items"]}
    for net in NETS:
        item = items.get("drop/" + net)
        found = DROP.match(item["text"]) if item else None
        if not found:
            problems.append("pitch %d: no drop figure for %s" % (pitch, net))
            continue
        if used.get(net) != expected.get(net):
            problems.append("pitch %d: %s ran on %s feed points, %s were written" %
                            (pitch, net, used.get(net), expected.get(net)))
            continue
        percent, limit, millivolts, where = found.groups()
        rows.append((pitch, net, expected.get(net), power, float(percent), float(millivolts), limit,
                     item["status"], where))
    return problems, rows


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ir_sweep.py BUILD/ir_sweep/pitch_<um> ...")
    rows = []
    problems = []
    for folder in sys.argv[1:]:
        found, measured = read_run(folder)
        problems += found
        rows += measured

    print("%-10s  %-4s  %11s  %10s  %9s  %9s  %9s  %-5s  %s" %
          ("pitch (um)", "net", "feed points", "power (mW)", "drop (%)", "drop (mV)", "limit (%)", "check", "worst at"))
    for pitch, net, count, power, percent, millivolts, limit, status, where in rows:
        print("%-10d  %-4s  %11s  %10.1f  %9.4f  %9.3f  %9s  %-5s  %s" %
              (pitch, net, count, power, percent, millivolts, limit, status, where))
    for pitch, net, _, _, percent, _, _, _, _ in rows:
        print("FIGURE ir_drop_%s_%dum_pct %.4f" % (net, pitch, percent))
    for problem in problems:
        print("ir sweep: MISS %s" % problem)
    if problems or not rows:
        sys.exit(1)


if __name__ == "__main__":
    main()
