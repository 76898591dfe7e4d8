import re
import sys

import pya

settings = {name: globals().get(name, "") for name in
            ("def_file", "gds_file", "tech_file", "map_file", "lef_files", "cell_gds", "top")}
missing = [name for name, value in settings.items() if not value]
if missing:
    sys.exit(f"gds merge: missing -rd {', '.join(missing)}")

lef_files = settings["lef_files"].split()
cell_gds = settings["cell_gds"].split()
top_name = settings["top"]

# reader options from the platform's technology, with every path given in full
technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.map_file = settings["map_file"]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Macros come from their GDS, never from LEF geometry, so a master without a layout shows up as an empty cell
# rather than as its abstract.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: no cell {top_name} in {settings['def_file']}")

errors = []

# every cell is under the top
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")

# masters placed by the DEF
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
via_prefix = "VIA_"
masters = {name: count for name, count in placed.items() if not name.startswith(via_prefix)}
vias = {name: count for name, count in placed.items() if name.startswith(via_prefix)}
for name in sorted(masters):
    if layout.cell(name).is_empty():
        errors.append(f"master {name} has no layout in {' '.join(cell_gds)}")

# The SRAM layouts carry a few empty bit-cell subcells of their own; those are listed, not failed.
placed_cells = set(masters)
empty_below = sorted(cell.name for cell in layout.each_cell()
                     if cell.is_empty() and not cell.name.startswith(via_prefix) and cell.name not in placed_cells
                     and cell.cell_index() != top.cell_index())

# Via count against the DEF's routing. A via is the name that follows a point, so the count does not depend on the
# LEF files that the reader was given.
via_after_point = re.compile(r"\)\s+([A-Za-z_][^\s();]*)")
not_vias = {"RECT", "MASK", "VIRTUAL"}
section = None
expected = 0
signal_expected = 0
with open(settings["def_file"]) as handle:
    for line in handle:
        if line.startswith(("NETS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section:
            count = sum(1 for name in via_after_point.findall(line) if name not in not_vias)
            expected += count
            if section == "NETS":
                signal_expected += count
found_vias = sum(vias.values())
for name in sorted(vias):
    if layout.cell(name).is_empty():
        errors.append(f"via {name} has no shapes")
if found_vias != expected:
    errors.append(f"{found_vias} vias in the GDS, {expected} in the DEF")

# Pin shapes carry their name as text on the metal's label datatype (25). The same text goes on the pin datatype
# (2) as well, because the kit's Magic rules make ports only of texts there and the sign-off extracts with Magic.
pin_layers = {}
for info in layout.layer_infos():
    if info.datatype == 25 and layout.find_layer(info.layer, 2) is not None:
        pin_layers[layout.layer(info)] = layout.layer(info.layer, 2)
port_texts = {}
for label_layer, pin_layer in pin_layers.items():
    for shape in top.shapes(label_layer).each(pya.Shapes.STexts):
        top.shapes(pin_layer).insert(shape.text)
        port_texts[shape.text.string] = port_texts.get(shape.text.string, 0) + 1

pins = []
with open(settings["def_file"]) as handle:
    in_pins = False
    for line in handle:
        if line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            pins.append(line.split()[1])
unlabelled = [name for name in pins if name.replace("\\", "") not in port_texts]
if unlabelled:
    errors.append(f"{len(unlabelled)} ports without a label, first {', '.join(unlabelled[:5])}")

# The DEF reader draws the boundary over the die area, notch included, where the chip's DAC interface sits. It is
# drawn again as the L: the die area less the placement blockage in its northeast corner.
with open(settings["def_file"]) as handle:
    def_text = handle.read()
die_match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", def_text, re.M)
blockage_match = re.search(r"^BLOCKAGES\b(.*?)^END BLOCKAGES", def_text, re.M | re.S)
if die_match is None or blockage_match is None:
    sys.exit("gds merge: the DEF has no rectangular die area or no blockages")
die = [int(value) for value in die_match.groups()]
notches = [[int(value) for value in rect] for rect in
           re.findall(r"- PLACEMENT RECT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockage_match.group(1))]
notches = [rect for rect in notches if rect[2:] == die[2:] and rect[0] > die[0] and rect[1] > die[1]]
if len(notches) != 1:
    errors.append(f"{len(notches)} placement blockages in the die's northeast corner, expected one")
boundary_area = None
boundary_info = pya.LayerInfo(189, 4)
boundary_layer = layout.find_layer(boundary_info)
boundary = [] if boundary_layer is None else list(top.shapes(boundary_layer).each())
dbu_per_def = 1.0 / (layout.dbu * int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1)))
die_box = pya.Box(*[round(value * dbu_per_def) for value in die])
if len(boundary) != 1 or boundary[0].bbox() != die_box:
    errors.append(f"expected one boundary shape over the die area on {boundary_info}, found {len(boundary)}")
elif len(notches) == 1:
    notch_x, notch_y = (round(value * dbu_per_def) for value in notches[0][:2])
    outline = pya.Polygon([pya.Point(die_box.left, die_box.bottom), pya.Point(die_box.right, die_box.bottom),
                           pya.Point(die_box.right, notch_y), pya.Point(notch_x, notch_y),
                           pya.Point(notch_x, die_box.top), pya.Point(die_box.left, die_box.top)])
    top.shapes(boundary_layer).erase(boundary[0])
    top.shapes(boundary_layer).insert(outline)
    boundary_area = outline.area() * layout.dbu ** 2

layout.write(settings["gds_file"])

print(f"gds merge: {settings['gds_file']}")
print(f"  {sum(masters.values())} instances of {len(masters)} masters")
print(f"  {found_vias} vias, {expected} in the DEF of which {signal_expected} on signal nets")
print(f"  {len(pins)} ports, {sum(port_texts.values())} port labels")
if boundary_area is not None:
    print(f"  boundary drawn as the L, {boundary_area:.0f} um2")
if empty_below:
    print(f"  empty cells inside the macros' layouts: {', '.join(empty_below)}")
for error in errors:
    print(f"  error: {error}")
sys.exit(1 if errors else 0)
