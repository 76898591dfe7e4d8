#!/usr/bin/env python3
"""Give the block's LEF abstract its L outline.

The router writes the abstract of the bounding box. The notch is read off the routed DEF (the placement
blockage in the die's northeast corner and the layers blocked over it), and the abstract gets an OVERLAP
obstruction of the L and an obstruction over the notch on each blocked layer that it does not cover yet.
"""

import argparse
import re
import sys


def read_def(path):
    units = None
    die = None
    placement = []
    layers = {}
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
                if len(rect) != 4:
                    continue
                layer = re.search(r"LAYER (\S+)", line)
                if layer:
                    layers.setdefault(layer.group(1), []).append(tuple(rect))
                elif "PLACEMENT" in line:
                    placement.append(tuple(rect))
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, placement, layers


def find_notch(die, placement, layers):
    corner = [rect for rect in placement
              if rect[2] == die[2] and rect[3] == die[3] and rect[0] > die[0] and rect[1] > die[1]]
    if len(corner) != 1:
        sys.exit(f"expected one placement blockage in the die's northeast corner, found {len(corner)}")
    notch = corner[0]
    blocked = sorted(name for name, rects in layers.items()
                     if any(rect[2] == die[2] and rect[3] == die[3] and rect[0] >= notch[0] and rect[1] >= notch[1]
                            for rect in rects))
    if not blocked:
        sys.exit("no layer is blocked over the notch")
    return notch, blocked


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
        elif words[:1] == ["RECT"] and layer is not None:
            found[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    units, die, placement, layers = read_def(arguments.def_file)
    notch, blocked = find_notch(die, placement, layers)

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

    added = []
    if "OVERLAP" in present:
        print(f"{arguments.lef_out}: OVERLAP already given, left as written")
    else:
        # the L as two rectangles: the south half, and the northwest quarter above it
        south = (die[0], die[1], die[2], notch[1])
        northwest = (die[0], notch[1], notch[0], die[3])
        added += ["    LAYER OVERLAP ;\n", rect_line(south, units), rect_line(northwest, units)]
    for layer in blocked:
        covered = any(rect[0] <= notch[0] and rect[1] <= notch[1] and rect[2] >= notch[2] and rect[3] >= notch[3]
                      for rect in present.get(layer, []))
        if not covered:
            added += [f"    LAYER {layer} ;\n", rect_line(notch, units)]
    lines[obs_end:obs_end] = added

    with open(arguments.lef_out, "w") as handle:
        handle.writelines(lines)
    notch_text = " ".join(microns(value, units) for value in notch)
    added_layers = [line.split()[1] for line in added if line.split()[:1] == ["LAYER"]]
    print(f"{arguments.lef_out}: notch {notch_text}, blocked on {' '.join(blocked)}; "
          f"added {' '.join(added_layers) if added_layers else 'nothing'}")


if __name__ == "__main__":
    main()
