#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_pictures.py : spare map and wires of a metal-only change
# -----------------------------------------------------------------------------

# The LEF and DEF readers and the Picture class follow floorplan_pictures.py.

import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# =============================================================================
# Names and colours
# =============================================================================

# Spare grid of the block specification, section 8.4
GRID_COLUMNS = 7
GRID_ROWS    = 4

SPARE_PATTERN = re.compile(r"^g_spare\[(\d+)\]\.u_group\.")
METAL_PATTERN = re.compile(r"^u_reg_bank\.g_metal\[(\d+)\]\.u_metal\.u_(lo|hi)$")
METAL_PAIRS   = 8

LAYER_COLORS = [
    ("Metal1",    "#1f77b4"),
    ("Metal2",    "#d62728"),
    ("Metal3",    "#2ca02c"),
    ("Metal4",    "#ff7f0e"),
    ("Metal5",    "#9467bd"),
    ("TopMetal1", "#8c564b"),
]

FAINT_COLOR  = "#e3e3e3"
MACRO_COLOR  = "#606060"
DIE_COLOR    = "#404040"
CORE_COLOR   = "#909090"
SPARE_COLOR  = "#d62728"
GRID_COLOR   = "#1f77b4"
METAL_COLOR  = "#2ca02c"
IDLE_COLOR   = "#f4a6a6"
TAKEN_COLOR  = "#000000"
RETIE_COLOR  = "#e377c2"
TEXT_COLOR   = "#000000"

# Spare list of the change picture, in text heights and characters a line
LIST_SCALE = 0.68
LIST_CHARS = 58


def fail(message):
    sys.exit("spare_pictures: " + message)

# =============================================================================
# LEF and DEF
# =============================================================================


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": ""}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
    return macros


def statements(handle, section):
    text = []
    for line in handle:
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, wanted_nets=None):
    layout = {"components": {}, "rows": [], "nets": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                layout["die"] = [float(n) for n in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, cell, x, y, orient = match.groups()
                        layout["components"][name.replace("\\", "")] = (cell, int(x), int(y), orient)
            elif line.startswith("NETS") and wanted_nets is not None:
                for text in statements(handle, "NETS"):
                    name = text.split()[1].replace("\\", "")
                    if name in wanted_nets:
                        layout["nets"][name] = read_routing(text)
    if "units" not in layout or "die" not in layout:
        fail("%s has no UNITS or DIEAREA line" % path)
    if not layout["rows"]:
        fail("%s has no ROW statement" % path)
    return layout


def read_routing(text):
    """Wire segments of one net, as (layer, start, end) in DEF units."""
    _, _, routing = text.partition("+ ROUTED")
    routing = routing.rstrip(" ;")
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
                index = words.index(")", index) + 1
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
    return segments


def find_lefs(layout):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail("%s is not set, so the LEF files cannot be found" % variable)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    if not os.path.isfile(paths[0]):
        fail("no standard cell LEF %s" % paths[0])
    for cell in sorted({cell for cell, _, _, _ in layout["components"].values() if cell.startswith("RM_IHPSG13")}):
        found = glob.glob(os.path.join(sram, cell + ".lef"))
        if not found:
            fail("no LEF for %s in %s" % (cell, sram))
        paths += found
    return paths


def load(path, wanted_nets=None):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    layout = read_def(path, wanted_nets)
    macros = read_lef(find_lefs(layout))
    unknown = sorted({cell for cell, _, _, _ in layout["components"].values() if cell not in macros})
    if unknown:
        fail("no LEF macro for %s" % ", ".join(unknown[:5]))
    return layout, macros, digest

# =============================================================================
# Queries
# =============================================================================


def core_box(layout):
    units = layout["units"]
    heights = sorted({y for _, y, _, _ in layout["rows"]})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    x1 = min(x for x, _, _, _ in layout["rows"])
    y1 = min(y for _, y, _, _ in layout["rows"])
    x2 = max(x + count * step for x, _, count, step in layout["rows"])
    y2 = max(y for _, y, _, _ in layout["rows"]) + height
    return x1 / units, y1 / units, x2 / units, y2 / units


def grid_point(core, group):
    x1, y1, x2, y2 = core
    pitch_x = (x2 - x1) / GRID_COLUMNS
    pitch_y = (y2 - y1) / GRID_ROWS
    return (x1 + (group % GRID_COLUMNS + 0.5) * pitch_x,
            y1 + (group // GRID_COLUMNS + 0.5) * pitch_y)


def spare_groups(layout):
    groups = {}
    for name in layout["components"]:
        match = SPARE_PATTERN.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    return groups


def metal_pairs(layout):
    pairs = {}
    for name in layout["components"]:
        match = METAL_PATTERN.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), []).append(name)
    return pairs


def standard_cells(layout, macros):
    return [name for name, (cell, _, _, _) in layout["components"].items()
            if macros[cell]["class"].startswith("CORE") and "SPACER" not in macros[cell]["class"]]


def sram_names(layout, macros):
    return sorted(name for name, (cell, _, _, _) in layout["components"].items()
                  if macros[cell]["class"].startswith("BLOCK"))


def cell_box(layout, macros, name):
    cell, x, y, orient = layout["components"][name]
    width, height = macros[cell]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x /= layout["units"]
    y /= layout["units"]
    return x, y, x + width, y + height


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

# =============================================================================
# Drawing
# =============================================================================


class Picture:
    def __init__(self, layout, legend_share):
        units = layout["units"]
        x1, y1, x2, y2 = (value / units for value in layout["die"])
        self.die = db.DBox(x1, y1, x2, y2)
        self.legend_x = x2 + 0.04 * (x2 - x1)
        self.legend_width = legend_share * (x2 - x1)
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_height = 0.021 * (y2 - y1)
        self.legend_y = y2 - self.text_height
        self.generator = db.TextGenerator.default_generator()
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

    def cross(self, layer, x, y, size, width):
        self.path(layer, (x - size, y), (x + size, y), width)
        self.path(layer, (x, y - size), (x, y + size), width)

    def text(self, layer, string, x, y, height):
        scale = height / (self.generator.height() * self.generator.dbu())
        region = self.generator.text(string, self.layout.dbu, scale)
        self.top.shapes(layer).insert(region.moved(db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def legend(self, layer, text_layer, string):
        size = self.text_height
        self.box(layer, self.legend_x, self.legend_y, self.legend_x + 1.6 * size, self.legend_y + size)
        self.text(text_layer, string, self.legend_x + 2.3 * size, self.legend_y, 0.9 * size)
        self.legend_y -= 1.7 * size

    def line(self, text_layer, string, scale=0.7):
        self.text(text_layer, string, self.legend_x, self.legend_y, self.text_height * scale)
        self.legend_y -= 1.3 * self.text_height * scale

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


def draw_background(picture, layout, macros, cells, skip=()):
    faint = picture.layer(FAINT_COLOR)
    for name in cells:
        if name not in skip:
            picture.box(faint, *cell_box(layout, macros, name))
    return faint


def draw_core(picture, core):
    outline = picture.layer(CORE_COLOR, hollow=True)
    picture.box(outline, *core)
    return outline


def draw_srams(picture, layout, macros, names):
    outline = picture.layer(MACRO_COLOR, hollow=True)
    labels = picture.layer(MACRO_COLOR)
    height = 0.7 * picture.text_height
    for name in names:
        x1, y1, x2, y2 = cell_box(layout, macros, name)
        picture.box(outline, x1, y1, x2, y2)
        label = re.sub(r"\.u_macro$", "", name)
        picture.text(labels, label, x1 + 6, y2 - 6 - height, height)
    return outline


def footer(picture, text_layer, def_path, digest):
    picture.legend_y = picture.die.bottom + 2.6 * picture.text_height
    picture.text(text_layer, os.path.basename(def_path), picture.legend_x, picture.legend_y, 0.8 * picture.text_height)
    picture.text(text_layer, "sha256 " + digest[:12], picture.legend_x, picture.legend_y - 1.4 * picture.text_height,
                 0.8 * picture.text_height)

# =============================================================================
# Spare map of the base
# =============================================================================


def spare_map(def_path, out_path, width):
    layout, macros, digest = load(def_path)
    core = core_box(layout)
    groups = spare_groups(layout)
    pairs = metal_pairs(layout)
    expected = GRID_COLUMNS * GRID_ROWS
    if sorted(groups) != list(range(expected)):
        fail("%s holds spare groups %s, not 0 to %d" % (def_path, sorted(groups), expected - 1))
    if sorted(pairs) != list(range(METAL_PAIRS)) or any(len(cells) != 2 for cells in pairs.values()):
        fail("%s holds METAL pairs %s, not %d pairs of u_lo and u_hi" % (def_path, sorted(pairs), METAL_PAIRS))
    srams = sram_names(layout, macros)
    spare_cells = {name for names in groups.values() for name in names}
    metal_cells = {name for names in pairs.values() for name in names}

    picture = Picture(layout, 0.34)
    text_layer = picture.layer(TEXT_COLOR)
    grid_layer = picture.layer(GRID_COLOR)
    metal_layer = picture.layer(METAL_COLOR)
    marker_layer = picture.layer(SPARE_COLOR, hollow=True)
    spare_layer = picture.layer(SPARE_COLOR)
    sram_layer = draw_srams(picture, layout, macros, srams)
    core_layer = draw_core(picture, core)
    cells = standard_cells(layout, macros)
    faint = draw_background(picture, layout, macros, cells, spare_cells | metal_cells)

    # Spare groups, each boxed and numbered
    size = picture.text_height
    stroke = 0.0012 * picture.die.width()
    report = []
    for group in sorted(groups):
        boxes = [cell_box(layout, macros, name) for name in groups[group]]
        for box in boxes:
            picture.box(spare_layer, *box)
        x1, y1, x2, y2 = bounds(boxes)
        picture.box(marker_layer, x1 - 6, y1 - 6, x2 + 6, y2 + 6)
        picture.text(text_layer, str(group), x2 + 10, y2 + 4, 0.9 * size)
        gx, gy = grid_point(core, group)
        picture.cross(grid_layer, gx, gy, 0.35 * size, stroke)
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        offset = ((centre[0] - gx) ** 2 + (centre[1] - gy) ** 2) ** 0.5
        report.append((group, len(boxes), centre, offset))

    # METAL tie pairs, enlarged so that they show at this scale
    for bit in sorted(pairs):
        boxes = [cell_box(layout, macros, name) for name in pairs[bit]]
        for box in boxes:
            picture.box(metal_layer, *box)
        x1, y1, x2, y2 = bounds(boxes)
        picture.box(metal_layer, x1 - 4, y1 - 4, x2 + 4, y2 + 4)

    picture.heading(text_layer, "Spare cells of the base", 1.2)
    picture.legend(spare_layer, text_layer, "spare groups (%d, %d cells)" % (len(groups), len(spare_cells)))
    picture.legend(grid_layer, text_layer, "grid points (7 x 4)")
    picture.legend(metal_layer, text_layer, "METAL tie pairs (%d)" % len(pairs))
    picture.legend(sram_layer, text_layer, "SRAMs (%d)" % len(srams))
    picture.legend(core_layer, text_layer, "core")
    picture.legend(faint, text_layer, "standard cells")
    footer(picture, text_layer, def_path, digest)
    picture.save(out_path, width)

    print("base %s, sha256 %s" % (def_path, digest))
    print("core %.2f %.2f %.2f %.2f um, grid pitch %.2f x %.2f um" %
          (core + ((core[2] - core[0]) / GRID_COLUMNS, (core[3] - core[1]) / GRID_ROWS)))
    for group, count, centre, offset in report:
        print("group %2d  %2d cells  centre %7.1f %7.1f um  %6.1f um from its grid point" %
              (group, count, centre[0], centre[1], offset))
    print("METAL pairs %d, SRAMs %d, standard cells %d" % (len(pairs), len(srams), len(cells)))
    print("wrote %s" % out_path)

# =============================================================================
# Wires of the metal-only change
# =============================================================================


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip().replace("\\", "")
            if name:
                names.append(name)
    if not names:
        fail("%s lists no net" % path)
    return names


def wrap(text, width):
    pieces = []
    while len(text) > width:
        cut = max(text.rfind(" ", 0, width), text.rfind(".", 0, width) + 1)
        cut = cut if cut > 0 else width
        pieces.append(text[:cut].rstrip())
        text = text[cut:].lstrip()
    return pieces + [text]


def taken_instance(layout, inst, renames):
    if inst in layout["components"]:
        return inst
    renamed = renames.get(inst)
    if renamed in layout["components"]:
        return renamed
    fail("spare %s of the patch is not in the changed layout" % inst)


def change_picture(def_path, nets_path, patch_path, out_path, width):
    net_names = read_net_list(nets_path)
    with open(patch_path) as handle:
        patch = json.load(handle)
    for key in ("spares", "metal"):
        if key not in patch:
            fail("%s has no \"%s\" list" % (patch_path, key))
    layout, macros, digest = load(def_path, set(net_names))
    missing = [name for name in net_names if name not in layout["nets"]]
    if missing:
        fail("%d listed nets are not in %s: %s" % (len(missing), def_path, ", ".join(missing[:5])))

    # The patch renames the spare flip-flops that it takes, so the changed
    # layout knows them by their new register names.
    renames = {entry["inst"]: entry["name"] for entry in patch.get("renames", [])}
    taken = [(spare, taken_instance(layout, spare["inst"], renames)) for spare in patch["spares"]]
    retied = []
    for entry in patch["metal"]:
        for name in (entry["from"], entry["to"]):
            if name not in layout["components"]:
                fail("METAL cell %s of the patch is not in the changed layout" % name)
        retied.append(entry)

    groups = spare_groups(layout)
    taken_names = {name for _, name in taken}
    retied_names = {name for entry in retied for name in (entry["from"], entry["to"])}
    spare_cells = {name for names in groups.values() for name in names}

    picture = Picture(layout, 0.50)
    text_layer = picture.layer(TEXT_COLOR)
    retie_layer = picture.layer(RETIE_COLOR)
    taken_layer = picture.layer(TAKEN_COLOR)
    marker_layer = picture.layer(TAKEN_COLOR, hollow=True)
    wire_layers = {name: picture.layer(color) for name, color in LAYER_COLORS}
    idle_layer = picture.layer(IDLE_COLOR)
    sram_layer = draw_srams(picture, layout, macros, sram_names(layout, macros))
    draw_core(picture, core_box(layout))
    cells = standard_cells(layout, macros)
    faint = draw_background(picture, layout, macros, cells, spare_cells | taken_names | retied_names)
    for name in spare_cells - taken_names:
        picture.box(idle_layer, *cell_box(layout, macros, name))

    # Routed wires by layer
    units = layout["units"]
    wire_width = 0.0016 * picture.die.width()
    lengths = {}
    unrouted = []
    for name in net_names:
        segments = layout["nets"][name]
        if not segments:
            unrouted.append(name)
        for layer, start, end in segments:
            if layer not in wire_layers:
                fail("net %s has a wire on %s, which has no colour" % (name, layer))
            start = (start[0] / units, start[1] / units)
            end = (end[0] / units, end[1] / units)
            lengths[layer] = lengths.get(layer, 0.0) + abs(end[0] - start[0]) + abs(end[1] - start[1])
            picture.path(wire_layers[layer], start, end, wire_width)

    # Taken spares, marked and numbered by group
    size = picture.text_height
    by_group = {}
    for spare, name in taken:
        box = cell_box(layout, macros, name)
        picture.box(taken_layer, *box)
        picture.box(marker_layer, box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3)
        group = int(SPARE_PATTERN.match(spare["inst"]).group(1))
        by_group.setdefault(group, []).append(box)
    for group, boxes in sorted(by_group.items()):
        x1, y1, x2, y2 = bounds(boxes)
        picture.box(marker_layer, x1 - 8, y1 - 8, x2 + 8, y2 + 8)
        picture.text(text_layer, str(group), x1 - 8, y2 + 12, 0.9 * size)

    # Re-tied METAL pairs
    for entry in retied:
        boxes = [cell_box(layout, macros, name) for name in (entry["from"], entry["to"])]
        for box in boxes:
            picture.box(retie_layer, *box)
        x1, y1, x2, y2 = bounds(boxes)
        picture.box(retie_layer, x1 - 6, y1 - 6, x2 + 6, y2 + 6)
        label = re.sub(r"^u_reg_bank\.g_metal\[(\d+)\]\.u_metal$", r"METAL[\1]", entry["pair"])
        picture.text(text_layer, label, x2 + 12, y1 - 0.3 * size, 0.8 * size)

    picture.heading(text_layer, "Metal-only change", 1.2)
    picture.line(text_layer, "%d changed nets, %d left without wire" % (len(net_names), len(unrouted)), 0.8)
    picture.legend_y -= 0.4 * size
    for layer, _ in LAYER_COLORS:
        if layer in lengths or layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
            picture.legend(wire_layers[layer], text_layer, "%s  %.0f um" % (layer, lengths.get(layer, 0.0)))
    picture.legend(taken_layer, text_layer, "spares taken (%d)" % len(taken))
    picture.legend(idle_layer, text_layer, "spares left")
    for entry in retied:
        picture.legend(retie_layer, text_layer, "METAL pair re-tied")
    picture.legend(sram_layer, text_layer, "SRAMs")
    picture.legend(faint, text_layer, "standard cells")
    picture.legend_y -= 0.3 * size
    picture.line(text_layer, "Spares taken", 0.8)
    for spare, name in sorted(taken, key=lambda item: (int(SPARE_PATTERN.match(item[0]["inst"]).group(1)),
                                                       item[0]["inst"])):
        group = SPARE_PATTERN.match(spare["inst"]).group(1)
        cell = SPARE_PATTERN.sub("", spare["inst"])
        kind = spare["kind"].replace("sg13g2_", "")
        head = "%2s %-9s %-8s " % (group, cell, kind)
        for number, piece in enumerate(wrap(spare["for"], LIST_CHARS - len(head))):
            picture.line(text_layer, (head if number == 0 else " " * len(head)) + piece, LIST_SCALE)
    for entry in retied:
        picture.legend_y -= 0.3 * size
        picture.line(text_layer, "METAL pair %s" % entry["pair"], LIST_SCALE)
        picture.line(text_layer, "   loads %s moved from %s to %s" % (
            " ".join(entry.get("loads", [])), entry["from"].split(".")[-1], entry["to"].split(".")[-1]), LIST_SCALE)
    footer(picture, text_layer, def_path, digest)
    picture.save(out_path, width)

    print("changed layout %s, sha256 %s" % (def_path, digest))
    print("nets %d from %s, %d without routing%s" % (len(net_names), nets_path, len(unrouted),
                                                      (": " + ", ".join(unrouted)) if unrouted else ""))
    for layer, _ in LAYER_COLORS:
        if layer in lengths:
            print("wire %-10s %8.1f um" % (layer, lengths[layer]))
    for spare, name in taken:
        print("spare %-32s %-16s for %s" % (name, spare["kind"], spare["for"]))
    for entry in retied:
        print("METAL %s from %s to %s, loads %s" % (entry["pair"], entry["from"], entry["to"],
                                                   " ".join(entry.get("loads", []))))
    print("wrote %s" % out_path)

# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="spare map of a base and wires of a metal-only change")
    parser.add_argument("--base", metavar="BASE.def", required=True)
    parser.add_argument("--map", metavar="PNG", required=True)
    parser.add_argument("--eco", metavar="ECO.def")
    parser.add_argument("--nets", metavar="NETS.txt")
    parser.add_argument("--patch", metavar="PATCH.json")
    parser.add_argument("--changes", metavar="PNG")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    args = parser.parse_args()

    change = [args.eco, args.nets, args.patch, args.changes]
    if any(change) and not all(change):
        fail("--eco, --nets, --patch and --changes go together")
    for path in [args.base] + ([args.eco, args.nets, args.patch] if args.eco else []):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    spare_map(args.base, args.map, args.width)
    if args.eco:
        change_picture(args.eco, args.nets, args.patch, args.changes, args.width)


if __name__ == "__main__":
    main()
