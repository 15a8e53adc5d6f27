#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_clears.py : registers that each reset port clears in a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from clock_limits import parse_liberty


def fail(message):
    print(f"reset_clears: FAIL, {message}")
    sys.exit(1)


# =============================================================================
# Liberty functions in three values: 0, 1 and None for unknown
# =============================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_function(text):
    """Expression tree of a Liberty function: ('pin', name), ('const', v),
    ('not', e), ('and', a, b), ('or', a, b) or ('xor', a, b)."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        word = take()
        if word == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word is not None and re.match(r"[A-Za-z_]", word):
            node = ("pin", word)
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read '{text}'")
    return tree


def evaluate(tree, value_of):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return value_of(tree[1])
    if kind == "not":
        inner = evaluate(tree[1], value_of)
        return None if inner is None else 1 - inner
    left = evaluate(tree[1], value_of)
    right = evaluate(tree[2], value_of)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.outputs = {}
        self.inputs = set()
        self.clear = None
        self.preset = None
        self.state = None
        self.clock = set()
        self.data = set()
        self.scan_in = None
        self.gate = None
        self.latch = False
        gate_pins = {}
        for pin in group.all("pin"):
            direction = pin.attrs.get("direction")
            if direction == "output":
                self.outputs[pin.args[0]] = parse_function(pin.attrs["function"]) if "function" in pin.attrs else None
            elif direction == "input":
                self.inputs.add(pin.args[0])
            for role in ("clock", "enable", "out"):
                if pin.attrs.get(f"clock_gate_{role}_pin") == "true":
                    gate_pins[role] = pin.args[0]
        if "clock_gating_integrated_cell" in group.attrs:
            if set(gate_pins) != {"clock", "enable", "out"}:
                raise ValueError("clock gate without its clock, enable and output pins")
            self.gate = gate_pins
        storage = group.all("ff") + group.all("latch")
        self.latch = not group.all("ff") and bool(group.all("latch"))
        if storage:
            self.state = storage[0].args
            if "clear" in storage[0].attrs:
                self.clear = parse_function(storage[0].attrs["clear"])
            if "preset" in storage[0].attrs:
                self.preset = parse_function(storage[0].attrs["preset"])
            for key in ("clocked_on", "enable"):
                if key in storage[0].attrs:
                    self.clock |= pins_of(parse_function(storage[0].attrs[key]))
            for key in ("next_state", "data_in"):
                if key in storage[0].attrs:
                    self.data |= pins_of(parse_function(storage[0].attrs[key]))
        # Scan pins as the test view names them
        for test in group.all("test_cell"):
            for pin in test.all("pin"):
                kind = pin.attrs.get("signal_type")
                if kind == "test_scan_in":
                    self.scan_in = pin.args[0]
                if kind in ("test_scan_in", "test_scan_enable", "test_scan_enable_inverted"):
                    self.data.discard(pin.args[0])


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).all("library"):
            for group in library.all("cell"):
                try:
                    cells[group.args[0]] = Cell(group)
                except ValueError as error:
                    fail(f"{path}: cell {group.args[0]}: {error}")
    return cells


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist of one expected")

    inputs = set()
    for high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

    instances = {}
    drivers = {}
    for cell_name, instance, body in INSTANCE.findall(text):
        if cell_name in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        name = net_name(instance)
        instances[name] = (cell_name, pins)
        cell = cells.get(cell_name)
        outputs = cell.outputs if cell else {}
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
        if cell is None:
            # Macros drive nets that no reset may depend on
            for net in re.findall(r"\\\S+\s|\w+\[?\d*\]?", body):
                drivers.setdefault(net_name(net), (name, None))
    return inputs, instances, drivers


# =============================================================================
# Trace
# =============================================================================

class Unknown(Exception):
    pass


class Trace:
    def __init__(self, cells, inputs, instances, drivers, held):
        self.cells = cells
        self.inputs = inputs
        self.instances = instances
        self.drivers = drivers
        self.held = held
        self.tolerant = False
        self.registers = [name for name, (cell, pins) in instances.items()
                          if cell in cells and cells[cell].state and (cells[cell].clear or cells[cell].preset)]

    def stop(self, message):
        if self.tolerant:
            raise Unknown(message)
        fail(message)

    def net_value(self, net, ports, states, memo, path):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in ports:
            return ports[net]
        if net in self.inputs:
            return None
        if net not in self.drivers:
            self.stop(f"net {net} has no driver (reached from {path[0]})")
        if net in path:
            self.stop(f"loop through {net} in the reset logic of {path[0]}")
        instance, pin = self.drivers[net]
        cell_name, pins = self.instances[instance]
        cell = self.cells.get(cell_name)
        if cell is None or pin is None:
            self.stop(f"net {net} is driven by {instance} ({cell_name}), which has no function (reached from {path[0]})")
        function = cell.outputs[pin]
        if function is None:
            self.stop(f"output {pin} of {cell_name} has no function (reached from {path[0]})")
        if cell.state:
            clear_value = states.get(instance)
            local = {cell.state[0]: clear_value,
                     cell.state[1]: None if clear_value is None else 1 - clear_value}
            value = evaluate(function, lambda name: local.get(name))
        else:
            def pin_value(name):
                if name not in pins:
                    self.stop(f"input {name} of {instance} ({cell_name}) is not connected (reached from {path[0]})")
                return self.net_value(pins[name], ports, states, memo, path + [net])
            value = evaluate(function, pin_value)
        memo[net] = value
        return value

    def cleared_by(self, reset):
        """Registers whose clear or preset is certain with reset at 0, the
        held ports at their values, the registers already found at their reset
        value and every other port and register unknown."""
        ports = dict(self.held)
        ports[reset] = 0
        states = {}
        while True:
            memo = {}
            found = {}
            for register in self.registers:
                cell_name, pins = self.instances[register]
                cell = self.cells[cell_name]

                def pin_value(name):
                    if name not in pins:
                        fail(f"reset pin {name} of {register} ({cell_name}) is not connected")
                    return self.net_value(pins[name], ports, states, memo, [register])

                clear = evaluate(cell.clear, pin_value) if cell.clear else 0
                preset = evaluate(cell.preset, pin_value) if cell.preset else 0
                if clear == 1 and preset == 0:
                    found[register] = 0
                elif preset == 1 and clear == 0:
                    found[register] = 1
            if found == states:
                return states
            states = found


# =============================================================================
# Clock gates and scan inputs
# =============================================================================

class Gating:
    def __init__(self, trace):
        self.trace = trace
        self.cells = trace.cells
        self.instances = trace.instances
        self.drivers = trace.drivers
        self.loads = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            for pin, net in pins.items():
                if cell is None or pin not in cell.outputs:
                    self.loads.setdefault(net, []).append((name, pin))
        self.gates = sorted(name for name, (cell, pins) in self.instances.items()
                            if cell in self.cells and self.cells[cell].gate)
        self.sinks = {gate: self.behind(gate) for gate in self.gates}

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def passes(self, cell):
        """A buffer, inverter or delay cell, which a clock or a data bit
        crosses unchanged but for its polarity."""
        return cell is not None and not cell.state and not cell.gate and len(cell.inputs) == 1 \
            and len(cell.outputs) == 1

    def behind(self, gate):
        """(kind, instance, innermost gate) of every load of the gate's clock
        through buffers and further gates: register, macro or other."""
        found = []
        pins = self.instances[gate][1]
        stack = [(pins[self.cell(gate).gate["out"]], gate)]
        seen = set()
        while stack:
            net, via = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell is None:
                    found.append(("macro", instance, via))
                elif cell.gate and pin == cell.gate["clock"]:
                    stack.append((self.instances[instance][1][cell.gate["out"]], instance))
                elif cell.state and pin in cell.clock:
                    found.append(("register", instance, via))
                elif self.passes(cell):
                    stack.append((self.instances[instance][1][next(iter(cell.outputs))], via))
                else:
                    found.append(("other", instance, via))
        return found

    def source(self, net):
        """The instance that drives a net through buffers and inverters, as
        (register, macro, port or logic, name)."""
        for _ in range(64):
            if net not in self.drivers:
                return "port", net
            instance, pin = self.drivers[net]
            cell = self.cell(instance)
            if cell is None or pin is None:
                return "macro", instance
            if cell.state:
                return "register", instance
            if not self.passes(cell):
                return "logic", instance
            net = self.instances[instance][1][next(iter(cell.inputs))]
        return "logic", net

    def enable_cone(self, gate):
        """Nets of the gate's enable logic and the registers at its inputs."""
        pins = self.instances[gate][1]
        stack = [pins[self.cell(gate).gate["enable"]]]
        nets = set()
        registers = set()
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if net not in self.drivers:
                continue
            instance, pin = self.drivers[net]
            cell = self.cell(instance)
            if cell is None or pin is None:
                continue
            if cell.state or cell.gate:
                registers.add(instance)
                continue
            stack += [self.instances[instance][1][name] for name in cell.inputs
                      if name in self.instances[instance][1]]
        return nets, registers

    def reaches(self, gate, reset, cleared):
        """Whether the gate's enable depends on the reset port or on a
        register that it clears."""
        nets, registers = self.enable_cone(gate)
        return reset in nets or any(register in cleared for register in registers)

    def joined(self, inner, outer):
        """Whether the inner gate's enable, through buffers and inverters, is
        a net of the outer gate's enable logic."""
        net = self.instances[inner][1][self.cell(inner).gate["enable"]]
        nets, _ = self.enable_cone(outer)
        for _ in range(64):
            if net in nets:
                return True
            if net not in self.drivers:
                return False
            instance, pin = self.drivers[net]
            cell = self.cell(instance)
            if not self.passes(cell) or pin is None:
                return False
            net = self.instances[instance][1][next(iter(cell.inputs))]
        return False

    def closed(self, gate, reset, cleared):
        """Whether the reset holds the gate's enable at 0."""
        ports = dict(self.trace.held)
        ports[reset] = 0
        pins = self.instances[gate][1]
        self.trace.tolerant = True
        try:
            value = self.trace.net_value(pins[self.cell(gate).gate["enable"]], ports, cleared, {}, [gate])
        except Unknown:
            value = None
        finally:
            self.trace.tolerant = False
        return value == 0

    def cleared_gates(self, reset, cleared):
        """Gates that the reset reaches and behind which every register is
        one that it clears and every macro sits behind a further gate that it
        closes, whose enable is a term of this gate's own."""
        found = []
        for gate in self.gates:
            sinks = self.sinks[gate]
            if not sinks or not self.reaches(gate, reset, cleared):
                continue
            if all((kind == "register" and instance in cleared)
                   or (kind == "macro" and via != gate and self.closed(via, reset, cleared)
                       and self.joined(via, gate))
                   for kind, instance, via in sinks):
                found.append(gate)
        return found

    def read_gates(self, reset, cleared):
        """Gates that the reset reaches and behind which every register takes
        its data straight from a macro's output."""
        found = []
        for gate in self.gates:
            sinks = self.sinks[gate]
            if not sinks or not self.reaches(gate, reset, cleared):
                continue
            if all(kind == "register" and self.cell(instance).data
                   and all(self.source(self.instances[instance][1].get(pin, ""))[0] == "macro"
                           for pin in self.cell(instance).data)
                   for kind, instance, via in sinks):
                found.append(gate)
        return found

    def macro_gates(self, reset, cleared):
        """Gates that the reset reaches and whose clock reaches macros alone,
        with no further gate between."""
        found = []
        for gate in self.gates:
            sinks = self.sinks[gate]
            if not sinks or not self.reaches(gate, reset, cleared):
                continue
            if all(kind == "macro" and via == gate for kind, instance, via in sinks):
                found.append(gate)
        return found

    def scan_fed(self, cleared):
        """Registers outside the reset whose scan input comes straight from a
        register that it clears."""
        found = []
        for register, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None or not cell.scan_in or cell.scan_in not in pins:
                continue
            kind, name = self.source(pins[cell.scan_in])
            if kind == "register" and name in cleared and register not in cleared:
                found.append(register)
        return sorted(found)


    def latch_fed(self):
        """Registers whose scan input comes straight from a latch, the
        lockup latches between two clocks' stretches of a chain."""
        found = []
        for register, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None or not cell.scan_in or cell.scan_in not in pins:
                continue
            kind, name = self.source(pins[cell.scan_in])
            if kind == "register" and self.cell(name).latch:
                found.append(register)
        return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="List the registers that each reset port clears or presets, "
                                                 "and the clock gates and scan inputs that it reaches")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="reset port, active low")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in function, such as scan_mode=0")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_cells(options.liberty)
    inputs, instances, drivers = read_netlist(options.netlist, cells)
    held = {}
    for item in options.hold:
        port, _, value = item.partition("=")
        if port not in inputs or value not in ("0", "1"):
            fail(f"--hold {item}: no input port {port} at 0 or 1")
        held[port] = int(value)
    trace = Trace(cells, inputs, instances, drivers, held)
    if not trace.registers:
        fail(f"no register with a clear or preset in {options.netlist}")

    gating = Gating(trace)
    lines = []
    for reset in options.reset:
        if reset not in inputs:
            fail(f"no input port {reset} in {options.netlist}")
        states = trace.cleared_by(reset)
        if not states:
            fail(f"{reset} clears no register")
        lines += [f"{reset} {register} {instances[register][0]}" for register in sorted(states)]
        print(f"reset_clears: {reset} clears {len(states)} of {len(trace.registers)} registers with a reset")

        # Sets named PORT:KIND for the explained lines
        sets = {"gates": gating.cleared_gates(reset, states), "read": gating.read_gates(reset, states),
                "macro": gating.macro_gates(reset, states), "scan": gating.scan_fed(states)}
        for kind, members in sets.items():
            lines += [f"{reset}:{kind} {name} {instances[name][0]}" for name in members]
        print(f"reset_clears: {reset} reaches {len(sets['gates'])} of {len(gating.gates)} clock gates with every "
              f"register behind them cleared, {len(sets['read'])} with only read registers of macros behind them, "
              f"{len(sets['macro'])} with only macros behind them, "
              f"and feeds {len(sets['scan'])} scan inputs from cleared registers")

    # A set that no reset port names: the scan inputs that lockup latches feed
    fed = gating.latch_fed()
    lines += [f"latch:scan {name} {instances[name][0]}" for name in fed]
    print(f"reset_clears: lockup latches feed {len(fed)} scan inputs")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
