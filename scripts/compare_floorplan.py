#!/usr/bin/env python3
"""Frozen floorplan of a level against an earlier layout: macro places and the power grid."""

import re
import sys

MACRO_MASTERS = re.compile(r"^(sky130_sram_\w+|pic_lane)$")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"ERROR {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not components or not special:
        sys.exit(f"ERROR {path}: no COMPONENTS or SPECIALNETS section")

    # Macros by name: master, status, place and orientation
    macros = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry)
        if match and MACRO_MASTERS.match(match.group(2)):
            name, master, _, x, y, orientation = match.groups()
            macros[name] = (master, int(x), int(y), orientation)

    # Supply wiring: every routed shape of the special nets, without their lists of connected pins
    wiring = [line.strip() for line in special.group(1).splitlines() if line.strip() and not line.strip().startswith("(")]
    if not wiring:
        sys.exit(f"ERROR {path}: no supply wiring found")
    return macros, wiring


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_floorplan.py LAYOUT.def FROZEN.def")
    layout, frozen = sys.argv[1], sys.argv[2]
    macros, wiring = read_def(layout)
    frozen_macros, frozen_wiring = read_def(frozen)

    failures = []
    for name in sorted(set(macros) | set(frozen_macros)):
        if name not in macros:
            failures.append(f"macro {name} is missing")
        elif name not in frozen_macros:
            failures.append(f"macro {name} is new")
        elif macros[name] != frozen_macros[name]:
            failures.append(f"macro {name} at {macros[name][1:]} against {frozen_macros[name][1:]}")
    status = "PASS" if not failures else "FAIL"
    print(f"{status}  macros: {len(macros)} macros of {layout} against {len(frozen_macros)} of {frozen}")

    grid_same = wiring == frozen_wiring
    print(f"{'PASS' if grid_same else 'FAIL'}  grid: {len(wiring)} lines of supply wiring against {len(frozen_wiring)}")
    if not grid_same:
        changed = sum(1 for left, right in zip(wiring, frozen_wiring) if left != right)
        failures.append(f"supply wiring differs in {changed + abs(len(wiring) - len(frozen_wiring))} lines")

    for failure in failures[:10]:
        print(f"  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
