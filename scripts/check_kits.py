#!/usr/bin/env python3
"""Check that the cells of each process kit stay in its own technology layer and netlist."""

import argparse
import os
import re
import sys

KITS = {
    "ihp": {
        "title": "IHP SG13G2",
        "libs": ["ihp-sg13g2/libs.ref/sg13g2_stdcell/lib", "ihp-sg13g2/libs.ref/sg13g2_sram/lib"],
        "prefixes": ["sg13g2_", "RM_IHPSG13_"],
    },
    "sky130": {
        "title": "sky130",
        "libs": ["sky130A/libs.ref/sky130_fd_sc_hd/lib", "sky130A/libs.ref/sky130_sram_macros/lib"],
        "prefixes": ["sky130_fd_sc_", "sky130_sram_"],
    },
}

CELL_LINE = re.compile(rb'^\s*cell\s*\(\s*"?([A-Za-z_][A-Za-z0-9_$]*)"?\s*\)')
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "specify", "genvar",
    "integer", "real", "time", "function", "task", "initial", "always", "timeunit", "timeprecision",
}


def read_cells(pdk_root, kit):
    cells = set()
    for folder in KITS[kit]["libs"]:
        path = os.path.join(pdk_root, folder)
        names = sorted(name for name in os.listdir(path) if name.endswith(".lib")) if os.path.isdir(path) else []
        if not names:
            raise SystemExit(f"check_kits: no Liberty files in {path}")
        for name in names:
            with open(os.path.join(path, name), "rb") as handle:
                for line in handle:
                    if b"cell" in line:
                        match = CELL_LINE.match(line)
                        if match:
                            cells.add(match.group(1).decode())
    if not cells:
        raise SystemExit(f"check_kits: no cells found for {KITS[kit]['title']}")
    return cells


def kit_of_name(name, cells):
    for kit, info in KITS.items():
        if name in cells[kit] or name.startswith(tuple(info["prefixes"])):
            return kit
    return None


# rtl

def layer_of(path, layers):
    real = os.path.realpath(path)
    for kit, folder in layers.items():
        if os.path.commonpath([real, folder]) == folder:
            return kit
    return None


def check_rtl(files, layers, cells):
    errors = []
    named = {kit: 0 for kit in KITS}
    for path in files:
        layer = layer_of(path, layers)
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
        for number, text in enumerate(lines, 1):
            for word in WORD.findall(text):
                kit = kit_of_name(word, cells)
                if kit is None:
                    continue
                named[kit] += 1
                where = f"{path}:{number}"
                if layer is None:
                    errors.append(f"{where}: {KITS[kit]['title']} name {word} outside the technology layers")
                elif layer != kit:
                    errors.append(f"{where}: {KITS[kit]['title']} name {word} in the {KITS[layer]['title']} layer")
                elif word not in cells[kit]:
                    errors.append(f"{where}: {word} is not a cell of {KITS[kit]['title']}")
    return errors, named


# netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # directives end without a semicolon and would join the statement after them
    return re.sub(r"^[ \t]*`[^\n]*", " ", text, flags=re.M)


def statements(text):
    """Split module text into top-level statements, keeping escaped names whole."""
    tokens = re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\"(?:\\.|[^\"\\])*\"|[();]|[^\s();A-Za-z_\\\"]+", text)
    current = []
    depth = 0
    for token in tokens:
        value = token.group(0)
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
        if value == ";" and depth == 0:
            yield current
            current = []
            continue
        if value in ("endmodule", "endprimitive") and depth == 0:
            if current:
                yield current
            yield [value]
            current = []
            continue
        current.append(value)
    if current:
        yield current


def read_instances(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    modules = set()
    instances = []
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "macromodule", "primitive"):
            modules.add(statement[1].lstrip("\\"))
            continue
        if head in ("endmodule", "endprimitive") or head in KEYWORDS:
            continue
        if not WORD.fullmatch(head) and not head.startswith("\\"):
            continue
        name = statement[1] if len(statement) > 1 else "?"
        if name == "#":
            depth = 0
            for index, value in enumerate(statement[2:], 2):
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    name = statement[index + 1] if index + 1 < len(statement) else "?"
                    break
        instances.append((head.lstrip("\\"), name))
    return modules, instances


def check_netlist(path, kit, cells):
    modules, instances = read_instances(path)
    errors = []
    counts = {}
    examples = {}
    for cell, name in instances:
        counts[cell] = counts.get(cell, 0) + 1
        examples.setdefault(cell, name)
    for cell in sorted(counts):
        if cell in modules or cell in cells[kit]:
            continue
        owner = kit_of_name(cell, cells)
        example = examples[cell]
        if owner is not None and owner != kit:
            errors.append(f"{path}: {counts[cell]} instance(s) of {KITS[owner]['title']} cell {cell} (e.g. {example})")
        else:
            errors.append(f"{path}: {counts[cell]} instance(s) of {cell}, not a cell of {KITS[kit]['title']} "
                          f"(e.g. {example})")
    return errors, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    sub = parser.add_subparsers(dest="mode", required=True)
    rtl = sub.add_parser("rtl", help="no kit cell outside its technology folder, none of the other kit inside")
    rtl.add_argument("--layer", action="append", default=[], metavar="KIT=FOLDER",
                     help="technology folder of a kit (default rtl/tech/ihp and rtl/tech/sky130)")
    rtl.add_argument("files", nargs="+")
    netlist = sub.add_parser("netlist", help="only cells and macros of the given kit, read from its Liberty files")
    netlist.add_argument("--kit", required=True, choices=sorted(KITS))
    netlist.add_argument("files", nargs="+")
    args = parser.parse_args()

    cells = {kit: read_cells(args.pdk_root, kit) for kit in KITS}
    shared = cells["ihp"] & cells["sky130"]
    if shared:
        raise SystemExit(f"check_kits: names in both kits: {' '.join(sorted(shared))}")

    errors = []
    if args.mode == "rtl":
        layers = {"ihp": "rtl/tech/ihp", "sky130": "rtl/tech/sky130"}
        for item in args.layer:
            kit, _, folder = item.partition("=")
            if kit not in KITS or not folder:
                parser.error(f"bad --layer {item}")
            layers[kit] = folder
        for kit, folder in layers.items():
            if not os.path.isdir(folder):
                errors.append(f"technology folder {folder} of {KITS[kit]['title']} is missing")
        layers = {kit: os.path.realpath(folder) for kit, folder in layers.items()}
        for path in args.files:
            if not os.path.isfile(path):
                errors.append(f"{path}: no such file")
        found, named = check_rtl([path for path in args.files if os.path.isfile(path)], layers, cells)
        errors += found
        summary = f"{len(args.files)} RTL files, " + ", ".join(
            f"{named[kit]} {KITS[kit]['title']} names" for kit in KITS)
    else:
        summary_parts = []
        for path in args.files:
            if not os.path.isfile(path):
                errors.append(f"{path}: no such file")
                continue
            found, counts = check_netlist(path, args.kit, cells)
            errors += found
            total = sum(counts.values())
            if total == 0:
                errors.append(f"{path}: no instances found")
            summary_parts.append(f"{path}: {total} instances of {len(counts)} cell types")
        summary = "; ".join(summary_parts) + f", checked against {len(cells[args.kit])} " \
                  f"{KITS[args.kit]['title']} cells"

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"kit check FAILED: {len(errors)} violation(s)")
        return 1
    print(f"kit check passed: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
