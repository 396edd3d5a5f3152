import sys
from pathlib import Path

import klayout.db as kdb

# LAYERS
# TopMetal2 and the inductor marker, from the kit's layer map
TOPMETAL2 = 134
METAL_DATATYPES = {0: "drawing", 2: "pin", 22: "filler"}
INDUCTOR = (27, 0)

# TM2.bR: 5 um of space beside a line wider than 5 um where the two run side by side over more than 50 um
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0

KIT_MACROS = ("RM_IHPSG13_", "sg13g2_IOPad", "sealring")
KIT_CELLS = ("sg13g2_",)


def owner(layout, path):
    """Kit macro, kit cell or the design's own, from the outermost kit cell on the instance path."""
    for element in path:
        name = layout.cell(element.cell_inst().cell_index).name
        if name.startswith(KIT_MACROS):
            return "kit macros"
        if name.startswith(KIT_CELLS):
            return "kit cells"
    return "own"


def main():
    root = Path(__file__).resolve().parent.parent
    gds = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/flow/final.gds"
    if not gds.is_file():
        print(f"TOPMETAL2 FAIL: cannot read {gds}")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
        top = layout.top_cell()
    except RuntimeError as error:
        print(f"TOPMETAL2 FAIL: {gds}: {error}")
        return 1
    if top is None:
        print(f"TOPMETAL2 FAIL: {gds} has no top cell")
        return 1
    dbu = layout.dbu

    # SHAPES BY OWNER
    owners = ("own", "kit macros", "kit cells")
    counts = {}
    datatypes = sorted(info.datatype for info in layout.layer_infos() if info.layer == TOPMETAL2)
    for datatype in datatypes:
        counts[datatype] = dict.fromkeys(owners, 0)
        shapes = top.begin_shapes_rec(layout.layer(TOPMETAL2, datatype))
        while not shapes.at_end():
            if not shapes.shape().is_text():
                counts[datatype][owner(layout, shapes.path())] += 1
            shapes.next()

    print(f"{gds}, top cell {top.name}")
    print(f"{'layer':<18} {'own':>6} {'kit macros':>11} {'kit cells':>10}")
    drawn = 0
    for datatype in sorted(set(datatypes) | set(METAL_DATATYPES)):
        row = counts.get(datatype, dict.fromkeys(owners, 0))
        name = METAL_DATATYPES.get(datatype, "other")
        print(f"{f'{TOPMETAL2}/{datatype} {name}':<18} {row['own']:>6} {row['kit macros']:>11} {row['kit cells']:>10}")
        if datatype in METAL_DATATYPES:
            drawn += sum(row.values())

    # TM2.bR
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(TOPMETAL2, 0)))
    metal.merge()
    inductors = kdb.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    half = round(WIDE_LINE / 2 / dbu)
    wide = (metal - inductors).sized(-half).sized(half)
    # The wide lines are part of the metal, so their own edges would shield every pair: the check runs
    # unshielded, which loses nothing at 5 um, where no 2 um line with its 2 um spaces fits between two others.
    pairs = metal.separation_check(wide, round(WIDE_SPACE / dbu), False, kdb.Metrics.Euclidian, None,
                                   round(PARALLEL_RUN / dbu) + 1, None, False)
    places = pairs.polygons()
    places.merge()
    print(f"TM2.bR: {places.count()} violations beside {wide.count()} lines wider than {WIDE_LINE} um")

    if drawn > 0 or places.count() > 0:
        print(f"TOPMETAL2 FAIL: {drawn} TopMetal2 shapes, {places.count()} TM2.bR violations")
        return 1
    print("TOPMETAL2 PASS: no TopMetal2 in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
