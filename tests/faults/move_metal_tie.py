#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_metal_tie.py : deliberate test bug, METAL tie cell off its pair
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(message):
    print(f"move metal tie: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Move one METAL tie cell of a DEF away from its pair, in place")
    parser.add_argument("def_file")
    parser.add_argument("--bit", type=int, default=3, help="METAL bit whose high tie cell moves")
    parser.add_argument("--sites", type=int, default=10, help="sites to the east")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not step:
        fail(f"no row in {args.def_file}")
    name = re.escape(f"u_reg_bank.g_metal\\[{args.bit}\\].u_metal.u_hi")
    match = re.search(r"^\s*- " + name + r" \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"no placed tie cell of METAL bit {args.bit} in {args.def_file}")
    x = int(match.group(1))
    moved = x + args.sites * int(step.group(1))
    text = text[:match.start(1)] + str(moved) + text[match.end(1):]

    # A new file takes the old one's name, so that a linked copy stays whole
    temporary = args.def_file + ".moving"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.def_file)
    print(f"move metal tie: u_reg_bank.g_metal[{args.bit}].u_metal.u_hi from x {x} to {moved} "
          f"in {args.def_file}")


if __name__ == "__main__":
    main()
