#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_patterns.py : directed capture states for the watched clock gates
# -----------------------------------------------------------------------------

import argparse
import csv
import functools
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_setup import (CLOCK_GATE, CLOCK_PASS, FLOP, LATCH, SRAM, TIE, Netlist, escaped,  # noqa: E402
                           read_pin_directions)

# Ports as the capture bench holds them in the capture cycle
HELD_PORTS = {"scan_mode": 1, "scan_en": 0, "clk_wb": 0, "clk_nb": 0, "hclk": 0,
              "core_rst_n": 1, "hresetn": 1}
CONFLICT_LIMIT = 100000


def fail(message):
    print(f"gate patterns: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Cell functions
# =============================================================================

def read_functions(path):
    """Output pins of each cell with their function as a Python expression"""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
        outputs = {}
        inputs = []
        for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin)
                continue
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if function:
                outputs[pin] = function.group(1)
        cells[cell] = (inputs, outputs)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def python_expression(function):
    # Bitwise on 0 and 1, masked once at the end
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"cannot read the function {function!r}")
    return f"({expression}) & 1"


@functools.lru_cache(maxsize=None)
def prime_cubes(function, inputs):
    """Prime implicants of a cell function and of its complement, as lists
    of (input position, value) with the output value they force. Clauses
    from these let unit propagation pass a controlling value through a
    cell, which clauses from the bare truth table do not."""
    code = compile(python_expression(function), function, "eval")
    width = len(inputs)
    table = [eval(code, {}, {item: (row >> position) & 1 for position, item in enumerate(inputs)})
             for row in range(1 << width)]
    found = []
    for result in (0, 1):
        implicants = set()
        for cube in itertools.product((0, 1, None), repeat=width):
            free = [position for position in range(width) if cube[position] is None]
            base = sum(1 << position for position in range(width) if cube[position] == 1)
            rows = [base + sum(1 << free[item] for item in range(len(free)) if (mask >> item) & 1)
                    for mask in range(1 << len(free))]
            if all(table[row] == result for row in rows):
                implicants.add(cube)
        for cube in implicants:
            wider = (cube[:position] + (None,) + cube[position + 1:]
                     for position in range(width) if cube[position] is not None)
            if not any(item in implicants for item in wider):
                found.append(([(position, bit) for position, bit in enumerate(cube) if bit is not None], result))
    return found


# =============================================================================
# Enable cones as clauses
# =============================================================================

class Cone:
    """The combinational logic between registers and the gates' enable pins"""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.by_name = {name: index for index, (_, name, _) in enumerate(netlist.instances)}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(netlist.instances):
            if cell not in directions:
                fail(f"no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (index, pin)
        self.variables = {}
        self.registers = {}
        self.clauses = []
        self.done = set()

    def variable(self, net):
        if net not in self.variables:
            self.variables[net] = len(self.variables) + 1
        return self.variables[net]

    def enable_net(self, gate):
        if gate not in self.by_name:
            fail(f"no instance {gate} in {self.netlist.path}")
        cell, _, pins = self.netlist.instances[self.by_name[gate]]
        if not CLOCK_GATE.match(cell) or "GATE" not in pins:
            fail(f"{gate} is a {cell}, no clock gate")
        return pins["GATE"][0]

    def add(self, start, free_ports=False):
        """Clauses for every cell between the net and its registers. With
        free_ports, a functional input is a free variable instead of an
        error."""
        pending = [start]
        while pending:
            net = pending.pop()
            if net in self.done:
                continue
            self.done.add(net)
            value = self.variable(net)
            constant = re.match(r"^\d+'[bB]([01])$", net)
            if constant:
                self.clauses.append([value if constant.group(1) == "1" else -value])
                continue
            if net in self.netlist.ports:
                if net in HELD_PORTS:
                    self.clauses.append([value if HELD_PORTS[net] else -value])
                elif not free_ports:
                    fail(f"the enable cone reaches the port {net}, which the chains do not set")
                continue
            if net not in self.driver:
                fail(f"the enable cone reaches the undriven net {net}")
            index, pin = self.driver[net]
            cell, name, pins = self.netlist.instances[index]
            if FLOP.match(cell):
                state = self.variable(f"register {name}")
                self.registers[name] = state
                if pin == "Q_N":
                    self.clauses += [[value, state], [-value, -state]]
                else:
                    self.clauses += [[-value, state], [value, -state]]
                continue
            if TIE.match(cell):
                self.clauses.append([value if pin == "H" or pin.endswith("HI") else -value])
                continue
            if SRAM.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell):
                fail(f"the enable cone reaches {name} ({cell})")
            inputs, outputs = self.functions.get(cell, ([], {}))
            if pin not in outputs:
                fail(f"no function for {cell}.{pin}")
            used = [item for item in inputs if re.search(rf"\b{item}\b", outputs[pin])]
            nets = [pins[item][0] for item in used]
            for cube, result in prime_cubes(outputs[pin], tuple(used)):
                clause = [-self.variable(nets[position]) if bit else self.variable(nets[position])
                          for position, bit in cube]
                clause.append(value if result else -value)
                self.clauses.append(clause)
            pending.extend(nets)

    def support(self, start):
        """Registers and free ports that reach a net, or None where the cone
        meets a source that no clause can model"""
        registers = set()
        ports = set()
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^\d+'[bB][01]$", net):
                continue
            if net in self.netlist.ports:
                if net not in HELD_PORTS:
                    ports.add(net)
                continue
            if net not in self.driver:
                return None
            index, pin = self.driver[net]
            cell, name, pins = self.netlist.instances[index]
            if FLOP.match(cell):
                registers.add(name)
                continue
            if TIE.match(cell):
                continue
            if SRAM.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell):
                return None
            inputs, outputs = self.functions.get(cell, ([], {}))
            if pin not in outputs:
                return None
            pending.extend(pins[item][0] for item in inputs if re.search(rf"\b{item}\b", outputs[pin]))
        return registers, ports

    def state(self, name):
        if name not in self.registers:
            self.registers[name] = self.variable(f"register {name}")
        return self.registers[name]

    def evaluate(self, assignment, net, ports=None):
        """Value of a net for register values by name, by forward simulation"""
        ports = ports or {}
        memo = {}

        def value_of(item):
            if item in memo:
                return memo[item]
            constant = re.match(r"^\d+'[bB]([01])$", item)
            if constant:
                return int(constant.group(1))
            if item in self.netlist.ports:
                return HELD_PORTS[item] if item in HELD_PORTS else ports[item]
            index, pin = self.driver[item]
            cell, name, pins = self.netlist.instances[index]
            if FLOP.match(cell):
                result = assignment[name] ^ (1 if pin == "Q_N" else 0)
            elif TIE.match(cell):
                result = 1 if pin == "H" or pin.endswith("HI") else 0
            else:
                inputs, outputs = self.functions[cell]
                used = [input_pin for input_pin in inputs if re.search(rf"\b{input_pin}\b", outputs[pin])]
                bits = {input_pin: value_of(pins[input_pin][0]) for input_pin in used}
                result = eval(python_expression(outputs[pin]), {}, bits)
            memo[item] = result
            return result

        return value_of(net)


# =============================================================================
# Search
# =============================================================================

def solve(clauses, decisions, preferred):
    """Clause learning over the register variables, with two watched
    literals a clause. Each decision takes the preferred value, so the
    answer lies near that state."""
    clauses = [list(dict.fromkeys(clause)) for clause in clauses]
    assignment = {}
    level = {}
    reason = {}
    trail = []
    marks = []
    watches = {}
    head = 0

    def value(literal):
        state = assignment.get(abs(literal))
        return None if state is None else state == (literal > 0)

    def assign(literal, why):
        assignment[abs(literal)] = literal > 0
        level[abs(literal)] = len(marks)
        reason[abs(literal)] = why
        trail.append(literal)

    def watch(index):
        for literal in clauses[index][:2]:
            watches.setdefault(literal, []).append(index)

    def propagate():
        nonlocal head
        while head < len(trail):
            false = -trail[head]
            head += 1
            pending = watches.get(false, [])
            watches[false] = []
            for position, index in enumerate(pending):
                clause = clauses[index]
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], clause[0]
                if value(clause[0]) is True:
                    watches[false].append(index)
                    continue
                for other in range(2, len(clause)):
                    if value(clause[other]) is not False:
                        clause[1], clause[other] = clause[other], clause[1]
                        watches.setdefault(clause[1], []).append(index)
                        break
                else:
                    watches[false].append(index)
                    if value(clause[0]) is False:
                        watches[false].extend(pending[position + 1:])
                        head = len(trail)
                        return index
                    assign(clause[0], index)
        return None

    def analyze(conflict):
        learned = []
        seen = set()
        count = 0
        position = len(trail) - 1
        clause = clauses[conflict]
        while True:
            for literal in clause:
                variable = abs(literal)
                if variable not in seen and level[variable] > 0:
                    seen.add(variable)
                    if level[variable] == len(marks):
                        count += 1
                    else:
                        learned.append(literal)
            while abs(trail[position]) not in seen:
                position -= 1
            implied = trail[position]
            position -= 1
            count -= 1
            if count == 0:
                break
            clause = clauses[reason[abs(implied)]]
        learned.insert(0, -implied)
        back = 0
        if len(learned) > 1:
            deepest = max(range(1, len(learned)), key=lambda item: level[abs(learned[item])])
            learned[1], learned[deepest] = learned[deepest], learned[1]
            back = level[abs(learned[1])]
        return learned, back

    def backtrack(target):
        nonlocal head
        while len(marks) > target:
            for literal in trail[marks[-1]:]:
                del assignment[abs(literal)], level[abs(literal)], reason[abs(literal)]
            del trail[marks[-1]:]
            marks.pop()
        head = min(head, len(trail))

    for index, clause in enumerate(clauses):
        if len(clause) == 1:
            if value(clause[0]) is False:
                return None
            if value(clause[0]) is None:
                assign(clause[0], index)
        elif not any(-literal in clause for literal in clause):
            watch(index)
    conflicts = 0
    while True:
        conflict = propagate()
        if conflict is not None:
            if not marks:
                return None
            conflicts += 1
            if conflicts > CONFLICT_LIMIT:
                fail(f"no answer after {CONFLICT_LIMIT} conflicts")
            learned, back = analyze(conflict)
            backtrack(back)
            clauses.append(learned)
            if len(learned) > 1:
                watch(len(clauses) - 1)
            assign(learned[0], len(clauses) - 1)
            continue
        free = next((variable for variable in decisions if variable not in assignment), None)
        if free is None:
            return {variable: int(assignment[variable]) for variable in decisions}
        marks.append(len(trail))
        assign(free if preferred[free] else -free, None)


# =============================================================================
# Registers behind each gate
# =============================================================================

def behind_gates(netlist, gates):
    """Registers whose clock passes the output of each gate"""
    driver = {}
    for index, (cell, _, pins) in enumerate(netlist.instances):
        for pin in ("X", "Y", "GCLK"):
            for net in pins.get(pin, []):
                driver[net] = index
    gate_of = {name: label for label, name in gates.items()}
    behind = {label: [] for label in gates}
    for cell, name, pins in netlist.instances:
        if not FLOP.match(cell):
            continue
        net = pins["CLK"][0]
        for _ in range(64):
            if net not in driver:
                break
            source_cell, source_name, source_pins = netlist.instances[driver[net]]
            if source_name in gate_of:
                behind[gate_of[source_name]].append(name)
            if CLOCK_PASS.match(source_cell):
                net = source_pins["A"][0]
            elif CLOCK_GATE.match(source_cell):
                net = source_pins["CLK"][0]
            else:
                break
    return behind


# =============================================================================
# Registers that load
# =============================================================================

def load_search(cone, wanted, names, candidates, chained, number, count, generator):
    """A state with every gate open in which the data input of one register
    behind a gate can differ from its loaded value. The targets are spread
    over the registers behind the gate by name, so that successive patterns
    select different words. A register whose data cone meets a source that
    the chains do not set is passed over for the next one."""
    first = (number * len(candidates)) // count
    for offset in range(len(candidates)):
        target = candidates[(first + offset) % len(candidates)]
        data = cone.netlist.instances[cone.by_name[target]][2].get("D", [None])[0]
        support = cone.support(data) if data else None
        if support is None or not support[0] <= chained:
            continue
        registers, ports = support
        cone.add(data, free_ports=True)
        state = cone.state(target)
        loads = [[cone.variable(data), state], [-cone.variable(data), -state]]
        chosen = sorted(set(names) | registers | {target})
        decisions = [cone.registers[name] for name in chosen] + [cone.variable(port) for port in sorted(ports)]
        preferred = {variable: 0 if number == 0 else generator.randint(0, 1) for variable in decisions}
        found = solve(cone.clauses + wanted + loads, decisions, preferred)
        if found is None:
            continue
        values = {name: found[cone.registers[name]] for name in chosen}
        port_values = {port: found[cone.variable(port)] for port in ports}
        if cone.evaluate(values, data, port_values) == values[target]:
            fail(f"the state found does not let {target} load")
        return target, values
    return None, None


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Directed capture states for the watched clock gates")
    parser.add_argument("--netlist", required=True, help="routed netlist under test")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--registers", required=True, help="registers.csv of capture_setup.py")
    parser.add_argument("--gate", action="append", default=[], help="LABEL=INSTANCE of a clock gate to watch")
    parser.add_argument("--directed", nargs="*", default=[],
                        help="KIND:COUNT, KIND being 'all', the label of the one gate to close, or load-LABEL, "
                             "every gate open and one register behind that gate able to load")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder of the generated bench files")
    args = parser.parse_args()

    gates = {}
    for item in args.gate:
        label, _, instance = item.partition("=")
        if not label or not instance:
            fail(f"--gate {item}: give LABEL=INSTANCE")
        gates[label] = instance
    kinds = []
    for item in args.directed:
        kind, _, count = item.partition(":")
        known = kind == "all" or kind in gates or kind.startswith("load-") and kind[len("load-"):] in gates
        if not known or not count.isdigit():
            fail(f"--directed {item}: give all:N, LABEL:N or load-LABEL:N for a gate of --gate")
        kinds += [kind] * int(count)
    if not gates:
        fail("give at least one --gate")

    with open(args.registers) as handle:
        index_of = {row["instance"]: int(row["index"]) for row in csv.DictReader(handle)}
    netlist = Netlist(args.reference)
    tested = Netlist(args.netlist)
    directions = read_pin_directions(args.models)[0]
    cone = Cone(netlist, read_functions(args.liberty), directions)
    enables = {label: cone.variable(cone.enable_net(instance)) for label, instance in gates.items()}
    for label, instance in gates.items():
        cone.add(cone.enable_net(instance))
    # Plain registers of the netlist under test are spare flip-flops that a
    # metal-only change took (the block specification, 8.4): no chain loads
    # them, so the bench leaves them out of the held bits
    plain = {name for cell, name, _ in tested.instances if re.match(r"^sg13g2_df", cell)}
    behind = behind_gates(netlist, gates)
    for label, names in behind.items():
        if not names:
            fail(f"no register behind {gates[label]}")
        outside = [name for name in names if name not in index_of and name in plain]
        if outside:
            print(f"gate patterns: {len(outside)} registers behind {gates[label]} outside the chains left out: "
                  f"{', '.join(outside)}")
        absent = [name for name in names if name not in index_of and name not in plain]
        if absent:
            fail(f"{len(absent)} registers behind {gates[label]} are on no chain, first {absent[0]}")

    # The netlist under test must hold the same gates with the same registers
    # behind them, since the bench watches the gates there by name.
    tested_cells = {name: cell for cell, name, _ in tested.instances}
    for label, instance in gates.items():
        if not CLOCK_GATE.match(tested_cells.get(instance, "")):
            fail(f"no clock gate {instance} in {args.netlist}")
    for label, names in behind_gates(tested, gates).items():
        moved = set(names) ^ set(behind[label])
        if moved:
            fail(f"{len(moved)} registers are behind {gates[label]} in only one of the two netlists, "
                 f"first {sorted(moved)[0]}")

    unchained = sorted(name for name in cone.registers if name not in index_of)
    if unchained:
        fail(f"{len(unchained)} registers of the enable cones are on no chain, first {unchained[0]}")

    # One search a directed pattern. The first of each kind starts from the
    # reset state (every register 0), the others from a random one.
    generator = random.Random(args.seed)
    names = sorted(cone.registers)
    settings = []
    targets = []
    for kind in kinds:
        closed = set(gates) if kind == "all" else {kind} & set(gates)
        wanted = [[-enables[label]] if label in closed else [enables[label]] for label in gates]
        number = sum(1 for item, _, _ in settings if item == kind)
        if kind.startswith("load-"):
            label = kind[len("load-"):]
            candidates = sorted(name for name in behind[label] if name in index_of)
            target, values = load_search(cone, wanted, names, candidates, set(index_of), number,
                                         kinds.count(kind), generator)
            if target is None:
                fail(f"no register behind {gates[label]} can load with every gate open")
            targets.append((len(settings), target))
        else:
            decisions = [cone.registers[name] for name in names]
            preferred = {variable: 0 if number == 0 else generator.randint(0, 1) for variable in decisions}
            found = solve(cone.clauses + wanted, decisions, preferred)
            if found is None:
                fail(f"no register state closes exactly {', '.join(sorted(closed))}")
            values = {name: found[cone.registers[name]] for name in names}
        for label, instance in gates.items():
            if cone.evaluate(values, cone.enable_net(instance)) != (0 if label in closed else 1):
                fail(f"the state found for {kind} does not give {instance} its enable")
        settings.append((kind, closed, values))

    labels = list(gates)
    with open(os.path.join(args.out, "capture_gates.svh"), "w") as handle:
        handle.write("// Written by tests/scan/gate_patterns.py\n\n")
        handle.write(f"localparam integer GATES    = {len(labels)};\n")
        handle.write(f"localparam integer DIRECTED = {len(settings)};\n\n")
        handle.write("string  gate_label [0:GATES-1];\n")
        handle.write("integer gate_of [0:REGISTERS-1];\n")
        handle.write("reg [GATES-1:0] directed_closed [0:(DIRECTED > 0 ? DIRECTED : 1)-1];\n\n")
        handle.write("initial begin\n")
        handle.write("    for (int index = 0; index < REGISTERS; index++) gate_of[index] = -1;\n")
        for number, label in enumerate(labels):
            handle.write(f'    gate_label[{number}] = "{label}";\n')
            for index in sorted(index_of[name] for name in behind[label] if name in index_of):
                handle.write(f"    gate_of[{index}] = {number};\n")
        for number, (_, closed, _) in enumerate(settings):
            mask = sum(1 << position for position, label in enumerate(labels) if label in closed)
            handle.write(f"    directed_closed[{number}] = {len(labels)}'d{mask};\n")
        handle.write("end\n\n")

        handle.write("task automatic directed_load(input integer directed);\n")
        handle.write("    case (directed)\n")
        for number, (_, _, values) in enumerate(settings):
            handle.write(f"        {number}: begin\n")
            for name in sorted(values):
                handle.write(f"            loaded[{index_of[name]}] = 1'b{values[name]};\n")
            handle.write("        end\n")
        handle.write("        default: ;\n    endcase\nendtask\n\n")

        handle.write("function automatic reg [GATES-1:0] reference_enables;\n")
        handle.write("    reg [GATES-1:0] enables;\n    enables = '0;\n")
        for number, label in enumerate(labels):
            handle.write(f"    enables[{number}] = reference.{escaped(gates[label])}.GATE;\n")
        handle.write("    return enables;\nendfunction\n\n")

        handle.write("integer gate_pulses [0:GATES-1];\n\n")
        handle.write("initial for (int gate = 0; gate < GATES; gate++) gate_pulses[gate] = 0;\n")
        for number, label in enumerate(labels):
            handle.write(f"always @(posedge dut.{escaped(gates[label])}.GCLK) "
                         f"gate_pulses[{number}] = gate_pulses[{number}] + 1;\n")
        handle.write("\n")

        handle.write("task automatic reference_open(input reg [GATES-1:0] open);\n")
        for number, label in enumerate(labels):
            handle.write(f"    if (open[{number}]) force reference.{escaped(gates[label])}.GATE = 1'b1;\n")
        handle.write("endtask\n\ntask automatic reference_release;\n")
        for label in labels:
            handle.write(f"    release reference.{escaped(gates[label])}.GATE;\n")
        handle.write("endtask\n")

    print(f"gate patterns: {len(names)} registers feed the enables of {', '.join(gates.values())}")
    for label in labels:
        print(f"gate patterns: {sum(name in index_of for name in behind[label])} registers behind "
              f"{gates[label]} ({label}) on the chains")
    for kind in dict.fromkeys(kinds):
        if kind.startswith("load-"):
            print(f"gate patterns: {kinds.count(kind)} directed patterns open every gate, each with one register "
                  f"behind {kind[len('load-'):]} able to load")
        else:
            print(f"gate patterns: {kinds.count(kind)} directed patterns close "
                  f"{'every gate' if kind == 'all' else kind}")
    for number, target in targets:
        print(f"gate patterns: directed pattern {number} lets {target} load")


if __name__ == "__main__":
    main()
