#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_correction.py : timing model hold set to the timer's figures
# -----------------------------------------------------------------------------
"""Shifts the hold tables of a timing model onto the timer's own figures,
taken in the session that wrote the model.

The model writer gives the hold arcs of ahb_hready, ahb_hsel and ahb_htrans[1]
more hold time than the timer of its own session finds on the same paths, at
the same zero port slews (37.8 ps at the slow corner and 16.1 ps at the fast
one, on the layout of release 1.4), while every other arc agrees to 0.01 ps.
Each such table is therefore moved as a whole by the difference at its first
entry, so that it keeps the writer's slew dependence and starts at the timer's
figure. An arc that the timer does not time is left alone. Setup tables are
left as written, because where they differ from the timer they ask for a
little more setup time than it finds, which is safe at the top level.
"""

import argparse
import re
import sys

# Smaller differences are the rounding of the written tables
THRESHOLD = 0.001

# A larger one means that the two count from different clock edges, which no
# shift can mend, so it stops the correction.
LIMIT = 0.1

TIMING_TYPES = {"hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}


def stop(message):
    print("FAIL model correction: %s" % message)
    sys.exit(1)


def read_checks(path):
    """{(kind, port, port_edge, clock, clock_edge): ns}"""
    checks = {}
    try:
        handle = open(path)
    except OSError as error:
        stop("no checks %s (%s)" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                stop("%s:%d: unread line %r" % (path, number, line.strip()))
            try:
                checks[tuple(fields[:5])] = float(fields[5])
            except ValueError:
                stop("%s:%d: no figure in %r" % (path, number, line.strip()))
    if not checks:
        stop("%s holds no checks" % path)
    return checks


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    stop("unbalanced group at %d" % start)


def number(value):
    text = "%.5f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def shift_values(table, amount):
    def shifted(match):
        rows = re.findall(r'"([^"]*)"', match.group(1))
        moved = ['"%s"' % ",".join(number(float(value) - amount) for value in row.split(","))
                 for row in rows]
        return "values(%s);" % ",\\\n ".join(moved)
    return re.sub(r'values\(((?:\s*"[^"]*"\s*,?\s*\\?\s*)+)\);', shifted, table, count=1)


def correct(text, checks):
    """The corrected text, the changes made and the number of tables compared"""
    changes = []
    compared = 0
    pieces = []
    done = 0
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        port = pin.group(1)
        pin_end = group_end(text, pin.start())
        for timing in re.finditer(r'timing\(\)\s*\{', text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            end = group_end(text, start)
            body = text[start:end]
            related = re.search(r'related_pin : "(\w+)";', body)
            kind = re.search(r'timing_type : (\w+);', body)
            if not related or not kind or kind.group(1) not in TIMING_TYPES:
                continue
            check, clock_edge = TIMING_TYPES[kind.group(1)]
            new_body = body
            for table in re.finditer(r'(rise|fall)_constraint\(\w+\)\s*\{', body):
                key = (check, port, table.group(1), related.group(1), clock_edge)
                if key not in checks:
                    continue
                table_end = group_end(body, table.start())
                first = re.search(r'values\("\s*([-0-9.eE+]+)', body[table.start():table_end])
                if not first:
                    stop("%s %s %s table has no values" % (port, kind.group(1), table.group(1)))
                compared += 1
                amount = float(first.group(1)) - checks[key]
                if abs(amount) < THRESHOLD:
                    continue
                if abs(amount) > LIMIT:
                    stop("%s %s %s against %s: the model gives %s ns and the timer %.5f ns"
                         % (port, kind.group(1), table.group(1), related.group(1), first.group(1), checks[key]))
                old = body[table.start():table_end]
                new = shift_values(old, amount)
                if new == old:
                    stop("%s %s %s table was not shifted" % (port, kind.group(1), table.group(1)))
                note = "/* %s %s shifted by %+.5f ns onto the timer's figure */\n        " % (
                    table.group(1), kind.group(1), -amount)
                new_body = new_body.replace(old, note + new, 1)
                changes.append((key, amount))
            if new_body != body:
                pieces.append(text[done:start])
                pieces.append(new_body)
                done = end
    pieces.append(text[done:])
    return "".join(pieces), changes, compared


def main():
    parser = argparse.ArgumentParser(description="timing model hold set to the timer's figures")
    parser.add_argument("model", metavar="MODEL.lib")
    parser.add_argument("checks", metavar="CHECKS", help="figures of the writing session, from write_view.tcl")
    args = parser.parse_args()

    checks = read_checks(args.checks)
    try:
        with open(args.model) as handle:
            text = handle.read()
    except OSError as error:
        stop("no model %s (%s)" % (args.model, error.strerror))
    corrected, changes, compared = correct(text, checks)
    if compared == 0:
        stop("%s has no hold table that the timer times" % args.model)
    if changes:
        with open(args.model, "w") as handle:
            handle.write(corrected)
    name = args.model.rsplit("/", 1)[-1]
    for (check, port, edge, clock, clock_edge), amount in changes:
        print("model correction: %s %s %s %s against %s %s, %+.1f ps"
              % (name, check, port, edge, clock, clock_edge, -1000 * amount))
    print("model correction: %s, %d of %d tables shifted" % (name, len(changes), compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
