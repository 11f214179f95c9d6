"""Bad case of the Activ fill's grid guard (flow/activ_fill.py).

A small layout is made here: a die of 200.003 x 120.007 um whose edges and instances sit at
odd nanometres, so that the free strips between them have edges off the
kit's 5 nm grid. The fill must come out with every vertex on the grid, and
with the grid snap taken out (array origins at 1 nm steps, as the fill was
first drawn) the guard must stop the run with an off-grid count.

Usage (KLayout's Python module):
  python selftest.py WORK_DIR
"""

import os
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "flow"))
import activ_fill  # noqa: E402


def make_layout(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    cell = layout.create_cell("cell")
    boundary = layout.layer(189, 4)
    cell.shapes(boundary).insert(db.Box(0, 0, 7_683, 3_780))
    block = layout.create_cell("block")
    block.shapes(boundary).insert(db.Box(0, 0, 60_001, 50_003))
    # die outline
    top.shapes(boundary).insert(db.Box(0, 0, 200_003, 120_007))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(20_003, 30_007))))
    for i in range(12):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(101_001 + 8_641 * (i % 6),
                                                                          20_013 + 13_337 * (i // 6)))))
    layout.write(path)


def run(in_gds, out_gds, report):
    sys.argv = ["activ_fill.py", in_gds, out_gds, "--report", report]
    try:
        activ_fill.main()
    except SystemExit as stop:
        return str(stop.code)
    return ""


def off_grid(path):
    layout = db.Layout()
    layout.read(path)
    grid = int(round(activ_fill.GRID_UM / layout.dbu))
    index = layout.find_layer(*activ_fill.ACTIV_FILL)
    points = [point for shape in layout.top_cells()[0].shapes(index).each()
              for point in shape.polygon.each_point_hull()]
    return len(points), sum(1 for point in points if point.x % grid or point.y % grid)


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, "in.gds")
    make_layout(source)
    failures = []

    stop = run(source, os.path.join(work, "good.gds"), os.path.join(work, "good.txt"))
    if stop:
        failures.append(f"the fill with its grid snap stopped: {stop}")
    else:
        vertices, off = off_grid(os.path.join(work, "good.gds"))
        print(f"with the grid snap: {vertices} fill vertices, {off} off the grid")
        if vertices == 0 or off:
            failures.append(f"the fill with its grid snap drew {vertices} vertices, {off} off the grid")

    snap = activ_fill.on_grid
    activ_fill.on_grid = lambda value, grid: value
    try:
        stop = run(source, os.path.join(work, "bad.gds"), os.path.join(work, "bad.txt"))
    finally:
        activ_fill.on_grid = snap
    print(f"without the grid snap: {stop or 'no stop'}")
    if "fill vertices off the" not in stop:
        failures.append("without the grid snap the guard did not stop the fill")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("activ fill: the grid guard passed the snapped fill and stopped the off-grid one")


if __name__ == "__main__":
    main()
