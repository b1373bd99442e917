#!/usr/bin/env python3
"""Draw a placed DEF as a PNG, cells coloured by unit, with KLayout.

Registers carry their unit in their names. A gate named by synthesis takes the unit that most of
the cells on its nets have, so the picture shows where each unit's logic went."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEF_FILES = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef")

# Units by instance name, first match wins
UNITS = [
    ("lane 0", r"u_lane\\?\[0\\?\]\.", 0x1f77b4),
    ("lane 1", r"u_lane\\?\[1\\?\]\.", 0x2ca02c),
    ("lane 2", r"u_lane\\?\[2\\?\]\.", 0x9467bd),
    ("lane 3", r"u_lane\\?\[3\\?\]\.", 0x17becf),
    ("input", r"u_in\.", 0xff7f0e),
    ("rate control", r"u_rate\.", 0xd62728),
    ("configuration", r"u_cfg\.", 0xe377c2),
    ("packer", r"u_packer\.", 0xbcbd22),
    ("clocks and resets", r"u_(clk_div|rst_core|rst_cfg)\.", 0x8c564b),
]
COLOURS = {"other": 0xb0b0b0, "macro": 0x404040, "pin": 0xff0000, "outline": 0x000000}


def master_sizes(platform):
    sizes = {}
    for name in LEF_FILES:
        master = None
        with open(os.path.join(platform, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    nets = []
    net = None
    section = None
    pin = {}
    member = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                if net is not None:
                    net.extend(name for name in member.findall(line) if name != "PIN")
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"supply": "SPECIAL" in words}
                elif "LAYER" in words and "box" not in pin:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    pin["box"] = numbers[-4:]
                elif "PLACED" in words or "FIXED" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if not pin.get("supply") and "box" in pin:
                        pins.append((numbers[0], numbers[1], pin["box"]))
    return units, die, components, pins, nets


def units_by_net(components, nets, patterns):
    """Name the unit of every cell; unnamed gates take the unit most of their net neighbours have."""
    unit = {}
    for name, master, *_ in components:
        label = next((label for pattern, label in patterns if pattern.match(name)), None)
        if label:
            unit[name] = label
    for _ in range(4):
        votes = {}
        for net in nets:
            if len(net) > 64:
                continue
            labels = [unit[name] for name in net if name in unit]
            if not labels:
                continue
            for name in net:
                if name not in unit:
                    for label in labels:
                        votes.setdefault(name, {}).setdefault(label, 0)
                        votes[name][label] += 1
        if not votes:
            break
        for name, counts in votes.items():
            unit[name] = max(counts, key=counts.get)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = master_sizes(platform)
    units, die, components, pins, nets = read_def(args.def_file)
    if die is None or not components:
        sys.exit(f"error: {args.def_file} has no die area or no placed components")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    cell = layout.create_cell("picture")
    names = [unit[0] for unit in UNITS] + list(COLOURS)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    patterns = [(re.compile(pattern), name) for name, pattern, _ in UNITS]
    unit_of = units_by_net(components, nets, patterns)

    drawn = 0
    for name, master, x, y, orient in components:
        # Taps, decaps and fill would hide the units
        if master.startswith(("TAPCELL", "DECAP", "FILLER")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith("fakeram"):
            unit = "macro"
        else:
            unit = unit_of.get(name, "other")
        cell.shapes(layers[unit]).insert(box)
        drawn += 1

    # Pins, enlarged to be seen
    mark = 2 * units
    for x, y, box in pins:
        centre_x = x + (box[0] + box[2]) // 2
        centre_y = y + (box[1] + box[3]) // 2
        cell.shapes(layers["pin"]).insert(db.Box(centre_x - mark // 2, centre_y - mark // 2,
                                                 centre_x + mark // 2, centre_y + mark // 2))

    outline = db.Box(*die)
    cell.shapes(layers["outline"]).insert(db.Path([outline.p1, db.Point(outline.left, outline.top), outline.p2,
                                                   db.Point(outline.right, outline.bottom), outline.p1], units // 2))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {unit[0]: unit[2] for unit in UNITS}
    colours.update(COLOURS)
    view.clear_layers()
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    height = int(args.width * outline.height() / outline.width())
    view.zoom_box(outline.to_dtype(layout.dbu).enlarged(2.0, 2.0))
    view.save_image(args.png_file, args.width, height)
    print(f"{args.png_file}: {drawn} instances drawn, {len(pins)} pins, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
