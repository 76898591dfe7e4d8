#!/usr/bin/env python3
"""Fail on a routed layout's negative slack or router violations unless signoff/pending lists them.

Reads the stage summary line that the flow prints after detailed routing
(setup WNS at the slow corner, worst hold at the fast corner) and the
router's violation report.  A pending row with the key flow-setup,
flow-hold or flow-drc lets the matching miss pass, and a row whose miss is
gone fails, so the list stays true.
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"^(\S+): setup wns (-?[\d.]+) ns, tns (-?[\d.]+) ns \(slow\); hold worst (-?[\d.]+) ns \(fast\)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the detailed-route stage")
    parser.add_argument("--stage", required=True, help="stage name in the summary line")
    parser.add_argument("--drc", required=True, help="router violation report")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    wns, tns, hold = read_summary(arguments.log, arguments.stage)
    violations = count_violations(arguments.drc)
    keys = pending_keys(arguments.pending)
    misses = {
        "flow-setup": (wns < 0.0, f"setup WNS {wns:.3f} ns, TNS {tns:.3f} ns at the slow corner"),
        "flow-hold": (hold < 0.0, f"worst hold {hold:.3f} ns at the fast corner"),
        "flow-drc": (violations > 0, f"{violations} router violations"),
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
