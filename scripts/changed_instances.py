#!/usr/bin/env python3
"""Instances of a layout change: cells added, removed, moved or resized, and cells whose pins changed net.

usage: changed_instances.py START_DEF FINAL_DEF [--prefix spare] [--metal-only]

Counts are over the start's placed cells without fill, tap and decap cells, which a change that fills again may rename. A pin changed net when the net that it is on
has another name, or it is on a net in one layout only, which holds for a change that keeps the names of the nets
that it leaves. With --metal-only it exits 1 if any cell was added, removed, resized or moved.
"""

import argparse
import re
import sys

NOT_COUNTED = re.compile(r"__(fill|tap|decap)")


def statements(path, section):
    tokens = []
    inside = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if not inside:
            inside = fields[0] == section
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            return
        for token in fields:
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise SystemExit("%s: no %s section" % (path, section))


def read(path):
    cells = {}
    for tokens in statements(path, "COMPONENTS"):
        if len(tokens) < 3 or tokens[0] != "-":
            raise SystemExit("%s: component not understood: %s" % (path, " ".join(tokens[:6])))
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens):
                place = (tokens[index + 2], tokens[index + 3], tokens[index + 5])
        cells[tokens[1]] = (tokens[2], place)
    pin_net = {}
    net_pins = {}
    for tokens in statements(path, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise SystemExit("%s: net not understood: %s" % (path, " ".join(tokens[:6])))
        pins = set()
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
            pins.add((tokens[index + 1], tokens[index + 2]))
            index += 4
        net_pins[tokens[1]] = pins
        for pin in pins:
            pin_net[pin] = tokens[1]
    return cells, pin_net, net_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--metal-only", action="store_true")
    arguments = parser.parse_args()

    start_cells, start_net, start_pins = read(arguments.start)
    final_cells, final_net, final_pins = read(arguments.final)
    counted = [name for name, (master, place) in start_cells.items() if place and not NOT_COUNTED.search(master)]
    if not counted:
        raise SystemExit("%s: no placed cells" % arguments.start)

    added = [name for name in final_cells if name not in start_cells and not NOT_COUNTED.search(final_cells[name][0])]
    removed = [name for name in start_cells if name not in final_cells and not NOT_COUNTED.search(start_cells[name][0])]
    resized = [name for name in start_cells if name in final_cells and start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in start_cells if name in final_cells and start_cells[name][1] != final_cells[name][1]]

    rewired = set()
    for pin in set(start_net) | set(final_net):
        if pin[0] == "PIN" or pin[0] not in start_cells or pin[0] not in final_cells:
            continue
        if start_net.get(pin) != final_net.get(pin):
            rewired.add(pin[0])
    spares = sorted(name for name in rewired if name.startswith(arguments.prefix + "_"))

    changed = set(added) | set(removed) | set(resized) | set(moved) | rewired
    print("cells added %d, removed %d, resized %d, moved %d" % (len(added), len(removed), len(resized), len(moved)))
    print("cells whose pins changed net: %d, of them %d spare cells and %d others" %
          (len(rewired), len(spares), len(rewired) - len(spares)))
    for name in sorted(rewired - set(spares)):
        print("  rewired %s (%s)" % (name, final_cells[name][0]))
    print("instances changed: %d of %d placed cells (%.3f%%)" % (len(changed), len(counted),
                                                                100.0 * len(changed) / len(counted)))
    if arguments.metal_only and (added or removed or resized or moved):
        print("NOT METAL-ONLY: cells were added, removed, resized or moved, among them %s" %
              " ".join((added + removed + resized + moved)[:5]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
