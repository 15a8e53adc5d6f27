#!/usr/bin/env python3
"""Map a functional change onto the spare cells of a routed base.

Reads the base layout's netlist and DEF and the netlist that synthesis makes
of the changed RTL, and writes the patch that the metal-only ECO stage applies
(the block specification, section 8.5):

  1. METAL tie pairs: a bit whose reader hangs on the other cell of its pair
     in the new netlist is moved to that cell.
  2. Registers that the base lacks, and registers and output ports whose next
     state differs, are the targets. Both netlists are simulated on the same
     random values of every register, macro output and input port; a net's
     signature is its value on every pattern.
  3. A changed register keeps its old input where the new one is that input
     combined (OR, AND, XOR, OR of an AND of two or three nets) with nets of
     the new netlist. From each target the new netlist's logic is walked back
     until a net whose signature some base net has (or its complement) cuts
     it; what lies inside is the patch. A base net that the change rewires
     must lie on the change's layers (--layers).
  4. The patch's gates are rewritten in the spare kinds, and each gate and new
     register takes a free spare of its kind within the reach of every pin it
     connects (design review R5): an input of the driver of its net, an
     output of each load. The choice is annealed over the wiring, and a gate
     with no spare in reach of its base pins stops the script with an error.
     A spare buf_4 drives every new net longer than --buffer-um. A spare
     flip-flop is chosen for its data and loads alone, then joins the nearest
     leaf of its clock with fewer than eight loads whose driver is in reach,
     and takes the new register's name.

Writes PATCH.json and, beside it, the same as a Tcl dictionary (PATCH.tcl).

Usage: eco_patch.py --base-v BASE.v --base-def BASE.def --new-v NEW.v
                    --liberty LIB --out PATCH.json [--reach-um 400]
"""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict, deque

import numpy as np

WORDS = 256          # 64 patterns a word
SEED = 20261224
MAX_PATCH = 80       # gates; a larger patch is no metal-only change
REACH_MARGIN_UM = 25 # cell place to pin shape
MAX_FANOUT = 8       # loads of a signal net, as sign-off limits them

SPARE_RE = re.compile(r"^g_spare\[(\d+)\]\.u_group\.(.+)$")
METAL_RE = re.compile(r"^(u_reg_bank\.g_metal\[\d+\]\.u_metal)\.u_(hi|lo)$")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[()\.,;\[\]:{}=]|\S")


def read_netlist(path):
    """Flat gate netlist: cells {inst: (cell, {pin: net})}, ports {name: dir}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = {}
    ports = {}
    assigns = []
    buses = {}
    for stmt in text.split(";"):
        stmt = stmt.strip()
        if not stmt or stmt.startswith("module") or stmt == "endmodule":
            if stmt.startswith("endmodule"):
                stmt = stmt[len("endmodule"):].strip()
                if not stmt:
                    continue
            else:
                continue
        head = stmt.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            m = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", stmt, re.S)
            names = [clean(n) for n in m.group(5).split(",")]
            for n in names:
                if m.group(2):
                    hi, lo = int(m.group(3)), int(m.group(4))
                    buses[n] = (hi, lo)
                    for b in range(min(hi, lo), max(hi, lo) + 1):
                        ports[f"{n}[{b}]"] = m.group(1)
                else:
                    ports[n] = m.group(1)
            continue
        if head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            m = re.match(r"assign\s+(.*?)\s*=\s*(.*)", stmt, re.S)
            assigns.append((clean(m.group(1)), clean(m.group(2))))
            continue
        # Cell instance: CELL NAME ( .PIN(NET), ... )
        m = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", stmt, re.S)
        if not m:
            fail(f"{path}: cannot read '{stmt[:80]}'")
        cell, inst, body = m.group(1), clean(m.group(2)), m.group(3)
        pins = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = pm.group(2).strip()
            if net == "":
                continue
            pins[pm.group(1)] = clean(net)
        cells[inst] = (cell, pins)
    return cells, ports, assigns


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------

def read_liberty(path):
    """{cell: {"seq": bool, "inputs": [...], "outputs": {pin: function}}}."""
    text = open(path).read()
    lib = {}
    for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = m.group(1)
        depth = 0
        i = m.end() - 1
        start = i
        while True:
            c = text[i]
            if c == "{":
                depth += 1
            elif c == "}":
                depth -= 1
                if depth == 0:
                    break
            i += 1
        body = text[start:i]
        seq = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
        inputs, outputs = [], {}
        for pm in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pdepth, j = 0, pm.end() - 1
            pstart = j
            while True:
                c = body[j]
                if c == "{":
                    pdepth += 1
                elif c == "}":
                    pdepth -= 1
                    if pdepth == 0:
                        break
                j += 1
            pbody = body[pstart:j]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
            direction = direction.group(1) if direction else ""
            if direction == "input":
                inputs.append(pm.group(1))
            elif direction == "output":
                f = re.search(r'function\s*:\s*"([^"]*)"', pbody)
                outputs[pm.group(1)] = f.group(1) if f else None
        lib[name] = {"seq": seq, "inputs": inputs, "outputs": outputs}
    return lib


class Expr:
    """Liberty boolean function, compiled to a callable over word arrays."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&|^+*()]", text)
        self.pos = 0
        self.tree = self.parse_or()
        if self.pos != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        self.pos += 1
        return self.tokens[self.pos - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            t = self.peek()
            if t in ("&", "*"):
                self.take()
                node = ("and", node, self.parse_unary())
            elif t is not None and (t == "(" or t == "!" or re.match(r"[A-Za-z_01]", t)):
                node = ("and", node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        t = self.take()
        if t == "!":
            node = ("not", self.parse_unary())
        elif t == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif t in ("0", "1"):
            node = ("const", int(t))
        else:
            node = ("var", t)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def eval(self, env, node=None):
        node = self.tree if node is None else node
        op = node[0]
        if op == "var":
            return env[node[1]]
        if op == "const":
            return np.full(WORDS, ~np.uint64(0) if node[1] else np.uint64(0), dtype=np.uint64)
        if op == "not":
            return ~self.eval(env, node[1])
        a, b = self.eval(env, node[1]), self.eval(env, node[2])
        return a & b if op == "and" else a | b if op == "or" else a ^ b


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Words of patterns at eight densities of ones (1/2, 1/2, 1/4, 3/4, 1/16,
# 15/16, 1/64, 63/64), so that words of many equal bits, such as a clamp's
# all-ones corner, occur often: uniform patterns alone took a net that
# differs only there for an equal one
DENSITY_STEPS = [(None, 0), (None, 0), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6)]


def variable_words(key):
    rng = np.random.default_rng(abs(hash_key(key)) % (2 ** 63) ^ SEED)
    raw = rng.integers(0, 2 ** 64, size=(6, WORDS), dtype=np.uint64)
    words = raw[0].copy()
    for index in range(WORDS):
        op, count = DENSITY_STEPS[index % len(DENSITY_STEPS)]
        if op == "and":
            words[index] = np.bitwise_and.reduce(raw[:count, index])
        elif op == "or":
            words[index] = np.bitwise_or.reduce(raw[:count, index])
    return words


def hash_key(key):
    h = 1469598103934665603
    for ch in key.encode():
        h = ((h ^ ch) * 1099511628211) % (2 ** 64)
    return h


def simulate(cells, ports, assigns, lib, held):
    """Values of every net. Sequential outputs, macro outputs and input
    ports are variables named alike in both netlists; held = {port: 0/1}."""
    zero = np.zeros(WORDS, dtype=np.uint64)
    ones = ~zero
    value = {}
    for name, direction in ports.items():
        if direction == "input":
            if name in held:
                value[name] = ones if held[name] else zero
            else:
                value[name] = variable_words("port:" + name)
    drivers = {}
    readers = defaultdict(list)
    comb = []
    for inst, (cell, pins) in cells.items():
        info = lib.get(cell)
        if info is None or not info["outputs"]:
            # Macro or cell without a model: its outputs are variables
            for pin, net in pins.items():
                if info is not None and pin in info["inputs"]:
                    continue
                if info is None and pin in ("VDD", "VSS"):
                    continue
                value.setdefault(net, variable_words(f"out:{inst}/{pin}"))
            continue
        if info["seq"] or any(f is None for f in info["outputs"].values()):
            # A register's complement output is the complement of its state
            for pin in info["outputs"]:
                if pin in pins:
                    if pin in ("Q_N", "QN"):
                        value[pins[pin]] = ~variable_words(f"out:{inst}/Q")
                    else:
                        value[pins[pin]] = variable_words(f"out:{inst}/{pin}")
            continue
        comb.append(inst)
        for pin in info["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = inst
        for pin in info["inputs"]:
            if pin in pins:
                readers[pins[pin]].append(inst)
    for net in ("1'b0", "1'h0"):
        value[net] = zero
    for net in ("1'b1", "1'h1"):
        value[net] = ones
    # Topological order over the combinational cells
    pending = {}
    for inst in comb:
        cell, pins = cells[inst]
        pending[inst] = sum(1 for p in lib[cell]["inputs"] if p in pins and pins[p] in drivers)
    queue = deque(i for i, n in pending.items() if n == 0)
    order = []
    while queue:
        inst = queue.popleft()
        order.append(inst)
        cell, pins = cells[inst]
        for pin in lib[cell]["outputs"]:
            net = pins.get(pin)
            for reader in readers.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    queue.append(reader)
    if len(order) != len(comb):
        fail(f"{len(comb) - len(order)} cells in loops")
    compiled = {}
    alias = dict(assigns)
    for inst in order:
        cell, pins = cells[inst]
        info = lib[cell]
        env = {}
        for pin in info["inputs"]:
            net = pins.get(pin)
            net = alias.get(net, net)
            env[pin] = value.get(net, zero) if net is not None else zero
        for pin, func in info["outputs"].items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = Expr(func)
            value[pins[pin]] = compiled[key].eval(env)
    for lhs, rhs in assigns:
        if rhs in value:
            value[lhs] = value[rhs]
    return value, drivers


def signature(words):
    return words.tobytes()


def weight(words):
    return int(sum(bin(int(w)).count("1") for w in words))


# ---------------------------------------------------------------------------
# Rewriting a gate in the spare kinds
# ---------------------------------------------------------------------------

# Spare kinds and their pins (inputs, output)
KINDS = {
    "sg13g2_nand2_1": (["A", "B"], "Y"),
    "sg13g2_nor2_1": (["A", "B"], "Y"),
    "sg13g2_inv_1": (["A"], "Y"),
    "sg13g2_nand3_1": (["A", "B", "C"], "Y"),
    "sg13g2_and2_1": (["A", "B"], "X"),
    "sg13g2_or2_1": (["A", "B"], "X"),
    "sg13g2_a21oi_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_o21ai_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_xor2_1": (["A", "B"], "X"),
    "sg13g2_mux2_1": (["A0", "A1", "S"], "X"),
    "sg13g2_buf_4": (["A"], "X"),
}

# Each cell of the new netlist as gates of the spare kinds: a list of
# (kind, {pin: source}, output name); sources are the cell's input pins or
# earlier outputs, and "out" is the cell's output.
DECOMPOSE = {
    "nand2": [("sg13g2_nand2_1", {"A": "A", "B": "B"}, "out")],
    "nor2": [("sg13g2_nor2_1", {"A": "A", "B": "B"}, "out")],
    "inv": [("sg13g2_inv_1", {"A": "A"}, "out")],
    "buf": [("sg13g2_buf_4", {"A": "A"}, "out")],
    "and2": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "out")],
    "or2": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "out")],
    "nand3": [("sg13g2_nand3_1", {"A": "A", "B": "B", "C": "C"}, "out")],
    "a21oi": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "out")],
    "o21ai": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "out")],
    "xor2": [("sg13g2_xor2_1", {"A": "A", "B": "B"}, "out")],
    "mux2": [("sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S"}, "out")],
    "xnor2": [("sg13g2_xor2_1", {"A": "A", "B": "B"}, "x"),
              ("sg13g2_inv_1", {"A": "x"}, "out")],
    "and3": [("sg13g2_nand3_1", {"A": "A", "B": "B", "C": "C"}, "n"),
             ("sg13g2_inv_1", {"A": "n"}, "out")],
    "or3": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "o"),
            ("sg13g2_or2_1", {"A": "o", "B": "C"}, "out")],
    "nor3": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "o"),
             ("sg13g2_nor2_1", {"A": "o", "B": "C"}, "out")],
    "a21o": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "n"),
             ("sg13g2_inv_1", {"A": "n"}, "out")],
    "o21a": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}, "n"),
             ("sg13g2_inv_1", {"A": "n"}, "out")],
    "a22oi": [("sg13g2_and2_1", {"A": "A1", "B": "A2"}, "a"),
              ("sg13g2_a21oi_1", {"A1": "B1", "A2": "B2", "B1": "a"}, "out")],
    "nand2b": [("sg13g2_inv_1", {"A": "A_N"}, "a"),
               ("sg13g2_nand2_1", {"A": "a", "B": "B"}, "out")],
    "nor2b": [("sg13g2_inv_1", {"A": "B_N"}, "b"),
              ("sg13g2_nor2_1", {"A": "A", "B": "b"}, "out")],
    "and4": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "p"),
             ("sg13g2_and2_1", {"A": "C", "B": "D"}, "q"),
             ("sg13g2_and2_1", {"A": "p", "B": "q"}, "out")],
    "or4": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "p"),
            ("sg13g2_or2_1", {"A": "C", "B": "D"}, "q"),
            ("sg13g2_or2_1", {"A": "p", "B": "q"}, "out")],
    "nand4": [("sg13g2_and2_1", {"A": "A", "B": "B"}, "p"),
              ("sg13g2_nand3_1", {"A": "p", "B": "C", "C": "D"}, "out")],
    "nor4": [("sg13g2_or2_1", {"A": "A", "B": "B"}, "p"),
             ("sg13g2_or2_1", {"A": "C", "B": "D"}, "q"),
             ("sg13g2_nor2_1", {"A": "p", "B": "q"}, "out")],
}


def generic_recipe(tree):
    """A cell's function as two-input gates of the spare kinds, from its
    Liberty expression: NAND and NOR where a NOT stands over AND or OR."""
    recipe = []
    count = [0]

    def emit(node, want):
        op = node[0]
        if op == "var":
            if want == "out":
                recipe.append(("sg13g2_buf_4", {"A": node[1]}, "out"))
                return "out"
            return node[1]
        count[0] += 1
        name = want or f"t{count[0]}"
        if op == "not":
            inner = node[1]
            if inner[0] in ("and", "or"):
                kind = "sg13g2_nand2_1" if inner[0] == "and" else "sg13g2_nor2_1"
                a, b = emit(inner[1], None), emit(inner[2], None)
                recipe.append((kind, {"A": a, "B": b}, name))
            else:
                a = emit(inner, None)
                recipe.append(("sg13g2_inv_1", {"A": a}, name))
            return name
        if op in ("and", "or", "xor"):
            kind = {"and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "xor": "sg13g2_xor2_1"}[op]
            a, b = emit(node[1], None), emit(node[2], None)
            recipe.append((kind, {"A": a, "B": b}, name))
            return name
        return None

    try:
        if emit(tree, "out") is None:
            return None
    except TypeError:
        return None
    return recipe


def tcl_value(value):
    """A JSON value as a Tcl word: dictionaries and lists in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(tcl_value(str(k)) + " " + tcl_value(v) for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if text and re.fullmatch(r"[\w.\-$\[\]/]+", text) and "{" not in text:
        return "{" + text + "}"
    return "{" + text.replace("{", "").replace("}", "") + "}"


def family(cell):
    m = re.match(r"sg13g2_(\w+?)_\d+$", cell)
    return m.group(1) if m else None


# ---------------------------------------------------------------------------
# DEF places
# ---------------------------------------------------------------------------

def read_places(path):
    places = {}
    dbu = 1000
    in_comp = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_comp = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_comp:
            m = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m:
                places[clean(m.group(1))] = (int(m.group(3)) / dbu, int(m.group(4)) / dbu)
    return places


def read_net_layers(path):
    """Layers of each net's routing in the DEF's NETS section."""
    layers = defaultdict(set)
    inside = False
    net = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        m = re.match(r"\s*-\s+(\S+)", line)
        if m:
            net = clean(m.group(1))
            layers[net]
        for lm in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", line):
            layers[net].add(lm.group(1))
    return layers


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--base-v", required=True)
    ap.add_argument("--base-def", required=True)
    ap.add_argument("--new-v", required=True)
    ap.add_argument("--liberty", required=True, action="append")
    ap.add_argument("--out", required=True)
    ap.add_argument("--reach-um", type=float, default=400.0)
    ap.add_argument("--buffer-um", type=float, default=300.0,
                    help="a new net longer than this is driven by a spare sg13g2_buf_4")
    ap.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4",
                    help="the change's layers: a base net that it rewires must lie on these alone")
    ap.add_argument("--inserted-ports", default="scan_out*",
                    help="outputs that the layout rewires (scan), left out of the comparison")
    ap.add_argument("--hold", default="",
                    help="inputs held in the simulation, as name=0,name=1; by default none, so that a net that "
                         "differs in scan mode does not stand in for one that does not")
    args = ap.parse_args()

    held = {}
    for item in args.hold.split(","):
        if item:
            k, v = item.split("=")
            held[k] = int(v)

    lib = {}
    for path in args.liberty:
        lib.update(read_liberty(path))
    base, base_ports, base_assigns = read_netlist(args.base_v)
    new, new_ports, new_assigns = read_netlist(args.new_v)
    places = read_places(args.base_def)
    net_layers = read_net_layers(args.base_def)
    change_layers = set(args.layers.split(","))

    def on_change_layers(net):
        return net_layers.get(net, set()) <= change_layers
    print(f"eco_patch: base {len(base)} cells, new {len(new)} cells, {len(lib)} library cells")

    if set(p for p in new_ports) - set(base_ports):
        fail(f"the new netlist has ports that the base lacks: {sorted(set(new_ports) - set(base_ports))[:8]}")

    # ------------------------------------------------------------------ 1. METAL bits
    retie = []
    base_loads = defaultdict(list)
    for inst, (cell, pins) in base.items():
        for pin, net in pins.items():
            if lib.get(cell) and pin in lib[cell]["inputs"]:
                base_loads[net].append((inst, pin))
    new_loads = defaultdict(list)
    for inst, (cell, pins) in new.items():
        for pin, net in pins.items():
            if lib.get(cell) and pin in lib[cell]["inputs"]:
                new_loads[net].append((inst, pin))
    pairs = defaultdict(dict)
    for inst in base:
        m = METAL_RE.match(inst)
        if m:
            pairs[m.group(1)][m.group(2)] = inst
    for pair, members in sorted(pairs.items()):
        if set(members) != {"hi", "lo"} or members["hi"] not in new or members["lo"] not in new:
            fail(f"METAL pair {pair} is incomplete")
        def used(netlist, loads, inst):
            cell, pins = netlist[inst]
            net = pins.get("L_HI") or pins.get("L_LO")
            return [l for l in loads.get(net, [])]
        new_hi = used(new, new_loads, members["hi"])
        base_hi = used(base, base_loads, members["hi"])
        base_lo = used(base, base_loads, members["lo"])
        new_lo = used(new, new_loads, members["lo"])
        if bool(new_hi) != bool(base_hi):
            src, dst = ("lo", "hi") if new_hi else ("hi", "lo")
            moved = base_lo if src == "lo" else base_hi
            retie.append({"pair": pair, "from": members[src], "to": members[dst],
                          "loads": [f"{i}/{p}" for i, p in moved]})
            print(f"eco_patch: {pair} moves {len(moved)} loads from the tie{src} to the tie{dst}")

    # Simulate the base with the METAL bits as the new netlist has them
    base_sim = {k: (c, dict(p)) for k, (c, p) in base.items()}
    for r in retie:
        to_net = base[r["to"]][1].get("L_HI") or base[r["to"]][1].get("L_LO")
        if to_net is None:
            fail(f"{r['to']} has no output net in the base")
        for load in r["loads"]:
            inst, pin = load.rsplit("/", 1)
            base_sim[inst][1][pin] = to_net

    bval, bdrv = simulate(base_sim, base_ports, base_assigns, lib, held)
    nval, ndrv = simulate(new, new_ports, new_assigns, lib, held)

    # ------------------------------------------------------------------ 2. targets
    def is_spare(inst):
        return SPARE_RE.match(inst) is not None

    seq_new = {i for i, (c, p) in new.items() if lib.get(c, {}).get("seq") and not is_spare(i)}
    seq_base = {i for i, (c, p) in base.items() if lib.get(c, {}).get("seq")}
    added = sorted(i for i in seq_new if i not in seq_base
                   and family(new[i][0]) and family(new[i][0]).startswith("df"))
    changed = []
    for inst in sorted(seq_new & seq_base):
        cell, pins = new[inst]
        if "D" not in pins:
            continue
        bnet = base[inst][1].get("D")
        if bnet is None or pins["D"] not in nval or bnet not in bval:
            continue
        if signature(nval[pins["D"]]) != signature(bval[bnet]):
            changed.append(inst)
    for port, direction in new_ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports.split(",") if pattern):
            continue
        if direction == "output" and port in nval and port in bval:
            if signature(nval[port]) != signature(bval[port]):
                fail(f"output {port} changes; the ECO maps register inputs only")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} registers with a new next state")
    for inst in added:
        print(f"eco_patch:   added   {inst} ({new[inst][0]})")
    for inst in changed:
        print(f"eco_patch:   changed {inst}")

    # ------------------------------------------------------------------ 3. cones
    by_sig = defaultdict(list)
    skip_nets = set()
    for inst, (cell, pins) in base.items():
        if is_spare(inst):
            skip_nets.update(pins.values())
    for net, words in bval.items():
        if net in skip_nets or net.startswith("1'"):
            continue
        by_sig[signature(words)].append(net)
    bits = WORDS * 64

    def base_net_for(words):
        w = weight(words)
        if w < 16 or w > bits - 16:
            return None, False
        hit = by_sig.get(signature(words))
        if hit:
            return hit, False
        hit = by_sig.get(signature(~words))
        if hit:
            return hit, True
        return None, False

    def driver_place(net):
        inst = bdrv.get(net)
        if inst and inst in places:
            return places[inst]
        for (i, p) in base_loads.get(net, []):
            if i in places:
                return places[i]
        return None

    new_regs_q = {}
    for inst in added:
        cell, pins = new[inst]
        for pin in ("Q", "Q_N"):
            if pin in pins:
                new_regs_q[pins[pin]] = (inst, pin)

    patch_gates = []          # new-netlist cells inside the patch
    cut = {}                  # new net -> (base candidates, inverted)
    seen = set()

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net in new_regs_q:
            return
        if net not in nval:
            fail(f"net {net} of the new netlist has no value")
        cands, inverted = base_net_for(nval[net])
        if cands:
            cut[net] = (cands, inverted)
            return
        inst = ndrv.get(net)
        if inst is None:
            w = weight(nval[net])
            if w in (0, bits):
                cut[net] = (["1'b1" if w else "1'b0"], False)
                return
            fail(f"net {net} has no driver and no match in the base")
        patch_gates.append(inst)
        if len(patch_gates) > MAX_PATCH:
            fail(f"the patch passes {MAX_PATCH} gates; the change is too large for the spares")
        cell, pins = new[inst]
        for pin in lib[cell]["inputs"]:
            if pin in pins:
                walk(pins[pin])

    # A register whose next state changed keeps its old input where the new
    # one is the old one combined with a few nets of the new netlist (an OR
    # for a term that is added, an AND for one that is masked, an XOR): the
    # patch then builds only those nets
    def cone_nets(root, depth):
        nets, frontier = [root], [root]
        for _ in range(depth):
            nxt = []
            for net in frontier:
                inst = ndrv.get(net)
                if inst is None:
                    continue
                cell, pins = new[inst]
                for pin in lib[cell]["inputs"]:
                    n = pins.get(pin)
                    if n is not None and n not in nets and n in nval:
                        nets.append(n)
                        nxt.append(n)
            frontier = nxt
        return nets

    def cost(net, limit=40):
        """Gates that the patch would need to build the net."""
        seen_here, stack, gates_needed = set(), [net], 0
        while stack:
            n = stack.pop()
            if n in seen_here or n in new_regs_q:
                continue
            seen_here.add(n)
            if n not in nval:
                continue
            cands = base_net_for(nval[n])[0]
            if cands:
                # A net reached only above the change's layers costs a branch
                # on the base's upper wiring
                if not any(on_change_layers(c) for c in cands):
                    gates_needed += 10
                continue
            inst = ndrv.get(n)
            if inst is None:
                continue
            gates_needed += 1
            if gates_needed > limit:
                return gates_needed
            cell, pins = new[inst]
            stack.extend(pins[p] for p in lib[cell]["inputs"] if p in pins)
        return gates_needed

    rect = {}
    for inst in changed:
        f = nval[new[inst][1]["D"]]
        old = base[inst][1]["D"]
        d = bval[old]
        found = None
        whole = cost(new[inst][1]["D"])
        nets = sorted(cone_nets(new[inst][1]["D"], 8), key=cost)
        for t in nets:
            if cost(t) + 1 >= whole:
                break
            for op, kind in (("or", "sg13g2_or2_1"), ("and", "sg13g2_and2_1"), ("xor", "sg13g2_xor2_1")):
                v = d | nval[t] if op == "or" else d & nval[t] if op == "and" else d ^ nval[t]
                if signature(v) == signature(f):
                    found = [(kind, {"A": ("basenet", old), "B": t}, f"rect_{inst}")]
                    break
            if found:
                break
        if found is None:
            # d | (t1 & t2), with either net complemented
            nets = [t for t in nets if cost(t) + 2 < whole]
            target = signature(f)
            best_pair, best_cost = None, None
            for i, t1 in enumerate(nets):
                for t2 in nets[i + 1:]:
                    for n1 in (False, True):
                        for n2 in (False, True):
                            v1 = ~nval[t1] if n1 else nval[t1]
                            v2 = ~nval[t2] if n2 else nval[t2]
                            if signature(d | (v1 & v2)) != target:
                                continue
                            c = cost(t1) + cost(t2) + n1 + n2
                            if best_cost is None or c < best_cost:
                                best_pair, best_cost = (t1, t2, n1, n2), c
            # d | (t1 & t2 & t3) over the nets that cost nothing to reach and
            # the new registers' outputs, where the pairs need upper wiring
            if best_pair is None or best_cost >= 10:
                cheap = [t for t in nets if cost(t) == 0][:48]
                cheap += [q for q in new_regs_q if q in nval and q not in cheap]
                for i, t1 in enumerate(cheap):
                    for j in range(i + 1, len(cheap)):
                        t2 = cheap[j]
                        for t3 in cheap[j + 1:]:
                            for mask in range(8):
                                v = [~nval[t] if mask >> k & 1 else nval[t] for k, t in enumerate((t1, t2, t3))]
                                if signature(d | (v[0] & v[1] & v[2])) != target:
                                    continue
                                c = 2 + bin(mask).count("1")
                                if best_cost is None or c < best_cost:
                                    best_pair, best_cost = (t1, t2, t3, mask), c
            if best_pair and len(best_pair) == 4 and isinstance(best_pair[3], int) and not isinstance(best_pair[3], bool):
                t1, t2, t3, mask = best_pair
                found = []
                legs = []
                for k, t in enumerate((t1, t2, t3)):
                    if mask >> k & 1:
                        found.append(("sg13g2_inv_1", {"A": t}, f"rectinv{k}_{inst}"))
                        legs.append(f"rectinv{k}_{inst}")
                    else:
                        legs.append(t)
                found += [("sg13g2_and2_1", {"A": legs[0], "B": legs[1]}, f"rectand1_{inst}"),
                          ("sg13g2_and2_1", {"A": f"rectand1_{inst}", "B": legs[2]}, f"rectand_{inst}"),
                          ("sg13g2_or2_1", {"A": ("basenet", old), "B": f"rectand_{inst}"}, f"rect_{inst}")]
            elif best_pair:
                t1, t2, n1, n2 = best_pair
                found = []
                a, b = t1, t2
                if n1:
                    found.append(("sg13g2_inv_1", {"A": t1}, f"rectinv1_{inst}"))
                    a = f"rectinv1_{inst}"
                if n2:
                    found.append(("sg13g2_inv_1", {"A": t2}, f"rectinv2_{inst}"))
                    b = f"rectinv2_{inst}"
                found += [("sg13g2_and2_1", {"A": a, "B": b}, f"rectand_{inst}"),
                          ("sg13g2_or2_1", {"A": ("basenet", old), "B": f"rectand_{inst}"}, f"rect_{inst}")]
        if found:
            rect[inst] = found
            print(f"eco_patch:   {inst} keeps its old input, combined by " + " and ".join(g[0] for g in found))

    roots = []
    for inst in changed + added:
        cell, pins = new[inst]
        for pin in ("D", "RESET_B"):
            if pin in pins:
                roots.append((inst, pin, pins[pin]))
                if pin == "D" and inst in rect:
                    for kind, conn, out in rect[inst]:
                        for source in conn.values():
                            if isinstance(source, str) and not source.startswith("rect"):
                                walk(source)
                else:
                    walk(pins[pin])
    print(f"eco_patch: patch of {len(patch_gates)} gates from the new netlist, {len(cut)} cut nets")

    # ------------------------------------------------------------------ 4. spares
    free = defaultdict(list)
    for inst, (cell, pins) in base.items():
        m = SPARE_RE.match(inst)
        if m and inst in places:
            free[cell].append(inst)
    # The spare flip-flops' kind is the base's own: a scan flip-flop in a
    # chain from release 1.6, a plain one on the first base
    flop_kinds = {base[inst][0] for kind in free for inst in free[kind]
                  if lib.get(base[inst][0], {}).get("seq")}
    if len(flop_kinds) != 1:
        fail(f"the base's spare flip-flops are of {len(flop_kinds)} kinds ({', '.join(sorted(flop_kinds))}), expected one")
    spare_flop = flop_kinds.pop()

    # Gates of the spare kinds
    gates = []       # dicts: kind, pins {pin: new-net or local}, out
    counter = [0]

    def local(name):
        counter[0] += 1
        return f"eco_n{counter[0]}_{name}"

    for inst in patch_gates:
        cell, pins = new[inst]
        fam = family(cell)
        recipe = DECOMPOSE.get(fam)
        outs = [p for p in lib[cell]["outputs"] if p in pins]
        if len(outs) != 1:
            fail(f"{inst} has {len(outs)} outputs in use")
        if recipe is None:
            recipe = generic_recipe(Expr(lib[cell]["outputs"][outs[0]]).tree)
            if recipe is None:
                fail(f"no spare form for {cell} ({inst})")
        names = {}
        for kind, conn, out in recipe:
            pinmap = {}
            for pin, src in conn.items():
                if src in names:
                    pinmap[pin] = names[src]
                else:
                    pinmap[pin] = pins.get(src)
                    if pinmap[pin] is None:
                        fail(f"{inst} leaves pin {src} open")
            onet = pins[outs[0]] if out == "out" else local(out)
            names[out] = onet
            gates.append({"kind": kind, "pins": pinmap, "out": onet, "from": inst})

    # Gates that combine a register's old input with the new nets
    for inst, found in rect.items():
        for kind, conn, out in found:
            gates.append({"kind": kind, "pins": dict(conn), "out": out, "from": f"next state of {inst}"})

    # Inverters for complemented cuts
    for net, (cands, inverted) in list(cut.items()):
        if inverted:
            gates.append({"kind": "sg13g2_inv_1", "pins": {"A": ("base", net)}, "out": net, "from": "complement"})

    def resolve(net):
        """Base net that carries the new net's value at a pin of the patch."""
        if isinstance(net, tuple) and net[0] == "basenet":
            return ("base", [net[1]])
        if isinstance(net, tuple):
            cands, _ = cut[net[1]]
            return ("base", cands)
        if net in cut:
            cands, inverted = cut[net]
            if inverted:
                return ("eco", net)
            return ("base", cands)
        if net in new_regs_q:
            return ("eco", net)
        return ("eco", net)

    # Places: each gate near what it joins
    anchor = {}

    def net_place(ref):
        kind, what = ref
        if kind == "base":
            pts = [driver_place(n) for n in what]
            pts = [p for p in pts if p]
            return pts
        return []

    for g in gates:
        pts = []
        for pin, net in g["pins"].items():
            pts += net_place(resolve(net))
        g["known"] = pts
    sinks_of = defaultdict(list)
    for inst in changed:
        sinks_of[f"rect_{inst}" if inst in rect else new[inst][1]["D"]].append(inst)
    for g in gates:
        for sink in sinks_of.get(g["out"], []):
            if sink in places:
                g["known"].append(places[sink])
    # Registers added
    regs = []
    for inst in added:
        cell, pins = new[inst]
        if "CLK" not in pins:
            fail(f"{inst} has no clock pin")
        regs.append({"kind": spare_flop, "inst": inst, "pins": {p: pins[p] for p in ("D", "RESET_B") if p in pins},
                     "clock": pins["CLK"], "q": pins.get("Q"), "qn": pins.get("Q_N"), "known": []})
        for p in ("D", "RESET_B"):
            if p in pins:
                regs[-1]["known"] += net_place(resolve(pins[p]))

    items = gates + regs
    by_out = {}
    for it in items:
        for o in (it.get("out"), it.get("q"), it.get("qn")):
            if o:
                by_out[o] = it
    # Neighbours' places for items with none of their own
    for _ in range(8):
        for it in items:
            pts = list(it["known"])
            for net in it["pins"].values():
                if isinstance(net, str) and net in by_out and by_out[net] is not it and "place" in by_out[net]:
                    pts.append(by_out[net]["place"])
            for other in items:
                if other is it:
                    continue
                if any(isinstance(n, str) and n in (it.get("out"), it.get("q"), it.get("qn")) for n in other["pins"].values()):
                    if "place" in other:
                        pts.append(other["place"])
            if pts:
                it["place"] = (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
    for it in items:
        if "place" not in it:
            fail(f"no place for the patch gate {it.get('from') or it.get('inst')}")

    # Clock leaves that a new register may join: the base leaf of each
    # register that the new netlist clocks from the same net, on the change's
    # layers and under the fanout limit of eight, with its pins' places
    leaf_loads = defaultdict(int)
    leaf_pins = defaultdict(list)
    for inst, (cell, pins) in base.items():
        if lib.get(cell, {}).get("seq") and "CLK" in pins:
            leaf_loads[pins["CLK"]] += 1
    for inst, (cell, pins) in base.items():
        for pin, net in pins.items():
            if leaf_loads.get(net) and inst in places:
                leaf_pins[net].append(places[inst])
    for it in regs:
        leaves = set()
        own_leaves = set()
        for inst, (cell, pins) in new.items():
            if pins.get("CLK") == it["clock"] and inst != it["inst"] and inst in base and not is_spare(inst):
                leaf = base[inst][1].get("CLK")
                if leaf:
                    own_leaves.add(leaf)
                if leaf and leaf_loads[leaf] < 8 and on_change_layers(leaf):
                    leaves.add(leaf)
        if not own_leaves:
            fail(f"no leaf of the clock {it['clock']} in the base for {it['inst']}")
        it["leaves"] = sorted(leaves)
        it["own_leaves"] = own_leaves

    # Per-pin reach (design review R5): an input lies within the reach of the
    # driver of its net and an output within the reach of each load. Distances
    # are Manhattan between cell places, with a margin for the pins' offsets
    # inside the cells.
    limit = args.reach_um - REACH_MARGIN_UM

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    base_out = {}
    for inst, (cell, pins) in base.items():
        info = lib.get(cell)
        if info is None or inst not in places:
            continue
        for pin in info["outputs"]:
            if pin in pins:
                base_out[pins[pin]] = inst

    def source_place(net):
        inst = base_out.get(net)
        return places[inst] if inst else driver_place(net)

    # A base net joined by the patch gains loads, so one at the fanout limit
    # is passed over for another that carries the same value
    joined_loads = defaultdict(int)

    def has_room(net):
        return net.startswith("1'") or len(base_loads.get(net, [])) + joined_loads[net] < MAX_FANOUT

    def usable_nets(cands):
        # A net on the change's layers first; one that reaches above them
        # keeps its wiring and gains a branch
        nets = [n for n in cands if has_room(n)] or list(cands)
        return [n for n in nets if on_change_layers(n) or n.startswith("1'")] or nets

    def leaf_source(leaf):
        inst = base_out.get(leaf)
        return places[inst] if inst else None

    def nearest_leaf(it, place):
        best, best_d = None, None
        for leaf in it["leaves"]:
            source = leaf_source(leaf)
            if leaf_loads[leaf] >= 8 or source is None or manhattan(source, place) > limit:
                continue
            d = min(manhattan(pin, place) for pin in leaf_pins[leaf])
            if best is None or d < best_d:
                best, best_d = leaf, d
        return best, best_d

    # Fixed ends of each item: for every input joined to base nets the
    # places of the candidate drivers, for every output the base loads
    def fixed_ends(it):
        ends = []
        for net in it["pins"].values():
            kind, what = resolve(net)
            if kind == "base":
                points = [source_place(n) for n in usable_nets(what) if not n.startswith("1'")]
                points = [p for p in points if p]
                if points:
                    ends.append(points)
        for out in (it.get("out"), it.get("q"), it.get("qn")):
            for sink in sinks_of.get(out, []):
                if sink in places:
                    ends.append([places[sink]])
        return ends

    def neighbours(it):
        found = []
        outs = {o for o in (it.get("out"), it.get("q"), it.get("qn")) if o}
        for net in it["pins"].values():
            if isinstance(net, str) and net in by_out and by_out[net] is not it:
                found.append(by_out[net])
        for other in items:
            if other is not it and any(isinstance(n, str) and n in outs for n in other["pins"].values()):
                found.append(other)
        return found

    for it in items:
        it["ends"] = fixed_ends(it)
        it["near"] = neighbours(it)

    # A spare flip-flop meets its clock when it already sits on a leaf of
    # the new register's clock, or a leaf with room lies within reach
    def clock_ok(it, inst, place):
        if inst is not None and base[inst][1].get("CLK") in it["own_leaves"]:
            return True
        return nearest_leaf(it, place)[0] is not None

    def reach_ok(it, place, loose=False, inst=None):
        for points in it["ends"]:
            if min(manhattan(p, place) for p in points) > limit:
                return False
        if not loose:
            for other in it["near"]:
                if "spare" in other and manhattan(places[other["spare"]], place) > limit:
                    return False
        if "leaves" in it and not clock_ok(it, inst, place):
            return False
        return True

    def wire_cost(it, place):
        cost = sum(min(manhattan(p, place) for p in points) for points in it["ends"])
        for other in it["near"]:
            cost += manhattan(places[other["spare"]] if "spare" in other else other["place"], place)
        return cost

    def pick(it, taken, loose=False):
        best, best_cost = None, None
        for inst in free.get(it["kind"], []):
            if inst in taken or not reach_ok(it, places[inst], loose, inst):
                continue
            cost = wire_cost(it, places[inst])
            # A flip-flop that the changed RTL already gives up is taken
            # first, so that the RTL changes only where the reach asks for it
            if "leaves" in it and inst in new:
                cost += 2 * args.reach_um
            if best is None or cost < best_cost:
                best, best_cost = inst, cost
        return best

    # Items with the fewest spares that meet their fixed ends go first
    for it in items:
        it["choices"] = sum(1 for inst in free.get(it["kind"], []) if reach_ok(it, places[inst], loose=True, inst=inst))
        if it["choices"] == 0:
            x, y = it["place"]
            fail(f"no spare {it['kind']} within {args.reach_um:.0f} um of every pin it joins, near "
                 f"({x:.0f}, {y:.0f}), for {it.get('from') or it.get('inst')}")
    used = {}
    for it in sorted(items, key=lambda it: (it["choices"], -len(it["ends"]))):
        best = pick(it, used) or pick(it, used, loose=True)
        it["spare"] = best
        used[best] = it

    # Chains that span more than the reach (the Farrow stage to the bridge)
    # spread over the groups between. A greedy choice leaves them stuck, so
    # the assignment is annealed: the distances beyond the reach weigh a
    # thousand times the wiring.
    def local_cost(it, inst):
        place = places[inst]
        total = 0.0
        for points in it["ends"]:
            d = min(manhattan(p, place) for p in points)
            total += d + 1000 * max(0.0, d - limit)
        for other in it["near"]:
            d = manhattan(places[other["spare"]], place)
            total += d + 1000 * max(0.0, d - limit)
        if "leaves" in it:
            if not clock_ok(it, inst, place):
                total += 1000 * args.reach_um
            if inst in new:
                total += 2 * args.reach_um
        return total

    rng = np.random.default_rng(SEED)
    pool = {it["kind"]: [inst for inst in free[it["kind"]]] for it in items}
    temperature = 50000.0
    for step in range(40000):
        it = items[rng.integers(len(items))]
        choices = pool[it["kind"]]
        inst = choices[rng.integers(len(choices))]
        if inst == it["spare"]:
            continue
        other = used.get(inst)
        before = local_cost(it, it["spare"]) + (local_cost(other, inst) if other else 0.0)
        old = it["spare"]
        if other:
            other["spare"] = old
        it["spare"] = inst
        after = local_cost(it, inst) + (local_cost(other, old) if other else 0.0)
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            used[inst] = it
            if other:
                used[old] = other
            else:
                del used[old]
        else:
            it["spare"] = old
            if other:
                other["spare"] = inst
        temperature = max(1.0, temperature * 0.9994)

    for it in items:
        free[it["kind"]].remove(it["spare"])

    # A spare buf_4 drives every new net longer than --buffer-um (R5). It is
    # taken midway, within the reach of the driver and of every load; a net
    # beyond the reach with no such buffer stops the script.
    buffered = {}
    for driver in list(items):
        for out in (driver.get("out"), driver.get("q"), driver.get("qn")):
            if not out:
                continue
            start = places[driver["spare"]]
            loads = [other for other in items if other is not driver
                     and any(isinstance(n, str) and n == out for n in other["pins"].values())]
            ends = [places[other["spare"]] for other in loads]
            ends += [places[sink] for sink in sinks_of.get(out, []) if sink in places]
            if not ends:
                continue
            length = max(manhattan(start, end) for end in ends)
            if length <= args.buffer_um:
                continue
            best, best_d = None, None
            for inst in free.get("sg13g2_buf_4", []):
                place = places[inst]
                d = max([manhattan(start, place)] + [manhattan(end, place) for end in ends])
                if d <= limit and (best is None or d < best_d):
                    best, best_d = inst, d
            if best is None:
                if length > limit:
                    fail(f"new net {out} spans {length:.0f} um and no spare sg13g2_buf_4 lies within "
                         f"{args.reach_um:.0f} um of its driver and loads")
                print(f"eco_patch: new net {out} spans {length:.0f} um, no spare sg13g2_buf_4 in reach of both ends")
                continue
            free["sg13g2_buf_4"].remove(best)
            name = f"{out}_buf"
            buffer = {"kind": "sg13g2_buf_4", "pins": {"A": out}, "out": name, "from": f"buffer of {out}",
                      "spare": best, "place": places[best], "ends": [], "near": [driver]}
            for other in loads:
                for pin, net in other["pins"].items():
                    if net == out:
                        other["pins"][pin] = name
            if out in sinks_of:
                sinks_of[name] = sinks_of.pop(out)
            buffered[out] = name
            items.append(buffer)
            by_out[name] = buffer
            used[best] = buffer
            print(f"eco_patch: new net {out} spans {length:.0f} um, {best} drives it from midway")

    for it in items:
        it["near"] = neighbours(it)
    for it in items:
        place = places[it["spare"]]
        spans = [min(manhattan(p, place) for p in points) for points in it["ends"]]
        spans += [manhattan(places[other["spare"]], place) for other in it["near"]]
        it["distance_um"] = round(max(spans, default=0.0), 1)
        if not reach_ok(it, place, inst=it["spare"]):
            fail(f"{it['spare']} for {it.get('from') or it.get('inst')} lies beyond {args.reach_um:.0f} um "
                 f"of a pin that it joins")

    # ------------------------------------------------------------------ output
    def base_choice(cands, near):
        best, best_d = None, None
        for n in usable_nets(cands):
            p = source_place(n)
            d = manhattan(p, near) if p else 1e9
            if best is None or d < best_d:
                best, best_d = n, d
        joined_loads[best] += 1
        return best

    connections = []
    new_nets = set()
    kept_outputs = {}
    for it in items:
        spare = it["spare"]
        loc = places[spare]
        for pin, net in it["pins"].items():
            kind, what = resolve(net)
            if kind == "base":
                target = base_choice(what, loc)
            else:
                target = "eco_" + re.sub(r"[^\w]", "_", what)
                new_nets.add(target)
            connections.append({"inst": spare, "pin": pin, "net": target})
        outs = []
        if "out" in it:
            outs.append((KINDS[it["kind"]][1], it["out"]))
        else:
            if it.get("q"):
                outs.append(("Q", it["q"]))
            if it.get("qn"):
                outs.append(("Q_N", it["qn"]))
        for pin, net in outs:
            target = "eco_" + re.sub(r"[^\w]", "_", net)
            # A spare flip-flop whose output the base already joins (to the
            # next scan input of its chain) keeps that net, and the new loads
            # join it, so that the chain stays whole
            kept = base[spare][1].get(pin) if "out" not in it else None
            if kept and any(kept in other_pins.values() for other, (other_cell, other_pins) in base.items()
                            if other != spare):
                kept_outputs[target] = kept
                continue
            new_nets.add(target)
            connections.append({"inst": spare, "pin": pin, "net": target, "drives": True})
    # A spare flip-flop's clock pin joins the leaf net of the nearest register
    # that the new netlist clocks from the same net, where that leaf has room
    # under the fanout limit of eight
    # The changed RTL drops each spare flip-flop that a new register takes
    # (SPARE_FLOPS_TAKEN), so that the register pairs with the spare by name
    left_in_rtl = [it["spare"] for it in regs if it["spare"] in new]
    if left_in_rtl:
        groups = sorted(int(SPARE_RE.match(name).group(1)) for name in left_in_rtl)
        fail(f"the changed RTL still holds the spare flip-flops {', '.join(left_in_rtl)} that the patch takes; "
             f"set bits {groups} of SPARE_FLOPS_TAKEN")

    # The new loads of a kept output join the base net in place of a new one
    for c in connections:
        c["net"] = kept_outputs.get(c["net"], c["net"])
    new_nets -= set(kept_outputs)

    renames = []
    for it in regs:
        spare = it["spare"]
        # A spare that already sits on a leaf of the clock that the new
        # register needs keeps it
        own = base[spare][1].get("CLK")
        if own in it["own_leaves"]:
            it["clock_leaf"] = own
            it["clock_leaf_um"] = 0.0
            renames.append({"inst": spare, "name": it["inst"]})
            continue
        best, best_d = nearest_leaf(it, places[spare])
        if best is None:
            fail(f"no leaf of the clock {it['clock']} has room for {it['inst']}")
        leaf_loads[best] += 1
        connections.append({"inst": spare, "pin": "CLK", "net": best})
        it["clock_leaf"] = best
        it["clock_leaf_um"] = round(best_d, 1)
        renames.append({"inst": spare, "name": it["inst"]})

    redrive = []
    for inst in changed:
        net = f"rect_{inst}" if inst in rect else new[inst][1]["D"]
        net = buffered.get(net, net)
        kind, what = resolve(net)
        if kind == "base":
            fail(f"{inst} changes, yet its new input equals a base net; not handled")
        redrive.append({"inst": inst, "pin": "D", "net": "eco_" + re.sub(r"[^\w]", "_", what)})

    # Base nets that lose or gain a pin are routed again whole, so they must
    # lie on the change's layers: the METAL loads' nets, the spares' tie nets,
    # the old inputs of the registers driven anew and every net joined
    rewired = set()
    for r in retie:
        for name in (r["from"], r["to"]):
            pins = base[name][1]
            rewired.update(n for p, n in pins.items() if p in ("L_HI", "L_LO"))
    for c in connections:
        cell, pins = base[c["inst"]]
        if c["pin"] in pins:
            rewired.add(pins[c["pin"]])
        if c["net"] in bval or c["net"] in net_layers:
            rewired.add(c["net"])
    for r in redrive:
        rewired.add(base[r["inst"]][1][r["pin"]])
    # A net that only gains a load keeps its wiring when it reaches above the
    # change's layers; one that loses a pin is routed again, so it must lie
    # on them
    lose = set()
    for r in retie:
        for load in r["loads"]:
            inst, pin = load.rsplit("/", 1)
            lose.add(base[inst][1][pin])
    for c in connections:
        cell, pins = base[c["inst"]]
        if c["pin"] in pins:
            lose.add(pins[c["pin"]])
    for r in redrive:
        lose.add(base[r["inst"]][1][r["pin"]])
    high = sorted(n for n in lose if not on_change_layers(n))
    if high:
        fail(f"{len(high)} base nets that lose a pin reach above {args.layers}: {', '.join(high[:5])}")
    keep_wire = sorted(n for n in rewired - lose if not on_change_layers(n) and not n.startswith("eco_"))
    print(f"eco_patch: {len(rewired)} base nets rewired; {len(keep_wire)} reach above {args.layers} "
          f"and keep their wiring with a branch added")

    # Every new net has a driver among the spares
    driven = {c["net"] for c in connections if c.get("drives")}
    for net in new_nets:
        if net not in driven:
            fail(f"new net {net} has no driver in the patch")

    patch = {
        "reach_um": args.reach_um,
        "metal": retie,
        "spares": [{"inst": it["spare"], "kind": it["kind"], "for": it.get("from") or it.get("inst"),
                    "place_um": list(places[it["spare"]]), "distance_um": it["distance_um"]}
                   for it in items],
        "connections": connections,
        "renames": renames,
        "keep_wire": keep_wire,
        "clocks": [{"register": it["inst"], "spare": it["spare"], "leaf": it["clock_leaf"],
                    "leaf_register_um": it["clock_leaf_um"]} for it in regs],
        "redrive": redrive,
        "new_nets": sorted(new_nets),
        "added_registers": added,
        "changed_registers": changed,
    }
    json.dump(patch, open(args.out, "w"), indent=1)
    # The same as a Tcl dictionary for the layout stage
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the base layout and the new netlist\n")
        handle.write("set patch " + tcl_value(patch) + "\n")
    print(f"eco_patch: {len(items)} spares used, {len(new_nets)} new nets, {len(redrive)} inputs driven anew, "
          f"{len(retie)} METAL bits moved; largest distance pin to pin between cell places "
          f"{max((it['distance_um'] for it in items), default=0):.1f} um")


if __name__ == "__main__":
    main()
