#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tie_flip.py : netlist copies with one METAL bit on its tiehi
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

TIEHI = "sg13g2_tiehi"
TIELO = "sg13g2_tielo"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"tie flip: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    return name.strip().lstrip("\\")


def token_pattern(net):
    # An escaped name ends at a space, a plain one before any other character
    if net.startswith("\\"):
        return re.escape(net.rstrip()) + r"(?=\s)"
    return r"(?<![\w$\\.])" + re.escape(net) + r"(?![\w$])"


def read_instances(text):
    """(master, name, start, end) of every instance statement."""
    instances = []
    start = 0
    for end in (m.start() for m in re.finditer(";", text)):
        statement = text[start:end]
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            instances.append((match.group(1), match.group(2), start, end))
        start = end + 1
    return instances


def main():
    parser = argparse.ArgumentParser(description="netlist copies with one METAL bit moved to its tiehi")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--base-word", required=True, help="REVISION with every bit on its tielo, in hex")
    args = parser.parse_args()

    text = open(args.netlist).read()
    base_word = int(args.base_word, 16)
    instances = read_instances(text)

    # Pairs are scopes that hold one tiehi, one tielo and nothing else
    scopes = defaultdict(list)
    for master, name, start, end in instances:
        name = bare(name)
        if "." in name:
            scopes[name.rsplit(".", 1)[0]].append((master, name, start, end))
    pairs = {}
    for scope, members in scopes.items():
        if sorted(m[0] for m in members) != [TIEHI, TIELO]:
            continue
        index = re.findall(r"\[(\d+)\]", scope)
        if not index:
            fail(f"tie pair {scope} carries no bit index")
        bit = int(index[-1])
        if bit in pairs:
            fail(f"bit {bit} has two tie pairs, {pairs[bit]['scope']} and {scope}")
        pair = {"scope": scope}
        for master, name, start, end in members:
            statement = text[start:end]
            pin = "L_HI" if master == TIEHI else "L_LO"
            match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
            if not match:
                fail(f"{name} drives no net")
            pair["hi" if master == TIEHI else "lo"] = (name, match.group(1))
        pairs[bit] = pair
    if sorted(pairs) != list(range(args.bits)):
        fail(f"found tie pairs for bits {sorted(pairs)}, expected 0 to {args.bits - 1}")

    os.makedirs(args.out, exist_ok=True)
    runs = [("base", os.path.abspath(args.netlist), base_word)]
    table = ["bit,pair,tiehi_net,tielo_net,read_pins,tiehi_loads"]
    for bit in range(args.bits):
        pair = pairs[bit]
        hi_net = pair["hi"][1]
        lo_name, lo_net = pair["lo"]

        # Every use of the tielo net must be a pin of a cell, so that all of
        # them can move
        reads = []
        pattern = token_pattern(lo_net)
        for match in re.finditer(pattern, text):
            before = text[:match.start()].rstrip()
            line = text[text.rfind("\n", 0, match.start()) + 1:match.start()].strip()
            if line.startswith("wire"):
                continue
            if not re.search(r"\.\w+\s*\(\s*$", before):
                fail(f"bit {bit}: the tielo net {bare(lo_net)} is used other than on a pin, at '{line[:60]}'")
            reads.append(match)
        owner = [i for i in instances if bare(i[1]) == lo_name][0]
        reads = [m for m in reads if not owner[2] <= m.start() < owner[3]]
        hi_loads = len([m for m in re.finditer(token_pattern(hi_net), text)
                        if not text[text.rfind("\n", 0, m.start()) + 1:m.start()].strip().startswith("wire")]) - 1

        # The copy
        pieces = []
        last = 0
        for match in reads:
            pieces.append(text[last:match.start()])
            pieces.append(hi_net.rstrip() + (" " if hi_net.startswith("\\") else ""))
            last = match.end()
        pieces.append(text[last:])
        folder = os.path.join(args.out, f"bit{bit}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as handle:
            handle.write("".join(pieces))

        runs.append((f"bit{bit}", os.path.abspath(path), base_word | 1 << bit))
        table.append(f"{bit},{pair['scope']},{bare(hi_net)},{bare(lo_net)},{len(reads)},{hi_loads}")
        print(f"tie flip: bit {bit}, {pair['scope']}: {len(reads)} read pins moved from "
              f"{bare(lo_net)} to {bare(hi_net)}, which had {hi_loads} loads")

    with open(os.path.join(args.out, "pairs.csv"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for label, path, word in runs:
            handle.write(f"{label} {path} {word:08x}\n")


if __name__ == "__main__":
    main()
