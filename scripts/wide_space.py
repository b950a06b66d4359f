"""Space beside wide TopMetal2 lines in the finished stream.

The kit's layout rules recommend 5.0 um of space between TopMetal2 lines where at least one of them
is wider than 5.0 um and the two run side by side for more than 50.0 um (rule TM2.bR). Sign-off's
drc does not report that rule, and the kit's deck, run with its recommended rules on a stream whose
two 10 um core ring wires ran 3 um apart along every south and north side, found nothing there
either, so this check measures it on the merged TopMetal2 of the whole chip: every pair of facing
edges less than 5.0 um apart with a projection of more than 50.0 um, of which one edge bounds a part
of a line wider than 5.0 um. Any such pair fails the check.

Run with: klayout -b -r scripts/wide_space.py -rd gds=FILE -rd top=CELL
"""

import sys

import klayout.db as db

SPACE_UM = 5.0       # least space beside a wide line
WIDE_UM = 5.0        # a line wider than this is wide
RUN_UM = 50.0        # over a parallel run of more than this
TOPMETAL2 = (134, 0)


def main():
    layout = db.Layout()
    layout.read(gds)
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        print(f"WIDE SPACE FAIL: {gds} must hold the single top cell {top}, and holds {cells}")
        return 1
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    metal = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*TOPMETAL2)))
    metal.merge()
    if metal.is_empty():
        print(f"WIDE SPACE FAIL: {gds} has no TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 1
    # A width of more than WIDE_UM survives shrinking by half of it on each side.
    wide_edges = metal.sized(-um(WIDE_UM / 2)).sized(um(WIDE_UM / 2)).edges()
    pairs = metal.space_check(um(SPACE_UM), False, db.Metrics.Projection, None, um(RUN_UM) + 1, None)
    found = [pair for pair in pairs.each()
             if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))]

    print(f"{gds}: {metal.count()} TopMetal2 polygons, {pairs.count()} facing pairs closer than {SPACE_UM} um "
          f"over more than {RUN_UM} um")
    for pair in found:
        box = pair.bbox().to_dtype(dbu)
        distance = pair.distance() * dbu
        print(f"  {distance:.3f} um apart over {max(box.width(), box.height()):.2f} um, "
              f"centre ({box.center().x:.2f}, {box.center().y:.2f})")
    if found:
        print(f"WIDE SPACE FAIL: {len(found)} places where a TopMetal2 line wider than {WIDE_UM} um has less "
              f"than {SPACE_UM} um of space over more than {RUN_UM} um")
        return 1
    print(f"WIDE SPACE PASS: no TopMetal2 line wider than {WIDE_UM} um has less than {SPACE_UM} um of space "
          f"over more than {RUN_UM} um")
    return 0


sys.exit(main())
