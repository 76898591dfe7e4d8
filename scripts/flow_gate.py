#!/usr/bin/env python3
"""Fail on a routed layout's negative slack, router violations, illegal placement, unconnected supplies or
unrouted nets unless signoff/pending lists them.

Reads the stage summary line that the flow prints after detailed routing
(setup WNS at the slow corner, worst hold at the fast corner), the router's
violation report and the result lines of the layout report
(flow/layout_report.tcl).  A pending row with the key flow-setup,
flow-hold, flow-drc, flow-placement, flow-grid or flow-unrouted lets the
matching miss pass, and a row whose miss is gone fails, so the list stays
true.
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"^(\S+): setup wns (-?[\d.]+) ns, tns (-?[\d.]+) ns \(slow\); hold worst (-?[\d.]+) ns \(fast\)")

# result lines of the layout report
LAYOUT_LINES = {
    "placement": re.compile(r"^layout: placement (legal|illegal, (\d+) faults? \((.*)\))$"),
    "supplies": re.compile(r"^layout: supply nets( \S+)+$"),
    "grid": re.compile(r"^layout: grid (\S+) (connected|unconnected \((.*)\))$"),
    "pins": re.compile(r"^layout: supply pins off their net (\d+) of (\d+)(, such as (.*))?$"),
    "unrouted": re.compile(r"^layout: unrouted nets (\d+) of (\d+)(, such as (.*))?$"),
    "open": re.compile(r"^layout: open nets (\d+) of (\d+)(, such as (.*))?$"),
}


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def read_summary(path, stage):
    found = None
    with open(path) as handle:
        for line in handle:
            match = SUMMARY.match(line)
            if match and match.group(1) == stage:
                found = match
    if found is None:
        sys.exit(f"{path}: no summary line of stage {stage}")
    return float(found.group(2)), float(found.group(3)), float(found.group(4))


def count_violations(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith((" ", "\t", "violation type:", "srcs:", "bbox")):
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    return count


def read_layout(path, supplies):
    """Misses of the layout report as (placement, grid, unrouted) texts, an empty text where it is met."""
    found = {}
    grids = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("layout:"):
                continue
            for kind, pattern in LAYOUT_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                sys.exit(f"{path}: unparsed line: {line}")
            if kind == "grid":
                grids[match.group(1)] = match
            elif kind in found:
                sys.exit(f"{path}: second {kind} line: {line}")
            else:
                found[kind] = match
    missing = [kind for kind in LAYOUT_LINES if kind != "grid" and kind not in found]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)} line")

    listed = found["supplies"].group(0).split()[3:]
    for net in sorted(set(supplies) | set(listed)):
        if net not in listed:
            sys.exit(f"{path}: supply net {net} is not in the layout")
        if net not in grids:
            sys.exit(f"{path}: no grid line of supply net {net}")
    extra = sorted(set(grids) - set(listed))
    if extra:
        sys.exit(f"{path}: grid line of {extra[0]}, which is not a supply net")

    placement = found["placement"]
    placement_miss = "" if placement.group(1) == "legal" else f"placement {placement.group(1)}"

    grid_misses = [f"grid {net} {grids[net].group(2)}" for net in listed if grids[net].group(2) != "connected"]
    loose, pins = int(found["pins"].group(1)), int(found["pins"].group(2))
    if pins == 0:
        sys.exit(f"{path}: no supply pins in the layout")
    if loose:
        grid_misses.append(f"{loose} of {pins} supply pins off their net{found['pins'].group(3) or ''}")

    route_misses = []
    for kind in ("unrouted", "open"):
        count, nets = int(found[kind].group(1)), int(found[kind].group(2))
        if nets == 0:
            sys.exit(f"{path}: no signal nets in the layout")
        if count:
            route_misses.append(f"{count} of {nets} signal nets {kind}{found[kind].group(3) or ''}")
    return placement_miss, "; ".join(grid_misses), "; ".join(route_misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the detailed-route stage")
    parser.add_argument("--stage", required=True, help="stage name in the summary line")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--layout", required=True, help="log of the layout report")
    parser.add_argument("--supply", action="append", default=[], help="supply net that the grid must hold")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    wns, tns, hold = read_summary(arguments.log, arguments.stage)
    violations = count_violations(arguments.drc)
    placement, grid, unrouted = read_layout(arguments.layout, arguments.supply)
    keys = pending_keys(arguments.pending)
    misses = {
        "flow-setup": (wns < 0.0, f"setup WNS {wns:.3f} ns, TNS {tns:.3f} ns at the slow corner"),
        "flow-hold": (hold < 0.0, f"worst hold {hold:.3f} ns at the fast corner"),
        "flow-drc": (violations > 0, f"{violations} router violations"),
        "flow-placement": (bool(placement), placement or "placement legal"),
        "flow-grid": (bool(grid), grid or "every supply net connected, every supply pin on its net"),
        "flow-unrouted": (bool(unrouted), unrouted or "every signal net routed and joined"),
    }
    failed = False
    for key, (missed, text) in misses.items():
        if missed and key not in keys:
            print(f"fail: {text}, not listed in {arguments.pending}")
            failed = True
        elif missed:
            print(f"open: {text}, listed as {key}")
        elif key in keys:
            print(f"fail: {key} is listed in {arguments.pending} but met ({text})")
            failed = True
        else:
            print(f"met: {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
