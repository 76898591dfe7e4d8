#!/usr/bin/env python3
"""Clock insertion and DAC clock-to-output of the func timing models, as the integration chapter gives them.

Each corner's table from flow/view_figures.tcl holds the transition that the timer computes at the model's clock
pins and the DAC clock-to-output range. The clock tree path tables of the model are read at that transition.
"""

import argparse
import bisect
import csv
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group at offset {start}")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").strip()) if value]


def interpolate(points, values, x):
    if len(points) != len(values) or len(points) < 2:
        raise ValueError("table and index differ in length")
    if not points[0] <= x <= points[-1]:
        raise ValueError(f"transition {x} outside the table's {points[0]} to {points[-1]}")
    upper = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    x0, x1 = points[upper - 1], points[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def clock_tree_paths(text, pin, transition):
    """Earliest of the min_clock_tree_path tables and latest of the max ones at one pin."""
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.start():group_end(text, match.start())]
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise ValueError(f"no pin {pin}")
    body = text[match.start():group_end(text, match.start())]
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = body[timing.start():group_end(body, timing.start())]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{", group):
            table_body = group[table.start():group_end(group, table.start())]
            own_index = re.search(r"index_1\s*\(([^)]*)\)", table_body)
            points = numbers(own_index.group(1)) if own_index else templates.get(table.group(1))
            values = re.search(r"values\s*\(([^)]*)\)", table_body)
            if points is None or not values:
                raise ValueError(f"{pin}: unreadable {kind.group(1)} table")
            found.setdefault(kind.group(1), []).append(interpolate(points, numbers(values.group(1)), transition))
    if set(found) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise ValueError(f"{pin}: clock tree path tables missing, found {sorted(found)}")
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pairs", nargs="+", metavar="MODEL=TABLE", help="a func model and its table from the timer")
    arguments = parser.parse_args()

    for pair in arguments.pairs:
        model, separator, table = pair.partition("=")
        if not separator:
            parser.error(f"{pair}: expected MODEL=TABLE")
        with open(model) as handle:
            text = handle.read()
        with open(table) as handle:
            rows = {row["figure"]: row for row in csv.DictReader(handle, delimiter="\t")}
        needed = ["clk_transition", "ring_clk_transition", "dac_clock_to_output"]
        missing = [name for name in needed if name not in rows]
        if missing:
            print(f"{table}: no row {', '.join(missing)}")
            return 1
        corner = rows["dac_clock_to_output"]["corner"]
        line = [corner]
        try:
            for clock in ("clk", "ring_clk"):
                transition = float(rows[f"{clock}_transition"]["max_ns"])
                earliest, latest = clock_tree_paths(text, clock, transition)
                line.append(f"{clock} {earliest:.3f} to {latest:.3f} ns (spread {latest - earliest:.3f} ns) "
                            f"at a {transition:.4f} ns edge")
        except ValueError as error:
            print(f"{model}: {error}")
            return 1
        dac = rows["dac_clock_to_output"]
        line.append(f"dac clock-to-output {float(dac['min_ns']):.3f} to {float(dac['max_ns']):.3f} ns")
        print("figures: " + ", ".join(line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
