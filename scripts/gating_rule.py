#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_rule.py : verdict of the gating-rule runs
# -----------------------------------------------------------------------------
"""Judges the simulations of the gating-rule check.

    gating_rule.py pass DIR      every run must pass
    gating_rule.py faults DIR    every run must fail on the check of its fault

Each folder of DIR holds taps, status, seconds and sim.log, and a fault run
also holds expect, the check that must fail. A run passes when it exited 0,
printed its summary for its tap count with no violation and no bench error,
printed no VIOLATION or FAIL line and ends with GATING RULE PASS. A fault run
must reach its summary and end with GATING RULE FAIL, with violations of the
expected check among them and without a watchdog, so a crash or a compile
error is never taken for the fault. A folder without its files did not run,
and fails.
"""

import os
import re
import sys

SUMMARY = re.compile(r"^GATING RULE taps (\d+): (\d+) core edges checked, live gate blocked (\d+), "
                     r"calibration gate blocked (\d+), (\d+) violations, (\d+) bench errors$")
MESSAGE = re.compile(r"^(VIOLATION|FAIL) ([^:]+): ")


def read_run(folder, names):
    files = {}
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            return None
        with open(path, errors="replace") as handle:
            files[name] = handle.read()
    return files


def judge(folder, faults):
    names = ["taps", "status", "seconds", "sim.log"] + (["expect"] if faults else [])
    run = read_run(folder, names)
    if run is None:
        return False, "did not run (no %s)" % ", ".join(
            name for name in names if not os.path.exists(os.path.join(folder, name)))
    taps = run["taps"].strip()
    status = run["status"].strip()
    seconds = (run["seconds"].strip().splitlines() or ["?"])[-1]
    lines = [line.rstrip("\n") for line in run["sim.log"].splitlines() if line.strip()]
    closing = lines[-1] if lines else "no output"
    summaries = [match for match in map(SUMMARY.match, lines) if match]
    violated = {}
    failed = {}
    for match in map(MESSAGE.match, lines):
        if match:
            table = violated if match.group(1) == "VIOLATION" else failed
            table[match.group(2)] = table.get(match.group(2), 0) + 1

    if len(summaries) != 1:
        return False, "%s s, exit %s, %s, no summary line" % (seconds, status, closing)
    summary = summaries[0]
    edges, live, cal, violations, errors = (int(summary.group(n)) for n in range(2, 7))
    text = "%s s, %d edges, live gate blocked %d, calibration gate blocked %d, %d violations, %d bench errors" % (
        seconds, edges, live, cal, violations, errors)
    if summary.group(1) != taps:
        return False, text + ", summary for %s taps where %s were set" % (summary.group(1), taps)

    if not faults:
        ok = (status == "0" and closing == "GATING RULE PASS" and violations == 0 and errors == 0
              and not violated and not failed)
        if violated or failed:
            text += ", failed on: " + ", ".join(sorted(set(violated) | set(failed)))
        return ok, text

    expected = run["expect"].strip()
    ok = (closing == "GATING RULE FAIL" and violations > 0 and expected in violated
          and "watchdog" not in failed)
    text += ", violated: " + (", ".join(sorted(violated)) or "nothing")
    if "watchdog" in failed:
        text += ", watchdog"
    return ok, text + " (expected %s)" % expected


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("pass", "faults"):
        sys.stderr.write(__doc__)
        sys.exit(2)
    faults = sys.argv[1] == "faults"
    top = sys.argv[2]
    label = os.path.basename(os.path.normpath(top))
    runs = sorted(name for name in os.listdir(top) if os.path.isdir(os.path.join(top, name)))

    passed = failed = 0
    for name in runs:
        ok, text = judge(os.path.join(top, name), faults)
        verdict = ("seen to fail" if ok else "NOT SEEN") if faults else ("PASS" if ok else "FAIL")
        print("%s: %s %s: %s" % (label, name, verdict, text))
        passed += ok
        failed += not ok
    if not runs:
        print("%s: no runs" % label)
        failed = 1
    print("%s: %d as required, %d not" % (label, passed, failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
