#!/usr/bin/env python3
"""Give the block's LEF abstract its L outline.

The router writes the abstract of the bounding box, with every layer in use blocked over all of it. The notch is
read off the routed DEF (the placement blockage in the die's northeast corner). The notch is no part of the block,
because the chip's DAC interface sits there, so every obstruction is cut back to the L and the abstract gets an
OVERLAP obstruction of the L. The block's own routing blockage over the notch stays in its DEF only.

The table of cut-outs from the abstract's script takes each pin out of the obstruction on its own layer, and adds
the block's wire shapes that lie in those cut-outs to their pins as a second port.
"""

import argparse
import re
import sys


def read_def(path):
    units = None
    die = None
    placement = []
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    sys.exit(f"{path}: the die area is not a rectangle")
                die = tuple(points)
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                rect = [int(number) for pair in pairs for number in pair]
                if len(rect) == 4 and "PLACEMENT" in line:
                    placement.append(tuple(rect))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, placement


def find_notch(die, placement):
    corner = [rect for rect in placement
              if rect[2] == die[2] and rect[3] == die[3] and rect[0] > die[0] and rect[1] > die[1]]
    if len(corner) != 1:
        sys.exit(f"expected one placement blockage in the die's northeast corner, found {len(corner)}")
    return corner[0]


def cut(rect, notch):
    """The pieces of a rectangle that lie outside the notch."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if min(x1, nx1) <= max(x0, nx0) or min(y1, ny1) <= max(y0, ny0):
        return [rect]
    pieces = [(x0, y0, x1, max(y0, ny0)), (x0, min(y1, ny1), x1, y1),
              (x0, max(y0, ny0), max(x0, nx0), min(y1, ny1)), (min(x1, nx1), max(y0, ny0), x1, min(y1, ny1))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def subtract(rect, holes):
    """A rectangle less the holes, as rectangles: vertical slabs, with neighbours of equal spans joined."""
    x0, y0, x1, y1 = rect
    holes = [hole for hole in holes if hole[0] < x1 and hole[2] > x0 and hole[1] < y1 and hole[3] > y0]
    if not holes:
        return [rect]
    edges = sorted({x0, x1} | {min(max(hole[0], x0), x1) for hole in holes} | {min(max(hole[2], x0), x1) for hole in holes})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = [(y0, y1)]
        for hole in holes:
            if hole[0] <= left and hole[2] >= right:
                spans = [piece for low, high in spans
                         for piece in ((low, min(high, hole[1])), (max(low, hole[3]), high)) if piece[1] > piece[0]]
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def read_cutouts(path):
    cutouts = {}
    wires = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["kind", "layer", "pin", "x0", "y0", "x1", "y1"]:
            sys.exit(f"{path}: not a table of cut-outs")
        for line in handle:
            kind, layer, pin, *box = line.rstrip("\n").split("\t")
            box = tuple(int(value) for value in box)
            if kind == "cut":
                cutouts.setdefault(layer, []).append(box)
            elif kind == "wire":
                wires.setdefault(pin, {}).setdefault(layer, []).append(box)
            else:
                sys.exit(f"{path}: unknown kind {kind}")
    return cutouts, wires


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]


def wire_port(layers, units):
    """The second port of a pin: its wire shapes, less those that another of them holds."""
    lines = ["    PORT\n"]
    for layer, boxes in sorted(layers.items()):
        boxes = sorted(set(boxes))
        kept = [box for box in boxes if not any(other != box and inside(box, other) for other in boxes)]
        lines.append(f"      LAYER {layer} ;\n")
        lines += ["  " + rect_line(box, units) for box in kept]
    lines.append("    END\n")
    return lines


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect_line(rect, units):
    return "      RECT  " + " ".join(microns(value, units) for value in rect) + " ;\n"


def obstruction_layers(lines, start, end, units):
    found = {}
    layer = None
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer is not None and len(words) == 6:
            found[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif words:
            sys.exit(f"obstruction statement not understood: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--cutouts", required=True, help="table of pin cut-outs and wire shapes, database units")
    arguments = parser.parse_args()

    units, die, placement = read_def(arguments.def_file)
    notch = find_notch(die, placement)
    # the abstract counts from the die's lower left corner
    notch = (notch[0] - die[0], notch[1] - die[1], notch[2] - die[0], notch[3] - die[1])
    width, height = die[2] - die[0], die[3] - die[1]

    with open(arguments.lef_in) as handle:
        lines = handle.readlines()
    try:
        macro = lines.index(f"MACRO {arguments.macro}\n")
        macro_end = lines.index(f"END {arguments.macro}\n", macro)
    except ValueError:
        sys.exit(f"{arguments.lef_in}: no macro {arguments.macro}")
    obs = [index for index in range(macro, macro_end) if lines[index].strip() == "OBS"]
    if len(obs) > 1:
        sys.exit(f"{arguments.lef_in}: more than one OBS in {arguments.macro}")
    if obs:
        obs_start = obs[0]
        obs_end = next(index for index in range(obs_start, macro_end) if lines[index].strip() == "END")
    else:
        lines[macro_end:macro_end] = ["  OBS\n", "  END\n"]
        obs_start, obs_end = macro_end, macro_end + 1
    present = obstruction_layers(lines, obs_start + 1, obs_end, units)

    # the L as two rectangles: the south half, and the northwest quarter above it
    present["OVERLAP"] = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]
    cutouts, wires = read_cutouts(arguments.cutouts)
    unknown = sorted(set(cutouts) - set(present))
    if unknown:
        sys.exit(f"{arguments.lef_in}: cut-outs on {' '.join(unknown)}, which has no obstruction")
    written = []
    trimmed = []
    for layer, rects in present.items():
        pieces = [piece for rect in rects for piece in cut(rect, notch)]
        if pieces != rects:
            trimmed.append(layer)
        if layer != "OVERLAP":
            pieces = [piece for rect in pieces for piece in subtract(rect, cutouts.get(layer, []))]
        written.append(f"    LAYER {layer} ;\n")
        written += [rect_line(piece, units) for piece in pieces]
    lines[obs_start + 1:obs_end] = written

    # second ports, from the last pin up so that the line numbers ahead stay valid
    pins = {}
    for index in range(macro, obs_start):
        words = lines[index].split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pins[words[1]] = index
    missing = sorted(set(wires) - set(pins))
    if missing:
        sys.exit(f"{arguments.lef_in}: wire shapes for pins that are not there: {' '.join(missing)}")
    for pin in sorted(wires, key=pins.get, reverse=True):
        end = lines.index(f"  END {pin}\n", pins[pin])
        lines[end:end] = wire_port(wires[pin], units)

    with open(arguments.lef_out, "w") as handle:
        handle.writelines(lines)
    notch_text = " ".join(microns(value, units) for value in notch)
    print(f"{arguments.lef_out}: notch {notch_text} left open; obstructions cut back to the L on "
          f"{' '.join(trimmed) if trimmed else 'no layer'}")
    counts = ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(cutouts.items()))
    print(f"{arguments.lef_out}: pin cut-outs {counts}; {len(wires)} pins with a second port of wire shapes")


if __name__ == "__main__":
    main()
