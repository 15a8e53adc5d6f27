#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_summary.py : capture results of one run by unit
# -----------------------------------------------------------------------------

import sys


def main():
    if len(sys.argv) != 2:
        print("usage: capture_summary.py REGISTERS_TXT", file=sys.stderr)
        sys.exit(2)
    units = {}
    with open(sys.argv[1]) as handle:
        header = handle.readline().split()
        if header != ["register", "compared", "seen_zero", "seen_one", "changed"]:
            print(f"capture summary: unexpected header in {sys.argv[1]}", file=sys.stderr)
            sys.exit(1)
        for line in handle:
            name, compared, zero, one, changed = line.split()
            unit = name.split(".")[0] if "." in name else "top level"
            counts = units.setdefault(unit, [0, 0, 0, 0])
            if compared == "1":
                counts[0] += 1
                counts[1] += zero == "1" and one == "1"
                counts[2] += changed == "1"
            else:
                counts[3] += 1
    if not units:
        print(f"capture summary: no registers in {sys.argv[1]}", file=sys.stderr)
        sys.exit(1)

    rows = [[unit, *counts] for unit, counts in sorted(units.items())]
    rows.append(["all", *(sum(row[column] for row in rows) for column in range(1, 5))])
    headings = ["Unit", "Compared", "Both values", "Changed", "Left out"]
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
