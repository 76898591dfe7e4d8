#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, ground and coupling alike, and leave resistance as extracted."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()
    factor = arguments.factor

    in_cap = False
    nets = 0
    with open(arguments.spef_in) as source, open(arguments.spef_out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
                in_cap = False
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)
    print(f"{arguments.spef_out}: {nets} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
