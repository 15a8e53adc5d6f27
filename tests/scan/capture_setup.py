#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_setup.py : register map and reference for the capture bench
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
TIE = re.compile(r"^sg13g2_tie")
SRAM = re.compile(r"^RM_IHPSG13_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
PASS_ON = re.compile(r"^sg13g2_(buf_|dlygate)")
SPARE_FLOP = re.compile(r"^g_spare\[\d+\]\.u_group\.")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
ASYNCHRONOUS_PORTS = {"rate_nb", "core_rst_n", "hresetn"}

# Flops of the reference that get a plain model, with their pins
PLAIN_FLOPS = {
    "sg13g2_dfrbpq_1": ("Q", "CLK", "D", "RESET_B"),
    "sg13g2_dfrbpq_2": ("Q", "CLK", "D", "RESET_B"),
    "sg13g2_dfrbp_1": ("Q", "Q_N", "CLK", "D", "RESET_B"),
    "sg13g2_dfrbp_2": ("Q", "Q_N", "CLK", "D", "RESET_B"),
}


def fail(message):
    print(f"capture setup: {message}", file=sys.stderr)
    sys.exit(1)


def plain_name(word):
    word = word.strip()
    if word.startswith("\\"):
        word = word[1:]
    return word.strip()


def net_words(expression):
    return [plain_name(word) for word in
            re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+", expression)]


# =============================================================================
# Cell pins
# =============================================================================

def read_pin_directions(model_files):
    """Direction of each pin by cell, and the width of each bus pin"""
    directions = {}
    widths = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            pins = directions.setdefault(name, {})
            for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
                    widths[(name, pin.strip())] = width
    return directions, widths


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = []
        self.parse()

    def parse(self):
        header = re.search(r"\bmodule\s+(\w+)", self.text)
        if not header:
            fail(f"no module in {self.path}")
        self.module = header.group(1)
        for kind, width, names in re.findall(
                r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", self.text, re.M):
            bits = [None]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = range(min(high, low), max(high, low) + 1)
            for name in names.split(","):
                name = plain_name(name)
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind
        for cell, name, body in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", self.text, re.M | re.S):
            if cell in KEYWORDS:
                continue
            pins = {pin: net_words(expression)
                    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.instances.append((cell, plain_name(name), pins))
        if not self.instances:
            fail(f"no cells in {self.path}")


# =============================================================================
# Spare flip-flop clocks
# =============================================================================

def spare_clock_sources(netlist, directions):
    """Clock source of each spare flip-flop: the first cell behind its clock
    pin that is no buffer, with its pin, or a port"""
    driver = {}
    for index, (cell, _, pins) in enumerate(netlist.instances):
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for net in nets:
                    driver[net] = (index, pin)
    sources = {}
    for cell, name, pins in netlist.instances:
        if not (SPARE_FLOP.match(name) and FLOP.match(cell)):
            continue
        net = pins["CLK"][0]
        inverted = False
        for _ in range(64):
            if net in netlist.ports:
                sources[name] = (None, net)
                break
            if net not in driver:
                fail(f"the clock of spare flip-flop {name} is undriven in {netlist.path}")
            index, pin = driver[net]
            source_cell, source_name, source_pins = netlist.instances[index]
            if TIE.match(source_cell):
                fail(f"spare flip-flop {name} has a tied clock in {netlist.path}")
            if CLOCK_PASS.match(source_cell):
                inverted ^= source_cell.startswith("sg13g2_inv")
                net = source_pins["A"][0]
                continue
            sources[name] = (source_name, pin)
            break
        if inverted or name not in sources:
            fail(f"no clock source without inversion behind spare flip-flop {name} in {netlist.path}")
    return sources


def check_spare_clocks(netlist, reference, directions):
    """Each spare flip-flop under test keeps the clock that synthesis gave it"""
    tested = spare_clock_sources(netlist, directions)
    synthesized = spare_clock_sources(reference, directions)
    for spare, source in sorted(tested.items()):
        if spare not in synthesized:
            fail(f"no spare flip-flop {spare} in the reference")
        if source != synthesized[spare]:
            fail(f"spare flip-flop {spare} is clocked from {'/'.join(filter(None, source))}, "
                 f"in the reference from {'/'.join(filter(None, synthesized[spare]))}")
    return len(tested)


# =============================================================================
# Sources of each net
# =============================================================================

class Cones:
    """Backward walk from a net through combinational cells and clock gates."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name, None)
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if cell not in directions:
                fail(f"no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output":
                    for net in nets:
                        self.driver[net] = ("cell", index, pin)
        self.loads = {}
        for index, (cell, _, pins) in enumerate(netlist.instances):
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((index, pin))
        self.domain_of_register = {}
        self.memo = {}
        self.stages = self.find_synchronizers()

    def inputs_of(self, index):
        cell, _, pins = self.netlist.instances[index]
        return [net for pin, nets in pins.items()
                if self.directions[cell].get(pin) == "input" for net in nets]

    def clock_domain(self, index):
        """First cell on the clock path that is no buffer, inverter or gate."""
        net = self.netlist.instances[index][2]["CLK"][0]
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return source[1]
            cell, name, pins = self.netlist.instances[source[1]]
            if CLOCK_PASS.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            else:
                return name
        return "undriven"

    # -------------------------------------------------------------------------
    # Synchronizers
    # -------------------------------------------------------------------------

    def driver_through_buffers(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return source
            cell, _, pins = self.netlist.instances[source[1]]
            if not PASS_ON.match(cell):
                return source
            net = pins["A"][0]
        return None

    def loads_through_buffers(self, net):
        found = []
        pending = [net]
        while pending:
            for index, pin in self.loads.get(pending.pop(), []):
                cell, _, pins = self.netlist.instances[index]
                if PASS_ON.match(cell):
                    pending.extend(pins["X"])
                elif pin not in ("SCD", "SCE"):
                    found.append((index, pin))
        return found

    def find_synchronizers(self):
        """First stages take an asynchronous port, a tie or another domain's
        register, and feed only the data input of one register of their own
        domain, which is the second stage."""
        stages = {}
        for index, (cell, name, pins) in enumerate(self.netlist.instances):
            if not FLOP.match(cell) or "D" not in pins:
                continue
            source = self.driver_through_buffers(pins["D"][0])
            if source is None:
                continue
            if source[0] == "port":
                if source[1] not in ASYNCHRONOUS_PORTS:
                    continue
                origin = source[1]
            else:
                source_cell, source_name, _ = self.netlist.instances[source[1]]
                if TIE.match(source_cell):
                    # Only a reset synchronizer, not a constant register
                    reset = self.driver_through_buffers(pins.get("RESET_B", [""])[0])
                    if reset is None or reset[0] != "port" or reset[1] not in ASYNCHRONOUS_PORTS:
                        continue
                    origin = f"a tie cell, reset by {reset[1]}"
                elif FLOP.match(source_cell) and self.domain_of(source[1]) != self.domain_of(index):
                    origin = f"{source_name} ({self.domain_of(source[1])})"
                else:
                    continue
            loads = self.loads_through_buffers(pins["Q"][0])
            if len(loads) != 1 or loads[0][1] != "D":
                continue
            second = loads[0][0]
            if not FLOP.match(self.netlist.instances[second][0]) or self.domain_of(second) != self.domain_of(index):
                continue
            stages[index] = ("first stage", origin)
            stages.setdefault(second, ("second stage", name))
        return stages

    # -------------------------------------------------------------------------
    # Cones
    # -------------------------------------------------------------------------

    def leaf(self, net):
        """Sources of a net that end the walk, or None to walk on."""
        if re.match(r"^\d+'", net):
            return frozenset({"constant"})
        source = self.driver.get(net)
        if source is None:
            return frozenset({"undriven"})
        if source[0] == "port":
            return frozenset({"port:" + re.sub(r"\[\d+\]$", "", source[1])})
        cell, name = self.netlist.instances[source[1]][:2]
        if FLOP.match(cell) and not SCAN_FLOP.match(cell):
            # A plain register: a spare flip-flop that a metal-only change
            # took, which no chain loads (the block specification, 8.4)
            return frozenset({"offchain:" + name})
        if FLOP.match(cell):
            tokens = {"domain:" + self.domain_of(source[1])}
            if source[1] in self.stages:
                tokens.add("sync:" + name)
            return frozenset(tokens)
        if SRAM.match(cell):
            return frozenset({"sram:" + name})
        if LATCH.match(cell):
            return frozenset({"latch:" + name})
        if TIE.match(cell):
            return frozenset({"constant"})
        return None

    def domain_of(self, index):
        if index not in self.domain_of_register:
            self.domain_of_register[index] = self.clock_domain(index)
        return self.domain_of_register[index]

    def sources(self, start):
        """Every source that reaches a net, walking without recursion."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            found = self.leaf(net)
            if found is not None:
                self.memo[net] = found
                stack.pop()
                continue
            inputs = self.inputs_of(self.driver[net][1])
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                # A net met again while still open lies on a combinational loop
                if self.memo.get(("open", net)):
                    self.memo[net] = frozenset({"loop"})
                    stack.pop()
                    continue
                self.memo[("open", net)] = True
                stack.extend(pending)
                continue
            self.memo[net] = frozenset().union(*(self.memo[item] for item in inputs))
            stack.pop()
        return self.memo[start]


# =============================================================================
# Registers and their reasons
# =============================================================================

def unknown_reason(tokens):
    reasons = []
    for token in sorted(tokens):
        kind, _, name = token.partition(":")
        if kind == "sram":
            reasons.append(f"SRAM output {name}")
        elif kind == "latch":
            reasons.append(f"latch {name}")
        elif kind in ("undriven", "loop"):
            reasons.append(f"{kind} net")
        elif kind == "offchain":
            reasons.append(f"register outside the chains {name}")
    return reasons


def classify(netlist, cones):
    by_name = {}
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if not SCAN_FLOP.match(cell):
            continue
        domain = cones.domain_of(index)
        data = set()
        for net in pins.get("D", []):
            data |= cones.sources(net)
        reset = set()
        for net in pins.get("RESET_B", []):
            reset |= cones.sources(net)
        clock = cones.sources(pins["CLK"][0])
        reasons = (unknown_reason(data) + [f"reset: {reason}" for reason in unknown_reason(reset)]
                   + [f"clock path: {reason}" for reason in unknown_reason(clock)])
        crossing = sorted(
            ({token.partition(":")[2] for token in data if token.startswith("domain:")} - {domain})
            | ({token.partition(":")[2] for token in data if token.startswith("port:")} & ASYNCHRONOUS_PORTS))
        synchronizers = sorted(token.partition(":")[2] for token in data if token.startswith("sync:"))
        by_name[name] = {"domain": domain, "reasons": reasons, "crossing": crossing,
                         "stage": cones.stages.get(index), "synchronizers": synchronizers}
    return by_name


# =============================================================================
# Reference copy
# =============================================================================

def plain_flop_model(cell, pins):
    ports = ", ".join(pins)
    lines = [f"module capture_{cell[len('sg13g2_'):]} ({ports});",
             f"    output {', '.join(pin for pin in pins if pin.startswith('Q'))};",
             f"    input  {', '.join(pin for pin in pins if not pin.startswith('Q'))};",
             "    reg state;",
             "    assign Q = state;"]
    if "Q_N" in pins:
        lines.append("    assign Q_N = ~state;")
    lines += ["    always @(posedge CLK or negedge RESET_B)",
              "        if (!RESET_B) state <= 1'b0;",
              "        else          state <= D;",
              "endmodule", ""]
    return "\n".join(lines)


# The reference does not model the SRAMs: their outputs are unknown, so that
# a compared register that depends on one shows as an unknown expectation.
def unknown_sram_model(cell, pins, widths):
    lines = [f"module capture_{cell} ({', '.join(pins)});"]
    for pin, kind in pins.items():
        lines.append(f"    {kind} {widths[(cell, pin)] + ' ' if widths[(cell, pin)] else ''}{pin};")
    for pin, kind in pins.items():
        if kind == "output":
            lines.append(f"    assign {pin} = 'x;")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_reference(reference, source_path, out_path, directions, widths):
    used = {cell for cell, _, _ in reference.instances}
    unsupported = sorted(cell for cell in used if FLOP.match(cell) and cell not in PLAIN_FLOPS)
    if unsupported:
        fail(f"no plain model for {', '.join(unsupported)}")
    if any(SCAN_FLOP.match(cell) for cell in used):
        fail("the reference netlist already has scan flops")
    text = reference.text
    text = re.sub(rf"\bmodule\s+{reference.module}\b", "module txcal_reference", text, count=1)
    for cell in sorted(used & set(PLAIN_FLOPS)):
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\1capture_{cell[len('sg13g2_'):]}\2", text, flags=re.M)
    memories = sorted(cell for cell in used if SRAM.match(cell))
    for cell in memories:
        text = re.sub(rf"^(\s*){cell}(\s)", rf"\1capture_{cell}\2", text, flags=re.M)
    with open(out_path, "w") as handle:
        handle.write(f"// Written by tests/scan/capture_setup.py from {source_path}.\n")
        handle.write("// Module renamed, flops replaced by plain models whose state can be set,\n")
        handle.write("// SRAMs by models whose outputs are unknown.\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(used & set(PLAIN_FLOPS)):
            handle.write(plain_flop_model(cell, PLAIN_FLOPS[cell]))
            handle.write("\n")
        for cell in memories:
            handle.write(unknown_sram_model(cell, directions[cell], widths))
            handle.write("\n")
        handle.write(text)


# =============================================================================
# Chain view and chain ends
# =============================================================================

def read_view(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] != "register":
                continue
            chain = int(row["chain"])
            chains.setdefault(chain, []).append(
                (int(row["position"]), row["instance"], int(row["inverted"]), int(row["length"])))
    if not chains:
        fail(f"no registers in {path}")
    view = {}
    for chain, rows in sorted(chains.items()):
        rows.sort()
        registers = [(name, inverted) for _, name, inverted, _ in rows]
        if len(registers) != rows[0][3]:
            fail(f"chain {chain} of {path} lists {len(registers)} registers, its length is {rows[0][3]}")
        view[chain] = registers
    return view


def read_chain_ends(path):
    ends = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                ends.append((value & 0x7FFFFFFF, value >> 31))
    return ends


def escaped(name):
    return "\\" + name + " "


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register map and reference for the capture bench")
    parser.add_argument("--view", required=True, help="chain definition, scan_chains.csv")
    parser.add_argument("--chain-ends", required=True, help="lengths and inversion traced in the netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist under test")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--lists", help="also write the register lists here, as a document")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    directions, widths = read_pin_directions(args.models)
    netlist = Netlist(args.netlist)
    reference = Netlist(args.reference)
    view = read_view(args.view)
    ends = read_chain_ends(args.chain_ends)

    # Chain definition against the netlist
    if len(ends) != len(view):
        fail(f"the view has {len(view)} chains, the netlist {len(ends)}")
    for chain, registers in view.items():
        if ends[chain][0] != len(registers):
            fail(f"chain {chain}: {len(registers)} registers in the view, {ends[chain][0]} in the netlist")

    cones = Cones(netlist, directions)
    registers = classify(netlist, cones)
    spares = check_spare_clocks(netlist, reference, directions)
    print(f"capture setup: {spares} spare flip-flops on the clocks that synthesis gave them")
    reference_flops = {name for cell, name, _ in reference.instances if FLOP.match(cell)}

    ordered = [(chain, position + 1, name, inverted)
               for chain, chain_registers in view.items()
               for position, (name, inverted) in enumerate(chain_registers)]
    named = [name for _, _, name, _ in ordered]
    if len(set(named)) != len(named):
        fail("a register appears twice in the view")
    missing = [name for name in named if name not in registers]
    if missing:
        fail(f"{len(missing)} registers of the view are no scan flops of the netlist, first {missing[0]}")
    unchained = sorted(set(registers) - set(named))
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain of the view, first {unchained[0]}")
    absent = [name for name in named if name not in reference_flops]
    if absent:
        fail(f"{len(absent)} registers have no flop of that name in the reference, first {absent[0]}")
    # Plain registers of the netlist that the reference names too: spare
    # flip-flops that a metal-only change took and named after its
    # registers. No chain reaches them, so they are left out, with every
    # register whose data they reach (by the cones above).
    plain = {name for cell, name, _ in netlist.instances if FLOP.match(cell) and not SCAN_FLOP.match(cell)}
    offchain = sorted((reference_flops - set(named)) & plain)
    if offchain:
        print(f"capture setup: {len(offchain)} registers outside the chains left out: {', '.join(offchain)}")
    extra = sorted(reference_flops - set(named) - plain)
    if extra:
        fail(f"{len(extra)} reference flops are on no chain, first {extra[0]}")

    # Map: one word a chain position, chains in order
    longest = max(len(chain_registers) for chain_registers in view.values())
    with open(os.path.join(args.out, "capture_map.hex"), "w") as handle:
        handle.write("// capture_setup.py: {inverted, compared, index} of each chain position\n")
        for index, (_, _, name, inverted) in enumerate(ordered):
            compared = 0 if registers[name]["reasons"] else 1
            handle.write(f"{(inverted << 31) | (compared << 30) | index:08x}\n")
    with open(os.path.join(args.out, "capture_chains.hex"), "w") as handle:
        handle.write("// capture_setup.py: {inverted at scan_out, length} of each chain of the view\n")
        for chain, chain_registers in view.items():
            handle.write(f"{(ends[chain][1] << 31) | len(chain_registers):08x}\n")

    # Sizes, then the reference's state by register
    with open(os.path.join(args.out, "capture_sizes.svh"), "w") as handle:
        handle.write("// Written by tests/scan/capture_setup.py\n\n")
        handle.write(f"localparam integer CHAINS    = {len(view)};\n")
        handle.write(f"localparam integer REGISTERS = {len(ordered)};\n")
        handle.write(f"localparam integer LONGEST   = {longest};\n")
    with open(os.path.join(args.out, "capture_reference.svh"), "w") as handle:
        handle.write("// Written by tests/scan/capture_setup.py\n\n")
        handle.write("task automatic reference_load;\n")
        for index, name in enumerate(named):
            handle.write(f"    reference.{escaped(name)}.state = loaded[{index}];\n")
        handle.write("endtask\n\ntask automatic reference_read;\n")
        for index, name in enumerate(named):
            handle.write(f"    expected[{index}] = reference.{escaped(name)}.state;\n")
        handle.write("endtask\n\ninitial begin\n")
        for index, name in enumerate(named):
            handle.write(f'    register_name[{index}] = "{name}";\n')
        handle.write("end\n")

    write_reference(reference, args.reference, os.path.join(args.out, "reference.v"), directions, widths)

    # Register list
    with open(os.path.join(args.out, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["index", "chain", "position", "instance", "domain", "compared", "reason",
                         "crossing", "stage", "synchronizers"])
        for index, (chain, position, name, _) in enumerate(ordered):
            entry = registers[name]
            writer.writerow([index, chain, position, name, entry["domain"],
                             0 if entry["reasons"] else 1, "; ".join(entry["reasons"]),
                             " ".join(entry["crossing"]), " ".join(entry["stage"] or ()),
                             " ".join(entry["synchronizers"])])

    left_out = [name for name in named if registers[name]["reasons"]]
    stages = [name for name in named if registers[name]["stage"]]
    fed = [name for name in named if registers[name]["synchronizers"]]
    crossing = [name for name in named if registers[name]["crossing"]]
    by_reason = {}
    for name in left_out:
        for reason in registers[name]["reasons"]:
            by_reason[reason] = by_reason.get(reason, 0) + 1
    print(f"capture setup: {len(named)} registers on {len(view)} chains, "
          f"{len(named) - len(left_out)} compared, {len(left_out)} left out")
    for reason, count in sorted(by_reason.items()):
        print(f"capture setup: left out, {reason}: {count}")
    print(f"capture setup: {len(stages)} synchronizer stages, {len(fed)} registers fed by one, "
          f"{len(crossing)} with data from another clock domain or an asynchronous port")

    if args.lists:
        write_lists(args, registers, left_out, stages, fed, crossing)


def sha_prefix(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def table(handle, headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    handle.write(rule + "\n")
    handle.write("  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)).rstrip() + "\n")
    handle.write(rule + "\n")
    for row in rows:
        handle.write("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip() + "\n")
    handle.write(rule + "\n\n")


def paragraph(handle, text):
    handle.write(textwrap.fill(text, width=79) + "\n\n")


def write_lists(args, registers, left_out, stages, fed, crossing):
    pairs = {}
    for name in crossing:
        for origin in registers[name]["crossing"]:
            key = (origin, registers[name]["domain"])
            pairs[key] = pairs.get(key, 0) + 1
    rule = ".. " + "-" * 75
    with open(args.lists, "w") as handle:
        handle.write(f"{rule}\n.. {os.path.basename(args.lists)} : scan capture registers by source\n{rule}\n\n")
        title = "Scan capture: registers by source"
        handle.write("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n")
        paragraph(handle, "tests/scan/capture_setup.py wrote these lists from the routed netlist (SHA-256 prefix "
                     f"{sha_prefix(args.netlist)}), read with the chain definition written from its database. "
                     "Each register's data, reset and clock cones were walked back through combinational "
                     "cells and clock gates to registers, ports, tie cells, latches and SRAM outputs.")

        handle.write("1. Left out\n===========\n\n")
        paragraph(handle, f"{len(left_out)} registers are left out of the comparison, because the value that they "
                     "capture depends on a source whose state the chains do not set. They are listed "
                     "below with that source.")
        table(handle, ["Register", "Reason"], [[name, "; ".join(registers[name]["reasons"])] for name in left_out])

        handle.write("2. Synchronizers\n================\n\n")
        paragraph(handle, f"{len(stages)} registers are synchronizer stages. A first stage takes an asynchronous "
                     "port, a tie cell or a register of another clock domain, and feeds only the data input "
                     "of the second stage. Every stage is on a chain and is compared, because in scan mode "
                     "every register runs on scan_clk and the shift mode times these paths.")
        table(handle, ["Register", "Stage", "Takes"],
              [[name, *registers[name]["stage"]] for name in stages])

        paragraph(handle, f"{len(fed)} registers take data from a synchronizer stage, as listed below. Each "
                     "stage is loaded by the chains, so these are compared.")
        table(handle, ["Register", "Synchronizer stages"],
              [[name, " ".join(registers[name]["synchronizers"])] for name in fed])

        handle.write("3. Data from another clock domain\n=================================\n\n")
        paragraph(handle, f"{len(crossing)} registers take data from a register of another clock domain or from "
                     "an asynchronous port. All of them are compared. The table below counts them by "
                     "source and by the clock root of the register, and the build's registers.csv names "
                     "each one.")
        table(handle, ["Source", "Register clock root", "Registers"],
              [[origin, domain, count] for (origin, domain), count in sorted(pairs.items())])


if __name__ == "__main__":
    main()
