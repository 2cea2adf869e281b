# Floorplan picture for the documents: macros, and standard cells coloured by the unit they belong to.
# Run with KLayout's Python: DEF=... LEFS="..." PNG=... python floorplan_image.py
import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# unit colours, by the first level of the instance name
UNITS = [
    ("lanes", "lane columns and deskew", 0x3b6fd4),
    ("receive", "receive path and buffer", 0x2e9e4f),
    ("transmit_link", "replay buffer and credits", 0xe08a1e),
    ("transmit", "framer and arbiter", 0xc73636),
    ("training", "LTSSM, ordered sets, PIPE control", 0x8e44ad),
    ("config", "registers and counters", 0x8c6d46),
    ("clock", "clock tree", 0x111111),
    ("spare", "spare cells", 0x00b8d4),
]
UNIT_OF_PREFIX = {
    "lanes": "lanes",
    "receive": "receive",
    "transmit_link": "transmit_link",
    "transmit": "transmit",
    "ltssm": "training",
    "ordered_sets": "training",
    "pipe_outputs": "training",
    "pipe_control": "training",
    "registers": "config",
    "event_counters": "config",
    "microsecond_tick": "config",
}
SKIPPED_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts_|CTS_|clk_)", re.IGNORECASE)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units_per_micron = 1000.0
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            die = [value / units_per_micron for value in numbers[:4]]
        elif stripped.startswith("COMPONENTS"):
            section = "components"
        elif stripped.startswith("NETS") and not stripped.startswith("NETSPECIAL"):
            section = "nets"
        elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                if section == "components":
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if found:
                        name, master, x, y, orient = found.groups()
                        components[name] = (master, float(x) / units_per_micron, float(y) / units_per_micron, orient)
                else:
                    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
                    nets.append([pin for pin in pins if pin != "PIN"])
                statement = ""
    return die, components, nets


def unit_of_name(name):
    if CLOCK_NAMES.match(name):
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    prefix = re.split(r"[.\\\[]", name, maxsplit=1)[0]
    return UNIT_OF_PREFIX.get(prefix)


def assign_units(components, nets):
    unit = {name: unit_of_name(name) for name in components}
    neighbours = defaultdict(list)
    for pins in nets:
        if 1 < len(pins) <= 16:
            for pin in pins:
                neighbours[pin].extend(other for other in pins if other != pin)

    # unnamed logic takes the unit that most of its neighbours have
    for _ in range(4):
        changed = {}
        for name, current in unit.items():
            if current is not None:
                continue
            votes = Counter(unit.get(other) for other in neighbours.get(name, []))
            votes.pop(None, None)
            votes.pop("clock", None)
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        unit.update(changed)
    return unit


def main():
    lef_paths = os.environ["LEFS"].split()
    sizes = macro_sizes(lef_paths)
    die, components, nets = read_def(os.environ["DEF"])
    macro_masters = set(re.split(r"\s+", os.environ.get("MACROS", "fakeram_256x64 fakeram7_64x28")))
    unit = assign_units(components, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layer_of = {}
    for index, (key, _, _) in enumerate(UNITS):
        layer_of[key] = layout.layer(10 + index, 0)
    other_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    die_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)

    top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for name, (master, x, y, orient) in components.items():
        if SKIPPED_MASTERS.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in macro_masters:
            top.shapes(macro_layer).insert(box)
            label = master.replace("fakeram7_", "").replace("fakeram_", "")
            top.shapes(text_layer).insert(db.DText(label, x + 1, y + height / 2))
            continue
        layer = layer_of.get(unit.get(name), other_layer)
        top.shapes(layer).insert(box)

    # legend under the die
    legend_y = die[1] - 6
    legend_x = die[0]
    present = set(unit.values())
    for key, label, _ in UNITS:
        if key == "spare" and key not in present:
            continue
        top.shapes(layer_of[key]).insert(db.DBox(legend_x, legend_y, legend_x + 4, legend_y + 3))
        top.shapes(text_layer).insert(db.DText(label, legend_x + 5, legend_y + 1.5))
        legend_x += 12 + 1.6 * len(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "2.0")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()

    def add_layer(layer_index, colour, frame, pattern):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    add_layer(other_layer, 0xd8d8d8, 0xd8d8d8, 0)
    for key, _, colour in UNITS:
        add_layer(layer_of[key], colour, colour, 0)
    add_layer(macro_layer, 0x9a9a9a, 0x333333, 5)
    add_layer(die_layer, 0xffffff, 0x000000, 1)
    add_layer(text_layer, 0x000000, 0x000000, 0)

    view.zoom_box(db.DBox(die[0] - 2, die[1] - 9, die[2] + 2, die[3] + 2))
    width_px = int(os.environ.get("WIDTH", "1800"))
    height_px = int(width_px * (die[3] - die[1] + 11) / (die[2] - die[0] + 4))
    view.save_image(os.environ["PNG"], width_px, height_px)


main()
