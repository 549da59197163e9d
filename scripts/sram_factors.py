#!/usr/bin/env python3
"""SRAM corner factors from the cell library's own corners.

The SRAM macros come with a typical view only. We scale their delays and checks by how much the library's cells move
from tt to ss and to ff, at slews and loads like those at the macro's pins, and take the worst of the set. With
--sdc the factors that a constraints file sets are compared with the derived ones, and a difference fails.
"""

import argparse
import os
import re
import sys

CORNERS = {"tt": "tt_025C_1v80", "ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}

# Stand-ins for the macro's parts. Clock to output: a flop's clock to Q and the buffers that drive its read data.
# Checks: a flop's setup and hold, as the macro registers its inputs on the rising edge. Lone inverters are left out:
# at these loads they switch in 3 to 60 ps at tt, and with the same input edge at ff their delay falls towards zero
# (inv_4 to 0.09 of tt), which tells of the input edge rather than of a path of 0.4 ns.
DELAY_CELLS = ["dfxtp_1", "dfxtp_2", "dfxtp_4", "buf_2", "buf_4", "buf_8", "clkbuf_4"]
CHECK_CELLS = ["dfxtp_1", "dfxtp_2", "dfxtp_4"]

# Operating points, from the fixed top's final layout at tt: clock slews at the macro clock pins 0.05 to 0.15 ns,
# input slews 0.04 to 0.68 ns, read data loads up to 0.021 pF. The loads are those of the macro's own table.
DELAY_SLEWS = [0.05, 0.10, 0.15]
DELAY_LOADS = [0.0017, 0.0069, 0.0276]
CHECK_CLOCK_SLEWS = [0.05, 0.10, 0.15]
CHECK_DATA_SLEWS = [0.05, 0.20, 0.40, 0.70]

# A check that lies this close to zero at tt gives no meaningful ratio
CHECK_FLOOR = 0.05


def cell_text(library, cell):
    start = re.search(r'cell\s*\(\s*"?sky130_fd_sc_hd__%s"?\s*\)\s*\{' % cell, library)
    if not start:
        sys.exit("cell %s not found" % cell)
    depth = 0
    for position in range(start.end() - 1, len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[start.start():position + 1]
    sys.exit("cell %s not closed" % cell)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(group_text, name):
    match = re.search(name + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', group_text, re.S)
    if not match:
        return None
    body = match.group(1)
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1))
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    values = [numbers(row) for row in rows]
    if len(values) != len(index_1) or any(len(row) != len(index_2) for row in values):
        sys.exit("table %s: %d x %d values for %d x %d indices" % (name, len(values), len(values[0]), len(index_1),
                                                                    len(index_2)))
    return index_1, index_2, values


def timing_groups(text):
    """Each timing group of a cell as (related pin, timing type or 'delay', group text)."""
    groups = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.start():position + 1]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', body).group(1)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', body)
        groups.append((related, kind.group(1) if kind else "combinational", body))
    return groups


def pin_of(cell_body, group_start):
    """Name of the pin whose group holds a timing group, found as the last pin opened before it."""
    pins = list(re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', cell_body[:group_start]))
    return pins[-1].group(1)


def interpolate(tab, x, y):
    index_1, index_2, values = tab

    def bracket(index, value):
        for position in range(len(index) - 1):
            if value <= index[position + 1]:
                return position
        return len(index) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] * (1 - ty) + values[i][j + 1] * ty
    high = values[i + 1][j] * (1 - ty) + values[i + 1][j + 1] * ty
    return low * (1 - tx) + high * tx


def arcs(library, cell, kinds, names):
    """Tables of a cell by (pin, related pin, kind, table name)."""
    body = cell_text(library, cell)
    found = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        pin = pin_of(body, match.start())
        for related, kind, text in timing_groups(body[match.start():]):
            if kind in kinds:
                for name in names:
                    tab = table(text, name)
                    if tab:
                        found[(pin, related, kind, name)] = tab
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--sdc", help="constraints file whose sram_* factors must equal the derived ones")
    options = parser.parse_args()

    libraries = {}
    for short, corner in CORNERS.items():
        path = os.path.join(options.lib_dir, "sky130_fd_sc_hd__%s.lib" % corner)
        with open(path) as handle:
            libraries[short] = handle.read()

    rows = []
    worst = {"delay_ss": 0.0, "delay_ff": 99.0, "setup_ss": 0.0, "hold_ff": 99.0}

    # Delays
    for cell in DELAY_CELLS:
        tables = {short: arcs(libraries[short], cell, ("rising_edge", "combinational"), ("cell_rise", "cell_fall"))
                  for short in CORNERS}
        if not tables["tt"]:
            sys.exit("%s: no delay arcs" % cell)
        ratios = {"ss": [], "ff": []}
        for key, tab in tables["tt"].items():
            for short in ("ss", "ff"):
                if key not in tables[short]:
                    sys.exit("%s: arc %s missing at %s" % (cell, key, short))
                for slew in DELAY_SLEWS:
                    for load in DELAY_LOADS:
                        typical = interpolate(tab, slew, load)
                        ratios[short].append(interpolate(tables[short][key], slew, load) / typical)
        rows.append((cell, "delay", max(ratios["ss"]), min(ratios["ff"]), len(ratios["ss"])))
        worst["delay_ss"] = max(worst["delay_ss"], max(ratios["ss"]))
        worst["delay_ff"] = min(worst["delay_ff"], min(ratios["ff"]))

    # Setup at ss and hold at ff, where the check at tt lies clear of zero
    for cell in CHECK_CELLS:
        for kind, short, label in (("setup_rising", "ss", "setup"), ("hold_rising", "ff", "hold")):
            tables = {corner: arcs(libraries[corner], cell, (kind,), ("rise_constraint", "fall_constraint"))
                      for corner in ("tt", short)}
            if not tables["tt"]:
                sys.exit("%s: no %s checks" % (cell, kind))
            ratios = []
            for key, tab in tables["tt"].items():
                for clock_slew in CHECK_CLOCK_SLEWS:
                    for data_slew in CHECK_DATA_SLEWS:
                        typical = interpolate(tab, clock_slew, data_slew)
                        other = interpolate(tables[short][key], clock_slew, data_slew)
                        if abs(typical) >= CHECK_FLOOR and typical * other > 0:
                            ratios.append(other / typical)
            if not ratios:
                sys.exit("%s: no %s point clear of zero" % (cell, kind))
            if label == "setup":
                rows.append((cell, "setup", max(ratios), None, len(ratios)))
                worst["setup_ss"] = max(worst["setup_ss"], max(ratios))
            else:
                rows.append((cell, "hold", None, min(ratios), len(ratios)))
                worst["hold_ff"] = min(worst["hold_ff"], min(ratios))

    # Round outwards to two places: up for the slow corner, down for the fast one
    factors = {
        "sram_delay_ss": -(-round(worst["delay_ss"] * 1000) // 10) / 100,
        "sram_delay_ff": (round(worst["delay_ff"] * 1000) // 10) / 100,
        "sram_setup_ss": -(-round(worst["setup_ss"] * 1000) // 10) / 100,
        "sram_hold_ff": (round(worst["hold_ff"] * 1000) // 10) / 100,
    }

    print("%-20s %-6s %10s %10s %7s" % ("cell", "arc", "ss/tt max", "ff/tt min", "points"))
    for cell, arc, ss, ff, count in rows:
        print("%-20s %-6s %10s %10s %7d" % (cell, arc,
                                            "%.3f" % ss if ss is not None else "-",
                                            "%.3f" % ff if ff is not None else "-", count))
    print("worst: delay ss/tt %.3f, delay ff/tt %.3f, setup ss/tt %.3f, hold ff/tt %.3f" % (
        worst["delay_ss"], worst["delay_ff"], worst["setup_ss"], worst["hold_ff"]))
    for name, value in factors.items():
        print("factor %s %.2f" % (name, value))

    if options.sdc:
        with open(options.sdc) as handle:
            text = handle.read()
        failed = False
        for name, value in factors.items():
            match = re.search(r"^set\s+%s\s+([0-9.]+)" % name, text, re.M)
            if not match:
                print("FAIL %s: not set in %s" % (name, options.sdc))
                failed = True
            elif abs(float(match.group(1)) - value) > 1e-9:
                print("FAIL %s: %s sets %s, derived %.2f" % (name, options.sdc, match.group(1), value))
                failed = True
        if failed:
            sys.exit(1)
        print("PASS the factors of %s equal the derived ones" % options.sdc)


if __name__ == "__main__":
    main()
