#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unexplained_timing_line.py : deliberate test bug, one timing-check line added
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"unexplained timing line: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Add one setup line at a register outside the core reset, "
                                                 "3 ns after the first fall of core_rst_n, to a recorded run")
    parser.add_argument("run", help="folder of the recorded run, with sim.log and report.json")
    parser.add_argument("--netlist", default="build/txcal/7_eco.v")
    parser.add_argument("--register", default="u_ahb_slave.phase[1]$_DFFE_PP0P_")
    args = parser.parse_args()

    # The slave's state is reset by hresetn alone
    with open(args.netlist) as handle:
        found = re.search(r"^\s*(\w+)\s+" + re.escape(f"\\{args.register} "), handle.read(), re.M)
    if not found:
        fail(f"no register {args.register} in {args.netlist}")

    with open(os.path.join(args.run, "sim.log")) as handle:
        resets = [float(line.split()[2]) for line in handle if line.startswith("TSIM RESET ")]
    if not resets:
        fail(f"no core reset in {args.run}/sim.log")

    path = os.path.join(args.run, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    scope = report["annotation"]["scope"]
    report["violations"].append({"time_ns": round(resets[0] + 3.0, 3), "instance": f"{scope}.{args.register}",
                                 "cell": found.group(1), "check": "$setup", "limit_ps": 330, "short_by_ps": 40})
    report["check_count"] += 1

    # A new file takes the old one's name, so that a linked copy stays whole
    with open(path + ".new", "w") as handle:
        json.dump(report, handle, indent=1)
    os.replace(path + ".new", path)
    print(f"unexplained timing line: $setup at {args.register} {resets[0] + 3.0:.3f} ns added to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
