#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) check
# ============================================================================
"""Fail where two TopMetal2 lines are closer than 5 um, at least one of them
is wider than 5 um and they run side by side for more than 50 um.

    check_tm2_spacing.py --gds build/dcmp_top/final.gds [--top dcmp_top]
    check_tm2_spacing.py --def build/dcmp_top/placed.def --lef tech.lef cells.lef ...

Run with the Python that has the klayout module ($PYTHON_EXE). Exit 0 when
clean, 1 on a violation, 2 when the layout cannot be read or has no TopMetal2.
"""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_tm2_spacing: the klayout Python module is missing (run with $PYTHON_EXE)")

SPACING_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing and pin purposes in the kit's GDS layer map
TM2_LAYERS = [(134, 0), (134, 2)]


def read_layout(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.def_file:
        lefdef = options.lefdef_config
        lefdef.lef_files = arguments.lef
        lefdef.read_lef_with_def = False
        lefdef.macro_resolution_mode = 1
        lefdef.map_file = arguments.map
        options.lefdef_config = lefdef
        layout.read(arguments.def_file, options)
    else:
        layout.read(arguments.gds, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--map", default=os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--top", help="top cell, default the only top cell")
    parser.add_argument("--show", type=int, default=20, help="violations to print")
    arguments = parser.parse_args()

    path = arguments.gds or arguments.def_file
    if not os.path.isfile(path):
        print(f"check_tm2_spacing: FAIL, no layout at {path}")
        return 2
    if arguments.def_file and not os.path.isfile(arguments.map):
        print(f"check_tm2_spacing: FAIL, no layer map at {arguments.map}")
        return 2
    try:
        layout = read_layout(arguments)
    except RuntimeError as error:
        print(f"check_tm2_spacing: FAIL, cannot read {path}: {error}")
        return 2

    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print("check_tm2_spacing: FAIL, top cell not found")
        return 2

    # All TopMetal2 shapes of the hierarchy, merged into lines
    metal = db.Region()
    for layer, datatype in TM2_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print(f"check_tm2_spacing: FAIL, no TopMetal2 in {path}")
        return 2

    # Parts wider than the width limit survive an opening by half of it
    dbu = layout.dbu
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # Close pairs with a long parallel run, kept where one side is wide
    close = metal.space_check(int(round(SPACING_UM / dbu)),
                              min_projection=int(round(RUN_UM / dbu)) + 1)
    violations = [pair for pair in close.each()
                  if not wide.interacting(db.Edges([pair.first])).is_empty()
                  or not wide.interacting(db.Edges([pair.second])).is_empty()]

    print(f"check_tm2_spacing: {path}: {metal.count()} TopMetal2 lines, "
          f"{wide.count()} wider than {WIDTH_UM} um")
    count = len(violations)
    for index, pair in enumerate(violations):
        if index >= arguments.show:
            print(f"  ... {count - arguments.show} more")
            break
        box = pair.bbox()
        print(f"  TM2.bR at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
              f"({box.right * dbu:.3f} {box.top * dbu:.3f}), "
              f"space {pair.distance() * dbu:.3f} um")
    if count:
        print(f"check_tm2_spacing: FAIL, {count} TM2.bR violations")
        return 1
    print("check_tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
