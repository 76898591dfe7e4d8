#!/usr/bin/env python3
"""Report the core clock's insertion delay and skew at the registers, and the macros' lead.

Reads the stage summary that the flow prints (the late arrival of clk at the
registers, earliest and latest, at the slow corner, and the lead of each
macro's clock pin over the registers around it) and holds the lead to the
window that the clocking chapter derives, 0.3 to 0.5 ns.
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"^(\S+): .*clk at registers (-?[\d.]+) to (-?[\d.]+) ns; macro clock lead (-?[\d.]+) to (-?[\d.]+) ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of a layout stage")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--lead", nargs=2, type=float, default=(0.3, 0.5), metavar=("LOW", "HIGH"))
    arguments = parser.parse_args()

    found = None
    with open(arguments.log) as handle:
        for line in handle:
            match = SUMMARY.match(line)
            if match and match.group(1) == arguments.stage:
                found = match
    if found is None:
        sys.exit(f"{arguments.log}: no clock summary of stage {arguments.stage}")
    earliest, latest, lead_low, lead_high = (float(found.group(index)) for index in range(2, 6))
    print(f"insertion delay of clk at the registers: {earliest:.3f} to {latest:.3f} ns, "
          f"mean of the extremes {(earliest + latest) / 2:.3f} ns")
    print(f"skew of clk at the registers: {latest - earliest:.3f} ns")
    print(f"macro clock lead: {lead_low:.3f} to {lead_high:.3f} ns")
    low, high = arguments.lead
    if lead_low < low or lead_high > high:
        print(f"fail: macro clock lead outside {low} to {high} ns")
        sys.exit(1)
    print(f"met: macro clock lead within {low} to {high} ns")


if __name__ == "__main__":
    main()
