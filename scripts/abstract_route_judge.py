#!/usr/bin/env python3
"""Judge the chip-level route of the block's abstract from the router's log and violation report."""

import argparse
import re
import sys
from pathlib import Path

EDGES = re.compile(r"^abstract route: (\d+) nets, pins by edge: (.*)$")
UNROUTED = re.compile(r"^abstract route: (\d+) nets, (\d+) without wire")
WIRING = re.compile(r"^abstract route: (\d+) wiring faults$")
STRAPS = re.compile(r"^abstract route: (\d+) supply straps, (\d+) without a TopVia2$")
CLEARANCE = re.compile(r"^abstract route: (\d+) nets within spacing of the block's obstruction")
MESSAGE = re.compile(r"^\[(WARNING|ERROR) (\w+)-(\d+)\]")

# The chip has no timing constraints, and the buffers in the notch, which stand in for the chip's logic, have no
# supply.
EXPECTED = [re.compile(r"^\[WARNING GRT-0300\] Timing is not available"),
            re.compile(r"^\[WARNING PDN-0189\] Supply pin notch_\S+/(VDD|VSS) is not connected to any net\.$")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("route_dir", type=Path)
    parser.add_argument("--status", type=int, required=True, help="exit status of the router's session")
    arguments = parser.parse_args()

    failures = []
    log_path = arguments.route_dir / "route.log"
    drc_path = arguments.route_dir / "drc.rpt"
    if not log_path.is_file():
        sys.exit(f"ABSTRACT ROUTE FAIL: no log {log_path}")
    lines = log_path.read_text(errors="replace").splitlines()
    if arguments.status != 0:
        failures.append(f"the router's session ended with status {arguments.status}")

    found = {}
    messages = []
    for line in lines:
        for name, pattern in (("edges", EDGES), ("straps", STRAPS), ("unrouted", UNROUTED), ("wiring", WIRING),
                              ("clearance", CLEARANCE)):
            match = pattern.match(line)
            if match:
                found[name] = match
        if MESSAGE.match(line) and not any(pattern.match(line) for pattern in EXPECTED):
            messages.append(line.strip())

    for name in ("edges", "straps", "unrouted", "wiring", "clearance"):
        if name not in found:
            failures.append(f"no {name} line in {log_path}")
    if "edges" in found and "unrouted" in found and found["edges"].group(1) != found["unrouted"].group(1):
        failures.append(f"{found['edges'].group(1)} nets made but {found['unrouted'].group(1)} counted after routing")
    if "straps" in found and (int(found["straps"].group(1)) == 0 or int(found["straps"].group(2))):
        failures.append(found["straps"].string)
    if "unrouted" in found and int(found["unrouted"].group(2)):
        failures.append(found["unrouted"].string)
    if "wiring" in found and int(found["wiring"].group(1)):
        failures.append(found["wiring"].string)
    if "clearance" in found and int(found["clearance"].group(1)):
        failures.append(found["clearance"].string)
    failures += messages

    if not drc_path.is_file():
        failures.append(f"no violation report {drc_path}")
    else:
        report = drc_path.read_text(errors="replace")
        violations = [line for line in report.splitlines() if line.startswith("violation type:")]
        if violations or report.strip():
            failures.append(f"{len(violations)} router violations in {drc_path}")
            failures += sorted(set(violations))[:5]

    if "edges" in found:
        print(f"abstract route: {found['edges'].group(1)} nets, {found['edges'].group(2)}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more")
        print("ABSTRACT ROUTE FAIL")
        sys.exit(1)
    print(f"abstract route: every net routed, {found['straps'].group(1)} supply straps with a TopVia2, "
          "no router violation, no wire within spacing of the obstruction")
    print("ABSTRACT ROUTE PASS")


if __name__ == "__main__":
    main()
