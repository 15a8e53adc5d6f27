#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_pictures.py : placement and clock tree pictures of a DEF
# -----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# =============================================================================
# Units and clock domains
# =============================================================================

# Top-level instance names of each unit, in legend order
UNITS = [
    ("FIR",              "#1f77b4", ["u_bw_fir"]),
    ("Farrow",           "#2ca02c", ["u_farrow"]),
    ("Phase delay",      "#aec7e8", ["u_phase_delay"]),
    ("Live input",       "#ffbb78", ["u_live_input"]),
    ("Chirp generator",  "#d62728", ["u_chirp_gen"]),
    ("Capture",          "#17becf", ["u_capture"]),
    ("FFT",              "#ff7f0e", ["u_fft_ctrl"]),
    ("Accumulator",      "#9467bd", ["u_spectrum_acc"]),
    ("Search",           "#8c564b", ["u_gss_search"]),
    ("Bridge",           "#e377c2", ["u_cdc_bridge"]),
    ("AHB slave",        "#bcbd22", ["u_ahb_slave", "u_reg_bank"]),
    ("Clocks, resets",   "#000000", ["u_clock_mux", "u_hclk_test_mux", "u_live_gate", "u_cal_gate",
                                    "u_*_rst_sync", "u_*_rst_*_sync"]),
    ("Spare cells",      "#7f7f7f", ["g_spare*"]),
]
OTHER_LABEL = "inserted buffers, top level"
OTHER_COLOR = "#c8c8c8"

# A clock net driven by one of these instances or ports starts a domain.
DOMAIN_ROOTS = [
    ("core",        "#ff7f0e", ["u_clock_mux.u_core_test_mux.u_mux"]),
    ("hclk",        "#1f77b4", ["u_hclk_test_mux.u_mux", "PIN hclk"]),
    ("clk_wb side", "#2ca02c", ["u_clock_mux.u_wb_test_mux.u_mux", "PIN clk_wb"]),
    ("clk_nb side", "#9467bd", ["u_clock_mux.u_nb_test_mux.u_mux", "PIN clk_nb"]),
]
MUX_DOMAIN = "rate mux"

FAINT_COLOR  = "#e6e6e6"
MACRO_COLOR  = "#606060"
DIE_COLOR    = "#404040"
WIRE_COLOR   = "#6f7f90"
BUFFER_COLOR = "#000000"
GATE_COLOR   = "#d62728"
TEXT_COLOR   = "#000000"

# =============================================================================
# LEF and DEF
# =============================================================================


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in macros:
                        macro = None
    return macros


def statements(handle, section):
    """Yields each statement of a DEF section as one string."""
    text = []
    for line in handle:
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": {}, "clock_nets": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, cell, x, y, orient = match.groups()
                        layout["components"][name.replace("\\", "")] = (cell, int(x), int(y), orient)
            elif line.startswith("NETS"):
                for text in statements(handle, "NETS"):
                    if "+ USE CLOCK" in text:
                        name, net = read_net(text)
                        layout["clock_nets"][name] = net
    if "units" not in layout or "die" not in layout:
        sys.exit("floorplan_pictures: %s has no UNITS or DIEAREA line" % path)
    return layout


def read_net(text):
    head, _, routing = text.partition("+ ROUTED")
    name = head.split()[1].replace("\\", "")
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
    segments = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 6
                continue
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
                continue
            index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return name, {"pins": pins, "segments": segments}


def find_lefs(layout):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for cell in sorted({cell for cell, _, _, _ in layout["components"].values() if cell.startswith("RM_IHPSG13")}):
        found = glob.glob(os.path.join(sram, cell + ".lef"))
        if not found:
            sys.exit("floorplan_pictures: no LEF for %s in %s" % (cell, sram))
        paths += found
    return paths

# =============================================================================
# Queries
# =============================================================================


def unit_of(name):
    top = re.split(r"[./]", name)[0]
    if top == name:
        return None
    for label, _, patterns in UNITS:
        if any(re.fullmatch(pattern.replace("*", ".*"), top) for pattern in patterns):
            return label
    sys.exit("floorplan_pictures: %s (from %s) belongs to no unit of the legend" % (top, name))


def is_gate(cell):
    return "lgcp" in cell


def clock_tree(layout, macros):
    """Tree cells, and the domain of each sink on a clock net."""
    nets = layout["clock_nets"]
    drivers = {}
    inputs = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                drivers[net_name] = "PIN " + pin
                continue
            cell = layout["components"][inst][0]
            if macros[cell]["pins"].get(pin) == "OUTPUT":
                drivers[net_name] = inst
            else:
                inputs.setdefault(inst, []).append(net_name)
    tree_cells = set(driver for driver in drivers.values() if not driver.startswith("PIN "))

    # A rate-mux gate whose output net is not marked as a clock still belongs to the tree.
    tree_cells |= set(inst for inst in inputs if is_gate(layout["components"][inst][0]))

    roots = {}
    for label, _, names in DOMAIN_ROOTS:
        for name in names:
            roots[name] = label
    missing = [name for name in roots if not name.startswith("PIN ") and name not in layout["components"]]
    if missing:
        sys.exit("floorplan_pictures: no clock root %s in the layout" % ", ".join(missing))

    domains = {}

    def domain(net_name, depth=0):
        if net_name in domains:
            return domains[net_name]
        driver = drivers.get(net_name)
        if driver in roots:
            found = roots[driver]
        elif driver is None or driver.startswith("PIN ") or depth > 64:
            found = MUX_DOMAIN
        else:
            upstream = inputs.get(driver, [])
            found = domain(upstream[0], depth + 1) if len(upstream) == 1 else MUX_DOMAIN
        domains[net_name] = found
        return found

    sinks = {}
    for net_name, net in nets.items():
        label = domain(net_name)
        for inst, pin in net["pins"]:
            if inst == "PIN" or inst in tree_cells:
                continue
            cell = layout["components"][inst][0]
            if "ANTENNA" in macros[cell]["class"]:
                continue
            sinks.setdefault(inst, label)
    return tree_cells, sinks

# =============================================================================
# Drawing
# =============================================================================


class Picture:
    def __init__(self, layout, legend_width):
        self.units = layout["units"]
        x1, y1, x2, y2 = (value / self.units for value in layout["die"])
        self.die = db.DBox(x1, y1, x2, y2)
        self.legend_x = x2 + 0.04 * (x2 - x1)
        self.legend_width = legend_width
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_height = 0.021 * (y2 - y1)
        self.legend_y = y2 - self.text_height
        outline = self.layer(DIE_COLOR, hollow=True)
        self.box(outline, x1, y1, x2, y2)

    def layer(self, color, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, color, hollow))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def path(self, layer, start, end, width):
        points = [db.DPoint(start[0], start[1]), db.DPoint(end[0], end[1])]
        self.top.shapes(layer).insert(db.DPath(points, width, width / 2, width / 2))

    def text(self, layer, string, x, y, height):
        generator = db.TextGenerator.default_generator()
        scale = height / (generator.height() * generator.dbu())
        region = generator.text(string, self.layout.dbu, scale)
        self.top.shapes(layer).insert(region.moved(db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def legend(self, layer, text_layer, string):
        size = self.text_height
        self.box(layer, self.legend_x, self.legend_y, self.legend_x + 1.6 * size, self.legend_y + size)
        self.text(text_layer, string, self.legend_x + 2.3 * size, self.legend_y, 0.9 * size)
        self.legend_y -= 1.7 * size

    def heading(self, text_layer, string, scale=1.0):
        self.text(text_layer, string, self.legend_x, self.legend_y, self.text_height * scale)
        self.legend_y -= 1.9 * self.text_height * scale

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, color, hollow in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % number
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(color[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        margin = 0.015 * self.die.width()
        target = db.DBox(self.die.left - margin, self.die.bottom - margin,
                         self.legend_x + self.legend_width, self.die.top + margin)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def cell_box(layout, macros, name):
    cell, x, y, orient = layout["components"][name]
    width, height = macros[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x /= layout["units"]
    y /= layout["units"]
    return x, y, x + width, y + height


def draw_macros(picture, layout, macros, names, color, text_color):
    outline = picture.layer(color, hollow=True)
    labels = picture.layer(text_color)
    for name in names:
        x1, y1, x2, y2 = cell_box(layout, macros, name)
        picture.box(outline, x1, y1, x2, y2)
        parts = [part for part in re.split(r"[./]", name) if part != "u_macro"]
        picture.text(labels, parts[-1], x1 + 8, y2 - 8 - picture.text_height, picture.text_height)


def footer(picture, text_layer, def_path, digest):
    picture.legend_y = picture.die.bottom + 2.6 * picture.text_height
    picture.text(text_layer, os.path.basename(def_path), picture.legend_x, picture.legend_y, 0.8 * picture.text_height)
    picture.text(text_layer, "sha256 " + digest[:12], picture.legend_x, picture.legend_y - 1.4 * picture.text_height,
                 0.8 * picture.text_height)


def placement_picture(layout, macros, cells, macro_names, def_path, digest, out_path, width):
    picture = Picture(layout, 0.34 * (layout["die"][2] - layout["die"][0]) / layout["units"])
    text_layer = picture.layer(TEXT_COLOR)
    other = picture.layer(OTHER_COLOR)
    layers = {label: picture.layer(color) for label, color, _ in UNITS}
    counts = {label: 0 for label, _, _ in UNITS}
    counts[OTHER_LABEL] = 0
    for name in cells:
        label = unit_of(name)
        picture.box(layers.get(label, other), *cell_box(layout, macros, name))
        counts[label or OTHER_LABEL] += 1
    if not any(counts[label] for label, _, _ in UNITS):
        sys.exit("floorplan_pictures: no cell of any unit in %s" % def_path)
    draw_macros(picture, layout, macros, macro_names, MACRO_COLOR, MACRO_COLOR)

    picture.heading(text_layer, "Placement by unit", 1.2)
    for label, _, _ in UNITS:
        picture.legend(layers[label], text_layer, label)
    picture.legend(other, text_layer, OTHER_LABEL)
    footer(picture, text_layer, def_path, digest)
    picture.save(out_path, width)
    return counts


def clock_picture(layout, macros, tree, cells, macro_names, def_path, digest, out_path, width):
    tree_cells, sinks = tree
    picture = Picture(layout, 0.34 * (layout["die"][2] - layout["die"][0]) / layout["units"])
    text_layer = picture.layer(TEXT_COLOR)
    gates = picture.layer(GATE_COLOR)
    buffers = picture.layer(BUFFER_COLOR)
    wires = picture.layer(WIRE_COLOR)
    sink_layers = {label: picture.layer(color) for label, color, _ in DOMAIN_ROOTS}
    faint = picture.layer(FAINT_COLOR)

    counts = {label: 0 for label, _, _ in DOMAIN_ROOTS}
    counts[MUX_DOMAIN] = 0
    for name in cells:
        if name in tree_cells:
            continue
        label = sinks.get(name)
        if label is None:
            picture.box(faint, *cell_box(layout, macros, name))
        else:
            picture.box(sink_layers.get(label, faint), *cell_box(layout, macros, name))
    for name, label in sinks.items():
        counts[label] += 1

    gate_count = buffer_count = 0
    for name in tree_cells:
        cell = layout["components"][name][0]
        if is_gate(cell):
            gate_count += 1
            picture.box(gates, *cell_box(layout, macros, name))
        else:
            buffer_count += 1
            picture.box(buffers, *cell_box(layout, macros, name))

    wire_width = 0.0006 * picture.die.width()
    length = 0.0
    for net in layout["clock_nets"].values():
        for _, start, end in net["segments"]:
            start = (start[0] / layout["units"], start[1] / layout["units"])
            end = (end[0] / layout["units"], end[1] / layout["units"])
            length += abs(end[0] - start[0]) + abs(end[1] - start[1])
            picture.path(wires, start, end, wire_width)
    draw_macros(picture, layout, macros, macro_names, "#a0a0a0", "#a0a0a0")

    picture.heading(text_layer, "Clock tree", 1.2)
    picture.legend(buffers, text_layer, "clock buffers (%d)" % buffer_count)
    picture.legend(gates, text_layer, "clock gates (%d)" % gate_count)
    picture.legend(wires, text_layer, "clock nets (%d)" % len(layout["clock_nets"]))
    picture.heading(text_layer, "Sinks by domain", 0.9)
    for label, _, _ in DOMAIN_ROOTS:
        picture.legend(sink_layers[label], text_layer, "%s (%d)" % (label, counts[label]))
    footer(picture, text_layer, def_path, digest)
    picture.save(out_path, width)
    return counts, buffer_count, gate_count, len(layout["clock_nets"]), length

# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="placement and clock tree pictures of a DEF")
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("--placement", metavar="PNG", required=True)
    parser.add_argument("--clock", metavar="PNG", required=True)
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    args = parser.parse_args()

    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    layout = read_def(args.def_path)
    macros = read_lef(find_lefs(layout))
    unknown = sorted({cell for cell, _, _, _ in layout["components"].values() if cell not in macros})
    if unknown:
        sys.exit("floorplan_pictures: no LEF macro for %s" % ", ".join(unknown[:5]))
    if not layout["clock_nets"]:
        sys.exit("floorplan_pictures: %s has no clock net (USE CLOCK)" % args.def_path)
    if not any(net["segments"] for net in layout["clock_nets"].values()):
        sys.exit("floorplan_pictures: the clock nets of %s carry no routing" % args.def_path)
    tree = clock_tree(layout, macros)
    found = set(tree[1].values())
    missing = [label for label, _, _ in DOMAIN_ROOTS if label not in found]
    if missing:
        sys.exit("floorplan_pictures: no clock sink in domain %s" % ", ".join(missing))

    cells = [name for name, (cell, _, _, _) in layout["components"].items()
             if macros[cell]["class"].startswith("CORE") and "SPACER" not in macros[cell]["class"]]
    macro_names = [name for name, (cell, _, _, _) in layout["components"].items()
                   if macros[cell]["class"].startswith("BLOCK")]

    print("layout %s, sha256 %s" % (args.def_path, digest))
    units = placement_picture(layout, macros, cells, macro_names, args.def_path, digest, args.placement, args.width)
    for label, count in units.items():
        print("unit %-30s %6d cells" % (label, count))
    sinks, buffer_count, gate_count, net_count, length = clock_picture(
        layout, macros, tree, cells, macro_names, args.def_path, digest, args.clock, args.width)
    for label, count in sinks.items():
        print("sinks %-29s %6d" % (label, count))
    print("clock buffers %d, clock gates %d, clock nets %d, clock wire %.0f um" %
          (buffer_count, gate_count, net_count, length))
    print("wrote %s and %s" % (args.placement, args.clock))


if __name__ == "__main__":
    main()
