# Layout units and map drawing

import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by hierarchical instance prefix of the synthesized netlist, first match wins.
UNIT_PATTERNS = [
    ("input", r"u_input\."),
    ("walker", r"u_walker\."),
    ("cache", r"u_cache\."),
    ("setup", r"u_evaluator\.(u_setup|u_cb)\."),
    ("sequencer", r"u_evaluator\.u_sequencer\."),
    ("lane0_rf", r"u_evaluator\.g_lane\[0\]\.u_lane\.u_rf\."),
    ("lane0", r"u_evaluator\.g_lane\[0\]\."),
    ("lane1_rf", r"u_evaluator\.g_lane\[1\]\.u_lane\.u_rf\."),
    ("lane1", r"u_evaluator\.g_lane\[1\]\."),
    ("lane2_rf", r"u_evaluator\.g_lane\[2\]\.u_lane\.u_rf\."),
    ("lane2", r"u_evaluator\.g_lane\[2\]\."),
    ("writeback", r"u_evaluator\."),
    ("output", r"u_output\."),
    ("ring", r"u_(ring_node|core_regs)\."),
]
UNIT_REGEX = [(unit, re.compile(pattern)) for unit, pattern in UNIT_PATTERNS]

# legend text and colour of each unit, in legend order
UNIT_STYLE = {
    "input": ("input, slot allocator", 0x1f77b4),
    "walker": ("walker", 0x17becf),
    "cache": ("cache", 0x2ca02c),
    "setup": ("setup, constant buffer", 0xbcbd22),
    "sequencer": ("sequencer", 0x8c564b),
    "lane0": ("lane 0", 0xd62728),
    "lane0_rf": ("lane 0 register file", 0xff9896),
    "lane1": ("lane 1", 0xff7f0e),
    "lane1_rf": ("lane 1 register file", 0xffbb78),
    "lane2": ("lane 2", 0x9467bd),
    "lane2_rf": ("lane 2 register file", 0xc5b0d5),
    "writeback": ("evaluator write-back", 0xe377c2),
    "output": ("output, triangle queue", 0x393b79),
    "ring": ("ring node, core registers", 0x469990),
    "other": ("resets, unattributed", 0x000000),
    "flow": ("clock tree, repair, port buffers", 0xa0a0a0),
    "physical": ("taps, fill, decap", 0xf0f0f0),
}

LANES = ["lane0", "lane1", "lane2"]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Pins whose nets say nothing of a cell's unit: clocks, and the scan chains, which are stitched by
# location across units.
SKIPPED_PINS = {"CLK", "GCLK", "SI", "SE", "clk"}
MAX_ATTRIBUTION_FANOUT = 24


def unit_of(name):
    for unit, regex in UNIT_REGEX:
        if regex.match(name):
            return unit
    return "other"


def whole_unit(unit):
    return unit[:-3] if unit.endswith("_rf") else unit


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Component:
    __slots__ = ("name", "master", "x", "y", "width", "height", "unit", "synthesized", "kind")

    def __init__(self, name, master, x, y, width, height):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.unit = None
        self.synthesized = False
        self.kind = "cell"

    @property
    def center(self):
        return (self.x + self.width / 2, self.y + self.height / 2)

    @property
    def area(self):
        return self.width * self.height


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.nets = {}
        self.pins = {}


def read_def(path, sizes):
    design = Design()
    section = None
    statement = []
    net_name = None
    net_pins = []
    net_open = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS"):
                if net_name is not None:
                    design.nets[net_name] = net_pins
                section = None
                net_name = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design.die = tuple(n / design.dbu for n in numbers[:4])
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue

            if section in ("COMPONENTS", "PINS"):
                if words[0] == "-":
                    statement = words
                else:
                    statement += words
                if statement and statement[-1] == ";":
                    if section == "COMPONENTS":
                        add_component(design, statement, sizes)
                    else:
                        add_pin(design, statement)
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    if net_name is not None:
                        design.nets[net_name] = net_pins
                    net_name = unescape(words[1])
                    net_pins = []
                    net_open = True
                    words = words[2:]
                if net_open:
                    for index, word in enumerate(words):
                        if word == "+" or word == ";":
                            net_open = False
                            break
                        if word == "(" and index + 2 < len(words):
                            net_pins.append((unescape(words[index + 1]), words[index + 2]))
    return design


def add_component(design, words, sizes):
    name = unescape(words[1])
    master = words[2]
    if "(" not in words:
        return
    at = words.index("(")
    x = int(words[at + 1]) / design.dbu
    y = int(words[at + 2]) / design.dbu
    orient = words[at + 4]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    design.components[name] = Component(name, master, x, y, width, height)


def add_pin(design, words):
    name = unescape(words[1])
    if "PLACED" in words or "FIXED" in words:
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        design.pins[name] = (int(words[at + 2]) / design.dbu, int(words[at + 3]) / design.dbu)


def read_netlist_names(path):
    names = set()
    cell = re.compile(r"^\s+\w+\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def attribute_units(design, synthesized_names, macros):
    """Give every cell a unit: named cells by prefix, the rest by their neighbours."""
    components = design.components
    for component in components.values():
        component.synthesized = component.name in synthesized_names
        if component.master in macros:
            component.kind = "macro"
        elif PHYSICAL_CELL.match(component.master):
            component.kind = "physical"
        elif not component.synthesized:
            component.kind = "flow"
        if component.kind == "macro":
            component.unit = unit_of(component.name)
        elif component.synthesized and not re.fullmatch(r"_\d+_", component.name):
            component.unit = unit_of(component.name)

    # Neighbours over small signal nets, each weighted by how few other cells the net reaches.
    neighbours = defaultdict(lambda: defaultdict(float))
    for pins in design.nets.values():
        members = sorted({inst for inst, pin in pins
                          if inst in components and pin not in SKIPPED_PINS and components[inst].kind in ("cell", "flow")})
        if len(members) < 2 or len(members) > MAX_ATTRIBUTION_FANOUT:
            continue
        weight = 1.0 / (len(members) - 1)
        for inst in members:
            for other in members:
                if other != inst:
                    neighbours[inst][other] += weight

    # Spread the units outward from the named cells, one netlist step at a time, and let each
    # cell take the unit with the heaviest ties among the neighbours reached in earlier steps.
    frontier = sorted(name for name, component in components.items() if component.unit and component.kind != "macro")
    while frontier:
        votes = defaultdict(lambda: defaultdict(float))
        for name in frontier:
            unit = components[name].unit
            for other, weight in neighbours[name].items():
                if components[other].unit is None:
                    votes[other][unit] += weight
        frontier = sorted(votes)
        for name in frontier:
            components[name].unit = max(votes[name].items(), key=lambda item: (round(item[1], 6), item[0]))[0]

    for component in components.values():
        if component.unit is None:
            component.unit = "other"


class MapDrawing:
    """A layout of coloured boxes and text, saved as a PNG by KLayout's layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, layer, string, x, y, height, anchor="left", upright=False):
        region = self.font.text(string.upper(), self.layout.dbu, height)
        bounds = region.bbox()
        dx = {"left": 0, "center": -bounds.width() / 2, "right": -bounds.width()}[anchor]
        region = region.moved(db.Vector(int(dx), 0))
        if upright:
            region = region.transformed(db.Trans(db.Trans.R90))
        self.top.shapes(layer).insert(region.moved(db.Vector(int(x / self.layout.dbu), int(y / self.layout.dbu))))
        return bounds.width() * self.layout.dbu

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        x1, y1, x2, y2 = view_box
        height = int(round(width * (y2 - y1) / (x2 - x1)))
        view.zoom_box(db.DBox(x1, y1, x2, y2))
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image(path, width, height)
        print(f"wrote {path} ({width} x {height})")


def faded(colour, fade):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(round(c + (255 - c) * fade)) for c in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw_units(drawing, design, fade=0.0):
    """Draw every row cell in its unit's colour, and return the layer of each unit."""
    # Taps and fill go first and inserted buffers last, because a pixel shows only the last layer
    # drawn in it, and fill would otherwise hide the units.
    order = ["physical"] + [unit for unit in UNIT_STYLE if unit not in ("physical", "flow")] + ["flow"]
    layers = {unit: drawing.layer(faded(UNIT_STYLE[unit][1], fade)) for unit in order}
    for component in design.components.values():
        if component.kind == "macro":
            continue
        unit = component.kind if component.kind in ("flow", "physical") else component.unit
        drawing.box(layers[unit], component.x, component.y,
                    component.x + component.width, component.y + component.height)
    return layers


def draw_macros(drawing, design, text_layer, outline_layer):
    """Outline and name each macro, and draw the die's outline."""
    for component in design.components.values():
        if component.kind != "macro":
            continue
        x1, y1 = component.x, component.y
        x2, y2 = x1 + component.width, y1 + component.height
        drawing.box(outline_layer, x1, y1, x2, y2)
        label = macro_label(component.name)
        if y2 - y1 > 1.5 * (x2 - x1):
            height = min(5.0, 0.5 * (x2 - x1), 0.9 * (y2 - y1) / len(label) / 0.75)
            drawing.text(text_layer, label, (x1 + x2) / 2 + height / 2, (y1 + y2) / 2, height,
                         anchor="center", upright=True)
        else:
            height = min(5.0, 0.5 * (y2 - y1), 0.9 * (x2 - x1) / len(label) / 0.75)
            drawing.text(text_layer, label, (x1 + x2) / 2, (y1 + y2) / 2 - height / 2, height, anchor="center")


def draw_legend(drawing, design, entries, text_layer, title=""):
    """Draw swatches and labels right of the die, and return the box that the picture must show."""
    die_x1, die_y1, die_x2, die_y2 = design.die
    entry = (die_y2 - die_y1) / max(len(entries) + 1, 18)
    legend_x = die_x2 + 0.03 * (die_x2 - die_x1)
    swatch = 0.6 * entry
    legend_width = 0
    for row, (layer, label) in enumerate(entries):
        y = die_y2 - (row + 1) * entry
        if layer is not None:
            drawing.box(layer, legend_x, y, legend_x + swatch, y + swatch)
        text_width = drawing.text(text_layer, label, legend_x + 1.5 * swatch, y + 0.1 * swatch, 0.5 * entry)
        legend_width = max(legend_width, 1.5 * swatch + text_width)
    top = die_y2
    if title:
        drawing.text(text_layer, title, die_x1, die_y2 + 0.4 * entry, 0.6 * entry)
        top = die_y2 + 1.3 * entry
    margin = 0.02 * (die_x2 - die_x1)
    return (die_x1 - margin, die_y1 - margin, legend_x + legend_width + 2 * margin, top + margin)


def default_lefs(platform):
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef")
             for macro in ("fakeram_256x64", "fakeram7_64x21", "fakeregfile_128x64")]
    return lefs


MACRO_MASTERS = {"fakeram_256x64", "fakeram7_64x21", "fakeregfile_128x64"}


def macro_label(name):
    match = re.match(r"u_store\.u_bank(\d+)", name)
    if match:
        return f"store {match.group(1)}"
    match = re.match(r"u_cache\.u_tag_way(\d+)", name)
    if match:
        return f"tag {match.group(1)}"
    match = re.match(r"u_output\.u_fifo_bank(\d+)", name)
    if match:
        return f"fifo {match.group(1)}"
    return name.split(".")[0]


def load_design(def_path, netlist_path, platform):
    print(f"reading {def_path}")
    design = read_def(def_path, read_lef_sizes(default_lefs(platform)))
    print(f"  {len(design.components)} components, {len(design.nets)} nets, {len(design.pins)} pins")
    print(f"reading {netlist_path}")
    names = read_netlist_names(netlist_path)
    attribute_units(design, names, MACRO_MASTERS)
    counts = Counter(c.unit for c in design.components.values() if c.kind == "cell")
    print("  cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    return design
