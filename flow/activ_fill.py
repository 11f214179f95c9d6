"""Activ fill of a level's free area, drawn into its merged GDS.

The global Activ density of the kit's density rules (AFil.g, at least 35%)
counts the whole die, and the top's area without rows (channels between
the partitions, the gaps to the band, the core margin and the halos of the
macros) holds no Activ. This step draws Activ filler squares (layer 1,
datatype 22) there, as plain shapes in the design's top cell, where the
sign-off's decks allow extra shapes: nowhere over a placed instance (cell,
macro or partition) and nowhere in the corner keep-out that the chip's
process monitor takes.

Clearances follow the kit's fill rules: squares of 1 to 5 um (AFil.a1,
AFil.a), at least 0.42 um apart (AFil.b). Standard cells are kept clear by
1.1 um from their outlines, which covers the spaces to their Activ,
GatPoly, contacts and n-well edges (AFil.c, AFil.c1, AFil.d), and macros
and partitions by 2.0 um, which covers a PWell block along their edges
(AFil.i, 1.5 um).

Usage (KLayout's Python module):
  python activ_fill.py IN.gds OUT.gds --keepout 250 --report fill.txt
"""

import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
CELL_CLEAR_UM = 1.1
BLOCK_CLEAR_UM = 2.0
EDGE_CLEAR_UM = 1.0
BLOCK_AREA_UM2 = 2000.0
# (square, pitch) in um, largest first; each later pass fills what the
# earlier ones left, kept 0.5 um from their squares
PASSES = ((4.0, 5.0), (2.0, 2.6), (1.2, 1.7))
PASS_SPACE_UM = 0.5
# the kit's drawing grid: every vertex of a fill shape on it (Offgrid rules)
GRID_UM = 0.005


def on_grid(value, grid):
    """The next multiple of grid at or above value (database units)."""
    return -(-value // grid) * grid


def grid_squares(region, square, pitch, dbu):
    """Squares of the given size on a pitch grid, kept where wholly inside region."""
    s = int(round(square / dbu))
    p = int(round(pitch / dbu))
    g = int(round(GRID_UM / dbu))
    if s % g or p % g:
        sys.exit(f"activ_fill: square {square} um or pitch {pitch} um is off the {GRID_UM} um grid")
    candidates = db.Region()
    for poly in region.each():
        box = poly.bbox()
        if box.width() < s or box.height() < s:
            continue
        # an array centred on the polygon's own box, so that narrow strips
        # take as many squares as they can hold, its origin on the grid
        nx = (box.width() - s) // p + 1
        ny = (box.height() - s) // p + 1
        x0 = on_grid(box.left + (box.width() - (nx - 1) * p - s) // 2, g)
        y0 = on_grid(box.bottom + (box.height() - (ny - 1) * p - s) // 2, g)
        for j in range(ny):
            for i in range(nx):
                x = x0 + i * p
                y = y0 + j * p
                candidates.insert(db.Box(x, y, x + s, y + s))
    return candidates.inside(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("in_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--keepout", type=float, default=0.0,
                        help="side of the south-east corner keep-out, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.in_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"activ_fill: expected one top cell, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    die = top.bbox()
    blocked = db.Region()
    cells = db.Region()
    count = 0
    for inst in top.each_inst():
        box = inst.bbox()
        area = box.width() * box.height() * dbu * dbu
        if area >= BLOCK_AREA_UM2:
            blocked.insert(box.enlarged(um(BLOCK_CLEAR_UM), um(BLOCK_CLEAR_UM)))
        else:
            cells.insert(box)
        count += 1
    if count == 0:
        sys.exit("activ_fill: the top cell holds no instances")
    cells.merge()
    blocked += cells.sized(um(CELL_CLEAR_UM))
    if args.keepout > 0:
        k = um(args.keepout)
        blocked.insert(db.Box(die.right - k, die.bottom, die.right, die.bottom + k).enlarged(
            um(CELL_CLEAR_UM), um(CELL_CLEAR_UM)))
    # the top cell's own front-end shapes, if any
    for layer_datatype in ((1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (46, 21)):
        index = layout.find_layer(*layer_datatype)
        if index is not None:
            blocked += db.Region(top.shapes(index)).sized(um(CELL_CLEAR_UM))
    blocked.merge()

    free = db.Region(die.enlarged(-um(EDGE_CLEAR_UM), -um(EDGE_CLEAR_UM))) - blocked
    free.merge()
    free_area = free.area() * dbu * dbu

    fill_layer = layout.layer(*ACTIV_FILL)
    existing = db.Region(top.begin_shapes_rec(fill_layer))
    existing.merge()
    drawn = db.Region()
    lines = []
    remaining = free - existing.sized(um(PASS_SPACE_UM))
    for square, pitch in PASSES:
        squares = grid_squares(remaining, square, pitch, dbu)
        drawn += squares
        lines.append(f"pass {square:.1f} um on {pitch:.1f} um: {squares.count()} squares, "
                     f"{squares.area() * dbu * dbu:.0f} um2")
        remaining = remaining - squares.sized(um(PASS_SPACE_UM))
        remaining.merge()
    grid = um(GRID_UM)
    off = sum(1 for poly in drawn.each() for point in poly.each_point_hull()
              if point.x % grid or point.y % grid)
    if off:
        sys.exit(f"activ_fill: {off} fill vertices off the {GRID_UM} um grid")
    top.shapes(fill_layer).insert(drawn)

    # The global density itself is the kit's density deck's to judge: a
    # merge of every cell's Activ here took eight minutes at the top.
    die_area = die.width() * die.height() * dbu * dbu
    fill_area = drawn.area() * dbu * dbu
    lines = [f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {die_area:.0f} um2",
             f"instances read {count}, free area outside them and the keep-out {free_area:.0f} um2"] + lines + [
             f"Activ fill drawn {fill_area:.0f} um2, {100 * fill_area / die_area:.2f}% of the die"]
    layout.write(args.out_gds)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
