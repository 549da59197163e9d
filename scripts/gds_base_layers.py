#!/usr/bin/env python3
"""Compare two GDS files on the base layers, which a metal-only change must leave alone.

With --metal the metal and cut masks above them are compared too, to list the masks that a change touches. They
decide nothing: the exit status follows the base layers alone.
"""

import argparse
import sys

import klayout.db as db

# Names and numbers from the PDK's KLayout layer properties, "SkyWater 130nm technology" (sky130). Everything below
# mcon is base, li1 included, because the router only drops mcon onto the cells' li1 pins. Text labels are not
# compared, since they are on no mask.
BASE_LAYERS = [
    # wells
    ("dnwell.drawing", 64, 18), ("cdnm.maskAdd", 110, 21), ("cdnm.maskDrop", 110, 22),
    ("nwell.drawing", 64, 20), ("nwell.pin", 64, 16), ("cnwm.maskAdd", 109, 43), ("cnwm.maskDrop", 109, 42),
    ("pwell.drawing", 64, 44), ("pwell.pin", 122, 16), ("pwelliso.pin", 44, 16),

    # diffusion
    ("diff.drawing", 65, 20), ("diff.pin", 65, 16), ("tap.drawing", 65, 44), ("tap.pin", 65, 48),
    ("cfom.maskAdd", 22, 21), ("cfom.maskDrop", 22, 22),

    # implants and thresholds
    ("nsdm.drawing", 93, 44), ("cnsdm.maskAdd", 29, 21), ("cnsdm.maskDrop", 29, 22),
    ("psdm.drawing", 94, 20), ("cpsdm.maskAdd", 31, 21), ("cpsdm.maskDrop", 31, 22),
    ("lvtn.drawing", 125, 44), ("clvtnm.maskAdd", 25, 43), ("clvtnm.maskDrop", 25, 42),
    ("hvtp.drawing", 78, 44), ("chvtpm.maskAdd", 97, 43), ("chvtpm.maskDrop", 97, 42),
    ("hvtr.drawing", 18, 20), ("chvtrm.maskAdd", 98, 43), ("chvtrm.maskDrop", 98, 42),
    ("hvntm.drawing", 125, 20), ("chvntm.maskAdd", 38, 21), ("chvntm.maskDrop", 38, 22),
    ("ldntm.drawing", 11, 44), ("hvi.drawing", 75, 20), ("vhvi.drawing", 74, 21),
    ("tunm.drawing", 80, 20), ("ctunm.maskAdd", 96, 21), ("ctunm.maskDrop", 96, 22),

    # poly
    ("poly.drawing", 66, 20), ("poly.pin", 66, 16), ("poly.short", 66, 15), ("poly.model", 66, 83),
    ("cp1m.maskAdd", 33, 43), ("cp1m.maskDrop", 33, 42),
    ("npc.drawing", 95, 20), ("cnpc.maskAdd", 44, 43), ("cnpc.maskDrop", 44, 42),
    ("rpm.drawing", 86, 20), ("urpm", 79, 20), ("crpm.maskAdd", 53, 43), ("crpm.maskDrop", 53, 42),

    # contact and local interconnect
    ("licon1.drawing", 66, 44), ("licon1.pin", 66, 58), ("clicm1.maskAdd", 106, 43), ("clicm1.maskDrop", 106, 42),
    ("li1.drawing", 67, 20), ("li1.pin", 67, 16), ("cli1m.maskAdd", 115, 43), ("cli1m.maskDrop", 115, 42),

    # area markers
    ("areaid.core", 81, 2), ("areaid.standardc", 81, 4), ("areaid.diode", 81, 23),
]

# Masks of a metal change, each with the layers that make it: drawing and pin shapes
METAL_MASKS = [
    ("mcon", [("mcon.drawing", 67, 44)]),
    ("met1", [("met1.drawing", 68, 20), ("met1.pin", 68, 16)]),
    ("via", [("via.drawing", 68, 44)]),
    ("met2", [("met2.drawing", 69, 20), ("met2.pin", 69, 16)]),
    ("via2", [("via2.drawing", 69, 44)]),
    ("met3", [("met3.drawing", 70, 20), ("met3.pin", 70, 16)]),
    ("via3", [("via3.drawing", 70, 44)]),
    ("met4", [("met4.drawing", 71, 20), ("met4.pin", 71, 16)]),
    ("via4", [("via4.drawing", 71, 44)]),
    ("met5", [("met5.drawing", 72, 20), ("met5.pin", 72, 16)]),
]


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"{path} holds no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def has_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return False
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    return not shapes.at_end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a_gds")
    parser.add_argument("b_gds")
    parser.add_argument("--top", help="top cell of both files (default: the one top cell of each)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--metal", action="store_true", help="also list the metal and cut masks that differ")
    options = parser.parse_args()

    a_layout, a_top = load(options.a_gds, options.top)
    b_layout, b_top = load(options.b_gds, options.top)
    print(f"A {options.a_gds} (top {a_top.name})")
    print(f"B {options.b_gds} (top {b_top.name})")

    present = [entry for entry in BASE_LAYERS
               if has_shapes(a_layout, a_top, *entry[1:]) or has_shapes(b_layout, b_top, *entry[1:])]
    if not present:
        raise SystemExit("no base layer found in either file")
    metal = []
    if options.metal:
        for mask, layers in METAL_MASKS:
            found = [entry for entry in layers
                     if has_shapes(a_layout, a_top, *entry[1:]) or has_shapes(b_layout, b_top, *entry[1:])]
            if not found:
                raise SystemExit(f"no shape of the {mask} mask in either file")
            metal += found

    # Both differences on every layer in one pass of tiles
    tiles = db.TilingProcessor()
    tiles.threads = options.threads
    tiles.tile_size(options.tile, options.tile)
    tiles.dbu = min(a_layout.dbu, b_layout.dbu)
    results = []
    for number, (name, layer, datatype) in enumerate(present + metal):
        info = db.LayerInfo(layer, datatype)
        tiles.input(f"a{number}", a_layout, a_top.cell_index(), info)
        tiles.input(f"b{number}", b_layout, b_top.cell_index(), info)
        a_only = db.Region()
        b_only = db.Region()
        tiles.output(f"a_only{number}", a_only)
        tiles.output(f"b_only{number}", b_only)
        tiles.queue(f"_output(a_only{number}, a{number} - b{number}); _output(b_only{number}, b{number} - a{number})")
        results.append((name, layer, datatype, a_only, b_only))
    tiles.execute("base layer comparison")

    # Pieces cut at tile edges are joined again before counting
    print(f"{'layer':<18} {'gds':>7} {'A not B um2':>13} {'count':>7} {'B not A um2':>13} {'count':>7}")
    differing = []
    for name, layer, datatype, a_only, b_only in results:
        a_only.merge()
        b_only.merge()
        a_area = a_only.area() * tiles.dbu ** 2
        b_area = b_only.area() * tiles.dbu ** 2
        print(f"{name:<18} {layer:>3}/{datatype:<3} {a_area:13.3f} {a_only.count():7d} {b_area:13.3f} {b_only.count():7d}")
        if not (a_only.is_empty() and b_only.is_empty()):
            differing.append(name)
    print(f"{len(BASE_LAYERS) - len(present)} more listed base layers are in neither file")
    if options.metal:
        differing_names = {name for name, layer, datatype, a_only, b_only in results
                           if not (a_only.is_empty() and b_only.is_empty())}
        touched = [mask for mask, layers in METAL_MASKS if any(entry[0] in differing_names for entry in layers)]
        kept = [mask for mask, layers in METAL_MASKS if mask not in touched]
        print(f"METAL MASKS CHANGED ({len(touched)} of {len(METAL_MASKS)}): {' '.join(touched) or 'none'}")
        print(f"METAL MASKS UNCHANGED: {' '.join(kept) or 'none'}")
        differing = [name for name in differing if name in {entry[0] for entry in present}]

    if differing:
        print(f"BASE LAYERS DIFFER on {len(differing)} of {len(present)} layers: {' '.join(differing)}")
        return 1
    print(f"BASE LAYERS IDENTICAL on all {len(present)} layers present")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as error:
        # a check that cannot run must not look like a difference
        if isinstance(error.code, str):
            print(f"gds_base_layers: {error.code}", file=sys.stderr)
            sys.exit(2)
        raise
    except Exception as error:
        print(f"gds_base_layers: {error}", file=sys.stderr)
        sys.exit(2)
