#!/usr/bin/env python3
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def topmetal2_layer():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    sys.exit(f"FAIL TopMetal2 is not in {path}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tm2_spacing.py GDS")
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        sys.exit(f"FAIL missing {gds}")

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {gds} has {len(tops)} top cells")
    layer, datatype = topmetal2_layer()
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"PASS {gds} has no TopMetal2 ({layer}/{datatype})")
        return
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()

    # Opening by half the width keeps exactly the parts wider than 5 um.
    def dbu(microns):
        return int(round(microns / layout.dbu))

    wide = metal.sized(-dbu(WIDTH_UM / 2)).sized(dbu(WIDTH_UM / 2))

    # Shielding stays off, because the wide part shares its edges with the line
    # that it was cut from, and those edges would hide every neighbour.
    close = metal.separation_check(wide, dbu(SPACE_UM), False, db.Metrics.Euclidian, None,
                                   dbu(RUN_UM) + 1, None, False)
    places = sorted({pair.bbox() for pair in close.each()}, key=lambda box: (box.left, box.bottom))
    print(f"{gds}: TopMetal2 {layer}/{datatype}, {metal.count()} shapes, {wide.count()} wider than {WIDTH_UM:g} um")
    if not places:
        print(f"PASS no wide TopMetal2 line closer than {SPACE_UM:g} um over a run above {RUN_UM:g} um")
        return
    for box in places[:20]:
        print(f"  under {SPACE_UM:g} um at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
              f" to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    sys.exit(f"FAIL {len(places)} places where TopMetal2 runs closer than {SPACE_UM:g} um beside a wide line")

main()
