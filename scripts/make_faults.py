#!/usr/bin/env python3
"""Write faulty copies of a netlist, an RTL file, a DAC log, a Liberty file or a timing model, to show that the checks
catch them."""

import argparse
import re
import sys


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def statement_spans(text, pattern):
    """Spans of the instance statements that match pattern, from the cell name to the semicolon."""
    for match in re.finditer(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(",
                             text, re.M):
        end = text.index(";", match.end())
        if re.search(pattern, text[match.start():end]):
            yield match, end


def netlist_cell(args):
    text = read(args.input)
    for match, _ in statement_spans(text, r"\A[ \t]*" + re.escape(args.cell) + r"[ \t]"):
        text = text[:match.start(1)] + args.to + text[match.end(1):]
        print(f"{match.group(2)}: {args.cell} renamed to {args.to}")
        write(args.output, text)
        return 0
    print(f"no instance of {args.cell} in {args.input}")
    return 1


def netlist_unknown(args):
    text = read(args.input)
    output = r"\.Q\(\s*" + re.escape(args.port) + r"\s*\)"
    for match, end in statement_spans(text, output):
        body = text[match.start():end]
        changed, count = re.subn(r"\.D\(\s*[^)]*\)", ".D(1'bx)", body, count=1)
        if count:
            write(args.output, text[:match.start()] + changed + text[end:])
            print(f"{match.group(2)} ({match.group(1)}): data input tied to 1'bx")
            return 0
    print(f"no register with a D pin drives {args.port} in {args.input}")
    return 1


def rtl_cell(args):
    text = read(args.input)
    last = text.rfind("endmodule")
    if last < 0:
        print(f"no module in {args.input}")
        return 1
    line = f"  {args.cell} u_stray_cell ();\n\n"
    write(args.output, text[:last] + line + text[last:])
    print(f"{args.output}: instance of {args.cell} added")
    return 0


def dac_log(args):
    lines = read(args.input).splitlines(keepends=True)
    prefix = f"DAC {args.segment} {args.set} "
    for index, line in enumerate(lines):
        if line.startswith(prefix):
            value = int(line[len(prefix):].strip(), 16) ^ (1 << args.bit)
            if args.drop:
                del lines[index]
                print(f"segment {args.segment} set {args.set} dropped")
            elif args.unknown:
                digits = list(f"{value:032x}")
                digits[31 - args.bit // 4] = "x"
                lines[index] = prefix + "".join(digits) + "\n"
                print(f"segment {args.segment} set {args.set}: bits {args.bit // 4 * 4} to {args.bit // 4 * 4 + 3} unknown")
            else:
                lines[index] = f"{prefix}{value:032x}\n"
                print(f"segment {args.segment} set {args.set}: bit {args.bit} inverted")
            write(args.output, "".join(lines))
            return 0
    print(f"no line for segment {args.segment} set {args.set} in {args.input}")
    return 1


def group_end(text, start):
    """Index just past the closing brace of the group whose opening brace is the first one from start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group at offset {start}")


def timing_groups(text, pin):
    """Spans of the timing groups of one pin of a Liberty file."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        return []
    end = group_end(text, match.start())
    spans = []
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():end]):
        start = match.start() + group.start()
        spans.append((start, group_end(text, start)))
    return spans


def liberty_drop(args):
    text = read(args.input)
    for start, end in timing_groups(text, args.pin):
        body = text[start:end]
        if re.search(r"timing_type\s*:\s*" + re.escape(args.type) + r"\s*;", body) and \
                re.search(r'related_pin\s*:\s*"' + re.escape(args.related) + r'"', body):
            write(args.output, text[:start] + text[end:])
            print(f"{args.pin}: {args.type} group on {args.related} taken out")
            return 0
    print(f"no {args.type} group on {args.related} at pin {args.pin} in {args.input}")
    return 1


def liberty_scale(args):
    text = read(args.input)
    spans = timing_groups(text, args.pin)
    if not spans:
        print(f"no timing group at pin {args.pin} in {args.input}")
        return 1

    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) * args.factor:.6g}",
                         match.group(1))
        return f"values({numbers})"

    pieces = []
    last = 0
    for start, end in spans:
        pieces += [text[last:start], re.sub(r"values\((.*?)\)", scaled, text[start:end], flags=re.S)]
        last = end
    write(args.output, "".join(pieces) + text[last:])
    print(f"{args.pin}: every table of its {len(spans)} timing groups scaled by {args.factor}")
    return 0


def liberty_cell(args):
    text = read(args.input)
    match = re.search(r"^[ \t]*cell[ \t]*\([ \t]*\"?" + re.escape(args.cell) + r"\"?[ \t]*\)[ \t]*\{", text, re.M)
    if not match:
        print(f"no cell {args.cell} in {args.input}")
        return 1
    try:
        end = group_end(text, match.start())
    except ValueError:
        print(f"cell {args.cell} in {args.input} is not closed")
        return 1
    write(args.output, text[:match.start()] + text[end:])
    print(f"{args.output}: cell {args.cell} left out")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)

    cell = sub.add_parser("netlist-cell", help="give one instance of CELL the cell TO")
    cell.add_argument("input")
    cell.add_argument("output")
    cell.add_argument("--cell", required=True)
    cell.add_argument("--to", required=True)
    cell.set_defaults(run=netlist_cell)

    unknown = sub.add_parser("netlist-unknown", help="tie the data input of the register behind PORT to X")
    unknown.add_argument("input")
    unknown.add_argument("output")
    unknown.add_argument("--port", required=True)
    unknown.set_defaults(run=netlist_unknown)

    rtl = sub.add_parser("rtl-cell", help="add an instance of CELL to the last module")
    rtl.add_argument("input")
    rtl.add_argument("output")
    rtl.add_argument("--cell", required=True)
    rtl.set_defaults(run=rtl_cell)

    log = sub.add_parser("dac-log", help="invert one bit of a set, make its digit unknown, or drop the set")
    log.add_argument("input")
    log.add_argument("output")
    log.add_argument("--segment", type=int, default=0)
    log.add_argument("--set", type=int, required=True)
    log.add_argument("--bit", type=int, default=0)
    log.add_argument("--drop", action="store_true")
    log.add_argument("--unknown", action="store_true", help="write x for the hex digit that holds the bit")
    log.set_defaults(run=dac_log)

    liberty = sub.add_parser("liberty-cell", help="leave the cell CELL out of a Liberty file")
    liberty.add_argument("input")
    liberty.add_argument("output")
    liberty.add_argument("--cell", required=True)
    liberty.set_defaults(run=liberty_cell)

    drop = sub.add_parser("liberty-drop", help="take one timing group of PIN out of a Liberty model")
    drop.add_argument("input")
    drop.add_argument("output")
    drop.add_argument("--pin", required=True)
    drop.add_argument("--type", required=True, help="timing_type of the group")
    drop.add_argument("--related", required=True, help="related_pin of the group")
    drop.set_defaults(run=liberty_drop)

    scale = sub.add_parser("liberty-scale", help="scale every table of the timing groups of PIN in a Liberty model")
    scale.add_argument("input")
    scale.add_argument("output")
    scale.add_argument("--pin", required=True)
    scale.add_argument("--factor", type=float, required=True)
    scale.set_defaults(run=liberty_scale)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
