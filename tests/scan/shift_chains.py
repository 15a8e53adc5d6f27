#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shift_chains.py : chain lengths of the hand-off view for the shift bench
# -----------------------------------------------------------------------------

import argparse
import csv
import sys

CHAINS = 8


def main():
    parser = argparse.ArgumentParser(description="Chain words {inverted, length} for tb_shift")
    parser.add_argument("--view", required=True, help="scan_chains.csv of the database")
    parser.add_argument("--chain-ends", required=True, help="chains.hex traced in the netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Registers of each chain as the view lists them
    registers = {}
    with open(options.view) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "register":
                registers[int(row["chain"])] = registers.get(int(row["chain"]), 0) + 1
    if sorted(registers) != list(range(CHAINS)):
        raise SystemExit(f"shift chains: the view holds chains {sorted(registers)}, not 0 to {CHAINS - 1}")

    # Inversion from scan_in to scan_out, and the netlist's own length
    with open(options.chain_ends) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if len(words) != CHAINS:
        raise SystemExit(f"shift chains: {options.chain_ends} holds {len(words)} chains")

    # The bench expects the view's lengths, so a netlist stitched otherwise
    # fails in simulation rather than here.
    with open(options.out, "w") as handle:
        handle.write("// shift_chains.py: {inverted, length} of each chain, lengths from the view\n")
        for chain in range(CHAINS):
            inverted = words[chain] >> 31
            traced = words[chain] & 0x7fffffff
            handle.write(f"{(inverted << 31) | registers[chain]:08x}\n")
            note = "" if traced == registers[chain] else f", {traced} traced in the netlist"
            print(f"shift chains: chain {chain}, {registers[chain]} registers in the view{note}"
                  f"{', inverted' if inverted else ''}")


if __name__ == "__main__":
    sys.exit(main())
