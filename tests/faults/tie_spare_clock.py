#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tie_spare_clock.py : deliberate test bug, spare flip-flop clock on its tie
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def fail(message):
    print(f"tie spare clock: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Move one spare flip-flop's clock pin onto the tie net of its "
                                                 "data pin in a DEF, in place")
    parser.add_argument("def_file")
    parser.add_argument("--group", type=int, default=3, help="spare group whose flip-flop is tied")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    flop = f"g_spare\\[{args.group}\\].u_group.g_ff.u_ff"
    clock = f" ( {flop} CLK )"
    data = f" ( {flop} D )"
    if text.count(clock) != 1 or text.count(data) != 1:
        fail(f"no single clock and data pin of {flop} in {args.def_file}")
    text = text.replace(clock, "").replace(data, data + clock)

    # A new file takes the old one's name, so that a linked copy stays whole
    temporary = args.def_file + ".tying"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.def_file)
    print(f"tie spare clock: {flop}/CLK moved onto the net of its D in {args.def_file}")


if __name__ == "__main__":
    main()
