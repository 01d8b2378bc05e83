"""Pictures of the wrp layout without fill: standard cells by unit, and the clock trees."""
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units in legend order: key, legend text, instance names, colour
UNITS = [
    ("fill", "fill (u_fill)", ("u_fill",), 0x1f77b4),
    ("banks", "tile-buffer banks (gen_bank[*])", ("gen_bank",), 0x8c564b),
    ("window", "window (u_window)", ("u_window",), 0x9467bd),
    ("lanes", "lanes (gen_lane[*])", ("gen_lane",), 0x2ca02c),
    ("stepper", "stepper (u_stepper)", ("u_stepper",), 0xd62728),
    ("scheduler", "scheduler (u_sched)", ("u_sched",), 0xff7f0e),
    ("packer", "packer (u_packer)", ("u_packer",), 0x17becf),
    ("config", "AHB, configuration and frame control (u_ahb, u_cfg_sync, u_frame)",
     ("u_ahb", "u_cfg_sync", "u_frame"), 0xe377c2),
    ("top", "top level and repair buffers", (), 0xa8a8a8),
    ("spare", "spare cells (spare_g*), each group ringed", ("spare",), 0x000000),
]
UNIT_OF_INSTANCE = {instance: key for key, _, instances, _ in UNITS for instance in instances}

# Nets with more cells than this are left out of the neighbour vote
VOTE_FANOUT = 64

# Output ports by the unit that drives them in the RTL
PORT_UNITS = [
    (r"m_axi_ar", "scheduler"),
    (r"m_axi_rready", "fill"),
    (r"m_axis_", "packer"),
    (r"(sb_|ahb_)", "config"),
]

# Pin groups: legend text, name pattern, colour, edge label, label row on the
# south or north edge. A group's edge is read from its pins.
PIN_GROUPS = [
    ("AXI4 read address m_axi_ar*", r"m_axi_ar", 0x00695c, "AXI4 read\nmaster\n(NoC)", 0),
    ("AXI4 read data m_axi_r*", r"m_axi_r", 0x26a69a, "AXI4 read\nmaster\n(NoC)", 0),
    ("AXI4-Stream data m_axis_tdata", r"m_axis_tdata", 0x1565c0, "AXI4-Stream\nout\n(compositor)", 0),
    ("AXI4-Stream tvalid, tready, tlast, tuser", r"m_axis_", 0x6a1b9a, "AXI4-Stream\nout\n(compositor)", 0),
    ("sideband sb_*, scan_*, core_rst_n", r"(sb_|scan_|core_rst_n)", 0xef6c00, "sideband, scan\nand core reset", 0),
    ("core_clk", r"core_clk", 0xc62828, "core_clk", 1),
    ("AHB-Lite ahb_*, hclk", r"(ahb_|hclk)", 0xad1457, "AHB-Lite, hclk", 0),
]

# Picture size and the bitmap font of the view (size 2 is 11 pixels a character)
IMAGE_WIDTH = 2000
FONT_SIZE = 2
CHAR_PIXELS = 11.0
LINE_PIXELS = 24.0


def fail(message):
    sys.exit(f"layout_pictures: {message}")


def parse_item(text):
    """A cell index, or a port or macro pin name with its kind."""
    if text.isdigit():
        return int(text)
    return None if text == "-" else text


def read_dump(path):
    design = {"macros": [], "cells": [], "pins": [], "nets": [], "wires": [],
              "eco_wires": [], "eco_cells": set(), "eco_touched": set()}
    for line in open(path):
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            design[kind] = tuple(float(value) for value in fields[1:5])
        elif kind == "macro":
            design["macros"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif kind == "cell":
            box = tuple(float(value) for value in fields[4:8])
            design["cells"].append({"name": fields[2], "master": fields[3], "box": box,
                                    "role": fields[8], "clock": fields[9], "level": int(fields[10])})
        elif kind == "pin":
            design["pins"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif kind == "net":
            driver, loads = fields[2], fields[3:]
            design["nets"].append((parse_item(driver), [parse_item(load) for load in loads]))
        elif kind == "wire":
            design["wires"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif kind == "eco_wire":
            design["eco_wires"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
        elif kind == "eco_cell":
            design["eco_cells"].add(fields[1])
        elif kind == "eco_touched":
            design["eco_touched"].add(fields[1])
    if not design["cells"]:
        fail(f"{path}: no cells")
    return design


def seed_label(name):
    """Unit label from the instance name, with the lane number kept apart."""
    if name.startswith("spare_g"):
        return "spare"
    if "." not in name:
        return None
    first = name.split(".")[0]
    match = re.match(r"^(\w+?)(?:\\?\[(\d+)\\?\])?$", first)
    if not match or match.group(1) not in UNIT_OF_INSTANCE:
        return None
    unit = UNIT_OF_INSTANCE[match.group(1)]
    if unit == "lanes":
        return f"lanes:{match.group(2)}"
    return unit


def endpoint_unit(item, macro_masters):
    """Unit that drives a port or macro input pin in the RTL."""
    kind, name = item.split(":", 1)
    if kind == "port":
        for pattern, unit in PORT_UNITS:
            if re.match(pattern, name):
                return unit
        return None
    instance, pin = name.rsplit("/", 1)
    if macro_masters[instance] == "fakeram_256x128":
        return "scheduler"
    if pin.startswith(("wen_in", "waddr_in", "wdata_in", "wmask_in")):
        return "fill"
    if pin.startswith(("ren_in", "raddr_in")):
        return "window"
    return "banks"


def decide(parts):
    """Label that holds more than half of the shares, judged by unit first and then by lane."""
    total = sum(parts.values())
    units = Counter()
    for label, value in parts.items():
        units[label.split(":")[0]] += value
    unit, value = units.most_common(1)[0]
    if 2 * value <= total:
        return None
    lanes = Counter({label: value for label, value in parts.items() if label.startswith(unit + ":")})
    if lanes:
        lane, value = lanes.most_common(1)[0]
        if 2 * value > units[unit]:
            return lane
    return unit


def assign_units(cells, nets, macros):
    # Registers, clock gates and the cells that kept a hierarchical name
    labels = [seed_label(cell["name"]) for cell in cells]
    seeded = sum(label is not None for label in labels)
    macro_masters = {name: master for name, master, _ in macros}

    loads_of = defaultdict(list)
    for driver, loads in nets:
        if isinstance(driver, int):
            loads_of[driver].extend(loads)

    # Spare cells are a group by name only: a cell of the design that a metal
    # ECO made drive spare cells stays in its own unit, so spares count as no
    # load and cast no vote.
    def load_share(item):
        if isinstance(item, int):
            if labels[item] == "spare":
                return None
            if labels[item] is not None:
                return {labels[item]: 1.0}
            return share.get(item)
        unit = endpoint_unit(item, macro_masters)
        return {unit: 1.0} if unit else None

    # Fan-out shares, loads first
    # A cell's share of a unit is the mean of its loads' shares. Registers,
    # ports and macro pins count whole for their unit.
    share = {}
    state = [0] * len(cells)
    for start, label in enumerate(labels):
        if label is not None or state[start]:
            continue
        stack = [(start, iter(loads_of[start]))]
        state[start] = 1
        while stack:
            index, pending = stack[-1]
            for item in pending:
                if isinstance(item, int) and labels[item] is None and not state[item]:
                    state[item] = 1
                    stack.append((item, iter(loads_of[item])))
                    break
            else:
                stack.pop()
                total = Counter()
                count = 0
                for item in loads_of[index]:
                    part = load_share(item)
                    if part:
                        total.update(part)
                        count += 1
                if count:
                    share[index] = {unit: value / count for unit, value in total.items()}
                state[index] = 2

    split = 0
    for index, parts in share.items():
        labels[index] = decide(parts)
        split += labels[index] is None
    by_fanout = sum(label is not None for label in labels) - seeded

    # Cells that drive nothing with a unit (dummy clock loads, scan outputs)
    # take the unit of more than half of the labelled cells on their nets.
    neighbours = defaultdict(list)
    for driver, loads in nets:
        members = [item for item in [driver] + loads if isinstance(item, int)]
        if len(members) > VOTE_FANOUT:
            continue
        for member in members:
            if labels[member] is None and member not in share:
                neighbours[member].extend(other for other in members if other != member)
    changed = True
    while changed:
        changed = False
        for index, others in neighbours.items():
            if labels[index] is not None:
                continue
            votes = Counter(labels[other] for other in others if labels[other] not in (None, "spare"))
            if votes:
                labels[index] = decide(votes)
                changed = labels[index] is not None or changed
    by_neighbours = sum(label is not None for label in labels) - seeded - by_fanout

    for cell, label in zip(cells, labels):
        cell["label"] = label or "top"
        cell["unit"] = cell["label"].split(":")[0]
    print(f"{seeded} cells named by unit, {by_fanout} assigned by fan-out, {by_neighbours} by neighbours, "
          f"{labels.count(None)} left to the top level ({split} with a split fan-out)")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def flow_added(name):
    """Buffers and the like that the flow added after synthesis, by their names."""
    return seed_label(name) is None and not re.match(r"^_\d+_$", name)


def unit_statistics(cells):
    groups = defaultdict(list)
    for cell in cells:
        groups[cell["unit"]].append(cell)
        if cell["label"].startswith("lanes:"):
            groups["lane " + cell["label"].split(":")[1]].append(cell)
    statistics = {}
    for key, members in groups.items():
        areas = [(c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in members]
        centres_x = [(c["box"][0] + c["box"][2]) / 2 for c in members]
        centres_y = [(c["box"][1] + c["box"][3]) / 2 for c in members]
        total = sum(areas)
        statistics[key] = {
            "cells": len(members),
            "named": sum(seed_label(c["name"]) is not None for c in members),
            "added": sum(flow_added(c["name"]) for c in members),
            "area": total,
            "x": sum(a * x for a, x in zip(areas, centres_x)) / total,
            "y": sum(a * y for a, y in zip(areas, centres_y)) / total,
            "middle": (percentile(centres_x, 0.05), percentile(centres_x, 0.95),
                       percentile(centres_y, 0.05), percentile(centres_y, 0.95)),
            "box": (min(c["box"][0] for c in members), max(c["box"][2] for c in members),
                    min(c["box"][1] for c in members), max(c["box"][3] for c in members)),
        }
    return statistics


def print_statistics(statistics):
    print()
    print("Cells by unit: named by unit, added by the flow after synthesis (buffers), area in um2,")
    print("area-weighted centroid, the 5th to 95th percentile of the cell centres (middle 90%)")
    print("and the bounding box, in um.")
    print(f"{'unit':<10} {'cells':>6} {'named':>6} {'added':>6} {'area':>8} {'centroid x':>10} {'y':>6}   "
          f"{'middle 90% x':>15} {'y':>15}   {'bounding box x':>15} {'y':>15}")
    keys = [key for key, *_ in UNITS] + sorted(key for key in statistics if key.startswith("lane "))
    for key in keys:
        if key not in statistics:
            continue
        entry = statistics[key]
        middle = entry["middle"]
        box = entry["box"]
        print(f"{key:<10} {entry['cells']:>6} {entry['named']:>6} {entry['added']:>6} {entry['area']:>8.1f} "
              f"{entry['x']:>10.1f} "
              f"{entry['y']:>6.1f}   {middle[0]:>7.1f}{middle[1]:>8.1f} {middle[2]:>7.1f}{middle[3]:>8.1f}   "
              f"{box[0]:>7.1f}{box[1]:>8.1f} {box[2]:>7.1f}{box[3]:>8.1f}")
    print()


class Canvas:
    """A layout of boxes, polygons and texts on coloured layers, rendered by a KLayout view."""

    def __init__(self, area, width):
        self.area = area
        self.width = width
        self.scale = width / (area[2] - area[0])
        self.height = round((area[3] - area[1]) * self.scale)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, line))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, layer, x, y, string, halign="left", valign="bottom"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[halign]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[valign]
        self.top.shapes(layer).insert(label)

    def text_size(self, string):
        """Width and height of a text in um."""
        lines = string.split("\n")
        return (max(len(line) for line in lines) * CHAR_PIXELS / self.scale,
                len(lines) * LINE_PIXELS / self.scale)

    def render(self, path, core):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, self.width, self.height, 0, 1, 0, db.DBox(*self.area), False)

        # The core must not come out blank
        image = lay.PixelBuffer.read_png(path)
        left, bottom, right, top = [round(value) for value in self.pixels(core)]
        samples = [(x, y) for x in range(left, right, 5) for y in range(top, bottom, 5)]
        drawn = sum(image.pixel(x, y) & 0xffffff != 0xffffff for x, y in samples)
        print(f"{path}: {image.width()} x {image.height()} pixels, {drawn} of {len(samples)} samples "
              f"in the core drawn")
        if drawn < len(samples) // 20:
            fail(f"{path} shows almost nothing in the core")

    def pixels(self, box):
        """Pixel coordinates of a box in um: left, bottom, right, top."""
        return ((box[0] - self.area[0]) * self.scale, (self.area[3] - box[1]) * self.scale,
                (box[2] - self.area[0]) * self.scale, (self.area[3] - box[3]) * self.scale)


def picture_area(die):
    """Die with room for the edge labels around it and the legend below."""
    return (die[0] - 27.0, die[1] - 47.0, die[2] + 26.0, die[3] + 11.0)


def macro_label(name):
    """gen_bank[0] from gen_bank\\[0\\].u_bank.u_ram, u_mesh from u_mesh.u_ram."""
    return name.replace("\\", "").split(".")[0]


def draw_outlines(canvas, design, colour):
    canvas.box(canvas.layer(0x000000, colour, hollow=True), *design["die"])
    canvas.box(canvas.layer(0x000000, 0xc8c8c8, hollow=True), *design["core"])


def draw_macros(canvas, design, layer):
    """Outlines, with the bank names outside the die next to their row."""
    die = design["die"]
    for name, master, box in design["macros"]:
        canvas.box(layer, *box)
        label = macro_label(name)
        if master == "fakeregfile_128x64":
            x = (box[0] + box[2]) / 2
            if box[3] > (die[1] + die[3]) / 2:
                canvas.text(canvas.text_layer, x, die[3] + 0.8, label, "center", "bottom")
            else:
                canvas.text(canvas.text_layer, x, die[1] - 2.6, label, "center", "top")
        else:
            canvas.text(canvas.text_layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                        f"{label}\n{master}", "center", "center")


def pin_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                 "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def draw_pins(canvas, design):
    """Pin ticks outside the edges and a label per interface; returns legend rows."""
    die = design["die"]
    groups = defaultdict(list)
    for name, layer, box in design["pins"]:
        for group in PIN_GROUPS:
            if re.match(group[1], name):
                groups[group[0]].append((pin_edge(box, die), box))
                break
        else:
            fail(f"pin {name} is in no group")

    # The address pins stand one tick further out than the read data pins
    # they are mixed with, so that both spans can be seen.
    rows = []
    spans = defaultdict(list)
    line = LINE_PIXELS / canvas.scale
    for legend, pattern, colour, edge_label, label_row in PIN_GROUPS:
        pins = groups[legend]
        if not pins:
            fail(f"no pins in group {legend}")
        layer = canvas.layer(colour)
        offset = 2.0 if legend.startswith("AXI4 read address") else 0.0
        for edge, box in pins:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if edge == "west":
                canvas.box(layer, die[0] - 2.0 - offset, y - 0.05, die[0] - offset, y + 0.05)
            elif edge == "east":
                canvas.box(layer, die[2] + offset, y - 0.05, die[2] + 2.0 + offset, y + 0.05)
            elif edge == "south":
                canvas.box(layer, x - 0.12, die[1] - 2.0 - offset, x + 0.12, die[1] - offset)
            else:
                canvas.box(layer, x - 0.12, die[3] + offset, x + 0.12, die[3] + 2.0 + offset)
            spans[(edge_label, edge, label_row)].append(x if edge in ("south", "north") else y)

        for edge in sorted({edge for edge, _ in pins}):
            along = [(b[0] + b[2]) / 2 if edge in ("south", "north") else (b[1] + b[3]) / 2
                     for pin_side, b in pins if pin_side == edge]
            axis = "x" if edge in ("south", "north") else "y"
            count = f"{len(along)} pin" + ("s" if len(along) > 1 else "")
            span = f"{min(along):.1f} um" if len(along) == 1 else f"{min(along):.1f} to {max(along):.1f} um"
            rows.append((layer, f"{legend}: {count}, {edge}, {axis} {span}"))

    for (edge_label, edge, label_row), along in spans.items():
        middle = (min(along) + max(along)) / 2
        if edge == "west":
            canvas.text(canvas.text_layer, die[0] - 5.0, middle, edge_label, "right", "center")
        elif edge == "east":
            canvas.text(canvas.text_layer, die[2] + 3.0, middle, edge_label, "left", "center")
        elif edge == "south":
            canvas.text(canvas.text_layer, min(along), die[1] - 2.6 - label_row * line, edge_label, "left", "top")
        else:
            canvas.text(canvas.text_layer, min(along), die[3] + 2.6 + label_row * line, edge_label, "left", "bottom")
    return rows


def draw_legend(canvas, columns, x, y, column_width):
    """Swatch and text per row; a row without a layer is a note."""
    line = LINE_PIXELS / canvas.scale
    for number, rows in enumerate(columns):
        left = x + number * column_width
        for row, (layer, text) in enumerate(rows):
            top = y - row * line * 1.1
            if layer is not None:
                canvas.box(layer, left, top - line * 0.8, left + line * 0.9, top - line * 0.15)
            canvas.text(canvas.text_layer, left + line * 1.3, top - line * 0.5, text, "left", "center")


def units_picture(design, statistics, path):
    die = design["die"]
    canvas = Canvas(picture_area(die), IMAGE_WIDTH)
    draw_outlines(canvas, design, 0x000000)

    unit_layers = {key: canvas.layer(colour) for key, _, _, colour in UNITS}
    for cell in design["cells"]:
        canvas.box(unit_layers[cell["unit"]], *cell["box"])

    macro_layer = canvas.layer(0xffffff, 0x000000, hollow=True, line=2)
    label_background = canvas.layer(0xffffff, 0x000000)
    marker = canvas.layer(0x000000)

    # Spare groups
    ring = canvas.layer(0xffffff, 0x000000, hollow=True, line=2)
    groups = {}
    for cell in design["cells"]:
        if cell["unit"] == "spare":
            group = cell["name"].split("_")[1]
            x0, y0, x1, y1 = cell["box"]
            if group in groups:
                bx0, by0, bx1, by1 = groups[group]
                groups[group] = (min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1))
            else:
                groups[group] = (x0, y0, x1, y1)
    for x0, y0, x1, y1 in groups.values():
        canvas.box(ring, x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0)

    # Texts take the view's text colour. Their layer is white, which hides
    # the mark that the view draws at each text's origin.
    canvas.text_layer = canvas.layer(0xffffff)
    draw_macros(canvas, design, macro_layer)
    pin_rows = draw_pins(canvas, design)

    # Centroids of the units and of each lane
    for key, entry in statistics.items():
        if key in ("lanes", "banks", "top", "spare"):
            continue
        name = "AHB, config" if key == "config" else key
        x, y = entry["x"], entry["y"]
        canvas.box(marker, x - 0.6, y - 0.6, x + 0.6, y + 0.6)
        width, height = canvas.text_size(name)
        canvas.box(label_background, x + 1.0, y - height / 2, x + 1.6 + width, y + height / 2)
        canvas.text(canvas.text_layer, x + 1.3, y, name, "left", "center")

    canvas.text(canvas.text_layer, die[0], die[3] + 6.5,
                "wrp, signed database: standard cells by unit, fill, decap and tap cells hidden. "
                "Black squares mark the area centroids of the units and lanes.", "left", "bottom")

    units = []
    for key, text, _, _ in UNITS:
        count = statistics[key]["cells"] if key in statistics else 0
        units.append((unit_layers[key], f"{text}: {count:,} cells"))
    units.append((macro_layer, "macros: gen_bank[*] fakeregfile_128x64, u_mesh fakeram_256x128"))
    notes = [
        (None, "A cell without a unit in its name takes the unit that more than"),
        (None, "half of its fan-out reaches (registers, macro pins and ports of"),
        (None, "each unit); one that drives none, the unit of most cells on its nets."),
    ]
    draw_legend(canvas, [units, pin_rows + [(None, "")] + notes], die[0] - 20.0, die[1] - 10.5, 106.0)
    canvas.render(path, design["core"])


def clock_picture(design, path):
    die = design["die"]
    canvas = Canvas(picture_area(die), IMAGE_WIDTH)
    draw_outlines(canvas, design, 0x909090)

    # Colours of each clock: registers, wires, buffers, clock gates
    colours = {"core_clk": (0xf2c4be, 0xe8857a, 0xa31515, 0xffc107),
               "hclk": (0xc6d6f2, 0x6f9be0, 0x0d3c8c, 0x26c6da)}
    registers = {clock: canvas.layer(colour[0]) for clock, colour in colours.items()}
    wires = {clock: canvas.layer(colour[1]) for clock, colour in colours.items()}
    loads = {clock: canvas.layer(0xffffff, colour[2], hollow=True) for clock, colour in colours.items()}
    buffers = {clock: canvas.layer(colour[2]) for clock, colour in colours.items()}
    gates = {clock: canvas.layer(colour[3], 0x000000) for clock, colour in colours.items()}
    macro_layer = canvas.layer(0xffffff, 0xa0a0a0, hollow=True)
    label_background = canvas.layer(0xffffff, 0x000000)
    canvas.text_layer = canvas.layer(0xffffff)

    counts = defaultdict(Counter)
    depth = defaultdict(list)
    for cell in design["cells"]:
        if cell["role"] == "register" and cell["clock"] in colours:
            canvas.box(registers[cell["clock"]], *cell["box"])
            counts[cell["clock"]]["registers"] += 1
            depth[cell["clock"]].append(cell["level"] - 1)
    length = Counter()
    for clock, layer_name, box in design["wires"]:
        canvas.box(wires[clock], *box)
        length[clock] += max(box[2] - box[0], box[3] - box[1])

    # Tree cells are drawn as markers of about 1.2 um, larger than the cells
    # themselves, so that each one can be seen at this scale.
    first_level = []
    for cell in design["cells"]:
        clock = cell["clock"]
        if clock not in colours or cell["role"] == "register":
            continue
        x = (cell["box"][0] + cell["box"][2]) / 2
        y = (cell["box"][1] + cell["box"][3]) / 2
        if cell["role"] == "gate":
            canvas.polygon(gates[clock], [(x - 1.0, y), (x, y + 1.0), (x + 1.0, y), (x, y - 1.0)])
        elif cell["role"] == "load":
            canvas.box(loads[clock], x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        else:
            canvas.box(buffers[clock], x - 0.6, y - 0.6, x + 0.6, y + 0.6)
        counts[clock][cell["role"]] += 1
        if cell["level"] == 1:
            first_level.append((clock, cell["name"], x, y))

    draw_macros(canvas, design, macro_layer)
    draw_pins(canvas, design)
    for clock, name, x, y in first_level:
        label = f"{clock} first level: {name}"
        width, height = canvas.text_size(label)
        canvas.box(label_background, x + 1.0, y - height / 2, x + 1.6 + width, y + height / 2)
        canvas.text(canvas.text_layer, x + 1.3, y, label, "left", "center")
    canvas.text(canvas.text_layer, die[0], die[3] + 6.5,
                "wrp, signed database: clock trees of core_clk and hclk, fill, decap and tap cells hidden.",
                "left", "bottom")

    columns = []
    for clock in colours:
        tree = counts[clock]
        print(f"{clock}: {tree['buffer']} buffers, {tree['inverter']} inverters, {tree['load']} dummy loads, "
              f"{tree['gate']} clock gates, {tree['registers']} registers, {min(depth[clock])} to "
              f"{max(depth[clock])} tree cells above a register, {length[clock]:.0f} um of wire")
        columns.append([
            (buffers[clock], f"{clock} buffers and inverters: {tree['buffer'] + tree['inverter']:,}"),
            (gates[clock], f"{clock} clock gates (ICG): {tree['gate']}"),
            (loads[clock], f"{clock} dummy loads (drive nothing): {tree['load']}"),
            (wires[clock], f"{clock} wires: {length[clock] / 1000:.2f} mm"),
            (registers[clock], f"{clock} registers: {tree['registers']:,}"),
            (None, f"{clock}: {min(depth[clock])} to {max(depth[clock])} tree cells above a register"),
        ])
    columns[1].append((None, "Tree cells are drawn as markers larger than the cells."))
    draw_legend(canvas, columns, die[0] - 20.0, die[1] - 10.5, 106.0)
    canvas.render(path, design["core"])


def eco_picture(design, path):
    die = design["die"]
    canvas = Canvas(picture_area(die), IMAGE_WIDTH)
    draw_outlines(canvas, design, 0x909090)

    logic = canvas.layer(0xe6e6e6)
    free = canvas.layer(0x9e9e9e)
    used = canvas.layer(0xd62728, 0x000000)
    touched = canvas.layer(0xff7f0e, 0x000000)
    wires = canvas.layer(0x1f77b4)
    ring = canvas.layer(0xffffff, 0x606060, hollow=True)
    used_ring = canvas.layer(0xffffff, 0xd62728, hollow=True, line=2)
    macro_layer = canvas.layer(0xffffff, 0xa0a0a0, hollow=True)
    label_background = canvas.layer(0xffffff, 0x000000)
    canvas.text_layer = canvas.layer(0xffffff)

    for cell in design["cells"]:
        if not cell["name"].startswith("spare_g"):
            canvas.box(logic, *cell["box"])
    groups = {}
    used_groups = set()
    counts = Counter()
    for cell in design["cells"]:
        if not cell["name"].startswith("spare_g"):
            continue
        group = cell["name"].split("_")[1]
        x0, y0, x1, y1 = cell["box"]
        old = groups.get(group, (x0, y0, x1, y1))
        groups[group] = (min(x0, old[0]), min(y0, old[1]), max(x1, old[2]), max(y1, old[3]))
        if cell["name"] in design["eco_cells"]:
            used_groups.add(group)
            counts["used"] += 1
        elif not cell["master"].startswith("TIELO"):
            counts["free"] += 1
    for group, (x0, y0, x1, y1) in groups.items():
        canvas.box(used_ring if group in used_groups else ring, x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5)
    length = 0.0
    for _, _, box in design["eco_wires"]:
        canvas.box(wires, *box)
        length += max(box[2] - box[0], box[3] - box[1])

    # Cells are drawn as markers of about 1.2 um, so that each can be seen.
    for cell in design["cells"]:
        layer = None
        if cell["name"] in design["eco_cells"]:
            layer = used
        elif cell["name"] in design["eco_touched"]:
            layer = touched
        elif cell["name"].startswith("spare_g") and not cell["master"].startswith("TIELO"):
            canvas.box(free, *cell["box"])
        if layer is not None:
            x = (cell["box"][0] + cell["box"][2]) / 2
            y = (cell["box"][1] + cell["box"][3]) / 2
            canvas.box(layer, x - 0.6, y - 0.6, x + 0.6, y + 0.6)
    for group in sorted(used_groups):
        x0, y0, x1, y1 = groups[group]
        label = f"spare_{group}"
        width, height = canvas.text_size(label)
        canvas.box(label_background, x1 + 2.0, y0 - height / 2, x1 + 2.6 + width, y0 + height / 2)
        canvas.text(canvas.text_layer, x1 + 2.3, y0, label, "left", "center")

    draw_macros(canvas, design, macro_layer)
    draw_pins(canvas, design)
    canvas.text(canvas.text_layer, die[0], die[3] + 6.5,
                "wrp, metal ECO: the change list's wires over the spare groups, fill, decap and tap cells hidden.",
                "left", "bottom")
    missing = design["eco_cells"] - {cell["name"] for cell in design["cells"]}
    if missing:
        fail(f"change list cells not in the layout: {' '.join(sorted(missing))}")
    print(f"eco: {counts['used']} spare cells used in {len(used_groups)} groups, {counts['free']} left, "
          f"{len(design['eco_touched'])} other cells reconnected, {length:.0f} um of new wire")
    # Spares used and left by region: the west third (mesh RAM, read master,
    # AHB), the bank columns, the east third (lanes, packer), each split into
    # the north and south halves of the die
    banks = [box for name, master, box in design["macros"] if master == "fakeregfile_128x64"]
    bank_west = min(box[0] for box in banks)
    bank_east = max(box[2] for box in banks)
    middle = (die[1] + die[3]) / 2
    region_of = {}
    for group, (x0, y0, x1, y1) in groups.items():
        x = (x0 + x1) / 2
        column = "west" if x < bank_west else "east" if x > bank_east else "banks"
        region_of[group] = f"{'north' if (y0 + y1) / 2 >= middle else 'south'} {column}"
    regions = Counter()
    for cell in design["cells"]:
        if not cell["name"].startswith("spare_g") or cell["master"].startswith("TIELO"):
            continue
        region = region_of[cell["name"].split("_")[1]]
        regions[region, "used" if cell["name"] in design["eco_cells"] else "left"] += 1
    print("eco: spares by region (west of the banks, between them, east of them; north and south halves)")
    for region in sorted(set(region_of.values())):
        group_count = sum(1 for value in region_of.values() if value == region)
        print(f"eco:   {region:12s} {group_count:3d} groups {regions[region, 'used']:4d} used {regions[region, 'left']:4d} left")
    rows = [
        (used, f"spare cells used: {counts['used']}, in {len(used_groups)} groups (ringed in red)"),
        (free, f"spare cells left: {counts['free']}, in {len(groups)} groups"),
        (touched, f"cells of the design reconnected: {len(design['eco_touched'])}"),
        (wires, f"wires of the change list's nets: {length:.0f} um"),
        (None, "Changed cells are drawn as markers larger than the cells."),
    ]
    draw_legend(canvas, [rows], die[0] - 20.0, die[1] - 10.5, 106.0)
    canvas.render(path, design["core"])


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: layout_pictures.py DUMP UNITS.png CLOCK.png [ECO.png]")
    design = read_dump(sys.argv[1])
    assign_units(design["cells"], design["nets"], design["macros"])
    statistics = unit_statistics(design["cells"])
    print_statistics(statistics)
    units_picture(design, statistics, sys.argv[2])
    clock_picture(design, sys.argv[3])
    if len(sys.argv) == 5:
        if not design["eco_wires"]:
            fail("no change list wires in the dump")
        eco_picture(design, sys.argv[4])


if __name__ == "__main__":
    main()
