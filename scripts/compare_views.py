#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : hand-off views against the block's own timing
# -----------------------------------------------------------------------------
"""Compares the figures that flow/lib/port_figures.tcl writes.

constraints: a flat SDC against the block's own files, at one mode and corner.
models: each timing model against the block, at the same mode and corner.
"""

import argparse
import fnmatch
import math
import os
import sys

# Flat constraints must time as the block's files, to the four digits that
# write_sdc keeps, once the gap between the reference registers of the two
# is allowed for.
SLACK_TOLERANCE = 0.0005

# A model figure may differ from the block's by the larger of these
ABSOLUTE_TOLERANCE = 0.020
RELATIVE_TOLERANCE = 0.02

# The model's tree tables are nominal, while the block's own figures carry
# the 5% derates that the top level also sets, so the insertion is judged
# after those derates.
INSERTION_DERATE = {"insertion_max": 1.05, "insertion_min": 0.95}

MODES = ("wideband", "narrowband", "shift")
CORNERS = ("slow", "fast")

# AHB inputs that the slave ignores, by the interface specification
UNREAD_INPUTS = ("ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]")

INPUT_GROUPS = (("mod_*", "mod_*"), ("fb_*", "fb_*"), ("ahb_*", "AHB inputs"))
OUTPUT_GROUPS = (("tx_*", "tx_*"), ("ahb_*", "AHB outputs"))
# Clocks whose insertion each mode's model must give. In shift the test muxes
# hand every tree to scan_clk.
CLOCKS = {"wideband": ("clk_wb", "clk_nb", "hclk"), "narrowband": ("clk_wb", "clk_nb", "hclk"),
          "shift": ("scan_clk",)}


def stop(message):
    print("FAIL figures: %s" % message)
    sys.exit(1)


def read_figures(path):
    """{key tuple: value}, the direction of every port of the block, and
    {file: {clock: [(early, late)]}} of the reference registers"""
    figures = {}
    ports = {}
    references = {}
    if not os.path.exists(path):
        stop("no figures %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
                continue
            if fields[0] == "reference" and len(fields) == 6:
                try:
                    references.setdefault(fields[1], {}).setdefault(fields[2], []).append(
                        (float(fields[4]), float(fields[5])))
                except ValueError:
                    stop("%s:%d: no figure in %r" % (path, number, line.strip()))
                continue
            if len(fields) < 3:
                stop("%s:%d: unread line %r" % (path, number, line.strip()))
            value = fields[-1]
            if value == "none":
                figures[tuple(fields[:-1])] = None
                continue
            try:
                figures[tuple(fields[:-1])] = float(value)
            except ValueError:
                stop("%s:%d: no figure in %r" % (path, number, line.strip()))
            if not math.isfinite(figures[tuple(fields[:-1])]):
                stop("%s:%d: no figure in %r" % (path, number, line.strip()))
    if not figures:
        stop("%s holds no figures" % path)
    return figures, ports, references


def matches(name, patterns):
    return any(name == pattern or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# -----------------------------------------------------------------------------
# Flat constraints
# -----------------------------------------------------------------------------

def reference_gaps(references):
    """Largest gap between the two files' reference registers of a clock,
    late (setup) and early (hold), or the problems that stop the check"""
    block = references.get("block", {})
    flat = references.get("flat", {})
    problems = []
    if not block:
        problems.append("no reference register in the block's files")
    if set(block) != set(flat):
        problems.append("reference clocks differ: %s in the block's files, %s in the flat file"
                        % (" ".join(sorted(block)), " ".join(sorted(flat))))
    setup_gap = hold_gap = 0.0
    for clock in sorted(set(block) & set(flat)):
        if len(block[clock]) != 1 or len(flat[clock]) != 1:
            problems.append("%s has more than one reference register" % clock)
            continue
        (block_early, block_late), (flat_early, flat_late) = block[clock][0], flat[clock][0]
        setup_gap = max(setup_gap, abs(flat_late - block_late))
        hold_gap = max(hold_gap, abs(flat_early - block_early))
    return setup_gap, hold_gap, problems


def compare_constraints(args):
    block, _, references = read_figures(args.block)
    flat, _, _ = read_figures(args.flat)
    setup_gap, hold_gap, problems = reference_gaps(references)
    keys = [key for key in block if key[0] in ("worst", "slack")]
    if len([key for key in keys if key[0] == "worst"]) != 2:
        problems.append("no worst setup and hold slack for the block")
    if not any(key[0] == "slack" for key in keys):
        problems.append("no port slack for the block")
    for key in sorted(keys):
        if key not in flat:
            problems.append("%s not timed with the flat file" % " ".join(key))
            continue
        expected, found = block[key], flat[key]
        allowed = SLACK_TOLERANCE + (setup_gap if key[1] == "setup" else hold_gap)
        if (expected is None) != (found is None):
            problems.append("%s: %s with the block's files, %s with the flat file"
                            % (" ".join(key), expected, found))
        elif expected is not None and abs(found - expected) > allowed:
            problems.append("%s: %+.4f with the block's files, %+.4f with the flat file"
                            % (" ".join(key), expected, found))
    ports = len([key for key in keys if key[0] == "slack"]) // 2
    label = "constraints %s" % args.label
    if problems:
        for problem in problems[:10]:
            print("FAIL %s: %s" % (label, problem))
        if len(problems) > 10:
            print("FAIL %s: %d more differences" % (label, len(problems) - 10))
        return 1
    if setup_gap or hold_gap:
        alike = "within the gap between the two files' reference registers (%.1f ps late, %.1f ps early)" % (
            1000 * setup_gap, 1000 * hold_gap)
    else:
        alike = "alike"
    print("pass %s: setup %+.4f, hold %+.4f, every port of %d %s" % (
        label, block[("worst", "setup")], block[("worst", "hold")], ports, alike))
    return 0


# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

def expected_keys(block, ports, clocks):
    """The figures that every model must carry, from the block's own timing"""
    missing = []
    for port, direction in sorted(ports.items()):
        if direction == "input" and matches(port, [pattern for pattern, _ in INPUT_GROUPS]):
            names = ("setup", "hold")
        elif direction == "output" and matches(port, [pattern for pattern, _ in OUTPUT_GROUPS]):
            names = ("output_max", "output_min")
        else:
            continue
        unread = direction == "input" and matches(port, UNREAD_INPUTS)
        for name in names:
            found = [key for key in block if key[0] == name and key[1] == port]
            if unread and found:
                missing.append("%s is listed as unread but has %s figures" % (port, name))
            if not unread and not found:
                missing.append("the block has no %s figure at %s" % (name, port))
    for clock in clocks:
        for name in INSERTION_DERATE:
            if not any(key[0] == name and key[1] == clock for key in block):
                missing.append("the block has no %s of %s" % (name, clock))
    return missing


def group_of(key):
    name = key[0]
    if name in ("setup", "hold"):
        for pattern, label in INPUT_GROUPS:
            if matches(key[1], [pattern]):
                return "%s %s" % (name, label)
    elif name in ("output_max", "output_min"):
        for pattern, label in OUTPUT_GROUPS:
            if matches(key[1], [pattern]):
                return "clock to output %s" % label
    elif name in INSERTION_DERATE:
        return "insertion %s, %s sinks" % (key[1], "rising" if key[2] == "rise" else "falling")
    return None


def compare_models(args):
    rows = []
    problems = []
    worst = {}
    residual = 0.0
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            base = os.path.join(args.figures, "8_views.%s_%s" % (mode, corner))
            figures[mode, corner] = (read_figures(base + ".block.fig")[:2], read_figures(base + ".model.fig")[:2])

    for (mode, corner), ((block, ports), (model, _)) in figures.items():
        label = "%s_%s" % (mode, corner)
        problems += ["%s: %s" % (label, problem) for problem in expected_keys(block, ports, CLOCKS[mode])]
        compared = [key for key in block if group_of(key)]
        extra = [key for key in model if group_of(key) and key not in block]
        problems += ["%s: the model has %s, which the block does not time" % (label, " ".join(key))
                     for key in sorted(extra)]
        for key in sorted(compared):
            if key not in model:
                problems.append("%s: no arc in the model for %s" % (label, " ".join(key)))
                continue
            expected, found = block[key], model[key]
            difference = found - expected
            judged = found * INSERTION_DERATE.get(key[0], 1.0) - expected
            tolerance = max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(expected))
            verdict = "within" if abs(judged) <= tolerance else "OUT"
            if key[0] in INSERTION_DERATE:
                residual = max(residual, abs(judged))
                verdict += " after derate"
            if abs(judged) > tolerance:
                problems.append("%s: %s block %.4f model %.4f, %+.1f ps against %.1f ps"
                                % (label, " ".join(key), expected, found, 1000 * judged, 1000 * tolerance))
            rows.append((label, " ".join(key), expected, found, difference, tolerance, verdict))
            group = group_of(key)
            part = 1 if key[0] in ("output_min", "insertion_min") else 0
            cell = worst.setdefault((group, label), [None, None])
            if cell[part] is None or abs(difference) > abs(cell[part]):
                cell[part] = difference

    # A fast model must give the fast corner's clock-to-output, which a
    # session with both corners loaded gets wrong.
    trapped = []
    for mode in MODES:
        (fast_block, _), (fast_model, _) = figures[mode, "fast"]
        (slow_block, _), _ = figures[mode, "slow"]
        for key, found in fast_model.items():
            if key[0] not in ("output_max", "output_min") or key not in fast_block or key not in slow_block:
                continue
            if abs(found - fast_block[key]) >= abs(found - slow_block[key]):
                trapped.append("%s_fast: %s %.4f is nearer the slow corner's %.4f than the fast's %.4f"
                               % (mode, " ".join(key), found, slow_block[key], fast_block[key]))
    problems = trapped + problems

    with open(os.path.join(args.figures, "8_views.models.csv"), "w") as out:
        out.write("model,figure,block_ns,model_ns,difference_ns,tolerance_ns,verdict\n")
        for row in rows:
            out.write("%s,%s,%.4f,%.4f,%+.4f,%.4f,%s\n" % row)
    write_table(os.path.join(args.figures, "8_views.models.rst"), worst)

    if problems:
        for problem in problems[:20]:
            print("FAIL models: %s" % problem)
        if len(problems) > 20:
            print("FAIL models: %d more" % (len(problems) - 20))
        return 1
    print("pass models: %d figures of %d models within %.0f ps or %.0f%%, insertion within %.1f ps after derate"
          % (len(rows), len(figures), 1000 * ABSOLUTE_TOLERANCE, 100 * RELATIVE_TOLERANCE, 1000 * residual))
    return 0


def write_table(path, worst):
    labels = ["%s_%s" % (mode, corner) for mode in MODES for corner in CORNERS]
    groups = ["%s %s" % (name, label) for name in ("setup", "hold") for _, label in INPUT_GROUPS]
    groups += ["clock to output %s" % label for _, label in OUTPUT_GROUPS]
    clocks = [clock for mode in MODES for clock in CLOCKS[mode]]
    clocks = sorted(set(clocks), key=clocks.index)
    groups += ["insertion %s, %s sinks" % (clock, edge) for clock in clocks for edge in ("rising", "falling")]
    groups = [group for group in groups if any(key[0] == group for key in worst)]

    def picoseconds(value):
        rounded = round(1000 * value)
        return "%+d" % rounded if rounded else "0"

    def cell(values):
        if values is None:
            return "n/a"
        return " / ".join(picoseconds(value) for value in values if value is not None)

    header = ["Figure (model - block, ps)"] + labels
    body = [[group] + [cell(worst.get((group, label))) for label in labels] for group in groups]
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as out:
        out.write(rule + "\n")
        out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in body:
            out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the block's own timing")
    commands = parser.add_subparsers(dest="command", required=True)
    constraints = commands.add_parser("constraints", help="a flat SDC against the block's files")
    constraints.add_argument("block", metavar="BLOCK.fig")
    constraints.add_argument("flat", metavar="FLAT.fig")
    constraints.add_argument("--label", default="", help="mode and corner, for the report line")
    models = commands.add_parser("models", help="every timing model against the block")
    models.add_argument("figures", metavar="REPORTS", help="folder of the 8_views.MODE_CORNER.*.fig files")
    args = parser.parse_args()
    if args.command == "constraints":
        return compare_constraints(args)
    return compare_models(args)


if __name__ == "__main__":
    sys.exit(main())
