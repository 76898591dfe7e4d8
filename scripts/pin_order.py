#!/usr/bin/env python3
"""Write the DAC pin order of a routed DEF as a table, checked against the chapter Interface.

The edges, offsets, pitches, layers and pin order are read from the table under
"DAC output" in the chapter, so a change on either side fails here.
"""

import argparse
import re
import sys

SECTION = "DAC output"
HEADER = ["edge", "pins, in order", "position from the inner corner"]
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+<>:._])\1+$")

# the notch's edges, seen from its inner corner
EDGES = {"south": "east", "west": "north"}

# orientation of a DEF pin: where its shape's (x, y) goes
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


# chapter Interface

def section_lines(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and UNDERLINE.match(lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) >= len(SECTION):
            start = index + 2
            break
    if start is None:
        raise ParseError(f"{path}: no section \"{SECTION}\"")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and not lines[index].startswith(" ") and UNDERLINE.match(lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            end = index
            break
    return lines[start:end], start


def list_table(lines, offset, path):
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(".. list-table::")]
    if len(starts) != 1:
        raise ParseError(f"{path}: {len(starts)} list-tables under \"{SECTION}\", expected one")
    rows = []
    index = starts[0] + 1
    header_rows = None
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            index += 1
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith(":"):
            option = re.fullmatch(r":header-rows:\s*(\d+)", stripped)
            if option:
                header_rows = int(option.group(1))
            elif not re.fullmatch(r":(widths|width|align|class|name):.*", stripped):
                raise ParseError(f"{path}:{offset + index + 1}: unknown table option {stripped!r}")
        elif stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows and rows[-1]:
            rows[-1][-1] += " " + stripped
        else:
            raise ParseError(f"{path}:{offset + index + 1}: unparsed table line {stripped!r}")
        index += 1
    if header_rows != 1:
        raise ParseError(f"{path}: the table under \"{SECTION}\" needs one header row")
    if not rows or rows[0] != HEADER:
        raise ParseError(f"{path}: table header {rows[0] if rows else None} under \"{SECTION}\", expected {HEADER}")
    for row in rows:
        if len(row) != len(HEADER):
            raise ParseError(f"{path}: table row {row} has {len(row)} cells, expected {len(HEADER)}")
    return rows[1:], lines[index:]


def parse_edge(text):
    match = re.fullmatch(r"notch (south|west) edge(?: \([^)]*\))?, running (north|south|east|west)", text)
    if not match:
        raise ParseError(f"edge {text!r}: expected \"notch <south|west> edge (...), running <direction>\"")
    edge, direction = match.groups()
    if EDGES[edge] != direction:
        raise ParseError(f"edge {text!r}: the notch {edge} edge runs {EDGES[edge]} from the inner corner")
    return edge


def bit(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else None


def parse_pins(text):
    pins = []
    for item in re.split(r",\s*then\s+|,\s*|\s+then\s+", text.strip()):
        single = re.fullmatch(r"``([^`]+)``", item)
        span = re.fullmatch(r"``([^`]+)``\s+to\s+``([^`]+)``", item)
        if single:
            pins.append(single.group(1))
        elif span:
            first, last = bit(span.group(1)), bit(span.group(2))
            if not first or not last or first[0] != last[0]:
                raise ParseError(f"pins {item!r}: a range runs between two bits of one bus")
            step = 1 if last[1] >= first[1] else -1
            pins.extend(f"{first[0]}[{index}]" for index in range(first[1], last[1] + step, step))
        else:
            raise ParseError(f"pins: unparsed item {item!r} in {text!r}")
    return pins


NUMBER = r"(\d+(?:\.\d+)?)"


def parse_offset(text):
    """An offset in um: a number, or first + pitch (k + shift) with k the running index."""
    text = text.strip()
    match = re.fullmatch(NUMBER, text)
    if match:
        return float(match.group(1)), 0.0, 0
    match = re.fullmatch(NUMBER + r"\s*\+\s*" + NUMBER + r"\s*\(\s*k\s*(?:([+-])\s*(\d+))?\s*\)", text)
    if not match:
        match = re.fullmatch(NUMBER + r"\s*\+\s*" + NUMBER + r"\s*k()()", text)
    if not match:
        raise ParseError(f"position {text!r}: expected a number or \"first + pitch(k+n)\"")
    shift = int(match.group(4) or 0) * (-1 if match.group(3) == "-" else 1)
    return float(match.group(1)), float(match.group(2)), shift


def parse_positions(text):
    """Layer and position rules of one row: an exact pin or a bus bit with k in its index."""
    layers = re.findall(r"\((Metal\d|TopMetal\d)\)", text)
    if len(layers) != 1:
        raise ParseError(f"position {text!r}: expected one layer, such as (Metal2)")
    rest = text.replace(f"({layers[0]})", " ")
    rules = []
    clause = re.compile(r"``([A-Za-z_]\w*)(?:\[([^\]]+)\])?``\s+at\s+(.+?)\s*um")
    for match in clause.finditer(rest):
        name, index, offset = match.groups()
        if index is None:
            rules.append((name, None, None, parse_offset(offset)))
            continue
        number = re.fullmatch(r"\d+", index)
        running = re.fullmatch(r"(?:(\d+)\s*\+\s*)?k(?:\s*\+\s*(\d+))?", index)
        if number:
            rules.append((f"{name}[{index}]", None, None, parse_offset(offset)))
        elif running:
            rules.append((name, int(running.group(1) or running.group(2) or 0), "k", parse_offset(offset)))
        else:
            raise ParseError(f"position {text!r}: unparsed index {index!r}")
    leftover = clause.sub(" ", rest).replace(",", " ").strip()
    if leftover or not rules:
        raise ParseError(f"position {text!r}: unparsed text {leftover!r}")
    return layers[0], rules


def offset_of(pin, rules):
    for name, base, variable, offset in rules:
        if variable is None and name == pin:
            return offset
    found = []
    parts = bit(pin)
    for name, base, variable, offset in rules:
        if variable and parts and parts[0] == name and parts[1] >= base:
            first, pitch, shift = offset
            found.append((first + pitch * (parts[1] - base + shift), 0.0, 0))
    if len(found) != 1:
        raise ParseError(f"{len(found)} position rules give pin {pin}")
    return found[0]


def read_chapter(path):
    lines, offset = section_lines(path)
    rows, after = list_table(lines, offset, path)
    expected = {}
    edges = set()
    for edge_text, pins_text, position_text in rows:
        edge = parse_edge(edge_text)
        if edge in edges:
            raise ParseError(f"{path}: the {edge} edge has two rows")
        edges.add(edge)
        layer, rules = parse_positions(position_text)
        previous = None
        for pin in parse_pins(pins_text):
            if pin in expected:
                raise ParseError(f"{path}: pin {pin} appears twice")
            offset_um = offset_of(pin, rules)[0]
            if previous is not None and offset_um <= previous:
                raise ParseError(f"{path}: pin {pin} at {offset_um:g} um does not follow the pin before it "
                                 f"({previous:g} um) along the {edge} edge")
            previous = offset_um
            expected[pin] = (edge, layer, offset_um)
    if edges != set(EDGES):
        raise ParseError(f"{path}: rows for edges {sorted(edges)}, expected {sorted(EDGES)}")

    # the last pin of each edge, where the text gives it
    text = " ".join(line.strip() for line in after)
    sentence = re.search(r"The last pin on each edge lies (.*?) from the corner\.", text)
    if sentence:
        pairs = re.findall(NUMBER + r" um \((south|west)\)", sentence.group(1))
        if len(pairs) != 2:
            raise ParseError(f"{path}: unparsed sentence {sentence.group(0)!r}")
        for value, edge in pairs:
            last = max(offset for pin_edge, _, offset in expected.values() if pin_edge == edge)
            if abs(float(value) - last) > 0.0005:
                raise ParseError(f"{path}: the text puts the last {edge} pin at {value} um, "
                                 f"the table at {last:.2f} um")
    elif "last pin" in text:
        raise ParseError(f"{path}: unparsed text on the last pins under \"{SECTION}\"")
    return expected


# routed DEF

def read_def(path):
    units = None
    die = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2:
                        raise ParseError(f"{path}: unparsed die area {line.strip()!r}")
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, pin = parse_pin(statement, path)
                pins[name] = pin
                statement = ""
    if units is None or die is None:
        raise ParseError(f"{path}: no units or die area")
    if not in_pins:
        raise ParseError(f"{path}: no PINS section")
    return units, die, pins


def parse_pin(statement, path):
    tokens = statement.replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}: unparsed pin statement {statement.strip()[:80]!r}")
    name = tokens[1].replace("\\", "")
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
                continue
            if not ports and keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                ports.append({"shapes": [], "place": None})
            if keyword == "LAYER":
                layer = tokens[index + 2]
                numbers = re.findall(r"-?\d+", " ".join(tokens[index + 3:index + 16]).split("+")[0])
                if len(numbers) < 4:
                    raise ParseError(f"{path}: unparsed shape of pin {name}")
                ports[-1]["shapes"].append((layer, tuple(int(value) for value in numbers[-4:])))
            elif keyword == "POLYGON":
                ports[-1]["shapes"].append((tokens[index + 2], None))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orient = tokens[index + 3], tokens[index + 4], tokens[index + 6]
                ports[-1]["place"] = (int(x), int(y), orient)
            index += 2
            continue
        index += 1
    return name, ports


def pin_box(name, ports):
    if len(ports) != 1 or len(ports[0]["shapes"]) != 1:
        raise ParseError(f"pin {name}: expected one port with one rectangle")
    layer, rect = ports[0]["shapes"][0]
    if rect is None:
        raise ParseError(f"pin {name}: a polygon, expected a rectangle")
    if ports[0]["place"] is None:
        raise ParseError(f"pin {name}: not placed")
    x, y, orient = ports[0]["place"]
    if orient not in ORIENT:
        raise ParseError(f"pin {name}: unknown orientation {orient}")
    corners = [ORIENT[orient](px, py) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def check(expected, units, die, pins):
    errors = []
    rows = []
    corner_x = die[0] + (die[2] - die[0]) // 2
    corner_y = die[1] + (die[3] - die[1]) // 2
    if (die[2] - die[0]) % 2 or (die[3] - die[1]) % 2:
        errors.append("the die's width or height is odd in database units, so the inner corner is off the grid")
    dac = {name for name in pins if name.startswith("dac_")}
    for name in sorted(dac - set(expected)):
        errors.append(f"pin {name} is in the DEF but not in the chapter's table")

    for pin, (edge, layer, offset_um) in expected.items():
        if pin not in pins:
            errors.append(f"pin {pin} is missing from the DEF")
            continue
        try:
            pin_layer, (x0, y0, x1, y1) = pin_box(pin, pins[pin])
        except ParseError as error:
            errors.append(str(error))
            continue
        want = round(offset_um * units)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        if edge == "south":
            along, edge_side, inside = middle_x - corner_x, y1, y0 < corner_y
        else:
            along, edge_side, inside = middle_y - corner_y, x1, x0 < corner_x
        if pin_layer != layer:
            errors.append(f"pin {pin} is on {pin_layer}, the chapter gives {layer}")
        if edge_side != (corner_y if edge == "south" else corner_x) or not inside:
            errors.append(f"pin {pin} ({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g}) "
                          f"does not end on the notch {edge} edge")
        if abs(along - want) > 0.5:
            errors.append(f"pin {pin} lies {along / units:.3f} um from the inner corner, the chapter gives "
                          f"{offset_um:.3f} um on the {edge} edge")
        rows.append((pin, edge, pin_layer, along / units, middle_x / units, middle_y / units))

    # no other pin on the notch's edges
    for name, ports in pins.items():
        if name in expected or name in dac:
            continue
        for index in range(len(ports)):
            try:
                _, (x0, y0, x1, y1) = pin_box(name, [ports[index]])
            except ParseError:
                continue
            if x1 >= corner_x and y1 >= corner_y:
                errors.append(f"pin {name} touches the notch")
    rows.sort(key=lambda row: (0 if row[1] == "south" else 1, row[3]))
    return errors, rows, (corner_x / units, corner_y / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("chapter", help="chapter Interface (reStructuredText)")
    parser.add_argument("-o", "--output", help="table to write (tab-separated)")
    arguments = parser.parse_args()

    try:
        expected = read_chapter(arguments.chapter)
        units, die, pins = read_def(arguments.def_file)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"pin order: error: {error}")
        return 1
    errors, rows, corner = check(expected, units, die, pins)
    for error in errors[:40]:
        print(f"pin order: error: {error}")
    if len(errors) > 40:
        print(f"pin order: ... {len(errors) - 40} more")
    if errors:
        print(f"pin order FAILED: {len(errors)} difference(s) between {arguments.def_file} and {arguments.chapter}")
        return 1

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(f"# generated by scripts/pin_order.py from {arguments.def_file}, checked against the "
                         f"chapter Interface, section {SECTION}; do not edit\n")
            handle.write(f"# inner corner of the notch at ({corner[0]:.3f}, {corner[1]:.3f}) um; offsets run "
                         f"east on the south edge and north on the west edge\n")
            handle.write("pin\tedge\tlayer\toffset_um\tx_um\ty_um\n")
            for pin, edge, layer, offset_um, x, y in rows:
                handle.write(f"{pin}\t{edge}\t{layer}\t{offset_um:.3f}\t{x:.3f}\t{y:.3f}\n")
    counts = {edge: sum(1 for row in rows if row[1] == edge) for edge in EDGES}
    print(f"pin order: {len(rows)} DAC pins as in the chapter Interface, south edge {counts['south']}, "
          f"west edge {counts['west']}, inner corner at ({corner[0]:.2f}, {corner[1]:.2f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
