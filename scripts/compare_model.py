#!/usr/bin/env python3
"""Compare the port slacks of a timing model with those of the block that it was written from.

Both tables come from flow/check_model.tcl with the same port constraints. Every figure of the block must have one
in the model within the tolerance, and the model must have no figure that the block lacks. Ports named in a path
exception of the mode's constraints are left out, each with its reason, because the model does not hold the
exception in the form that the block is signed off with.
"""

import argparse
import re
import sys

COLUMNS = ["port", "clock", "check", "transition_ns", "slack_ns", "far_pin"]
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
NOT_MODELED = ("-to", "-rise_to", "-fall_to", "-through", "-rise_through", "-fall_through")


def read_table(path, errors):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        errors.append(f"{path}: {error}")
        return figures
    if not lines or lines[0].split("\t") != COLUMNS:
        errors.append(f"{path}: no header {' '.join(COLUMNS)}")
        return figures
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            port, clock, check, transition, slack, far_pin = fields
            key = (port, clock, check, f"{float(transition):.3f}")
            if key in figures:
                raise ValueError("figure given twice")
            figures[key] = (float(slack), far_pin)
        except ValueError as error:
            errors.append(f"{path} line {number}: {error}: {line!r}")
    return figures


def commands(path, errors):
    """The commands of an SDC file, with continued lines joined."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        errors.append(f"{path}: {error}")
        return []
    return [line.strip() for line in text.replace("\\\n", " ").splitlines() if line.strip()]


def excluded_ports(path, errors):
    """{port: reason} for every port that a path exception of the constraints names."""
    excluded = {}
    for command in commands(path, errors):
        words = command.split()
        if words[0] not in EXCEPTIONS:
            continue
        ports = re.findall(r"get_ports\s+(?:\{([^}]*)\}|(\S+?)\])", command)
        names = [name for braced, bare in ports for name in (braced or bare).split()]
        if not names:
            continue
        options = [word for word in words if word in NOT_MODELED]
        if options:
            reason = f"{words[0]} with {' '.join(sorted(set(options)))}, which the model leaves out"
        else:
            reason = f"{words[0]} that the check's port constraints do not hold"
        for name in names:
            excluded.setdefault(name, reason)
    return excluded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block", help="table of the block's session")
    parser.add_argument("model", help="table of the model's session")
    parser.add_argument("--constraints", required=True, help="the mode's constraints as written for the views")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--table", required=True, help="comparison table to write (tsv)")
    parser.add_argument("--name", required=True, help="name of the model in the summary")
    arguments = parser.parse_args()

    errors = []
    block = read_table(arguments.block, errors)
    model = read_table(arguments.model, errors)
    excluded = excluded_ports(arguments.constraints, errors)
    if not errors and not block:
        errors.append(f"{arguments.block} holds no figure")
    if not errors and not any(command.startswith("create_clock") for command in commands(arguments.constraints, errors)):
        errors.append(f"{arguments.constraints} defines no clock")
    for error in errors:
        print(f"model check: error: {error}")
    if errors:
        print(f"{arguments.name}: FAILED, the tables could not be compared")
        return 1

    for port, reason in sorted(excluded.items()):
        print(f"{arguments.name}: {port} left out: {reason}")

    rows = []
    failures = []
    worst = None
    for key in sorted(set(block) | set(model)):
        port, clock, check, transition = key
        block_slack, far_pin = block.get(key, (None, ""))
        model_slack = model[key][0] if key in model else None
        difference = None if block_slack is None or model_slack is None else model_slack - block_slack
        if port in excluded:
            status = "left out"
        elif model_slack is None:
            status = "no arc in the model"
        elif block_slack is None:
            status = "no path in the block"
        elif abs(difference) > arguments.tolerance:
            status = "differs"
        else:
            status = "pass"
        if status not in ("pass", "left out"):
            failures.append((key, status, difference))
        if difference is not None and status != "left out" and (worst is None or abs(difference) > abs(worst[1])):
            worst = (key, difference)
        rows.append((port, clock, check, transition, block_slack, model_slack, difference, status, far_pin))

    with open(arguments.table, "w") as handle:
        handle.write("# generated by scripts/compare_model.py\n")
        handle.write("port\tclock\tcheck\ttransition_ns\tblock_slack_ns\tmodel_slack_ns\tdifference_ns\tstatus\t"
                     "block_far_pin\n")
        for port, clock, check, transition, block_slack, model_slack, difference, status, far_pin in rows:
            values = ["" if value is None else f"{value:.5f}" for value in (block_slack, model_slack, difference)]
            handle.write("\t".join([port, clock, check, transition, *values, status, far_pin]) + "\n")

    for (port, clock, check, transition), status, difference in failures[:20]:
        detail = "" if difference is None else f" by {difference * 1000:+.1f} ps"
        print(f"{arguments.name}: {port} {check} on {clock} at {transition} ns: {status}{detail}")
    if len(failures) > 20:
        print(f"{arguments.name}: {len(failures) - 20} more failures in {arguments.table}")

    compared = sum(1 for row in rows if row[7] != "left out")
    ports = len({row[0] for row in rows if row[7] != "left out"})
    verdict = "FAIL" if failures else "PASS"
    if worst:
        (port, clock, check, transition), difference = worst
        worst_text = f"worst {difference * 1000:+.1f} ps ({port} {check} on {clock} at {transition} ns)"
    else:
        worst_text = "nothing compared"
    print(f"{arguments.name}: {verdict}, {compared} figures of {ports} ports, {len(failures)} failing, "
          f"{worst_text}, tolerance {arguments.tolerance * 1000:.1f} ps, "
          f"{len({row[0] for row in rows if row[7] == 'left out'})} ports left out")
    return 1 if failures or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
