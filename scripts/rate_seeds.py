#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rate_seeds.py : verdict of each seeded rate-change simulation
# -----------------------------------------------------------------------------
"""Print one verdict line for each seed of the rate_random run and a summary.

A seed passes when its simulation exited 0 and its log holds its own SEED
line with PASS and ends with BENCH PASS. A seed without a log, an exit code or
these lines did not run, and fails.

    rate_seeds.py DIR SEED...
"""

import os
import re
import sys

FIGURES = re.compile(r"^SEED (\d+) resume_cycles (\d+) changes (\d+) phase_ps (\d+) "
                     r"closest_spacing_ps (\d+) below_spacing_ps (\d+)$")


def verdict(folder, seed):
    log_file = os.path.join(folder, "seed_%d" % seed, "sim.log")
    status_file = os.path.join(folder, "seed_%d" % seed, "status")
    if not os.path.exists(log_file) or not os.path.exists(status_file):
        return False, "did not run (no log or exit code)"
    status = open(status_file).read().strip()
    lines = [line.rstrip("\n") for line in open(log_file, errors="replace")]
    figures = None
    seed_pass = False
    misses = sum(1 for line in lines if line.startswith("FAIL "))
    for line in lines:
        match = FIGURES.match(line)
        if match and int(match.group(1)) == seed:
            figures = match
        if line == "SEED %d PASS" % seed:
            seed_pass = True
    closing = [line for line in lines if line.startswith("BENCH ")]
    if figures is None:
        return False, "did not run to its end (exit %s, no SEED line)" % status
    text = "resume %s cycles, %s changes, clk_nb phase %s ps" % (figures.group(2), figures.group(3), figures.group(4))
    if int(figures.group(5)):
        text += ", closest spacing %.3f ns" % (int(figures.group(5)) / 1000.0)
    if int(figures.group(6)):
        text += ", closest spacing below the minimum %.3f ns" % (int(figures.group(6)) / 1000.0)
    if status != "0" or not seed_pass or closing[-1:] != ["BENCH PASS"] or misses:
        return False, "%s; exit %s, %d FAIL lines" % (text, status, misses)
    return True, text


def main():
    if len(sys.argv) < 3:
        sys.stderr.write("usage: rate_seeds.py DIR SEED...\n")
        sys.exit(2)
    folder = sys.argv[1]
    passed = failed = 0
    for seed in [int(word) for word in sys.argv[2:]]:
        ok, text = verdict(folder, seed)
        print("rate-seeds: seed %d %s: %s" % (seed, "PASS" if ok else "FAIL", text))
        if ok:
            passed += 1
        else:
            failed += 1
    print("rate-seeds: %d passed, %d failed" % (passed, failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
