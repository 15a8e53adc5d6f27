#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_limits.py : setup and hold limits of named registers in an SDF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"\(INSTANCE\s+(\S+?)\)")
CHECK = re.compile(r"\((SETUP|HOLD|SETUPHOLD)\s+\((?:posedge|negedge)?\s*(\w+)\)\s+\((?:posedge|negedge)?\s*\w+\)"
                   r"\s+\(([-\d.]*):[-\d.]*:([-\d.]*)\)(?:\s+\(([-\d.]*):[-\d.]*:([-\d.]*)\))?\)")


def fail(message):
    print(f"pin_limits: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the SDF's setup and hold limits of every data pin of the "
                                                 "registers in the scan sets of a reset_clears.py list")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--field", choices=("min", "max"), required=True, help="triplet field that the corner reads")
    parser.add_argument("--clears", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    wanted = set()
    with open(options.clears) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0].endswith(":scan"):
                wanted.add(words[1])

    # One row a check, the limit in picoseconds to a tenth, which the verdict
    # compares with the whole picoseconds that the simulator reports
    rows = set()
    found = set()
    current = None
    with open(options.sdf) as handle:
        for line in handle:
            match = INSTANCE.search(line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            match = CHECK.search(line)
            if not match:
                continue
            kind, pin = match.group(1), match.group(2)
            first = match.group(3) if options.field == "min" else match.group(4)
            second = match.group(5) if options.field == "min" else match.group(6)
            if kind == "SETUPHOLD":
                pairs = [("$setup", first), ("$hold", second)]
            else:
                pairs = [("$" + kind.lower(), first)]
            for check, value in pairs:
                if value:
                    rows.add((current, check, pin, f"{float(value) * 1000:.1f}"))
                    found.add(current)

    missing = wanted - found
    if missing:
        fail(f"{len(missing)} registers of the scan sets have no checks in {options.sdf}, "
             f"first {sorted(missing)[0]}")
    with open(options.out, "w") as handle:
        for row in sorted(rows):
            handle.write(" ".join(str(item) for item in row) + "\n")
    print(f"pin_limits: {len(rows)} limits of {len(found)} registers from {options.sdf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
