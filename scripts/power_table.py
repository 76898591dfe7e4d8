#!/usr/bin/env python3
"""Break the sign-off power of a routed layout down by unit and class, and list the register groups."""

import argparse
import json
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    re.compile(r"^foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"^\s+foreach object \$objects \{$"),
    re.compile(r"^\s+set name \[string map .*\]$"),
    re.compile(r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} \{ .* \}$"),
    re.compile(r"^\s*\}$"),
]
INSTANCE = re.compile(r"^((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
REGISTER_CELL = re.compile(r"^sg13g2_\w*dfr\w*$")
GATE_CELL = "sg13g2_slgcp_1"
TREE_NAME = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_)")
FILLER_CELL = re.compile(r"^sg13g2_(decap|fill)_\d+$")
FLAT_NAME = re.compile(r"^(_\d+_|(rebuffer|fanout|max_cap|hold|load_slew|remap|input|output)\d+"
                       r"|port_buffer_\d+|scan_out_gate_\d+|macro_diode_\d+|ANTENNA_\d+|scan_enable_\w+)$")
MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "gain macros",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "history macros",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "delay bank macros",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "tracker macro",
}
BLOCKS = [
    ("u_writer", "writer"),
    ("u_delay_line", "delay line"),
    ("u_tracker", "tracker"),
    ("u_farrow", "Farrow"),
    ("u_loader", "loader"),
    ("u_combiner_nw", "combiner nw"),
    ("u_combiner_se", "combiner se"),
    ("u_regfile", "register file"),
    ("u_ring_node", "ring node"),
    ("u_sequencer", "sequencer"),
    ("u_fill", "fill"),
]
LANE_PARTS = [
    (re.compile(r"^(gen_product|gen_part)\[\d+\]\.|^sum_[iq]\b"), "multipliers"),
    (re.compile(r"^gen_channel\[\d+\]\."), "accumulators"),
    (re.compile(r"^u_gain\."), "gain wrapper"),
    (re.compile(r"^u_history\."), "history wrapper"),
]
LANE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.(.*)$")
RESET = re.compile(r"^u_(core|ring)_reset\.|(^|\.)u_reset\.")
PORTS = "port buffers and output logic"
CLASSES = ["registers", "clock tree", "clock gates", "macros", "other logic", "decap/fill"]
BANDS = [0.0, 0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.01]


def fail(message):
    sys.exit(f"power_table: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                parts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(sum(parts[:3]) - parts[3]) > 1e-9 * max(1.0, abs(parts[3])) + 1e-15:
                fail(f"{path}:{number}: parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *parts)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    tail = False
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not tail:
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    match = None
            if match and not tail:
                continue
            if any(pattern.match(line) for pattern in ACTIVITY_TAIL):
                tail = True
                continue
            if line.strip() or not tail:
                fail(f"{path}:{number}: cannot parse {line.strip()[:100]!r}")
    return activity


def pin_activity(activity, instance, pin):
    for separator in "./":
        found = activity.get(instance + separator + pin)
        if found is not None:
            return found
    return None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    statements = text.split(";")
    if not statements[0].lstrip().startswith("module ") or statements[-1].strip() != "endmodule":
        fail(f"{path}: not a single flat module")
    inputs, outputs = set(), set()
    cells = {}
    for statement in statements[1:-1]:
        statement = statement.strip()
        match = INSTANCE.match(statement)
        if match:
            pins = []
            for pin, nets in CONNECTION.findall(match.group(3)):
                for net in nets.strip("{}").split(","):
                    net = net_name(net)
                    if net and "'" not in net:
                        pins.append((pin, net))
            cells[net_name(match.group(2))] = (match.group(1), pins)
            continue
        match = DECLARATION.match(" ".join(statement.split()))
        if not match:
            fail(f"{path}: cannot parse {statement[:100]!r}")
        kind, high, low, name = match.groups()
        name = net_name(name)
        if kind == "wire":
            continue
        if high is None:
            bits = [name]
        else:
            step = 1 if int(high) >= int(low) else -1
            bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        (inputs if kind == "input" else outputs).update(bits)
    if not cells:
        fail(f"{path}: no instances")
    return inputs, outputs, cells


def named_unit(name, cell):
    if FILLER_CELL.match(cell):
        return "decap and fill"
    if name.startswith("spare_"):
        return "spare groups"
    if cell == GATE_CELL:
        return "clock gates"
    if cell in MACROS:
        return MACROS[cell]
    return block_unit(name)


def block_unit(name):
    if RESET.search(name):
        return "reset synchronizers"
    match = LANE.match(name)
    if match:
        for pattern, part in LANE_PARTS:
            if pattern.search(match.group(2)):
                return f"lane {match.group(1)} {part}"
        return f"lane {match.group(1)} rest"
    for prefix, unit in BLOCKS:
        if name.startswith(prefix + "."):
            return unit
    return None


def cell_class(name, cell):
    if FILLER_CELL.match(cell):
        return "decap/fill"
    if REGISTER_CELL.match(cell):
        return "registers"
    if TREE_NAME.match(name):
        return "clock tree"
    if cell == GATE_CELL:
        return "clock gates"
    if cell in MACROS:
        return "macros"
    return "other logic"


def reach_sets(order, successors, endpoint_bits):
    reach, open_nodes = {}, set()
    for start in order:
        if start in reach:
            continue
        stack = [(start, iter(successors[start]))]
        reach[start] = 0
        open_nodes.add(start)
        while stack:
            node, pending = stack[-1]
            advanced = False
            for successor in pending:
                if successor in endpoint_bits:
                    reach[node] |= endpoint_bits[successor]
                elif successor in open_nodes:
                    fail(f"combinational loop through {successor}")
                elif successor in reach:
                    reach[node] |= reach[successor]
                else:
                    reach[successor] = 0
                    open_nodes.add(successor)
                    stack.append((successor, iter(successors[successor])))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                open_nodes.discard(node)
                if stack:
                    reach[stack[-1][0]] |= reach[node]
    return reach


def table(headers, rows, aligns=None):
    text = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in text]) for column in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def milliwatt(value):
    return f"{value * 1e3:.3f}"


def microwatt(value):
    return f"{value * 1e6:.2f}"


def stem_of(name):
    stem = re.sub(r"\$_\w+$", "", name)
    stem = re.sub(r"\[\d+\]$", "", stem)
    return re.sub(r"^spare_g\d+_", "spare_g*_", stem)


def merged_stem(stem):
    stem = re.sub(r"(gen_\w+)\[\d+\]", r"\1[*]", stem)
    return re.sub(r"^spare_g\*_lane_\d+_", "spare_g*_lane_*_", stem)


def band_of(duty):
    for index in range(len(BANDS) - 1):
        if duty < BANDS[index + 1]:
            return index
    return len(BANDS) - 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--report", help="sign-off report.json to compare the total with")
    parser.add_argument("--out", help="file to write (default stdout)")
    parser.add_argument("--summary-only", action="store_true")
    parser.add_argument("--clock-period", type=float, default=7.891, help="clk period in ns")
    parser.add_argument("--ring-clock-period", type=float, default=50.0, help="ring_clk period in ns")
    parser.add_argument("--candidates", type=int, default=12)
    parser.add_argument("--title", default="Power of uacr by unit and register group")
    parser.add_argument("--origin", help="run that made the inputs, named in the generated file's first line")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    inputs, outputs, cells = read_netlist(args.netlist)
    total = sum(row[4] for row in rows.values())
    expected = None
    if args.report:
        with open(args.report) as handle:
            try:
                expected = json.load(handle)["figures"]["power_mw"] * 1e-3
            except (ValueError, KeyError, TypeError):
                fail(f"{args.report}: no figures.power_mw")
        if abs(total - expected) > 1e-5:
            fail(f"instances sum to {total * 1e3:.4f} mW, the report gives power_mw {expected * 1e3:.4f} mW")

    # netlist and power rows must describe the same layout
    missing = [name for name, row in rows.items() if name not in cells and not FILLER_CELL.match(row[0])]
    unpowered = [name for name in cells if name not in rows]
    mismatched = [name for name, row in rows.items() if name in cells and cells[name][0] != row[0]]
    for names, what in ((missing, "power rows without a netlist instance"),
                        (unpowered, "netlist instances without a power row"),
                        (mismatched, "instances whose cell differs between netlist and power rows")):
        if names:
            fail(f"{len(names)} {what}: {' '.join(sorted(names)[:5])}")

    # connectivity
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port in inputs:
        drivers[port] = (None, port)
    for port in outputs:
        loads[port].append((None, port))

    # clock tree, from each sink back to its root port
    tree = {name for name in cells if TREE_NAME.match(name)}
    parent = {}

    def clock_source(net, sink):
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock net {net} of {sink} has no driver")
        if driver[0] is None:
            if driver[1] not in ("clk", "ring_clk"):
                fail(f"clock of {sink} comes from port {driver[1]}")
            return driver[1]
        if driver[0] not in tree and cells[driver[0]][0] != GATE_CELL:
            fail(f"clock of {sink} comes from {driver[0]}, neither a tree buffer nor a clock gate")
        return driver[0]

    def clock_input(name):
        found = [net for pin, net in cells[name][1] if pin in ("A", "CLK")]
        if len(found) != 1:
            fail(f"cannot find the clock input of {name}")
        return found[0]

    for name in tree | {name for name, (cell, _) in cells.items() if cell == GATE_CELL}:
        parent[name] = clock_source(clock_input(name), name)

    def chain(node):
        path = []
        while node not in ("clk", "ring_clk"):
            path.append(node)
            node = parent[node]
            if len(path) > 100:
                fail(f"clock loop through {node}")
        return path, node

    level, root_of = {}, {}
    for name in tree:
        path, root = chain(name)
        level[name] = sum(1 for node in path[1:] if node in tree)
        root_of[name] = root

    # units of every instance
    registers = [name for name, row in rows.items() if REGISTER_CELL.match(row[0])]
    endpoints = set(registers) | {name for name, (cell, _) in cells.items() if cell == GATE_CELL or cell in MACROS}
    unit = {}
    for name, row in rows.items():
        if name in tree:
            unit[name] = f"clock tree {root_of[name]} level {level[name]}"
        elif FLAT_NAME.match(name) and not FILLER_CELL.match(row[0]):
            continue
        else:
            unit[name] = named_unit(name, row[0])
            if unit[name] is None:
                fail(f"{name} ({row[0]}) belongs to no unit")
    receiver = {}
    for name in endpoints:
        receiver[name] = unit[name] if name.startswith("spare_") else block_unit(name)
        if receiver[name] is None:
            fail(f"{name} ({rows[name][0]}) belongs to no unit")

    # trace logic forward to the endpoints it loads and backward to those that drive it
    traced = [name for name in cells if name not in unit]
    names = sorted(set(receiver.values()))
    bit = {}
    ranges = {}
    index = 0
    for receiving in names:
        start = index
        for name in sorted(name for name in endpoints if receiver[name] == receiving):
            bit[name] = 1 << index
            index += 1
        ranges[receiving] = (start, index)
    port_start = index
    for port in sorted(inputs | outputs):
        bit[port] = 1 << index
        index += 1
    port_mask = ((1 << index) - 1) ^ ((1 << port_start) - 1)

    # antenna diodes drive nothing, so they take the loads of the net they sit on
    forward, backward = defaultdict(list), defaultdict(list)
    diodes = {name for name in traced if not any(pin in OUTPUT_PINS for pin, _ in cells[name][1])}
    for name in traced:
        pins = cells[name][1]
        outs = [net for pin, net in pins if pin in OUTPUT_PINS]
        ins = [net for pin, net in pins if pin not in OUTPUT_PINS]
        for net in outs or ins:
            for load, pin in loads.get(net, []):
                if load is None:
                    forward[name].append(pin)
                elif load in bit or load in unit:
                    if load in bit and pin not in CLOCK_PINS:
                        forward[name].append(load)
                elif load not in diodes:
                    forward[name].append(load)
        for net in ins:
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver[0] is None:
                backward[name].append(driver[1])
            elif driver[0] in bit or driver[0] not in unit:
                backward[name].append(driver[0])
    ahead = reach_sets(traced, forward, bit)
    behind = reach_sets(traced, backward, bit)

    def counts(mask):
        found = {}
        for receiving, (start, end) in ranges.items():
            part = (mask >> start) & ((1 << (end - start)) - 1)
            if part:
                found[receiving] = part.bit_count()
        return found

    order = {receiving: position for position, receiving in enumerate(names)}
    unattributed = []
    ways = defaultdict(int)
    for name in traced:
        reached = counts(ahead[name])
        way = "forward"
        if not reached:
            if ahead[name] & port_mask:
                unit[name] = PORTS
                ways["ports"] += 1
                continue
            reached = counts(behind[name])
            way = "backward"
            if not reached:
                unattributed.append(name)
                continue
        best = max(reached.values())
        tied = [receiving for receiving, count in reached.items() if count == best]
        ways[way if len(tied) == 1 else "tie"] += 1
        if len(tied) > 1:
            driving = counts(behind[name])
            tied.sort(key=lambda receiving: (-driving.get(receiving, 0), order[receiving]))
        unit[name] = tied[0]
    if unattributed:
        fail(f"{len(unattributed)} instances reach and are reached by no register, macro or port: "
             + " ".join(unattributed[:5]))
    missing = [name for name in rows if name not in unit]
    if missing:
        fail(f"{len(missing)} instances not attributed: {' '.join(missing[:5])}")

    # power by unit and class
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    matrix = defaultdict(float)
    for name, (cell, internal, switching, leakage, power) in rows.items():
        kind = cell_class(name, cell)
        for entry in (by_unit[unit[name]], by_class[kind]):
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += power
        matrix[unit[name], kind] += power
    for entries in (by_unit, by_class):
        added = sum(entry[4] for entry in entries.values())
        if abs(added - total) > 1e-5:
            fail(f"rows add up to {added * 1e3:.4f} mW, not {total * 1e3:.4f} mW")

    # registers: duty, clock gate and tree share
    frequency = {"clk": 1e9 / args.clock_period, "ring_clk": 1e9 / args.ring_clock_period}
    below = defaultdict(int)
    register_info = {}
    for name in registers:
        clock = [net for pin, net in cells[name][1] if pin == "CLK"]
        if len(clock) != 1:
            fail(f"register {name} has no clock pin")
        path, root = chain(clock_source(clock[0], name))
        gate = next((node for node in path if cells[node][0] == GATE_CELL), None)
        buffers = [node for node in path if node in tree]
        for node in buffers:
            below[node] += 1
        found = pin_activity(activity, name, "Q")
        if found is None:
            fail(f"no activity of {name} Q")
        duty = found[0] / frequency[root]
        if duty > 1.001:
            fail(f"{name} Q toggles {duty:.3f} times a cycle of {root}; check --clock-period")
        register_info[name] = [duty, gate, buffers, 0.0, root]
    for info in register_info.values():
        info[3] = sum(rows[node][4] / below[node] for node in info[2])
    shared = sum(info[3] for info in register_info.values())
    tree_power = sum(rows[name][4] for name in tree)

    def groups(key):
        found = defaultdict(list)
        for name in registers:
            found[key(name)].append(name)
        summary = []
        for stem, members in found.items():
            internal = sum(rows[name][1] for name in members)
            switching = sum(rows[name][2] for name in members)
            power = sum(rows[name][4] for name in members)
            duties = [register_info[name][0] for name in members]
            gated = sum(1 for name in members if register_info[name][1])
            share = sum(register_info[name][3] for name in members)
            roots = sorted({register_info[name][4] for name in members})
            summary.append((stem, len(members), internal, switching, power, sum(duties) / len(duties), max(duties),
                            gated, share, "/".join(roots)))
        summary.sort(key=lambda group: -(group[4] + group[8]))
        return summary

    def group_rows(summary):
        lines = []
        for stem, count, internal, switching, power, duty, peak, gated, share, roots in summary:
            gating = "yes" if gated == count else "no" if gated == 0 else f"{gated}/{count}"
            lines.append([stem, count, milliwatt(internal), milliwatt(switching), microwatt(internal / count),
                          microwatt(switching / count), f"{duty:.4f}", f"{peak:.4f}", gating, roots,
                          microwatt(share / count), milliwatt(power + share)])
        return lines

    group_headers = ["group", "regs", "int mW", "sw mW", "int uW/reg", "sw uW/reg", "duty", "max duty", "gated",
                     "clock", "tree uW/reg", "with tree mW"]
    group_aligns = ["<"] + [">"] * 7 + ["<", "<", ">", ">"]
    copies = groups(stem_of)
    merged = groups(lambda name: merged_stem(stem_of(name)))

    # gating candidates
    gated_names = [name for name in registers if register_info[name][1]]
    reference = defaultdict(list)
    for name in gated_names:
        reference[band_of(register_info[name][0])].append(rows[name][4] + register_info[name][3])

    def gated_cost(duty):
        band = band_of(duty)
        for distance in range(len(BANDS)):
            near = reference.get(band - distance, []) + (reference.get(band + distance, []) if distance else [])
            if near:
                return sum(near) / len(near), len(near)
        return None, 0

    candidates = []
    for stem, count, internal, switching, power, duty, peak, gated, share, roots in merged:
        if gated or roots != "clk":
            continue
        now = (power + share) / count
        cost, samples = gated_cost(duty)
        saving = count * (now - cost) if cost is not None else None
        candidates.append([stem, count, f"{duty:.4f}", milliwatt(power + share), microwatt(now),
                           microwatt(cost) if cost is not None else "none", samples,
                           milliwatt(saving) if saving is not None else "none"])
    candidates = candidates[:args.candidates]

    gates = [name for name, (cell, _) in cells.items() if cell == GATE_CELL]
    out = []
    title = args.title
    source = (f"From the sign-off power rows {args.instances}, the activity {args.activity} and the "
              f"netlist {args.netlist}. The instances add up to {total * 1e3:.3f} mW")
    if expected is not None:
        source += f", power_mw in {args.report} is {expected * 1e3:.3f} mW"
    if args.origin:
        out += [f".. generated by scripts/power_table.py from {args.origin}; not edited by hand", ""]
    out += [heading(title, "="), "", source + "."]
    if not args.summary_only:
        unit_order = sorted(by_unit, key=lambda key: -by_unit[key][4])
        out += ["", heading("Power by unit", "-"), "",
                "Logic with flat names goes to the unit whose registers, clock gates and macros it loads most, "
                "counted over its whole forward cone. A tie is broken by the unit that drives the cell most "
                "(backward cone), then by name. Logic that reaches only output ports goes to the port buffers "
                "row, logic that reaches nothing goes to the unit that drives it. Named tie cells go with the "
                "register they carry the name of. Every u_reset synchronizer is in the reset row. Clock tree "
                "level counts the tree buffers above a buffer, through clock gates.", "",
                f"Of the {len(traced)} traced cells, {ways['forward']} went by their forward cone, {ways['tie']} "
                f"by a tie-break, {ways['ports']} reach only output ports and {ways['backward']} reach nothing "
                "and went by their backward cone.", "",
                table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                      [[key, by_unit[key][0], milliwatt(by_unit[key][1]), milliwatt(by_unit[key][2]),
                        milliwatt(by_unit[key][3]), milliwatt(by_unit[key][4]), f"{100 * by_unit[key][4] / total:.2f}"]
                       for key in unit_order]
                      + [["total", len(rows), milliwatt(sum(e[1] for e in by_unit.values())),
                          milliwatt(sum(e[2] for e in by_unit.values())), milliwatt(sum(e[3] for e in by_unit.values())),
                          milliwatt(total), "100.00"]]),
                "", heading("Power by class", "-"), "",
                table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                      [[key, by_class[key][0], milliwatt(by_class[key][1]), milliwatt(by_class[key][2]),
                        milliwatt(by_class[key][3]), milliwatt(by_class[key][4]), f"{100 * by_class[key][4] / total:.2f}"]
                       for key in CLASSES if key in by_class]),
                "", heading("Power by unit and class (mW)", "-"), "",
                table(["unit"] + CLASSES,
                      [[key] + [milliwatt(matrix[key, kind]) if matrix[key, kind] else "." for kind in CLASSES]
                       for key in unit_order]),
                "", heading("Register groups merged over generate copies", "-"), "",
                "Duty is the mean over the bits of Q toggles per cycle of the register's clock. Tree share splits "
                "every tree buffer evenly over the registers below it. A register's power without data activity "
                "is not in the report, so its internal power stands for it.", "",
                table(group_headers, group_rows(merged), group_aligns),
                "", heading("Register groups", "-"), "",
                table(group_headers, group_rows(copies), group_aligns)]

    gated_count = len(gated_names)
    band_text = ", ".join(f"{BANDS[index]:g} to {BANDS[index + 1]:g}" for index in range(len(BANDS) - 1))
    out += ["", heading("Summary", "-"), "",
            table(["item", "value"], [
                ["registers", len(registers)],
                ["behind a clock gate", f"{gated_count} ({100 * gated_count / len(registers):.1f} %)"],
                ["clock gates", f"{len(gates)}, {milliwatt(sum(rows[name][4] for name in gates))} mW"],
                ["tree buffers", f"{len(tree)}, {milliwatt(tree_power)} mW"],
                ["tree buffers of clk", f"{sum(1 for n in tree if root_of[n] == 'clk')}, "
                                        f"{milliwatt(sum(rows[n][4] for n in tree if root_of[n] == 'clk'))} mW"],
                ["tree buffers of ring_clk", f"{sum(1 for n in tree if root_of[n] == 'ring_clk')}, "
                                             f"{milliwatt(sum(rows[n][4] for n in tree if root_of[n] == 'ring_clk'))} mW"],
                ["tree power shared to registers", f"{milliwatt(shared)} mW"],
                ["registers, own power", f"{milliwatt(by_class['registers'][4])} mW"],
            ]),
            "", "Largest ungated register groups of clk (merged over copies) by power with their tree share. The "
            "gated cost per register is the mean power with tree share of the registers already behind a gate "
            f"whose duty falls in the same band ({band_text}), or the nearest band that has any. The saving is "
            "the group's registers times the difference. The gate cells needed are not counted, at about "
            f"{microwatt(sum(rows[name][4] for name in gates) / max(1, len(gates)))} uW each.", "",
            table(["group", "regs", "duty", "now mW", "now uW/reg", "gated uW/reg", "refs", "saving mW"], candidates)]
    text = "\n".join(out) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
