#!/usr/bin/env python3
"""Compare the block's LVS netlist (CDL) with its routed DEF, instance for instance and pin for pin."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

SUBCKT = re.compile(r"^\.SUBCKT\s+(\S+)\s*(.*)$", re.I)
BUS_BIT = re.compile(r"<(\d+)>")
DEVICE_LINE = re.compile(r"^[A-Za-z]")
LEGAL_NAME = re.compile(r"^[A-Za-z0-9_.\[\]!]+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHOWN = 8


def spice_name(name):
    return name.replace("\\", "").replace("$", "_")


def logical_lines(path):
    """Lines of a SPICE file with their + continuations joined, as (line number, text)."""
    joined = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("+"):
                if not joined:
                    raise ValueError(f"{path}:{number}: continuation without a card")
                joined[-1][1] += " " + line[1:]
            else:
                joined.append([number, line])
    return joined


# kit subcircuits

def read_cells(paths):
    """Pin order and device count of every subcircuit, with bus bits written as in the LEF."""
    cells = {}
    for path in paths:
        current = None
        for number, line in logical_lines(path):
            match = SUBCKT.match(line)
            if match:
                pins = [BUS_BIT.sub(r"[\1]", pin) for pin in match.group(2).split()]
                current = [pins, 0]
                cells.setdefault(match.group(1), current)
            elif re.match(r"^\.ENDS", line, re.I):
                current = None
            elif current is not None and DEVICE_LINE.match(line):
                current[1] += 1
    return cells


def read_lef_pins(paths):
    """Pins of every macro, with their use."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro][pin] = "SIGNAL"
                elif macro and pin and words[0] == "USE":
                    macros[macro][pin] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


# routed layout

def def_sections(path):
    sections = {}
    name = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
                name = words[0]
                sections[name] = []
            elif name is not None and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name is not None:
                sections[name].append(line)
    return sections


def statements(lines, whole=False):
    """Each statement of a DEF section as (name, head, text): head runs up to its first option, and text is the
    whole statement where whole is set."""
    found = []
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            current = [words[1], [], [], 0, False]
            found.append(current)
            stripped = words[2] if len(words) > 2 else ""
        elif current is None:
            raise ValueError(f"DEF statement without a name: {stripped[:60]!r}")
        if whole:
            current[2].append(stripped)
        if not current[4]:
            # options begin at the first + or ; outside a connection
            depth = current[3]
            cut = None
            for index, character in enumerate(stripped):
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                elif character in "+;" and depth == 0:
                    cut = index
                    break
            current[3] = depth
            current[1].append(stripped if cut is None else stripped[:cut])
            current[4] = cut is not None
        if stripped.endswith(";"):
            current = None
    result = []
    for name, head, text, _, _ in found:
        head = " ".join(head)
        if head.count("(") != len(CONNECTION.findall(head)):
            raise ValueError(f"DEF statement {name}: cannot parse {head[:80]!r}")
        result.append((name, head, " ".join(text)))
    return result


def read_layout(path, lef_pins, errors):
    sections = def_sections(path)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")

    components = {}
    for name, head, _ in statements(sections["COMPONENTS"]):
        words = head.split()
        if len(words) != 1:
            raise ValueError(f"{path}: cannot parse component {name}")
        components[name] = words[0]

    ports = {}
    for name, _, text in statements(sections["PINS"], whole=True):
        match = re.search(r"\+ NET (\S+)", text)
        if not match:
            raise ValueError(f"{path}: pin {name} has no net")
        ports[name] = match.group(1)

    # every pin of every component on its net; a wildcard names every component with that pin
    by_pin = {}
    for component, master in components.items():
        for pin in lef_pins.get(master, {}):
            by_pin.setdefault(pin, []).append(component)
    connections = {}
    supply_nets = set()
    for section in ("SPECIALNETS", "NETS"):
        for net, head, _ in statements(sections[section]):
            if section == "SPECIALNETS":
                supply_nets.add(net)
            for component, pin in CONNECTION.findall(head):
                if component == "PIN":
                    continue
                members = by_pin.get(pin, []) if component == "*" else [component]
                if component != "*" and component not in components:
                    errors.append(f"DEF net {net} names no component {component}")
                elif component != "*" and pin not in lef_pins.get(components[component], {}):
                    errors.append(f"DEF net {net} names pin {pin}, which {component} does not have")
                for member in members:
                    previous = connections.setdefault((member, pin), net)
                    if previous != net:
                        errors.append(f"DEF: {member} pin {pin} is on {previous} and on {net}")
    return components, ports, connections, supply_nets


# netlist

def read_netlist(path, top, errors):
    ports = None
    instances = {}
    includes = []
    ended = False
    for number, line in logical_lines(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("*"):
            continue
        words = stripped.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            if ports is not None or words[1] != top:
                errors.append(f"{path}:{number}: subcircuit {words[1]}; the netlist must hold {top} alone")
            ports = words[2:]
        elif keyword == ".ENDS":
            if ports is None or ended or words[1:] not in ([], [top]):
                errors.append(f"{path}:{number}: unexpected {stripped}")
            ended = True
        elif keyword == ".INCLUDE":
            includes.append(stripped)
        elif keyword.startswith("X") and ports is not None and not ended:
            name = words[0][1:]
            if name in instances:
                errors.append(f"{path}:{number}: instance {name} appears twice")
            instances[name] = (words[-1], words[1:-1], number)
        else:
            errors.append(f"{path}:{number}: cannot parse {stripped[:80]!r}")
    if ports is None or not ended:
        errors.append(f"{path}: no complete subcircuit {top}")
    return ports or [], instances, includes


def kind_of(master, lef_pins):
    uses = set(lef_pins.get(master, {}).values())
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if "decap" in master:
        return "decap"
    if "antenna" in master:
        return "antenna diode"
    if "tie" in master:
        return "tie"
    if "sdf" in master or "dfr" in master or "dll" in master:
        return "register"
    if uses <= {"POWER", "GROUND"}:
        return "other physical"
    return "logic and clock"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's CDL files of every master")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PATTERN",
                        help="masters without devices that the netlist leaves out")
    parser.add_argument("--supply", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    arguments = parser.parse_args()

    errors = []
    cells = read_cells(arguments.cells)
    lef_pins = read_lef_pins(arguments.lef)
    components, layout_ports, connections, supply_nets = read_layout(arguments.def_file, lef_pins, errors)
    ports, instances, includes = read_netlist(arguments.netlist, arguments.top, errors)
    power, ground = arguments.supply

    # masters: the kit's pins against the LEF's, and no devices in what is left out
    masters = Counter(components.values())
    for master in sorted(masters):
        if master not in cells:
            errors.append(f"{master}: no subcircuit in the kit's CDL")
        elif master not in lef_pins:
            errors.append(f"{master}: no macro in the LEF")
        elif set(cells[master][0]) != set(lef_pins[master]):
            errors.append(f"{master}: the CDL's pins differ from the LEF's "
                          f"({' '.join(sorted(set(cells[master][0]) ^ set(lef_pins[master]))[:6])})")
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.leave_out) and cells[master][1]:
            errors.append(f"{master} is left out but holds {cells[master][1]} devices")
    left_out = {name for name, master in components.items()
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.leave_out)}

    # names
    # SPICE readers fold case, so two names may differ in more than case only
    expected = {}
    folded = {}
    for name, master in components.items():
        if name not in left_out:
            legal = spice_name(name)
            if folded.setdefault(legal.lower(), name) != name:
                errors.append(f"{name} and {folded[legal.lower()]} share the SPICE name {legal}")
            expected[legal] = (name, master)
    folded = {}
    for net in set(connections.values()) | set(layout_ports.values()):
        legal = spice_name(net)
        if folded.setdefault(legal.lower(), net) != net:
            errors.append(f"nets {net} and {folded[legal.lower()]} share the SPICE name {legal}")
    illegal = [name for name in list(instances) + ports if not LEGAL_NAME.match(name)]
    for instance in instances.values():
        illegal += [net for net in instance[1] if not LEGAL_NAME.match(net)]
    for name in sorted(set(illegal))[:SHOWN]:
        errors.append(f"name {name!r} is not a plain SPICE name")

    # ports: the signal ports in byte order, then the supplies
    for name, net in layout_ports.items():
        if name != net:
            errors.append(f"DEF pin {name} is on net {net}, which a CDL port cannot show")
    signals = sorted(spice_name(name) for name in layout_ports if name not in (power, ground))
    wanted = signals + [power, ground]
    if ports != wanted:
        missing = [name for name in wanted if name not in ports]
        extra = [name for name in ports if name not in wanted]
        errors.append(f"ports differ from the DEF's in the documented order: "
                      f"missing {' '.join(missing[:SHOWN]) or 'none'}, extra {' '.join(extra[:SHOWN]) or 'none'}")
    for name in (power, ground):
        if name not in supply_nets:
            errors.append(f"DEF has no supply net {name}")

    # instances
    missing = sorted(set(expected) - set(instances))
    extra = sorted(set(instances) - set(expected))
    for name in missing[:SHOWN]:
        errors.append(f"{name} ({expected[name][1]}) is missing from the netlist")
    for name in extra[:SHOWN]:
        errors.append(f"{name} ({instances[name][0]}) is in the netlist but not in the DEF"
                      + (", which leaves it out" if name in {spice_name(n) for n in left_out} else ""))
    if len(missing) > SHOWN or len(extra) > SHOWN:
        errors.append(f"{len(missing)} instances missing and {len(extra)} extra in all")

    # pins, supplies included; an open pin must be on a net of its own
    usage = Counter()
    for master, nets, _ in instances.values():
        usage.update(nets)
    usage.update(ports)
    pins = supply_pins = 0
    wrong = []
    for legal, (name, master) in sorted(expected.items()):
        if legal not in instances or master not in cells:
            continue
        cdl_master, nets, number = instances[legal]
        order = cells[master][0]
        if cdl_master != master:
            wrong.append(f"{legal} is a {cdl_master} in the netlist, a {master} in the DEF")
            continue
        if len(nets) != len(order):
            wrong.append(f"{legal}: {len(nets)} nets for the {len(order)} pins of {master}")
            continue
        for pin, net in zip(order, nets):
            pins += 1
            use = lef_pins[master].get(pin, "SIGNAL")
            layout_net = connections.get((name, pin))
            if use in ("POWER", "GROUND"):
                supply_pins += 1
                want = power if use == "POWER" else ground
                if layout_net != want:
                    wrong.append(f"{legal} {use.lower()} pin {pin} is on {layout_net or 'no net'} in the DEF, "
                                 f"not on {want}")
            if layout_net is None:
                if usage[net] != 1:
                    wrong.append(f"{legal} pin {pin} is open in the DEF but on {net} with {usage[net] - 1} "
                                 f"other connections in the netlist")
            elif net != spice_name(layout_net):
                wrong.append(f"{legal} pin {pin} is on {net} in the netlist, on {layout_net} in the DEF")
    for line in wrong[:SHOWN]:
        errors.append(line)
    if len(wrong) > SHOWN:
        errors.append(f"{len(wrong)} instance and pin differences in all")

    kinds = Counter(kind_of(master, lef_pins) for legal, (name, master) in expected.items())
    print(f"lvs netlist: {arguments.netlist} against {arguments.def_file}")
    print(f"lvs netlist: {len(components)} components in the DEF, {len(left_out)} of them left out "
          f"({', '.join(arguments.leave_out) or 'none'}), {len(instances)} instances in the netlist")
    print("lvs netlist: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"lvs netlist: {pins} pins compared, {supply_pins} of them supply pins; {len(ports)} ports "
          f"({len(signals)} signal ports, then {power} and {ground})")
    if includes:
        print(f"lvs netlist: {len(includes)} include lines")
    for error in errors:
        print(f"lvs netlist: error: {error}")
    if errors:
        print(f"LVS NETLIST FAIL: {len(errors)} errors")
        return 1
    print("LVS NETLIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
