#!/usr/bin/env python3
"""Picture of a routed DEF by cell class: macros, clock gates, registers behind a gate, other registers, logic."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

CLASSES = [
    ("logic", 0x505050),
    ("register", 0x3070ff),
    ("gated register", 0x30d050),
    ("clock gate", 0xff3030),
    ("macro", 0xc0c0c0),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def sizes(lef_files):
    found = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                match = MACRO_SIZE.match(line)
                if match and name:
                    found[name] = (float(match.group(1)), float(match.group(2)))
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for record in section.split(";"):
        match = COMPONENT.match(" ".join(record.split()))
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for record in section.split(";"):
        head = record.split("+")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return units, die, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    cell_size = sizes(args.lef)
    units, die, components, nets = read_def(args.def_file)

    # the driver of each net and the net on each clock pin
    driver = {}
    clock_net = {}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "GCLK"):
                driver[net] = (inst, pin)
            elif pin == "CLK":
                clock_net[inst] = net
            elif pin == "A":
                input_net[inst] = net

    def gated(net):
        for _ in range(64):
            if net not in driver:
                return False
            inst, pin = driver[net]
            if pin == "GCLK":
                return True
            if inst not in input_net:
                return False
            net = input_net[inst]
        sys.exit(f"clock net {net}: no root within 64 buffers")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(CLASSES)}
    counts = dict.fromkeys(layers, 0)
    for name, (master, x, y, orient) in components.items():
        if master not in cell_size:
            sys.exit(f"{name}: no LEF size of {master}")
        if re.match(r"sg13g2_(decap|fill)", master):
            continue
        width, height = (round(value * units) for value in cell_size[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if master.startswith("RM_"):
            kind = "macro"
        elif master == "sg13g2_slgcp_1":
            kind = "clock gate"
        elif name in clock_net and "dfr" in master:
            kind = "gated register" if gated(clock_net[name]) else "register"
        else:
            kind = "logic"
        counts[kind] += 1
        grow = 3 * units if kind == "clock gate" else 0
        top.shapes(layers[kind]).insert(db.Box(x - grow, y - grow, x + width + grow, y + height + grow))
    top.shapes(layers["logic"]).insert(db.Box(die[0], die[1], die[0] + 1, die[1] + 1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for (kind, color) in CLASSES:
        node = lay.LayerProperties()
        node.source = f"{CLASSES.index((kind, color)) + 1}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print("picture: " + ", ".join(f"{counts[kind]} {kind}" for kind, _ in CLASSES) + f", {args.png}")


if __name__ == "__main__":
    main()
