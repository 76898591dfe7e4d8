#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, faulty copies of a netlist or chain file that it must catch, and a
netlist without the scan outputs for the equivalence check."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(", re.M)


def read(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unescaped(name):
    """Instance name of the chain file as the netlist writes it, where the database escapes brackets."""
    return re.sub(r"\\(.)", r"\1", name)


def statements(text):
    """Instance name without its escape, to its cell, the start of the statement and its end at the semicolon."""
    found = {}
    for match in INSTANCE.finditer(text):
        end = text.index(";", match.end())
        found[plain(match.group(2))] = (match.group(1), match.start(), end)
    return found


def read_chains(path):
    chains = defaultdict(list)
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "clock", "instance"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: expected four fields")
            chain, position, clock, instance = fields
            chains[int(chain)].append((int(position), clock, instance))
    return chains


def write_chains(path, chains):
    lines = ["chain\tposition\tclock\tinstance"]
    for chain in sorted(chains):
        for position, (_, clock, instance) in enumerate(chains[chain]):
            lines.append(f"{chain}\t{position}\t{clock}\t{instance}")
    write(path, "\n".join(lines) + "\n")


def connection(body, pin):
    # the net keeps the space that ends an escaped name
    return re.search(r"\." + pin + r"\(([^()]*)\)", body)


def header(args):
    chains = read_chains(args.chains)
    text = read(args.netlist)
    cells = statements(text)
    scan_flops = {name for name, (_, start, end) in cells.items()
                  if connection(text[start:end], "SCD") and connection(text[start:end], "SCE")}
    problems = []

    if sorted(chains) != list(range(len(chains))):
        problems.append(f"chains are not numbered from 0: {sorted(chains)}")
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not ports or int(ports.group(1)) + 1 != len(chains):
        problems.append(f"{len(chains)} chains but scan_in is {ports.group(0).strip() if ports else 'missing'}")

    listed = set()
    for chain, members in sorted(chains.items()):
        if [member[0] for member in members] != list(range(len(members))):
            problems.append(f"chain {chain}: positions are not 0 to {len(members) - 1} in order")
        clocks = {member[1] for member in members}
        if len(clocks) != 1 or not clocks <= set(args.clocks):
            problems.append(f"chain {chain}: clocks {sorted(clocks)}, expected one of {args.clocks}")
        for _, _, instance in members:
            instance = unescaped(instance)
            if instance in listed:
                problems.append(f"chain {chain}: {instance} is listed twice")
            elif instance not in scan_flops:
                problems.append(f"chain {chain}: {instance} is not a scan flop of the netlist")
            listed.add(instance)
    # spare flops join a chain only when a metal fix puts them to use
    unlisted = {name for name in scan_flops - listed if not name.startswith("spare_")}
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are in no chain, e.g. {sorted(unlisted)[0]}")

    if problems:
        for problem in problems[:20]:
            print(f"ERROR {problem}")
        return 1

    lengths = [len(chains[chain]) for chain in sorted(chains)]
    clock_index = [args.clocks.index(chains[chain][0][1]) for chain in sorted(chains)]
    write(args.output,
          f"// written by scan_chains.py from {args.chains}\n"
          f"localparam int CHAIN_COUNT = {len(lengths)};\n"
          f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
          f"// clock of each chain: {', '.join(f'{index} {name}' for index, name in enumerate(args.clocks))}\n"
          f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{{{', '.join(map(str, clock_index))}}};\n")
    for chain in sorted(chains):
        print(f"chain {chain}: {lengths[chain]} flops on {chains[chain][0][1]}")
    print(f"{len(listed)} scan flops in {len(lengths)} chains, each listed once")
    return 0


def replace_pin(text, cells, instance, pin, net):
    _, start, end = cells[instance]
    body = text[start:end]
    match = connection(body, pin)
    if not match:
        raise SystemExit(f"{instance} has no pin {pin}")
    old = match.group(1).strip()
    body = body[:match.start(1)] + net + body[match.end(1):]
    return text[:start] + body + text[end:], old


def swap_scan_inputs(args):
    chains = read_chains(args.chains)
    text = read(args.netlist)
    first, second = (unescaped(chains[args.chain][position][2]) for position in args.positions)
    cells = statements(text)
    first_net = connection(text[cells[first][1]:cells[first][2]], "SCD").group(1)
    second_net = connection(text[cells[second][1]:cells[second][2]], "SCD").group(1)
    # the later statement first, so that the earlier one keeps its offsets
    for instance, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -cells[item[0]][1]):
        text, _ = replace_pin(text, cells, instance, "SCD", net)
    write(args.output, text)
    print(f"chain {args.chain}: scan inputs of {first} and {second} swapped")
    return 0


def move_flop(args):
    chains = read_chains(args.chains)
    members = [list(member) for member in chains[args.chain]]
    moved = members.pop(args.position)
    chains[args.chain] = members
    chains[args.to].append(moved)
    write_chains(args.output, chains)
    print(f"{moved[2]} listed at the end of chain {args.to} instead of chain {args.chain}: "
          f"lengths {len(chains[args.chain])} and {len(chains[args.to])}")
    return 0


def reconnect(args):
    chains = read_chains(args.chains)
    text = read(args.netlist)
    if args.instance:
        names = [unescaped(flop[2]) for chain in chains.values() for flop in chain]
        if args.instance not in names:
            sys.exit(f"{args.instance} is in no chain of {args.chains}")
        instance = args.instance
    elif args.chain is not None and args.position is not None:
        instance = unescaped(chains[args.chain][args.position][2])
    else:
        sys.exit("reconnect needs --instance, or --chain and --position")
    text, old = replace_pin(text, statements(text), instance, args.pin, args.net)
    write(args.output, text)
    print(f"{instance}: pin {args.pin} moved from {old} to {args.net}")
    return 0


def ungate(args):
    text = read(args.netlist)
    cells = statements(text)
    net = f"scan_out[{args.chain}]"
    # back from the port through its buffers to the gate that has the pin
    for _ in range(8):
        driver = None
        for instance, (cell, start, end) in cells.items():
            if re.search(r"\.X\(\s*" + re.escape(net) + r"\s*\)", text[start:end]):
                driver = (instance, cell, start, end)
                break
        if driver is None:
            print(f"nothing drives {net} on the way to scan_out[{args.chain}]")
            return 1
        instance, cell, start, end = driver
        if connection(text[start:end], args.pin):
            text, old = replace_pin(text, cells, instance, args.pin, "1'b1")
            write(args.output, text)
            print(f"{instance} ({cell}) gates scan_out[{args.chain}]: pin {args.pin} ({old}) tied high")
            return 0
        net = connection(text[start:end], "A").group(1).strip()
    print(f"no gate with pin {args.pin} within eight cells of scan_out[{args.chain}]")
    return 1


def drop_port(args):
    text = read(args.netlist)
    module = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    ports = [port.strip() for port in module.group(1).split(",")]
    if args.port not in ports:
        print(f"{args.netlist}: no port {args.port}")
        return 1
    kept = ",\n    ".join(port for port in ports if port != args.port)
    text = text[:module.start(1)] + kept + text[module.end(1):]
    # the port's nets stay as wires, so that its drivers are left without a load
    text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(args.port) + r"\s*;",
                          r"\1wire\2" + args.port + ";", text, count=1, flags=re.M)
    if count != 1:
        print(f"{args.netlist}: no output declaration of {args.port}")
        return 1
    write(args.output, text)
    print(f"{args.port} is no longer a port of {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("header", help="check the chain file against the netlist and write the lengths")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--clocks", nargs="+", required=True, help="clock ports, in the testbench's order")
    command.set_defaults(run=header)

    command = commands.add_parser("swap-scan-inputs", help="netlist with the scan inputs of two flops swapped")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--positions", type=int, nargs=2, required=True)
    command.set_defaults(run=swap_scan_inputs)

    command = commands.add_parser("move-flop", help="chain file with one flop listed in another chain")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--to", type=int, required=True)
    command.set_defaults(run=move_flop)

    command = commands.add_parser("reconnect", help="netlist with one pin of a chain flop on another net")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int)
    command.add_argument("--position", type=int)
    command.add_argument("--instance", help="the flop by name, in place of its chain and position")
    command.add_argument("--pin", required=True)
    command.add_argument("--net", required=True)
    command.set_defaults(run=reconnect)

    command = commands.add_parser("ungate", help="netlist whose scan output gate ignores the enable")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--pin", required=True, help="enable pin of the gate")
    command.set_defaults(run=ungate)

    command = commands.add_parser("drop-port", help="netlist whose output port is a plain wire")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--port", required=True)
    command.set_defaults(run=drop_port)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
