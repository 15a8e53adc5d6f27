#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_runs.py : run list and verdict of a second bench
# -----------------------------------------------------------------------------
"""Lists the runs of an [[extra_bench]] and judges their simulations.

    bench_runs.py list CONFIG TOP           plusargs of each run, one a line
    bench_runs.py pass DIR                  every run must pass
    bench_runs.py faults DIR                every run must fail on its fault

DIR holds run_N folders with args, sim.log, status and seconds. A run passes
when it exited 0, printed no FAIL line and its last line is BENCH PASS. With
+fault=word a run must fail on the check "output word" alone, and with
+fault=latency on "latency" alone, and end with BENCH FAIL. A folder without
its log, exit code or closing line did not run, and fails.
"""

import os
import re
import sys
import tomllib

FAULT_CHECKS = {"word": "output word", "latency": "latency"}
FAIL_LINE = re.compile(r"^FAIL \S+: ([^:]+): ")


def runs_of(config, top):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for bench in settings.get("extra_bench", []):
        if bench.get("top") == top:
            return bench.get("plusargs", [])
    return []


def read_run(folder):
    files = {}
    for name in ("args", "status", "seconds", "sim.log"):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            return None
        with open(path, errors="replace") as handle:
            files[name] = handle.read()
    return files


def judge(folder, faults):
    run = read_run(folder)
    if run is None:
        return False, os.path.basename(folder), "did not run (no args, log, exit code or time)"
    args = run["args"].strip()
    lines = [line.rstrip("\n") for line in run["sim.log"].splitlines() if line.strip()]
    seconds = run["seconds"].strip().splitlines()[-1:] or ["?"]
    status = run["status"].strip()
    checks = sorted(set(match.group(1) for match in map(FAIL_LINE.match, lines) if match))
    closing = lines[-1] if lines else "no output"
    timing = "%s s" % seconds[0]

    if not faults:
        ok = status == "0" and closing == "BENCH PASS" and not checks
        text = "%s, exit %s, %s" % (timing, status, closing)
        if checks:
            text += ", missed: " + ", ".join(checks)
        return ok, args, text

    fault = re.search(r"\+fault=(\w+)", args)
    expected = FAULT_CHECKS.get(fault.group(1)) if fault else None
    if expected is None:
        return False, args, "no known +fault in the plusargs"
    ok = closing == "BENCH FAIL" and checks == [expected]
    text = "%s, %s, failed on: %s" % (timing, closing, ", ".join(checks) or "nothing")
    return ok, args, text


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "list":
        runs = runs_of(sys.argv[2], sys.argv[3])
        if not runs:
            sys.stderr.write("bench_runs.py: no [[extra_bench]] of top %s in %s\n" % (sys.argv[3], sys.argv[2]))
            sys.exit(1)
        print("\n".join(runs))
        return
    if len(sys.argv) != 3 or sys.argv[1] not in ("pass", "faults"):
        sys.stderr.write(__doc__)
        sys.exit(2)

    faults = sys.argv[1] == "faults"
    folder = sys.argv[2]
    runs = sorted((name for name in os.listdir(folder) if name.startswith("run_")),
                  key=lambda name: int(name.split("_")[1]))
    passed = failed = 0
    for name in runs:
        ok, args, text = judge(os.path.join(folder, name), faults)
        verdict = ("seen to fail" if ok else "NOT SEEN") if faults else ("PASS" if ok else "FAIL")
        print("%s: %s %s: %s" % (os.path.basename(os.path.normpath(folder)), args, verdict, text))
        passed += ok
        failed += not ok
    if not runs:
        print("%s: no runs" % folder)
        failed = 1
    print("%s: %d as required, %d not" % (os.path.basename(os.path.normpath(folder)), passed, failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
