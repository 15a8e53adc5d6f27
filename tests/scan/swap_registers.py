#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_registers.py : netlist copy with two chain registers exchanged
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys


def fail(message):
    print(f"swap registers: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def element(chains, place):
    chain, position = (int(value) for value in place.split(":"))
    registers = [row for row in chains.get(chain, []) if row["kind"] == "register"]
    if not 1 <= position < len(registers):
        fail(f"chain {chain} has no register at {position} with one after it")
    row = registers[position - 1]
    rows = chains[chain]
    after = rows[rows.index(row) + 1]
    return row["instance"], after


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no instance {name} in the netlist")
    return match.span(1)


def scan_input_pin(row):
    return "D" if row["kind"] == "lockup" else "SCD"


def main():
    parser = argparse.ArgumentParser(description="Exchange two registers on the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("view", help="chain definition, scan_chains.csv")
    parser.add_argument("out")
    parser.add_argument("--first", default="2:100", help="CHAIN:POSITION of one register")
    parser.add_argument("--second", default="5:300", help="CHAIN:POSITION of the other")
    parser.add_argument("--inputs-only", action="store_true",
                        help="exchange the scan inputs alone, which crosses the two chains")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = read_chains(args.view)
    first, first_next = element(chains, args.first)
    second, second_next = element(chains, args.second)

    # Each register takes the other's scan input, and the element behind
    # each takes the other register's output, so the two change places.
    swaps = [(first, "SCD", second, "SCD"),
             (first_next["instance"], scan_input_pin(first_next),
              second_next["instance"], scan_input_pin(second_next))]
    if args.inputs_only:
        swaps = swaps[:1]
    for name_a, pin_a, name_b, pin_b in swaps:
        pattern_a = re.compile(r"\." + pin_a + r"\(([^()]*)\)")
        pattern_b = re.compile(r"\." + pin_b + r"\(([^()]*)\)")
        start_a, end_a = instance_span(text, name_a)
        start_b, end_b = instance_span(text, name_b)
        net_a = pattern_a.search(text, start_a, end_a)
        net_b = pattern_b.search(text, start_b, end_b)
        if not net_a or not net_b:
            fail(f"no {pin_a} on {name_a} or no {pin_b} on {name_b}")
        edits = sorted([(net_a.span(1), net_b.group(1)), (net_b.span(1), net_a.group(1))], reverse=True)
        for (start, end), net in edits:
            text = text[:start] + net + text[end:]
        print(f"swap registers: {name_a}.{pin_a} takes {net_b.group(1).strip()}, "
              f"{name_b}.{pin_b} takes {net_a.group(1).strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)
    what = "scan inputs" if args.inputs_only else "places"
    print(f"swap registers: {first} ({args.first}) and {second} ({args.second}) exchanged {what} in {args.out}")


if __name__ == "__main__":
    main()
