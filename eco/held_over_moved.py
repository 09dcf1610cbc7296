"""Held nets over the revision's changed cells.

Run by OpenROAD's Python (openroad -python) on the revision's globally routed database. A changed cell
(moved, added or resized) is one whose every signal net has lost its wires. A held net whose wire has a
Metal1 or Metal2 segment, or a via from Metal1 to Metal2, over such a cell is in the way of that cell's
pins: its wires are destroyed with the changed nets', so that the router's incremental step routes it
around the new pins, rather than leaving each conflict as a violation for the steps after it. Clock nets
stay held. Writes the net names, one a line, to the file given.

Usage: openroad -python -exit eco/held_over_moved.py DATABASE OUTPUT
"""
import sys

import odb

GRID = 2000  # database units (2 um) a bucket
MARGIN = 10000  # a wire may leave its pins' box by up to 10 um
LAYERS = {"M1", "M2"}


def signal_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            nets.append(net)
    return nets


def main(database, output):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    cells = []
    for inst in block.getInsts():
        nets = signal_nets(inst)
        if nets and all(net.getWire() is None for net in nets):
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not cells:
        raise SystemExit("held_over_moved: no changed cells in " + database)
    buckets = {}
    for cell in cells:
        for gx in range(cell[0] // GRID, cell[2] // GRID + 1):
            for gy in range(cell[1] // GRID, cell[3] // GRID + 1):
                buckets.setdefault((gx, gy), []).append(cell)

    def over_cell(x0, y0, x1, y1):
        for gx in range(max(0, x0) // GRID, x1 // GRID + 1):
            for gy in range(max(0, y0) // GRID, y1 // GRID + 1):
                for c in buckets.get((gx, gy), ()):
                    if x0 < c[2] and x1 > c[0] and y0 < c[3] and y1 > c[1]:
                        return True
        return False

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
        if not xs or not over_cell(min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN):
            continue
        paths.begin(wire)
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        raise SystemExit("held_over_moved: net %s has a via without a technology via" % net.getName())
                    layer = via.getBottomLayer().getName()
                else:
                    layer = path_shape.layer.getName()
                if layer in LAYERS and over_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
        if hit:
            found.append(net.getName())
    with open(output, "w") as file:
        file.write("".join(name + "\n" for name in found))
    print("held_over_moved: %d changed cells, %d held nets over them" % (len(cells), len(found)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
