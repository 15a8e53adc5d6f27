#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_limits.py : pulse limits at the clock roots of the routed netlist
# -----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys

# Clock roots that the monitor watches, with the clocks each may carry
ROOTS = [
    ("rate_mux",   "u_clock_mux.u_core_test_mux.u_mux", "X",    ["clk_wb", "clk_nb"]),
    ("wb_control", "u_clock_mux.u_wb_test_mux.u_mux",   "X",    ["clk_wb"]),
    ("nb_control", "u_clock_mux.u_nb_test_mux.u_mux",   "X",    ["clk_nb"]),
    ("live_clk",   "u_live_gate.u_icg",                 "GCLK", ["clk_wb", "clk_nb"]),
    ("cal_clk",    "u_cal_gate.u_icg",                  "GCLK", ["clk_wb", "clk_nb"]),
    ("fabric",     "u_hclk_test_mux.u_mux",             "X",    ["hclk"]),
]

# =============================================================================
# Liberty
# =============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # The SRAM views leave out some semicolons, which Liberty allows
            stack[-1].attrs[word] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [unquote(item) for item in tokens[position + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs.setdefault(word, args)
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise SystemExit(f"clock_limits: {path}: cannot read Liberty near token {position} '{word}'")
    if len(stack) != 1:
        raise SystemExit(f"clock_limits: {path}: unbalanced groups")
    return root


def numbers(values):
    return [float(item) for item in " ".join(values).replace(",", " ").split()]


def table_at(table, slew):
    values = numbers(table.attrs.get("values", ["0"]))
    if "index_1" not in table.attrs:
        return max(values)
    index = numbers(table.attrs["index_1"])
    if len(values) != len(index):
        # A two-dimensional table: the largest entry, on the safe side
        return max(values)
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_right(index, slew)
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Cell:
    def __init__(self, group, slew):
        self.name = group.args[0]
        self.direction = {}
        self.arcs = {}          # input pin -> [(output pin, sense)]
        self.widths = {}        # pin -> (high, low) in ns
        self.timed = False
        pins = list(group.all("pin"))
        for bus in group.all("bus"):
            pins.extend(bus.all("pin"))
            if bus.all("timing"):
                self.timed = True
        for pin in pins:
            name = pin.args[0]
            self.direction[name] = pin.attrs.get("direction", "")
            for timing in pin.all("timing"):
                self.timed = True
                kind = timing.attrs.get("timing_type", "combinational")
                related = timing.attrs.get("related_pin", "").split()
                if kind == "min_pulse_width":
                    high = [table_at(table, slew) for table in timing.all("rise_constraint")]
                    low = [table_at(table, slew) for table in timing.all("fall_constraint")]
                    old_high, old_low = self.widths.get(name, (0.0, 0.0))
                    self.widths[name] = (max([old_high] + high), max([old_low] + low))
                elif kind == "combinational":
                    sense = timing.attrs.get("timing_sense", "non_unate")
                    for source in related:
                        self.arcs.setdefault(source, []).append((name, sense))
            for attribute, side in (("min_pulse_width_high", 0), ("min_pulse_width_low", 1)):
                if attribute in pin.attrs:
                    widths = list(self.widths.get(name, (0.0, 0.0)))
                    widths[side] = max(widths[side], float(pin.attrs[attribute]))
                    self.widths[name] = tuple(widths)


def read_cells(paths, slew):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.groups:
            for group in top.all("cell"):
                cells[group.args[0]] = Cell(group, slew)
    return cells

# =============================================================================
# Netlist
# =============================================================================

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        cell_type, instance, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell_type not in cells:
            continue
        instances[instance] = cell_type
        cell = cells[cell_type]
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)", body):
            if not net:
                continue
            net = clean(net)
            direction = cell.direction.get(pin)
            if direction is None:
                # bus bit of a macro: the bus carries the direction
                direction = cell.direction.get(f"{pin}[0]", "input")
            if direction == "output":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    return instances, drivers, loads

# =============================================================================
# Tree trace
# =============================================================================

def trace(root_net, instances, drivers, loads, cells):
    """Sinks of the clock that leaves root_net, with the sense it reaches them in."""
    sinks = []
    waiting = [(root_net, False)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in loads.get(net, []):
            cell = cells[instances[instance]]
            if pin in cell.widths:
                sinks.append((instance, cell, pin, inverted))
            for output, sense in cell.arcs.get(pin, []):
                following = drivers.get((instance, output))
                if following is None:
                    continue
                if sense in ("positive_unate", "non_unate"):
                    waiting.append((following, inverted))
                if sense in ("negative_unate", "non_unate"):
                    waiting.append((following, not inverted))
    return sinks


def clock_waveforms(path):
    """High and low time of each clock the constraints create, in ns."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("create_clock"):
                continue
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            waveform = re.search(r"-waveform \{([^}]*)\}", line)
            rise, fall = (float(item) for item in waveform.group(1).split()) if waveform else (0.0, period / 2)
            found[name] = (fall - rise, period - (fall - rise))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--figures", required=True, help="figures of the corner's SDF session")
    parser.add_argument("--sdc", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--allowance-ns", type=float, required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--facts", required=True)
    options = parser.parse_args()

    slew = None
    with open(options.figures) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "clock_slew_ns":
                slew = float(words[1])
    if slew is None:
        raise SystemExit(f"clock_limits: no clock_slew_ns in {options.figures}")

    cells = read_cells(options.liberty, slew)
    instances, drivers, loads = read_netlist(options.netlist, cells)
    waveforms = clock_waveforms(options.sdc)
    allowance = options.allowance_ns

    plusargs = [f"+tsim_allowance_ns={allowance:.4f}"]
    print(f"clock limits at a clock slew of {slew:.4f} ns, allowance {allowance:.3f} ns")
    print(f"{'root':<12} {'sinks':>6} {'high ns':>8}  {'by':<24} {'low ns':>8}  {'by':<24} {'floor ns':>8}")
    for name, instance, pin, clocks in ROOTS:
        if (instance, pin) not in drivers:
            raise SystemExit(f"clock_limits: no pin {instance}/{pin} in {options.netlist}")
        sinks = trace(drivers[(instance, pin)], instances, drivers, loads, cells)
        if not sinks:
            raise SystemExit(f"clock_limits: {name} reaches no clocked pin")
        high, low = (0.0, ""), (0.0, "")
        for sink, cell, sink_pin, inverted in sinks:
            sink_high, sink_low = cell.widths[sink_pin]
            if inverted:
                sink_high, sink_low = sink_low, sink_high
            high = max(high, (sink_high, f"{cell.name}/{sink_pin}"))
            low = max(low, (sink_low, f"{cell.name}/{sink_pin}"))
        missing = [clock for clock in clocks if clock not in waveforms]
        if missing:
            raise SystemExit(f"clock_limits: no create_clock for {', '.join(missing)} in {options.sdc}")
        floor = min(min(waveforms[clock]) for clock in clocks) - allowance
        print(f"{name:<12} {len(sinks):>6} {high[0]:>8.4f}  {high[1]:<24} {low[0]:>8.4f}  {low[1]:<24} {floor:>8.4f}")
        plusargs += [f"+tsim_{name}_mpw_high_ns={high[0]:.4f}", f"+tsim_{name}_mpw_low_ns={low[0]:.4f}",
                     f"+tsim_{name}_floor_ns={floor:.4f}"]

    with open(options.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")

    timed = sum(1 for cell_type in instances.values() if cells[cell_type].timed)
    with open(options.facts, "w") as handle:
        handle.write(f"netlist_instances {len(instances)}\n")
        handle.write(f"timed_instances {timed}\n")
    print(f"netlist: {len(instances)} instances, {timed} with timing arcs or checks")


if __name__ == "__main__":
    sys.exit(main())
