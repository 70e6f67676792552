import os
import sys

import odb


# KLayout's DEF reader joins a wire piece no longer than its layer's width into the wire that it ends,
# and that wire loses its far extension, so the stream-out draws every wire of such a net again from
# the database.
def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ODB"])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    lines = []
    nets = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        boxes = []
        short = False
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                layer = shape.getTechLayer()
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                sides = sorted((box.xMax() - box.xMin(), box.yMax() - box.yMin()))
                if sides[0] < layer.getWidth() or sides[1] <= layer.getWidth():
                    short = True
        if short:
            nets += 1
            for name, *corners in boxes:
                lines.append(name + "".join(f" {value / units:.4f}" for value in corners))
    with open(os.environ["OUT"], "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"wire patches: {len(lines)} wires of {nets} nets with a piece no longer than its width")


main()
sys.exit(0)
