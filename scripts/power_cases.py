#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_cases.py : power table by use case, against sign-off
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

# case, pass line of its simulation
CASES = [
    ("calibration", "BENCH PASS"),
    ("live_wb", "POWER PASS live_wb"),
    ("live_nb", "POWER PASS live_nb"),
    ("idle", "POWER PASS idle"),
    ("idle_nb", "POWER PASS idle_nb"),
]

MIN_PINS = 0.95
SIGNOFF_TOLERANCE = 0.02
WINDOW_TOLERANCE_NS = 1.0

# figure of the sign-off report, own figure
SIGNOFF_FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock_group"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]


def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key not in ("missing", "off_rate"):
            pairs[key] = value
    return pairs


def read_instances(path):
    with open(path) as file:
        rows = csv.reader(file, delimiter="\t")
        next(rows)
        return {row[0]: (row[1], [float(value) for value in row[2:6]]) for row in rows}


def case_figures(case_dir, from_ns, to_ns, name, pass_line, problems):
    log = (case_dir / "sim.log").read_text(errors="replace")
    lines = log.splitlines()
    if not any(line == pass_line or line.startswith(pass_line + ":") for line in lines):
        problems.append(f"{name}: the simulation has no line '{pass_line}'")
    failures = [line for line in lines if line.startswith("FAIL ")]
    if failures:
        problems.append(f"{name}: {len(failures)} FAIL lines in the simulation, first: {failures[0]}")

    power = json.loads((case_dir / "power.json").read_text())
    clock_pins = json.loads((case_dir / "clock_pins.json").read_text())
    pairs = read_pairs(case_dir / "annotation.txt")

    pins = sum(int(value) for key, value in pairs.items() if key.startswith("origin_"))
    known = sum(int(pairs.get(f"origin_{origin}", 0)) for origin in ("saif", "clock", "constant"))
    if pins == 0 or known / pins < MIN_PINS:
        problems.append(f"{name}: {known} of {pins} pins have a known activity, below {MIN_PINS:.0%}")
    if int(pairs["clock_pins_off_rate"]) != 0:
        problems.append(f"{name}: {pairs['clock_pins_off_rate']} clock pins toggle off the constraints' rate")

    window_ns = float(pairs["window_s"]) * 1e9
    if name != "calibration" and abs(window_ns - (to_ns - from_ns)) > WINDOW_TOLERANCE_NS:
        problems.append(f"{name}: activity over {window_ns:.1f} ns, the window is {to_ns - from_ns:.1f} ns")

    def mw(group, part):
        return power[group][part] * 1e3

    register_clock = clock_pins["Sequential"]["internal"] * 1e3
    clock_group = mw("Clock", "total")
    figures = {
        "total": mw("Total", "total"),
        "internal": mw("Total", "internal"),
        "switching": mw("Total", "switching"),
        "leakage": mw("Total", "leakage"),
        "sequential": mw("Sequential", "total"),
        "combinational": mw("Combinational", "total"),
        "clock_group": clock_group,
        "macro": mw("Macro", "total"),
        "register_clock_pins": register_clock,
        "clock_network": clock_group + register_clock,
        "window_ns": window_ns,
        "pins_known": known,
        "pins": pins,
        "nets_missing": int(pairs["nets_missing"]),
        "simulation_s": int((case_dir / "seconds").read_text()),
        "power_s": int((case_dir / "power_seconds").read_text()),
    }
    figures["clock_share"] = figures["clock_network"] / figures["total"]
    return figures


def run_identity(def_path, spef_path):
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        return result.stdout.strip() if result.returncode == 0 else ""

    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    capacitance = 0.0
    with open(spef_path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    return {
        "commit": git("rev-parse", "--short=7", "HEAD"),
        "changed_files": changed,
        "def_sha256": digest,
        "wire_capacitance_pf": capacitance,
    }


def print_table(cases, leakage_mw):
    header = (f"{'case':<13} {'total':>8} {'internal':>9} {'switching':>9} {'leakage':>8} "
              f"{'clock net':>9} {'share':>6} {'tree':>7} {'reg clk':>7} {'window (ns)':>12} "
              f"{'sim (s)':>7} {'power (s)':>9}")
    print("power by use case, typical corner (mW)")
    print(header)
    for name, figures in cases.items():
        print(f"{name:<13} {figures['total']:8.3f} {figures['internal']:9.3f} {figures['switching']:9.3f} "
              f"{figures['leakage']:8.5f} {figures['clock_network']:9.3f} {figures['clock_share']:6.1%} "
              f"{figures['clock_group']:7.3f} {figures['register_clock_pins']:7.3f} "
              f"{figures['window_ns']:12.1f} {figures['simulation_s']:7d} {figures['power_s']:9d}")
    print(f"{'leakage':<13} {leakage_mw:8.5f} {'':>9} {'':>9} {leakage_mw:8.5f}   (idle state)")


def compare_signoff(signoff_dir, identity, calibration, case_dir, problems):
    report_path = signoff_dir / "report.json"
    if not report_path.exists():
        print(f"\nno sign-off report at {report_path}, so no comparison")
        return None
    report = json.loads(report_path.read_text())
    signed_def = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
    if signed_def != [identity["def_sha256"]]:
        print(f"\nthe sign-off report at {report_path} is of another layout, so no comparison")
        return None

    figures = report["figures"]
    rows = []
    print(f"\nagainst sign-off ({report_path}), calibration case (mW)")
    print(f"{'figure':<24} {'sign-off':>10} {'own':>10} {'own - sign-off':>15} {'ratio':>8}")
    for signoff_name, own_name in SIGNOFF_FIGURES:
        signed = figures[signoff_name]
        own = calibration[own_name]
        ratio = own / signed - 1.0 if signed else 0.0
        rows.append((signoff_name, signed, own, own - signed, ratio))
        print(f"{signoff_name:<24} {signed:10.4f} {own:10.4f} {own - signed:15.4f} {ratio:8.3%}")
    signed_window = figures.get("workload_ns")
    if signed_window is not None:
        print(f"{'workload_ns':<24} {signed_window:10.1f} {calibration['window_ns']:10.1f} "
              f"{calibration['window_ns'] - signed_window:15.1f}")
        if abs(calibration["window_ns"] - signed_window) > WINDOW_TOLERANCE_NS:
            problems.append(f"calibration: activity over {calibration['window_ns']:.1f} ns, "
                            f"sign-off's workload over {signed_window:.1f} ns")
    total_ratio = rows[0][4]
    if abs(total_ratio) > SIGNOFF_TOLERANCE:
        problems.append(f"calibration: {total_ratio:.2%} from sign-off's power_mw, beyond {SIGNOFF_TOLERANCE:.0%}")

    instances_path = signoff_dir / "power" / "instances.tsv"
    if instances_path.exists():
        signed = read_instances(instances_path)
        own = read_instances(case_dir / "instances.tsv")
        common = signed.keys() & own.keys()
        by_cell = {}
        deltas = []
        for name in common:
            delta = own[name][1][3] - signed[name][1][3]
            deltas.append((delta, name, signed[name][0]))
            by_cell[signed[name][0]] = by_cell.get(signed[name][0], 0.0) + delta
        deltas.sort(key=lambda row: -abs(row[0]))
        total_abs = sum(abs(row[0]) for row in deltas)
        print(f"\ninstances: {len(common)} in both, {len(signed.keys() - own.keys())} only in sign-off, "
              f"{len(own.keys() - signed.keys())} only here; sum of |own - sign-off| {total_abs * 1e3:.4f} mW")
        equal = sum(1 for row in deltas if abs(row[0]) <= 1e-12)
        print(f"instances within 1 pW of sign-off: {equal}")
        print("largest differences by cell (mW):")
        for cell, delta in sorted(by_cell.items(), key=lambda item: -abs(item[1]))[:8]:
            print(f"  {cell:<36} {delta * 1e3:+10.5f}")
        print("largest differences by instance (mW):")
        for delta, name, cell in deltas[:10]:
            print(f"  {name:<48} {cell:<34} {delta * 1e3:+10.5f}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--window-ns", type=float, nargs=2, required=True)
    arguments = parser.parse_args()

    problems = []
    from_ns, to_ns = arguments.window_ns
    cases = {}
    for name, pass_line in CASES:
        case_dir = arguments.power_dir / name
        try:
            cases[name] = case_figures(case_dir, from_ns, to_ns, name, pass_line, problems)
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"{name}: no result ({error})")
    identity = run_identity(arguments.def_path, arguments.power_dir / "typ.spef")

    if "idle" in cases:
        print_table(cases, cases["idle"]["leakage"])
    print(f"\nlayout {arguments.def_path} (SHA-256 {identity['def_sha256'][:12]}), "
          f"commit {identity['commit']}, {len(identity['changed_files'])} files changed or new, "
          f"wire capacitance {identity['wire_capacitance_pf']:.2f} pF")

    comparison = None
    if "calibration" in cases:
        comparison = compare_signoff(arguments.signoff, identity, cases["calibration"],
                                     arguments.power_dir / "calibration", problems)

    summary = {"identity": identity, "cases": cases, "signoff": comparison, "problems": problems}
    (arguments.power_dir / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    passed = len(CASES) - len({problem.split(":")[0] for problem in problems} & {case[0] for case in CASES})
    print(f"power-cases: {passed} passed, {len(CASES) - passed} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
