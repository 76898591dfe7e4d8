#!/usr/bin/env python3
"""Compare the DAC lines (DAC <segment> <set> <hex>) of two testbench logs bit for bit."""

import argparse
import re
import sys

DAC_LINE = re.compile(r"DAC (\d+) (\d+) ([0-9a-f]{32})")


def read_sets(path, errors):
    sets = {}
    order = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("DAC"):
                continue
            match = DAC_LINE.fullmatch(line)
            if not match:
                errors.append(f"{path}:{number}: unparsed line {line!r}")
                continue
            key = (int(match.group(1)), int(match.group(2)))
            if key in sets:
                errors.append(f"{path}:{number}: segment {key[0]} set {key[1]} appears twice")
                continue
            sets[key] = int(match.group(3), 16)
            order.append(key)

    # sets of a segment run from 0 without a gap
    expected = {}
    for segment, number in order:
        want = expected.get(segment, 0)
        if number != want:
            errors.append(f"{path}: segment {segment} jumps from set {want - 1} to set {number}")
        expected[segment] = number + 1
    if not sets:
        errors.append(f"{path}: no DAC lines")
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    errors = []
    reference = read_sets(args.reference, errors)
    other = read_sets(args.other, errors)

    if len(reference) != len(other):
        errors.append(f"{len(reference)} sets in {args.reference}, {len(other)} in {args.other}")
    for key in sorted(set(reference) | set(other)):
        label = f"segment {key[0]} set {key[1]}"
        if key not in other:
            errors.append(f"{label} missing from {args.other}")
        elif key not in reference:
            errors.append(f"{label} missing from {args.reference}")
        elif reference[key] != other[key]:
            differ = reference[key] ^ other[key]
            errors.append(f"{label}: {reference[key]:032x} against {other[key]:032x} "
                          f"({bin(differ).count('1')} bits differ)")

    for error in errors[:40]:
        print(f"ERROR {error}")
    if len(errors) > 40:
        print(f"... {len(errors) - 40} more")
    if errors:
        print(f"DAC compare FAILED: {len(errors)} difference(s)")
        return 1
    nonzero = sum(1 for value in reference.values() if value)
    print(f"DAC compare passed: {len(reference)} sets identical ({nonzero} not zero)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
