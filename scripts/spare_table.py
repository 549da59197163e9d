#!/usr/bin/env python3
"""Table of a level's spare-cell groups from its DEF, and the checks that the groups are whole and in reach.

usage: spare_table.py DEF --lef LEF [--lef LEF ...] (--mix "MASTER COUNT ..." | --mix-file FILE) --reach UM
                      [--prefix spare] [--changed] [--output TABLE]

With --changed the DEF is that of a change made on the spares: a spare whose inputs left the tie net or whose output
drives a net is used, the tables list the used spares with the signal that each drives and the spares left by group,
and the reach is that of the groups left whole, reported but not held to --reach.
"""

import argparse
import os
import re
import sys

FAILURES_SHOWN = 10
NOT_STANDARD_CELLS = re.compile(r"__(fill|tap|decap)")


def read_lef(paths):
    """Master -> class, width and height in um, and {pin: (direction, use)}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                masters[name]["pins"][pin] = ["", "SIGNAL"]
            elif pin is not None and fields[0] == "DIRECTION":
                masters[name]["pins"][pin][0] = fields[1]
            elif pin is not None and fields[0] == "USE":
                masters[name]["pins"][pin][1] = fields[1]
            elif pin is not None and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return masters


def def_statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    statements = []
    inside = False
    tokens = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if not inside:
            if fields[0] == section:
                inside = True
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            return statements
        for token in fields:
            if token == ";":
                statements.append(tokens)
                tokens = []
            else:
                tokens.append(token)
    raise SystemExit("%s: no %s section" % (path, section))


def read_def(path):
    units = None
    for line in open(path):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise SystemExit("%s: no UNITS DISTANCE MICRONS" % path)

    components = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if len(tokens) < 3 or tokens[0] != "-":
            raise SystemExit("%s: component statement not understood: %s" % (path, " ".join(tokens[:6])))
        name, master = tokens[1], tokens[2]
        location = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units, tokens[index + 5])
        components[name] = (master, location)

    pin_net = {}
    net_pins = {}
    for tokens in def_statements(path, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise SystemExit("%s: net statement not understood: %s" % (path, " ".join(tokens[:6])))
        net = tokens[1]
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                break
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "PIN":
                pins.append((instance, pin))
                pin_net[(instance, pin)] = net
            index += 4
        net_pins[net] = pins
    return components, pin_net, net_pins


def read_mix(arguments):
    if arguments.mix is not None:
        text = arguments.mix
    else:
        text = open(arguments.mix_file).read()
        match = re.search(r"set\s+spare_mix\s+\{([^}]*)\}", text)
        if match:
            text = match.group(1)
        text = re.sub(r"#[^\n]*", "", text)
    fields = text.split()
    if not fields or len(fields) % 2:
        raise SystemExit("spare mix must be pairs of master and count, got: %r" % text.strip())
    return [(fields[index], int(fields[index + 1])) for index in range(0, len(fields), 2)]


def centre(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def rst_table(title, header, body):
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. table:: %s" % title, "", "   " + rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), "   " + rule]
    for row in body:
        lines.append("   " + "  ".join(text.rjust(width) if index == 0 or text[:1].isdigit() else text.ljust(width)
                                       for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("   " + rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    mix = parser.add_mutually_exclusive_group(required=True)
    mix.add_argument("--mix")
    mix.add_argument("--mix-file")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--changed", action="store_true")
    parser.add_argument("--output", "-o")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    spare_mix = read_mix(arguments)
    components, pin_net, net_pins = read_def(arguments.def_file)
    failures = []

    for master, _ in spare_mix:
        if master not in masters:
            raise SystemExit("spare master %s is in no LEF given" % master)
    tie_master = "sky130_fd_sc_hd__conb_1"
    if tie_master not in masters:
        raise SystemExit("tie master %s is in no LEF given" % tie_master)

    # Spares by group
    pattern = re.compile(r"^%s_(\d+)_(.+)$" % re.escape(arguments.prefix))
    groups = {}
    for name, (master, location) in components.items():
        match = pattern.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, location)
    if not groups:
        raise SystemExit("%s: no spare cells named %s_GROUP_CELL" % (arguments.def_file, arguments.prefix))

    expected = {"tie": tie_master}
    for master, count in spare_mix:
        short = master.split("__")[-1]
        for index in range(count):
            expected["%s_%d" % (short, index)] = master

    complete = {}
    rows = []
    used_rows = []
    for group in sorted(groups):
        cells = groups[group]
        whole = True
        for cell, master in expected.items():
            if cell not in cells:
                failures.append("group %d: %s_%d_%s missing" % (group, arguments.prefix, group, cell))
                whole = False
            elif cells[cell][1] != master:
                failures.append("group %d: %s is %s, not %s" % (group, cells[cell][0], cells[cell][1], master))
                whole = False
        for cell in cells:
            if cell not in expected:
                failures.append("group %d: %s is not in the mix" % (group, cells[cell][0]))

        tie = cells.get("tie")
        tie_nets = set()
        if tie:
            for pin in ("LO", "HI"):
                if (tie[0], pin) in pin_net:
                    tie_nets.add(pin_net[(tie[0], pin)])
            if not tie_nets:
                failures.append("group %d: tie %s drives no net" % (group, tie[0]))

        points = []
        area = 0.0
        left = 0
        for cell, (name, master, location) in sorted(cells.items()):
            if master not in masters or masters[master]["size"] is None:
                raise SystemExit("%s: master %s of %s is in no LEF given" % (arguments.def_file, master, name))
            if location is None:
                failures.append("group %d: %s is not placed" % (group, name))
                whole = False
                continue
            size = masters[master]["size"]
            points.append(centre(location, size))
            area += size[0] * size[1]
            pins = [(pin, direction, use, pin_net.get((name, pin)))
                    for pin, (direction, use) in masters[master]["pins"].items() if use not in ("POWER", "GROUND")]
            outputs = [net for pin, direction, use, net in pins if direction == "OUTPUT" and net is not None]
            inputs = [(pin, net) for pin, direction, use, net in pins if direction != "OUTPUT" and use != "CLOCK"]
            clock_ok = all(net is not None and net not in tie_nets and len(net_pins.get(net, [])) >= 2
                           for pin, direction, use, net in pins if use == "CLOCK")
            if not clock_ok:
                failures.append("group %d: a clock pin of %s is not on a clock net" % (group, name))
            used = cell != "tie" and (outputs or any(net not in tie_nets for pin, net in inputs))
            if used and not arguments.changed:
                failures.append("group %d: %s is wired to %s, not tied" %
                                (group, name, " ".join(sorted(set(outputs + [net or "no net" for pin, net in inputs
                                                                             if net not in tie_nets])))))
            elif used:
                whole = False
                for pin, net in inputs:
                    if net is None:
                        failures.append("group %d: used spare %s has input %s on no net" % (group, name, pin))
                for net in outputs:
                    if len(net_pins.get(net, [])) < 2:
                        failures.append("group %d: used spare %s drives %s, which nothing reads" % (group, name, net))
                if not outputs:
                    failures.append("group %d: used spare %s drives nothing" % (group, name))
                used_rows.append((group, name, master, location[0], location[1], " ".join(outputs)))
            elif cell != "tie":
                left += 1
        x = sum(point[0] for point in points) / len(points) if points else 0.0
        y = sum(point[1] for point in points) / len(points) if points else 0.0
        if whole:
            complete[group] = (x, y)
        rows.append((group, x, y, len(cells), area, left, whole))

    # Registers: flops by their pins, the spares aside
    def is_flop(master):
        pins = masters[master]["pins"]
        return "CLK" in pins and pins["CLK"][0] == "INPUT" and ("Q" in pins or "Q_N" in pins)

    registers = 0
    farthest = 0.0
    unknown = set()
    standard_area = 0.0
    for name, (master, location) in components.items():
        if master not in masters:
            unknown.add(master)
            continue
        lef = masters[master]
        if lef["class"].startswith("CORE") and "SPACER" not in lef["class"] and "WELLTAP" not in lef["class"] \
                and not NOT_STANDARD_CELLS.search(master):
            standard_area += lef["size"][0] * lef["size"][1]
        if pattern.match(name) or not is_flop(master):
            continue
        registers += 1
        if location is None:
            failures.append("register %s is not placed" % name)
            continue
        x, y = centre(location, lef["size"])
        distances = [abs(x - group_x) + abs(y - group_y) for group_x, group_y in complete.values()]
        nearest = min(distances) if distances else float("inf")
        farthest = max(farthest, nearest)
        if nearest > arguments.reach and not arguments.changed:
            failures.append("register %s at (%.1f, %.1f) is %.1f um from the nearest complete group" %
                            (name, x, y, nearest))
    if registers == 0:
        failures.append("no registers found")
    if standard_area == 0:
        failures.append("no standard-cell area found")

    if failures:
        for failure in failures[:FAILURES_SHOWN]:
            print("FAIL %s" % failure, file=sys.stderr)
        if len(failures) > FAILURES_SHOWN:
            print("FAIL ... %d failures in all" % len(failures), file=sys.stderr)
        return 1

    # Table
    design = os.path.basename(arguments.def_file)
    for line in open(arguments.def_file):
        match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
        if match:
            design = match.group(1)
            break
    cell_count = sum(row[3] for row in rows)
    spare_area = sum(row[4] for row in rows)
    lines = [".. Generated by scripts/spare_table.py from %s; do not edit." % arguments.def_file, ""]
    if not arguments.changed:
        lines += rst_table("Spare-cell groups of %s" % design,
                           ("Group", "Centre x (um)", "Centre y (um)", "Cells", "Area (um2)"),
                           [("%d" % group, "%.1f" % x, "%.1f" % y, "%d" % cells, "%.1f" % area)
                            for group, x, y, cells, area, left, whole in rows])
        lines += [
            "",
            "%s holds %d spare groups of %d cells in all, %.1f um2, which is %.2f%% of its %.1f um2 of standard "
            "cells (fill, tap and decap cells aside). Every one of its %d registers lies within %.0f um (Manhattan) "
            "of a complete group, the farthest at %.1f um." % (design, len(rows), cell_count, spare_area,
                                                              100 * spare_area / standard_area, standard_area,
                                                              registers, arguments.reach, farthest),
        ]
    else:
        lines += rst_table("Spare cells used in %s" % design,
                           ("Group", "Instance", "Cell", "x (um)", "y (um)", "Drives"),
                           [("%d" % group, name, master.split("__")[-1], "%.2f" % x, "%.2f" % y, drives)
                            for group, name, master, x, y, drives in sorted(used_rows)])
        lines.append("")
        lines += rst_table("Spare cells left in %s by group" % design,
                           ("Group", "Centre x (um)", "Centre y (um)", "Cells left", "Whole"),
                           [("%d" % group, "%.1f" % x, "%.1f" % y, "%d" % left, "yes" if whole else "no")
                            for group, x, y, cells, area, left, whole in rows])
        beyond = "" if farthest <= arguments.reach else ", beyond the %.0f um that the groups were placed for" % \
            arguments.reach
        lines += [
            "",
            "%s uses %d spare cells of %d groups, and %d of its %d groups are left whole with %d cells, besides "
            "%d cells left in the groups used. The farthest of its %d registers lies %.1f um (Manhattan) from a "
            "whole group%s." % (design, len(used_rows), len({row[0] for row in used_rows}), len(complete), len(rows),
                                sum(row[5] for row in rows if row[6]), sum(row[5] for row in rows if not row[6]),
                                registers, farthest, beyond),
        ]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as table:
            table.write(text)
    else:
        sys.stdout.write(text)
    if unknown:
        print("masters outside the LEFs given, not counted as standard cells: %s" % " ".join(sorted(unknown)),
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
