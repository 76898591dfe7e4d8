#!/usr/bin/env python3
"""Report the spare cells and decap cells of a routed DEF and hold them to the flow's settings; exits 1 on any failure."""

import argparse
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from check_floorplan import SETTINGS_NAMES, Checker, read_def, read_lef, read_settings, tcl_list

REGIONS = ["front_end", "lane_0", "lane_1", "lane_2", "lane_3", "combiner_se", "combiner_nw"]
REGION_HEADER = ["region", "x1", "y1", "x2", "y2"]
SPARE_NAME = re.compile(r"spare_g(\d{3})_(" + "|".join(REGIONS) + r")_(\w+)")
TIE_KIND = re.compile(r"(tielo|tiehi)_\d+")


def read_regions(path):
    boxes = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != REGION_HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                box = tuple(float(field) for field in fields[1:])
            except ValueError:
                box = ()
            if len(fields) != 5 or len(box) != 4 or fields[0] not in REGIONS[1:] or box[0] >= box[2] or box[1] >= box[3]:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            boxes.append((fields[0], *box))
    missing = [region for region in REGIONS[1:] if region not in {box[0] for box in boxes}]
    if missing:
        raise ValueError(f"{path}: no box of {' '.join(missing)}")
    return boxes


def region_at(boxes, x, y):
    for region, x1, y1, x2, y2 in boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return region
    return "front_end"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("regions", help="boxes of the placement regions, in um, as the clock tree stage writes them")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--table", help="spare instances to write, with cell, region and place")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        missing = [name for name in SETTINGS_NAMES if name not in settings]
        if missing:
            raise ValueError(f"{args.settings} sets no {' '.join(missing[:4])}")
        masters = {}
        read_lef(os.path.join(settings["platform_dir"], "lef", "sg13g2_stdcell.lef"), masters)
        cells_known = set(masters)
        sram_masters = tcl_list(settings["sram_masters"])
        for master in sram_masters:
            read_lef(os.path.join(settings["sram_dir"], "lef", master + ".lef"), masters)
        boxes = read_regions(args.regions)
        design = read_def(args.def_file)
    except AttributeError:
        design = None
        error = f"{args.def_file} lacks a section of a DEF"
    except (OSError, ValueError, SystemExit) as caught:
        design = None
        error = caught
    if design is None:
        checker.check(False, f"cannot read the inputs: {error}")
        print("spares: FAIL, 1 problem")
        return 1
    problems = report(args, settings, masters, cells_known, boxes, design, checker)
    if problems:
        print(f"spares: FAIL, {problems} problem{'s' if problems != 1 else ''}")
        return 1
    print("spares: PASS")
    return 0


def report(args, settings, masters, cells_known, boxes, design, checker):
    check = checker.check
    units = design["units"]
    kinds = dict(zip(*[iter(tcl_list(settings["spare_group"]))] * 2))
    tie_cells = {"tielo": settings["tie_low_cell"], "tiehi": settings["tie_high_cell"]}
    tie_fanout = int(settings["tie_fanout"])
    reach = float(settings["spare_reach"])
    flop_masters = set(tcl_list(settings["scan_twins"]))
    fill_cells = set(tcl_list(settings["fill_cells"]))
    decap_cells = set(tcl_list(settings["decap_cells"]))
    antenna_cell = settings["antenna_cell"]
    problems = 0

    def fail(message):
        nonlocal problems
        problems += 1
        check(False, message)

    def tally(found, good, bad):
        nonlocal problems
        if not found:
            check(True, good)
            return
        check(False, f"{len(found)} {bad}: " + "; ".join(found[:4]) + (" ..." if len(found) > 4 else ""))
        problems += len(found)

    # components, their centres and regions
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters})
    unplaced = sorted(name for name, component in design["components"].items() if component["location"] is None)
    if unknown or unplaced:
        if unknown:
            fail(f"masters without a LEF: {' '.join(unknown[:5])}")
        if unplaced:
            fail(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
        return problems

    centre = {}
    located = {}
    for name, component in design["components"].items():
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        centre[name] = (x / units + width / 2, y / units + height / 2)
        located[name] = region_at(boxes, *centre[name])

    # spare groups, by the index in their names
    groups = defaultdict(lambda: {"region": set(), "cells": {}, "ties": {}})
    spares = {}
    unnamed = []
    wrong_masters = []
    for name, component in sorted(design["components"].items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        kind = match.group(3) if match else None
        if not match or (kind not in kinds and not TIE_KIND.fullmatch(kind)):
            unnamed.append(f"{name} ({component['master']})")
            spares[name] = located[name]
            continue
        group = groups[int(match.group(1))]
        group["region"].add(match.group(2))
        spares[name] = match.group(2)
        if kind in kinds:
            group["cells"][kind] = name
            wanted = kinds[kind]
        else:
            group["ties"][name] = kind[:5]
            wanted = tie_cells[kind[:5]]
        if component["master"] != wanted:
            wrong_masters.append(f"{name} is {component['master']}, not {wanted}")

    # spare and cell area by region: a spare cell counts in its group's region, any other cell where it lies
    cell_area = Counter()
    spare_area = Counter()
    spare_cells = Counter()
    by_master = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells_known or master in fill_cells | decap_cells or master == antenna_cell:
            continue
        area = masters[master]["size"][0] * masters[master]["size"][1]
        region = spares.get(name, located[name])
        cell_area[region] += area
        if name in spares:
            spare_area[region] += area
            spare_cells[region] += 1
            by_master[master] += 1
    group_count = Counter()
    for index, group in groups.items():
        for region in group["region"]:
            group_count[region] += 1

    print(f"spare groups: {len(groups)}, spare cells: {len(spares)}")
    print(f"{'region':<12} {'groups':>6} {'cells':>6} {'spare um2':>10} {'cell um2':>11} {'share':>7}")
    for region in REGIONS:
        share = spare_area[region] / cell_area[region] if cell_area[region] else 0.0
        print(f"{region:<12} {group_count[region]:>6} {spare_cells[region]:>6} {spare_area[region]:>10.1f} "
              f"{cell_area[region]:>11.1f} {100 * share:>6.2f}%")
    total_spare = sum(spare_area.values())
    total_cells = sum(cell_area.values())
    print(f"{'total':<12} {len(groups):>6} {len(spares):>6} {total_spare:>10.1f} {total_cells:>11.1f} "
          f"{100 * total_spare / total_cells if total_cells else 0.0:>6.2f}%")
    print(f"{'cell':<18} {'count':>6} {'um2':>9}")
    for master, count in sorted(by_master.items()):
        size = masters[master]["size"]
        print(f"{master:<18} {count:>6} {count * size[0] * size[1]:>9.1f}")
    outside = sorted(name for name, region in spares.items() if located[name] != region)
    print(f"spare cells placed outside their group's region: {len(outside)}"
          + (f", such as {outside[0]} in {located[outside[0]]}" if outside else ""))

    # group contents
    check(bool(groups), f"spare groups in the layout ({len(groups)})")
    if not groups:
        problems += 1
    complete = []
    split = []
    incomplete = []
    for index, group in sorted(groups.items()):
        label = f"group {index:03d} ({' '.join(sorted(group['region']))})"
        if len(group["region"]) != 1:
            split.append(label)
        missing = [kind for kind in kinds if kind not in group["cells"]]
        if missing:
            incomplete.append(f"{label} lacks {' '.join(missing)}")
        elif all(design["components"][name]["master"] == kinds[kind] for kind, name in group["cells"].items()):
            complete.append(index)
    tally(unnamed, "every spare instance named by group, region and kind",
          "spare instances without group, region and kind in their names")
    tally(wrong_masters, "every spare cell of its kind's master", "spare cells of the wrong master")
    tally(split, "every spare group in one region", "spare groups named in several regions")
    tally(incomplete, f"every spare group complete ({len(kinds)} kinds)", "spare groups incomplete")
    registers = sorted(name for name, component in design["components"].items()
                       if component["master"] in flop_masters and not name.startswith("spare_"))
    for region in REGIONS:
        held = sum(located[name] == region for name in registers)
        if held and not group_count[region]:
            fail(f"region {region} holds {held} registers but no spare group")

    # connections
    terminal_net = {}
    net_driver = {}
    net_loads = defaultdict(list)
    for net, data in design["nets"].items():
        for component, pin in data["terminals"]:
            terminal_net[(component, pin)] = net
            master = design["components"].get(component, {}).get("master")
            if component == "PIN" or pin in masters.get(master, {}).get("outputs", ()):
                net_driver.setdefault(net, (component, pin))
            elif master != antenna_cell:
                # an antenna diode is no load
                net_loads[net].append((component, pin))

    def clock_root(net):
        for _ in range(64):
            source = net_driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            net = terminal_net.get((source[0], "CLK")) or terminal_net.get((source[0], "A"))
        return None

    wrong_inputs = []
    loaded_outputs = []
    clocks = []
    for index, group in sorted(groups.items()):
        ties = group["ties"]
        for kind, name in sorted(group["cells"].items()):
            master = design["components"][name]["master"]
            flop = master in flop_masters
            for pin in sorted(masters[master]["inputs"]):
                net = terminal_net.get((name, pin))
                if flop and pin == "CLK":
                    if net is None or net not in net_driver:
                        clocks.append(f"{name} CLK on {net or 'no net'}, which nothing drives")
                    elif clock_root(net) != settings["spare_clock"]:
                        clocks.append(f"{name} CLK on {net}, which does not come from {settings['spare_clock']}")
                    continue
                source = net_driver.get(net, (None,))[0]
                wanted = ("tiehi" if pin == "RESET_B" else "tielo") if flop else None
                if source not in ties or (wanted and ties[source] != wanted):
                    wrong_inputs.append(f"{name} {pin} on {net or 'no net'}, driven by "
                                        f"{source or 'nothing'}")
            for pin in sorted(masters[master]["outputs"]):
                net = terminal_net.get((name, pin))
                if net is not None and net_loads[net]:
                    loaded_outputs.append(f"{name} {pin} drives {net} with {len(net_loads[net])} loads")
    all_ties = {name for group in groups.values() for name in group["ties"]}
    tie_nets = [net for net, source in net_driver.items() if source[0] in all_ties]
    crowded = [f"{net} has {len(net_loads[net])} loads" for net in sorted(tie_nets)
               if len(net_loads[net]) > tie_fanout]

    tally(wrong_inputs, "every spare input tied by its own group (low, and RESET_B of a flop high)",
          "spare inputs not tied by their own group")
    tally(crowded, f"every spare tie net within {tie_fanout} loads ({len(tie_nets)} nets)",
          f"spare tie nets beyond {tie_fanout} loads")
    tally(loaded_outputs, "no spare output drives a load", "spare outputs drive loads")
    tally(clocks, f"every spare flop clocked from {settings['spare_clock']}", "spare flops off the clock tree")

    # reach from the registers
    members = []
    for index in complete:
        points = [centre[name] for name in [*groups[index]["cells"].values(), *groups[index]["ties"]]]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        members.append((index, middle, points))
    distance = {}
    nearest = {}
    for register in registers:
        x, y = centre[register]
        # The distance to a group is to its farthest cell. That is never less than the distance to the mean of
        # the group's cells, so the groups are taken by their means and the search stops at the first mean beyond
        # the best distance found.
        order = sorted((math.hypot(x - middle[0], y - middle[1]), index, points) for index, middle, points in members)
        best, best_index = math.inf, None
        for bound, index, points in order:
            if bound >= best:
                break
            farthest = max(math.hypot(x - px, y - py) for px, py in points)
            if farthest < best:
                best, best_index = farthest, index
        distance[register] = best
        nearest[register] = best_index
    if not registers:
        fail("no register found")
    elif not complete:
        fail(f"{len(registers)} registers and no complete spare group")
    else:
        values = sorted(distance.values())
        far = max(registers, key=lambda name: distance[name])
        print(f"registers: {len(registers)}, distance to the nearest complete spare group median "
              f"{statistics.median(values):.1f} um, max {values[-1]:.1f} um ({far} at "
              f"({centre[far][0]:.1f}, {centre[far][1]:.1f}) to group {nearest[far]:03d}), reach {reach:.1f} um")
        beyond = [name for name in registers if distance[name] > reach]
        if beyond:
            fail(f"spare reach {reach:.1f} um exceeded by {len(beyond)} registers, such as {far} at {distance[far]:.1f} um")
            problems += len(beyond) - 1
        else:
            check(True, f"every register within {reach:.1f} um of a complete spare group ({len(complete)} groups)")

    # decap share of the free row area, which is what the decap and fill cells hold
    decap_count = Counter()
    decap_area = Counter()
    fill_area = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if master in decap_cells | fill_cells:
            area = masters[master]["size"][0] * masters[master]["size"][1]
            if master in decap_cells:
                decap_count[located[name]] += 1
                decap_area[located[name]] += area
            else:
                fill_area[located[name]] += area
    print(f"{'region':<12} {'decaps':>7} {'decap um2':>10} {'free um2':>10} {'share':>7}")
    total_decaps = sum(decap_count.values())
    rows = [(region, decap_count[region], decap_area[region], decap_area[region] + fill_area[region])
            for region in REGIONS]
    rows.append(("total", total_decaps, sum(decap_area.values()), sum(decap_area.values()) + sum(fill_area.values())))
    for region, count, area, free in rows:
        print(f"{region:<12} {count:>7} {area:>10.1f} {free:>10.1f} {100 * area / free if free else 0.0:>6.1f}%")
    check(total_decaps > 0, f"decap cells in the layout ({total_decaps})")
    if not total_decaps:
        problems += 1

    if args.table:
        lines = ["instance\tcell\tregion\tx\ty"]
        for name in sorted(spares):
            component = design["components"][name]
            x, y = component["location"]
            lines.append(f"{name}\t{component['master']}\t{spares[name]}\t{x / units:.3f}\t{y / units:.3f}")
        with open(args.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    return problems


if __name__ == "__main__":
    sys.exit(main())
