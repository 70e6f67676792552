import os
import sys

import odb


# KLayout's DEF reader joins a wire piece no longer than its layer's width into the wire that it ends,
# and loses part of it, so the stream-out draws these pieces again from the database.
def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    lines = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                layer = shape.getTechLayer()
                sides = sorted((box.xMax() - box.xMin(), box.yMax() - box.yMin()))
                if sides[0] < layer.getWidth() or sides[1] <= layer.getWidth():
                    lines.append(f"{layer.getName()} {box.xMin() / units:.4f} {box.yMin() / units:.4f} "
                                 f"{box.xMax() / units:.4f} {box.yMax() / units:.4f}")
    with open(os.environ["OUT"], "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"wire patches: {len(lines)} pieces no longer than their width")


main()
sys.exit(0)
