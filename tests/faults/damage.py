#!/usr/bin/env python3
"""Plant a fault in a built file of the layout, in place, where the defect behind it would need the layout rebuilt."""

import argparse
import fnmatch
import os
import re
import sys

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(", re.M)
SUMMARY = re.compile(r"^(\S+): setup wns (-?[\d.]+) ns, tns (-?[\d.]+) ns \(slow\); hold worst (-?[\d.]+) ns \(fast\)"
                     r"(?:; clk at registers (-?[\d.]+) to (-?[\d.]+) ns; macro clock lead (-?[\d.]+) to (-?[\d.]+) ns)?")
SUMMARY_FIGURES = {"wns": 2, "tns": 3, "hold": 4, "clk_early": 5, "clk_late": 6, "lead_low": 7, "lead_high": 8}
DAC_COLUMNS = ["port", "register", "pin_x", "pin_y", "register_x", "register_y", "late_ns", "early_ns"]


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


# netlist

def instances(text):
    found = {}
    for match in STATEMENT.finditer(text):
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        found[name] = (match.start(), text.index(";", match.end()))
    return found


def chain_member(path, chain, position):
    with open(path, encoding="utf-8") as handle:
        if handle.readline().split() != ["chain", "position", "clock", "instance"]:
            sys.exit(f"{path}: not a chain file")
        members = [line.rstrip("\n").split("\t") for line in handle]
    order = [fields[3] for fields in members if int(fields[0]) == chain]
    if not order:
        sys.exit(f"{path}: no chain {chain}")
    return unescaped(order[position])


def find_instance(reference, found, chains):
    """An instance by name, by register name without the mapped suffix, or as chain:C:P of the chain file."""
    if reference.startswith("chain:"):
        if not chains:
            sys.exit(f"{reference} needs --chains")
        _, chain, position = reference.split(":")
        reference = chain_member(chains, int(chain), int(position))
    if reference in found:
        return reference
    named = [name for name in found if name.startswith(reference + "$")]
    if len(named) != 1:
        sys.exit(f"{len(named)} instances named {reference}")
    return named[0]


def pin_span(text, span, pin, instance):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    return match


def netlist_pin(args):
    text = read(args.netlist)
    found = instances(text)
    instance = find_instance(args.instance, found, args.chains)
    if args.like:
        other = find_instance(args.like, found, args.chains)
        net = pin_span(text, found[other], args.pin, other).group(1).strip()
        # an escaped name ends at white space
        if net.startswith("\\"):
            net += " "
    else:
        net = {"0": "1'b0", "1": "1'b1"}[args.tie]
    match = pin_span(text, found[instance], args.pin, instance)
    old = match.group(1).strip()
    write(args.netlist, text[:match.start(1)] + net + text[match.end(1):])
    print(f"{instance}: {args.pin} moved from {old} to {net.strip()}")


# flow log

def summary(args):
    lines = read(args.log).splitlines(keepends=True)
    for index in reversed(range(len(lines))):
        match = SUMMARY.match(lines[index])
        if not match or match.group(1) != args.stage:
            continue
        line = lines[index]
        changes = sorted(((SUMMARY_FIGURES[name], name, value) for name, value in args.set), reverse=True)
        for group, name, value in changes:
            if match.group(group) is None:
                sys.exit(f"{args.log}:{index + 1}: the summary line has no {name}")
            line = line[:match.start(group)] + f"{float(value):.3f}" + line[match.end(group):]
        lines[index] = line
        write(args.log, "".join(lines))
        print(f"{args.log}:{index + 1}: {line.strip()}")
        return
    sys.exit(f"{args.log}: no summary line of stage {args.stage}")


# layout

def orient(args):
    text = read(args.def_file)
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{args.def_file}: no components")
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) (\S+)", section.group(0), re.M):
        if unescaped(match.group(1)) != args.component:
            continue
        start = section.start() + match.start(3)
        end = section.start() + match.end(3)
        write(args.def_file, text[:start] + args.to + text[end:])
        print(f"{args.component} ({match.group(2)}): {match.group(3)} turned to {args.to}")
        return
    sys.exit(f"{args.def_file}: no placed component {args.component}")


def spare_group(args):
    text = read(args.def_file)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"{args.def_file}: no components or nets")

    # the region's group with the highest number, which the flow makes last
    prefixes = []
    for region in args.region or []:
        numbers = re.findall(r"^\s*- spare_g(\d{3})_" + region + r"_\S+ ", components.group(2), re.M)
        if not numbers:
            sys.exit(f"{args.def_file}: no spare group in region {region}")
        prefixes.append(f"spare_g{max(numbers)}_{region}_")

    # the groups added after legalization, numbered from the planned count that the placement log gives
    if args.added_after:
        planned = re.search(r"^spares: (\d+) groups of ", read(args.added_after), re.M)
        if not planned:
            sys.exit(f"{args.added_after}: no count of planned spare groups")
        added = sorted(set(re.findall(r"^\s*- (spare_g(\d{3})_\S+?)_(?:inv|nand2|nor2|aoi21|mux2|xor2|buf|flop|tie)",
                                      components.group(2), re.M)))
        prefixes += sorted({name + "_" for name, number in added if int(number) >= int(planned.group(1))})
    if not prefixes:
        sys.exit(f"{args.def_file}: no spare group chosen")
    pattern = "|".join(re.escape(prefix) for prefix in prefixes)

    body, removed = re.subn(r"^\s*- (?:" + pattern + r")\S+ [^;]*;\n", "", components.group(2), flags=re.M)
    head = f"COMPONENTS {int(components.group(1)) - removed} ;\n"

    # their pins, and the nets left without a pin
    kept = []
    pins = dropped = 0
    for statement in nets.group(2).split(";\n"):
        if not any(prefix in statement for prefix in prefixes):
            kept.append(statement)
            continue
        statement, count = re.subn(r"\( (?:" + pattern + r")\S+ \S+ \) ?", "", statement)
        pins += count
        if re.search(r"\( \S+ \S+ \)", statement.split("+", 1)[0]):
            kept.append(statement)
        else:
            dropped += 1
    net_head = f"NETS {int(nets.group(1)) - dropped} ;\n"

    write(args.def_file, text[:components.start()] + head + body + text[components.end(2):nets.start()] + net_head
          + ";\n".join(kept) + text[nets.end(2):])
    print(f"{args.def_file}: {' '.join(prefix.rstrip('_') for prefix in prefixes)} removed, {removed} components, "
          f"{pins} net pins and {dropped} nets")


def split_net(statement):
    """A DEF net statement as its name and pins, and the rest from the first option on."""
    option = re.search(r"\s\+ ", statement)
    return (statement, "") if not option else (statement[:option.start()], statement[option.start():])


def chain_end(args):
    with open(args.chains, encoding="utf-8") as handle:
        header = handle.readline()
        if header.split() != ["chain", "position", "clock", "instance"]:
            sys.exit(f"{args.chains}: not a chain file")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    chains = {}
    for chain, position, clock, instance in rows:
        chains.setdefault(int(chain), []).append((int(position), clock, instance))
    found = [(chain, index) for chain, members in chains.items() for index, (_, _, instance) in enumerate(sorted(members))
             if unescaped(instance) == args.instance or unescaped(instance).startswith(args.instance + "$")]
    if len(found) != 1:
        sys.exit(f"{args.chains}: {len(found)} chain members named {args.instance}")
    chain, index = found[0]
    members = [instance for _, _, instance in sorted(chains[chain])]
    if index == len(members) - 1:
        sys.exit(f"{members[index]} already ends chain {chain}")
    flop, following, last = members[index], members[index + 1], members[-1]

    # the nets of the DEF by their pins
    text = read(args.def_file)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{args.def_file}: no nets")
    statements = section.group(1).split(";\n")
    owner = {}
    for number, statement in enumerate(statements):
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", split_net(statement)[0]):
            owner[(component, pin)] = number

    def net_of(component, pin):
        if (component, pin) not in owner:
            sys.exit(f"{args.def_file}: {component} {pin} is on no net")
        return owner[(component, pin)]

    gate = f"scan_out_gate_{chain}"
    moves = [((following, "SCD"), net_of(flop, "SCD")),
             ((flop, "SCD"), net_of(gate, "A")),
             ((gate, "A"), net_of(flop, "Q"))]
    for terminal, target in moves:
        source = net_of(*terminal)
        written = f"( {terminal[0]} {terminal[1]} )"
        head, rest = split_net(statements[source])
        if written not in head:
            sys.exit(f"{args.def_file}: {written} not found as written")
        statements[source] = head.replace(" " + written, "", 1) + rest
        head, rest = split_net(statements[target])
        statements[target] = head + " " + written + rest
        owner[terminal] = target
    write(args.def_file, text[:section.start(1)] + ";\n".join(statements) + text[section.end(1):])

    members = members[:index] + members[index + 1:] + [flop]
    lines = [header.rstrip("\n")]
    for other in sorted(chains):
        names = members if other == chain else [instance for _, _, instance in sorted(chains[other])]
        clock = chains[other][0][1]
        lines += [f"{other}\t{position}\t{clock}\t{name}" for position, name in enumerate(names)]
    write(args.chains, "\n".join(lines) + "\n")
    print(f"{flop} moved from position {index} to the end of chain {chain}, after {last}")


# dac tables

def dac_register(args):
    for path in args.tables:
        lines = read(path).splitlines()
        if lines[0].split("\t") != DAC_COLUMNS:
            sys.exit(f"{path}: unexpected header")
        for index, line in enumerate(lines[1:], 1):
            fields = line.split("\t")
            if fields[0] != args.port:
                continue
            fields[4] = f"{float(fields[2]) + args.offset[0]:.2f}"
            fields[5] = f"{float(fields[3]) + args.offset[1]:.2f}"
            lines[index] = "\t".join(fields)
            write(path, "\n".join(lines) + "\n")
            print(f"{path}: register {fields[1]} of {args.port} at ({fields[4]}, {fields[5]}), "
                  f"pin at ({fields[2]}, {fields[3]})")
            break
        else:
            sys.exit(f"{path}: no row of {args.port}")


# LVS netlist

def cdl_cards(text):
    """Start and end of every instance card of a CDL netlist, continuation lines included."""
    return [(match.start(), match.end()) for match in re.finditer(r"^X[^\n]*(?:\n\+[^\n]*)*", text, re.M)]


def cdl_pin_order(text, master):
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    for path in re.findall(r"^\*\s+(\S+\.cdl)$", text, re.M):
        with open(os.path.join(kit, path), encoding="utf-8") as handle:
            cells = handle.read().replace("\n+", " ")
        match = re.search(r"^\.SUBCKT " + re.escape(master) + r" ([^\n]*)", cells, re.M | re.I)
        if match:
            return [re.sub(r"<(\d+)>", r"[\1]", pin) for pin in match.group(1).split()]
    sys.exit(f"no subcircuit {master} in the kit files that the netlist names")


def def_supply_pin(path, pin):
    text = read(path)
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no special nets")
    wildcard = re.compile(r" \( \* " + re.escape(pin) + r" \)")
    found = wildcard.search(section.group(0))
    if not found:
        sys.exit(f"{path}: no ( * {pin} ) in the special nets")
    body = wildcard.sub("", section.group(0), count=1)
    write(path, text[:section.start()] + body + text[section.end():])
    print(f"{path}: ( * {pin} ) taken off its special net")


def card_words(card):
    return [line[1:].split() if number else line.split() for number, line in enumerate(card.split("\n"))]


def lvs_netlist(args):
    text = read(args.netlist)
    cards = cdl_cards(text)
    if args.drop:
        for start, end in cards:
            words = text[start:end].split()
            if words[-1] == args.drop:
                write(args.netlist, text[:start] + text[end + 1:])
                print(f"{args.netlist}: {words[0][1:]} ({args.drop}) removed")
                return
        sys.exit(f"{args.netlist}: no instance of {args.drop}")

    # pins of a master moved to another net, or each to a net of its own
    pattern, pin = args.pin
    if args.def_file and not args.every:
        sys.exit("--def takes the pin off every instance, so it needs --every")
    numbers = [int(number) for number in re.findall(r"\b_unconnected_(\d+)\b", text)]
    fresh = max(numbers, default=-1) + 1
    orders = {}
    pieces = []
    last = 0
    moved = []
    for start, end in cards:
        lines = card_words(text[start:end])
        words = [word for line in lines for word in line]
        master = words[-1]
        if not fnmatch.fnmatchcase(master, pattern) or (moved and not args.every):
            continue
        if master not in orders:
            orders[master] = cdl_pin_order(text, master)
        order = orders[master]
        if pin not in order or len(words) != len(order) + 2:
            sys.exit(f"{words[0][1:]}: no pin {pin} among {len(words) - 2} nets")
        net = args.net or f"_unconnected_{fresh}"
        fresh += 1
        position = order.index(pin) + 1
        for line in lines:
            if position < len(line):
                old = line[position]
                line[position] = net
                break
            position -= len(line)
        card = "\n".join(" ".join(line) if number == 0 else "+ " + " ".join(line)
                         for number, line in enumerate(lines))
        pieces += [text[last:start], card]
        last = end
        moved.append(f"{words[0][1:]} {pin} from {old} to {net}")
    if not moved:
        sys.exit(f"{args.netlist}: no instance of {pattern}")
    write(args.netlist, "".join(pieces) + text[last:])
    for line in moved:
        print(f"{args.netlist}: {line}")
    if args.def_file:
        def_supply_pin(args.def_file, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("pin", help="move one pin of an instance of a Verilog netlist to another net")
    command.add_argument("netlist")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--chains", help="chain file, for instances given as chain:C:P")
    net = command.add_mutually_exclusive_group(required=True)
    net.add_argument("--like", help="instance whose net on the same pin is taken")
    net.add_argument("--tie", choices=["0", "1"])
    command.set_defaults(run=netlist_pin)

    command = commands.add_parser("summary", help="set figures of a stage's summary line in a flow log")
    command.add_argument("log")
    command.add_argument("--stage", required=True)
    command.add_argument("--set", nargs=2, action="append", required=True, metavar=("FIGURE", "VALUE"))
    command.set_defaults(run=summary)

    command = commands.add_parser("orient", help="turn a placed component of a DEF")
    command.add_argument("def_file")
    command.add_argument("--component", required=True)
    command.add_argument("--to", required=True, choices=["N", "S", "FN", "FS", "E", "W", "FE", "FW"])
    command.set_defaults(run=orient)

    command = commands.add_parser("spare-group", help="remove spare groups from a DEF")
    command.add_argument("def_file")
    command.add_argument("--region", action="append", help="region whose last group goes",
                         choices=["front_end", "lane_0", "lane_1", "lane_2", "lane_3", "combiner_se", "combiner_nw"])
    command.add_argument("--added-after", metavar="LOG",
                         help="global placement log; every group numbered from its planned count goes")
    command.set_defaults(run=spare_group)

    command = commands.add_parser("chain-end", help="move a flop to the end of its scan chain, in a DEF and its chain file")
    command.add_argument("def_file")
    command.add_argument("--chains", required=True)
    command.add_argument("--instance", required=True, help="register name, with or without the mapped suffix")
    command.set_defaults(run=chain_end)

    command = commands.add_parser("dac-register", help="move the register of a dac port in the dac tables")
    command.add_argument("tables", nargs="+")
    command.add_argument("--port", required=True)
    command.add_argument("--offset", nargs=2, type=float, required=True, metavar=("DX", "DY"),
                         help="place of the register from its pin, um")
    command.set_defaults(run=dac_register)

    command = commands.add_parser("lvs-netlist", help="drop an instance of a CDL netlist, or move a pin of a master")
    command.add_argument("netlist")
    damage = command.add_mutually_exclusive_group(required=True)
    damage.add_argument("--drop", metavar="MASTER", help="the first instance of MASTER goes")
    damage.add_argument("--pin", nargs=2, metavar=("MASTER", "PIN"),
                        help="the pin of the first instance of MASTER (a pattern) moves")
    command.add_argument("--net", help="net that the pin moves to; by default a net of its own")
    command.add_argument("--every", action="store_true", help="every instance of MASTER, not the first only")
    command.add_argument("--def", dest="def_file",
                         help="routed DEF whose special nets lose the wildcard of the pin, for an open supply pin")
    command.set_defaults(run=lvs_netlist)

    args = parser.parse_args()
    if args.command == "summary":
        for name, _ in args.set:
            if name not in SUMMARY_FIGURES:
                parser.error(f"unknown figure {name}; one of {' '.join(SUMMARY_FIGURES)}")
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
