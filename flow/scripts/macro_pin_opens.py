"""List the macro pins that the routing of their nets does not reach.

The detailed router can end a net short of a memory pin and still report no
violation: top_route_8 left eight write-data pins of one history memory
unconnected, which only sign-off's LVS found. Every signal pin of a block
master must have a wire point or a via on its layer inside the pin.
"""
import argparse
import sys

import odb


def wire_points(wire):
    """(layer name, x, y) of each point and via of a wire."""
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return points
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.append((layer, x, y))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if points:
                _, x, y = points[-1]
                for via_layer in (via.getBottomLayer(), via.getTopLayer()):
                    points.append((via_layer.getName(), x, y))
            layer = via.getTopLayer().getName()


def pin_boxes(iterm):
    """(layer name, box) of each shape of an instance pin, in die coordinates."""
    boxes = []
    for geometry in iterm.getGeometries():
        layer, box = geometry
        if layer is not None:
            boxes.append((layer.getName(), box))
    return boxes


def open_nets(block):
    opens = {}
    checked = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            if len(net.getITerms()) + len(net.getBTerms()) < 2:
                continue
            checked += 1
            wire = net.getWire()
            points = wire_points(wire) if wire is not None else []
            reached = any(layer == pin_layer and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                          for pin_layer, box in pin_boxes(iterm) for layer, x, y in points)
            if not reached:
                opens.setdefault(net.getName(), []).append((inst.getName(), iterm.getMTerm().getName()))
    return opens, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="file for the missed pins, one 'instance pin' a line")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    opens, checked = open_nets(block)
    with open(arguments.out, "w") as out:
        for name in sorted(opens):
            for inst_name, pin_name in opens[name]:
                out.write(f"{inst_name} {pin_name}\n")
    for name in sorted(opens):
        missed = " ".join(f"{inst_name}/{pin_name}" for inst_name, pin_name in opens[name])
        print(f"macro pin opens: {name} misses {missed}")
    print(f"macro pin opens: {len(opens)} nets miss a pin, of {checked} macro pins checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
