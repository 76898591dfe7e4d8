#!/usr/bin/env python3
"""Holds a placed DEF of the block to the floorplan and scan targets; exits 1 on any failure."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS_NAMES = [
    "platform_dir", "sram_dir", "sram_masters", "target_utilization",
    "core_margin_x", "core_margin_y", "track_pitch_x", "track_pitch_y",
    "signal_layers", "blocked_layers", "notch_spacing", "halo_pin_edge",
    "halo_other_edge", "dac_first_offset", "dac_south_pitch", "dac_west_pitch",
    "dac_south_layer", "dac_west_layer", "scan_clocks", "scan_twins",
    "scan_out_gate", "first_stage_patterns", "spare_group", "spare_reach", "spare_clock",
    "tie_low_cell", "tie_high_cell", "tie_fanout", "antenna_cell", "decap_cells", "decap_prefix", "fill_cells",
]

WEST_PORTS = ["clk", "rst_n", "tx_*", "frame_*"]
SOUTH_PORTS = ["ring_*", "test_mode", "scan_*"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# filler cells of a routed DEF count as free area
FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def read_settings(path):
    names = " ".join(SETTINGS_NAMES)
    script = "source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % (path, names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.replace("{", " ").replace("}", " ").split()


def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                macros[name]["inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": [],
              "special_layers": set(), "special_shapes": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"].append((match.group(1), int(match.group(4)), match.group(5)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        boxes = []
        if placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            for layer, x1, y1, x2, y2 in shapes:
                xs = sorted((x + int(x1), x + int(x2))) if placed.group(4) in ("N", "S", "FN", "FS") else sorted((x + int(y1), x + int(y2)))
                ys = sorted((y + int(y1), y + int(y2))) if placed.group(4) in ("N", "S", "FN", "FS") else sorted((y + int(x1), y + int(x2)))
                boxes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][words[1]] = {"boxes": boxes, "use": use.group(1) if use else "SIGNAL"}

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        kind = re.search(r"- (LAYER (\S+)|PLACEMENT)", statement)
        if not kind:
            continue
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["blockages"].append((kind.group(2) or "PLACEMENT", *map(int, rect)))

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        for layer, width, coordinates in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?:\( [-\d* ]+ \)\s*)+)", statement):
            design["special_layers"].add(layer)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", coordinates)
            if len(points) == 2 and "*" not in points[1]:
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                half = int(width) // 2
                design["special_shapes"].append((layer, min(x1, x2) - half,
                                                 min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        body = statement.split("+ ROUTED")[0]
        terminals = re.findall(r"\( (\S+) (\S+) \)", body)
        routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        design["nets"][words[1]] = {"terminals": terminals, "layers": routed_layers}
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1
        return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def matches(name, patterns):
    return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="chain order file of the stitched design")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--netlist", help="synthesized netlist, whose utilization on this L must be near the target")
    parser.add_argument("--netlist-tolerance", type=float, default=0.02)
    parser.add_argument("--utilization-low", type=float, default=-0.03,
                        help="least placed utilization, relative to the target")
    parser.add_argument("--utilization-high", type=float, default=0.12,
                        help="largest placed utilization, relative to the target (scan twins and repair buffers)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = {}
    read_lef(os.path.join(settings["platform_dir"], "lef", "sg13g2_stdcell.lef"), masters)
    sram_masters = tcl_list(settings["sram_masters"])
    for master in sram_masters:
        read_lef(os.path.join(settings["sram_dir"], "lef", master + ".lef"), masters)
    design = read_def(args.def_file)
    checker = Checker()
    check = checker.check
    units = design["units"]

    def um(value):
        return value / units

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check((x0, y0) == (0, 0), f"die is a rectangle from the origin, {um(width):.2f} x {um(height):.2f} um")
    half_x, half_y = width // 2, height // 2
    notch = (half_x, half_y, x1, y1)
    l_area = 0.75 * um(width) * um(height)

    # utilization on the L
    cell_area = macro_area = 0.0
    macros = {}
    cells = {}
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if component["master"] in sram_masters:
            macro_area += area
            macros[name] = component
        else:
            cells[name] = component
            if not component["master"].startswith(FILLER_PREFIXES):
                cell_area += area
    check(not unknown, f"every component has a LEF master{'' if not unknown else ': missing ' + ' '.join(sorted(unknown))}")
    target = float(settings["target_utilization"])
    utilization = (cell_area + macro_area) / l_area
    check(target + args.utilization_low <= utilization <= target + args.utilization_high,
          f"utilization on the L {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"L {l_area:.0f} um2), target {100 * target:.0f}%")

    if args.netlist:
        synthesized = 0.0
        with open(args.netlist) as netlist:
            for line in netlist:
                match = re.match(r"\s*(\w+)\s+\S", line)
                if match and match.group(1) in masters:
                    size = masters[match.group(1)]["size"]
                    synthesized += size[0] * size[1]
        check(abs(synthesized / l_area - target) <= args.netlist_tolerance,
              f"utilization of the synthesized netlist on the L {100 * synthesized / l_area:.1f}% "
              f"({synthesized:.0f} um2), target {100 * target:.0f}% within {100 * args.netlist_tolerance:.0f} points")

    def box_of(component):
        size = masters[component["master"]]["size"]
        x, y = component["location"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = size[::-1]
        return (x, y, x + round(size[0] * units), y + round(size[1] * units))

    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    check(not unplaced, f"every component is placed ({len(unplaced)} not)")
    if unplaced:
        return 1

    # notch
    spacing = round(float(settings["notch_spacing"]) * units)
    blocked = notch_inner = (notch[0] + spacing, notch[1] + spacing, x1, y1)
    for layer in tcl_list(settings["blocked_layers"]):
        check(any(b[0] == layer and covers(b[1:], blocked) for b in design["blockages"]),
              f"notch blocked on {layer}")
    check(any(b[0] == "PLACEMENT" and covers(b[1:], notch) for b in design["blockages"]),
          "notch blocked for placement")
    inside = [name for name, component in design["components"].items() if overlaps(box_of(component), notch)]
    check(not inside, f"no component in the notch{'' if not inside else ': ' + ' '.join(inside[:5])}")
    wires = [shape for shape in design["special_shapes"] if overlaps(shape[1:], notch_inner)]
    check(not wires, f"no supply wire in the notch{'' if not wires else ': ' + str(wires[:3])}")
    check("TopMetal2" not in design["special_layers"], "no supply wire on TopMetal2")
    pins_in_notch = [name for name, pin in design["pins"].items()
                     for box in pin["boxes"] if overlaps(box[1:], notch_inner)]
    check(not pins_in_notch, f"no pin in the notch{'' if not pins_in_notch else ': ' + ' '.join(pins_in_notch[:5])}")

    # macros: grid, die, overlaps, halos
    check(len(macros) == 13, f"13 macros ({len(macros)})")
    for name, component in sorted(macros.items()):
        x, y = component["location"]
        box = box_of(component)
        check(component["orient"] in ("N", "FS") and x % 5 == 0 and y % 5 == 0 and component["status"] in ("FIXED", "FIRM", "PLACED")
              and covers(design["die"], box) and not overlaps(box, notch),
              f"macro {name} {component['orient']} (R0 or MX) at ({um(x):.3f}, {um(y):.3f}) on the grid, inside the die, off the notch")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(box_of(macros[first]), box_of(macros[second])):
                check(False, f"macros {first} and {second} overlap")
    pin_halo = round(float(settings["halo_pin_edge"]) * units)
    other_halo = round(float(settings["halo_other_edge"]) * units)
    keepouts = {}
    for name, component in macros.items():
        bx0, by0, bx1, by1 = box_of(component)
        below, above = (pin_halo, other_halo) if component["orient"] == "N" else (other_halo, pin_halo)
        keepouts[name] = (bx0 - other_halo, by0 - below, bx1 + other_halo, by1 + above)
    intruders = []
    for name, component in cells.items():
        box = box_of(component)
        for macro, keepout in keepouts.items():
            if overlaps(box, keepout):
                intruders.append(f"{name} in the halo of {macro}")
                break
    check(not intruders, f"no cell in a macro halo ({pin_halo / units:g} um on the pin edge, {other_halo / units:g} elsewhere)"
          + ("" if not intruders else ": " + "; ".join(intruders[:5]) + f" ({len(intruders)} in all)"))

    # macro roles, orientations and quarters
    def number(name, token):
        match = re.search(token + r"[^0-9]{0,6}([0-9]+)", name)
        return int(match.group(1)) if match else None

    roles = defaultdict(list)
    role_of = {"RM_IHPSG13_1P_512x64_c2_bm_bist": "gain", "RM_IHPSG13_2P_256x32_c2_bm_bist": "history",
               "RM_IHPSG13_1P_512x32_c2_bm_bist": "bank", "RM_IHPSG13_1P_64x64_c2_bm_bist": "tracker"}
    for name, component in macros.items():
        roles[role_of.get(component["master"], "other")].append(name)
    margin_x = round(float(settings["core_margin_x"]) * units)
    for role in ("gain", "history"):
        for name in roles[role]:
            lane = number(name, "lane")
            box = box_of(macros[name])
            expected = "N" if role == "gain" else "FS"
            check(macros[name]["orient"] == expected, f"{role} memory of lane {lane} is {'R0' if expected == 'N' else 'MX'}")
            if lane in (0, 1):
                in_arm = box[0] >= half_x and box[3] <= half_y and box[2] >= x1 - margin_x - 5
                arm = "southeast arm against the east edge"
            else:
                in_arm = box[2] <= half_x and box[1] >= half_y and box[0] <= margin_x + 5
                arm = "northwest arm against the west edge"
            lane_bottom = (0 if lane in (0, 1) else half_y) + (lane % 2) * half_y // 2
            in_lane = lane_bottom <= box[1] and box[3] <= lane_bottom + half_y // 2
            check(lane is not None and in_arm and in_lane, f"{role} memory of lane {lane} in the {arm}, in its lane")
    lanes = sorted({number(name, "lane") for name in roles["gain"]})
    for lane in lanes:
        gain = [box_of(macros[n]) for n in roles["gain"] if number(n, "lane") == lane]
        history = [box_of(macros[n]) for n in roles["history"] if number(n, "lane") == lane]
        check(len(gain) == 1 and len(history) == 1 and gain[0][1] > history[0][3],
              f"lane {lane}: gain memory above its history memory")
    banks = sorted(roles["bank"], key=lambda n: box_of(macros[n])[1])
    check(len(banks) == 4, "four delay-line banks")
    for name in banks:
        box = box_of(macros[name])
        check(box[2] <= half_x and box[3] <= half_y, f"bank {name} in the southwest quarter")
    if len(banks) == 4 and len(roles["tracker"]) == 1:
        lower, upper = banks[:2], banks[2:]
        check(all(macros[n]["orient"] == "FS" for n in lower) and all(macros[n]["orient"] == "N" for n in upper),
              "lower bank pair MX, upper bank pair R0")
        check(max(box_of(macros[n])[3] for n in lower) < min(box_of(macros[n])[1] for n in upper),
              "bank pairs with a band between them")
        tracker = macros[roles["tracker"][0]]
        box = box_of(tracker)
        check(tracker["orient"] == "N" and box[2] <= half_x and box[3] <= half_y
              and box[1] > max(box_of(macros[n])[3] for n in upper),
              "tracker memory R0 in the southwest quarter above the upper banks")

    # pin sides and the dac order
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            check(all(box[0] == "TopMetal1" for box in pin["boxes"]), f"supply pin {name} on TopMetal1")
            continue
        if not pin["boxes"]:
            check(False, f"pin {name} is placed")
            continue
        layer, px0, py0, px1, py1 = pin["boxes"][0]
        if matches(name, WEST_PORTS):
            check(px0 == 0 and py1 <= half_y and layer in ("Metal2", "Metal3", "Metal4", "Metal5"),
                  f"pin {name} on the west edge of the southwest quarter")
        elif matches(name, SOUTH_PORTS):
            check(py0 == 0 and px1 <= half_x, f"pin {name} on the south edge of the southwest quarter")
    first = float(settings["dac_first_offset"])
    south_pitch = float(settings["dac_south_pitch"])
    west_pitch = float(settings["dac_west_pitch"])
    wanted = [("dac_strobe", first, "south")]
    wanted += [(f"dac_data[{k}]", first + south_pitch * (k + 1), "south") for k in range(64)]
    wanted += [(f"dac_data[{64 + k}]", first + west_pitch * (k + 1), "west") for k in range(64)]
    bad = []
    for name, offset, edge in wanted:
        pin = design["pins"].get(name)
        if not pin or not pin["boxes"]:
            bad.append(f"{name} missing")
            continue
        layer, px0, py0, px1, py1 = pin["boxes"][0]
        if edge == "south":
            centre = um(px0 + px1) / 2 - um(half_x)
            good = layer == settings["dac_south_layer"] and py1 == half_y and py0 < half_y and px1 <= x1
        else:
            centre = um(py0 + py1) / 2 - um(half_y)
            good = layer == settings["dac_west_layer"] and px1 == half_x and px0 < half_x and py1 <= y1
        if not good or abs(centre - offset) > 0.0025:
            bad.append(f"{name} on {layer} at {centre:.3f} um, wanted {offset:.3f} on the notch's {edge} edge")
    check(not bad, "dac pins in order on the notch edges at the interface's offsets"
          + ("" if not bad else ": " + "; ".join(bad[:4]) + f" ({len(bad)} in all)"))

    # routing layers and tracks
    check(tcl_list(settings["signal_layers"]) == ["Metal1", "Metal5"], "signal routing on Metal1 to Metal5")
    pitch_x = round(float(settings["track_pitch_x"]) * units)
    pitch_y = round(float(settings["track_pitch_y"]) * units)
    for layer in LAYERS[:5]:
        steps = {(axis, step) for axis, step, name in design["tracks"] if name == layer}
        check(steps == {("X", pitch_x), ("Y", pitch_y)}, f"{layer} tracks at {pitch_x / units} x {pitch_y / units} um")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            for box in pin["boxes"] if box[0] not in LAYERS[:5]]
    check(not high, "signal pins on Metal1 to Metal5")
    routed_high = [name for name, net in design["nets"].items() if net["layers"] & {"TopMetal1", "TopMetal2"}]
    check(not routed_high, f"no signal wire above Metal5 ({len(routed_high)})")

    # scan
    if args.chains:
        check_chains(args.chains, design, masters, settings, checker)
    return 1 if checker.failures else 0


def check_chains(path, design, masters, settings, checker):
    check = checker.check
    terminal_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, data in design["nets"].items():
        for component, pin in data["terminals"]:
            terminal_net[(component, pin)] = net
            if component == "PIN":
                continue
            master = design["components"].get(component, {}).get("master")
            if master and pin in masters.get(master, {}).get("outputs", ()):
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def clock_root(net):
        for _ in range(32):
            ports = [pin for component, pin in design["nets"].get(net, {}).get("terminals", []) if component == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            component = driver[net][0]
            net = terminal_net.get((component, "CLK")) or terminal_net.get((component, "A"))
        return None

    scan_clocks = dict(zip(*[iter(tcl_list(settings["scan_clocks"]))] * 2))
    scan_masters = set(tcl_list(settings["scan_twins"])[1::2])
    plain_masters = set(tcl_list(settings["scan_twins"])[0::2])
    patterns = tcl_list(settings["first_stage_patterns"])
    chains = defaultdict(list)
    with open(path) as chain_file:
        header = chain_file.readline().split("\t")
        for line in chain_file:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), clock, instance))
    expected = sum(int(count) for count in scan_clocks.values())
    check(header[0] == "chain" and sorted(chains) == list(range(expected)), f"{expected} scan chains ({len(chains)})")
    for clock, count in scan_clocks.items():
        owned = [chain for chain, members in chains.items() if {m[1] for m in members} == {clock}]
        check(len(owned) == int(count), f"{count} chain(s) on {clock} ({len(owned)})")

    flops = {name for name, component in design["components"].items() if component["master"] in scan_masters}
    plain = [name for name, component in design["components"].items() if component["master"] in plain_masters]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    listed = [member[2] for members in chains.values() for member in members]
    # spare flops join a chain only when a metal fix puts them to use
    chained = {name for name in flops if not name.startswith("spare_")}
    check(set(listed) == chained and len(listed) == len(chained),
          f"each of the {len(chained)} scan flops is in exactly one chain ({len(listed)} listed)")

    def forward(net):
        """Nets that carry the value of net through buffers, with their inversion."""
        reached = {net: 0}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for component, pin in loads.get(current, []):
                master = design["components"][component]["master"]
                if pin != "A" or not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    continue
                for output in masters[master]["outputs"]:
                    following = terminal_net.get((component, output))
                    if following and following not in reached:
                        reached[following] = reached[current] ^ master.startswith("sg13g2_inv")
                        frontier.append(following)
        return reached

    def backward(net):
        inverted = 0
        for _ in range(64):
            source = driver.get(net)
            if not source:
                break
            master = design["components"][source[0]]["master"]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                break
            inverted ^= master.startswith("sg13g2_inv")
            net = terminal_net.get((source[0], "A"))
        return net, inverted

    named = [name for name in flops if matches(name, patterns)]
    check(named, f"{len(named)} synchronizer first stages named by {' '.join(patterns)}")

    enable = {net for net, inverted in forward(terminal_net.get(("PIN", "scan_en"))).items() if not inverted}
    stray = [name for name in chained if terminal_net.get((name, "SCE")) not in enable]
    check(not stray, f"scan_en reaches every scan enable, through a tree of {len(enable) - 1} nets"
          + ("" if not stray else f" ({len(stray)} not, such as {stray[0]})"))

    for chain, members in sorted(chains.items()):
        members.sort()
        clocks = {clock_root(terminal_net.get((name, "CLK"))) for _, _, name in members}
        problems = []
        previous = terminal_net.get(("PIN", f"scan_in[{chain}]"))
        for position, clock, name in members:
            if previous is None or forward(previous).get(terminal_net.get((name, "SCD"))) != 0:
                problems.append(f"{name} scan input not from the previous stage")
                break
            previous = terminal_net.get((name, "Q"))
        out_net, inverted = backward(terminal_net.get(("PIN", f"scan_out[{chain}]")))
        gate = driver.get(out_net, (None,))[0]
        inputs = {terminal_net.get((gate, "A")), terminal_net.get((gate, "B"))} if gate else set()
        if inverted or not gate or not design["components"][gate]["master"].startswith(settings["scan_out_gate"].rsplit("_", 1)[0]) \
                or not {net for net, flip in forward(previous).items() if not flip} & inputs or not enable & inputs:
            problems.append(f"scan_out[{chain}] is not the last stage gated by scan_en")
        last = members[-1][2]
        if matches(last, patterns):
            problems.append(f"ends on the synchronizer stage {last}")
        data, _ = backward(terminal_net.get((last, "D")))
        source = driver.get(data)
        if data is None or source is None or design["components"][source[0]]["master"].startswith("sg13g2_tie") \
                or (source[0] in flops and clock_root(terminal_net.get((source[0], "CLK"))) != clock_root(terminal_net.get((last, "CLK")))):
            problems.append(f"ends on {last}, whose data comes from a port, a constant or another clock")
        check(len(clocks) == 1 and not problems,
              f"chain {chain}: {len(members)} flops on {' '.join(sorted(str(c) for c in clocks))}"
              + ("" if not problems else ": " + "; ".join(problems)))


if __name__ == "__main__":
    sys.exit(main())
