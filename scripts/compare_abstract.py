#!/usr/bin/env python3
"""Compare a partition's abstract with the frozen one.

usage: compare_abstract.py FROZEN_LEF NEW_LEF CORNER:FROZEN_LIB:NEW_LIB ...

The LEF's size, pin shapes and obstructions must be equal; antenna figures may differ and are listed. Each port
must keep its Liberty arcs (related pin, timing type and sense); the change of every arc's tables is tabulated as the
largest difference of any entry (of the first and last, where a table is indexed anew), by port and corner. Exit 1
on any difference that must not be.
"""

import re
import sys


# LEF


def lef_macro(path):
    """Size, {pin: sorted shapes}, sorted obstruction shapes and {pin: antenna lines} of the file's one macro."""
    size = None
    pins = {}
    antennas = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
            antennas[pin] = []
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = "%s %s" % (layer, " ".join("%.3f" % float(value) for value in words[1:5]))
            if in_obstruction:
                obstructions.append(shape)
            elif pin is not None:
                pins[pin].append(shape)
        elif words[0].startswith("ANTENNA") and pin is not None:
            antennas[pin].append(" ".join(words).rstrip(" ;"))
    return size, {name: sorted(shapes) for name, shapes in pins.items()}, sorted(obstructions), antennas


# Liberty


def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"\\\n", " ", text))
    stack = [("library", "", {}, [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((token, arguments[0] if arguments else "", {}, []))
                index = close + 2
            else:
                stack[-1][2][token] = arguments
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        index += 1
    return stack[0]


def liberty_arcs(path):
    """{port: {arc: [table values]}} and {port: capacitance}, where an arc is related pin, type and sense."""
    library = liberty_groups(open(path).read())
    arcs = {}
    capacitance = {}

    def visit(group, port):
        kind, name, attributes, children = group
        if kind in ("pin", "bus"):
            port = name
            arcs.setdefault(port, {})
            if "capacitance" in attributes:
                capacitance[port] = float(attributes["capacitance"])
        if kind == "timing":
            arc = "%s %s %s" % (attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                                attributes.get("timing_sense", "-"))
            for table_kind, _, table_attributes, _ in children:
                values = [float(value) for row in table_attributes.get("values", []) for value in row.split(",")]
                arcs[port].setdefault(arc, {})[table_kind] = values
            return
        for child in children:
            visit(child, port)

    visit(library, None)
    return arcs, capacitance


def main():
    frozen_lef, new_lef = sys.argv[1:3]
    failures = []
    old_size, old_pins, old_obstructions, old_antennas = lef_macro(frozen_lef)
    new_size, new_pins, new_obstructions, new_antennas = lef_macro(new_lef)
    if old_size != new_size:
        failures.append("LEF size %s, frozen %s" % (new_size, old_size))
    for pin in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(pin) != new_pins.get(pin):
            failures.append("LEF pin %s: shapes differ" % pin)
    if old_obstructions != new_obstructions:
        failures.append("LEF obstructions differ (%d shapes, frozen %d)" % (len(new_obstructions),
                                                                            len(old_obstructions)))
    antenna_changes = [pin for pin in sorted(new_antennas) if old_antennas.get(pin) != new_antennas[pin]]
    print("LEF: size %s, %d pins, %d obstruction shapes compared; antenna figures differ on %s" %
          (new_size, len(new_pins), len(new_obstructions), ", ".join(antenna_changes) or "no pin"))

    rows = []
    for corner_files in sys.argv[3:]:
        corner, frozen_lib, new_lib = corner_files.split(":")
        old_arcs, old_capacitance = liberty_arcs(frozen_lib)
        new_arcs, new_capacitance = liberty_arcs(new_lib)
        for port in sorted(set(old_arcs) | set(new_arcs)):
            if port not in old_arcs or port not in new_arcs:
                failures.append("%s: port %s only in the %s view" % (corner, port,
                                                                     "new" if port in new_arcs else "frozen"))
                continue
            if set(old_arcs[port]) != set(new_arcs[port]):
                failures.append("%s: port %s arcs differ: %s against %s" % (
                    corner, port, sorted(new_arcs[port]), sorted(old_arcs[port])))
                continue
            worst = 0.0
            for arc in old_arcs[port]:
                for table, values in old_arcs[port][arc].items():
                    others = new_arcs[port][arc].get(table, [])
                    if len(others) != len(values):
                        # A view written anew may index a table at other slews or loads: its first and last
                        # entries, at the least and the most of both, are still compared
                        pairs = [(values[0], others[0]), (values[-1], others[-1])] if values and others else []
                    else:
                        pairs = zip(values, others)
                    for old, new in pairs:
                        if abs(new - old) > abs(worst):
                            worst = new - old
            load = new_capacitance.get(port, 0.0) - old_capacitance.get(port, 0.0)
            rows.append((corner, port, len(new_arcs[port]), worst, load))

    print()
    print("%-14s %-18s %5s %12s %16s" % ("Corner", "Port", "Arcs", "Largest (ns)", "Capacitance (pF)"))
    for corner, port, count, worst, load in rows:
        if count or load:
            print("%-14s %-18s %5d %+12.4f %+16.5f" % (corner, port, count, worst, load))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("ABSTRACT DIFFERS: %d differences" % len(failures))
        return 1
    print("ABSTRACT KEPT: pins, obstructions, size and arcs as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
