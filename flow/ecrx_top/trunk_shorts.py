#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trunk_shorts.py    Trunk nets whose fixed wires touch another net, routed again
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb.
#
# The trunk is routed alone and fixed before the signal nets. On top-eco-slew1
# an M2 wire of clk_tap_8_out ran over the pin of another cell, whose access
# via the signal route then placed on it: a short that the router did not
# report (its pin-access vias and the fixed wire were both fixed to it), and
# that sign-off's LVS found. This step finds every trunk net whose shapes
# below the trunk layers overlap or touch a shape of another net on the same
# layer, removes its wires and names it as touched, so that eco_route.py
# routes it again with every other net held.

import argparse
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ecrx_port"))
from trunk_route import trunk_nets  # noqa: E402

BUCKET = 2000  # dbu, the side of a cell of the shape index


def wire_boxes(wire, block):
    """Every metal rectangle of a wire, as (layer name, x0, y0, x1, y1):
    segments, each metal layer of each via, and patches"""
    boxes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                box = shape.getBox()
                boxes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # Patches: offsets from the last point of their path
    offsets = [tuple(wire.getData(index + k) for k in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1f == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            x0, y0, x1, y1 = offsets.pop(0)
            boxes.append((decoder.getLayer().getName(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
    if offsets:
        sys.exit("trunk_shorts: patches that the decoder did not reach")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path, help="routed database, rewritten in place")
    parser.add_argument("--touched", required=True, type=Path, help="touched nets; the trunk nets found are added")
    parser.add_argument("--settings", required=True, type=Path,
                        help="clock trunk settings of the level, whose clocks' trunks are checked")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5", help="layers below the trunk layers")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    layers = set(args.layers.split(","))
    clocks = tomllib.loads(args.settings.read_text()).get("clocks")
    if not clocks:
        sys.exit(f"trunk_shorts: {args.settings} gives no clocks")
    trunk = []
    for clock in clocks:
        routed = [net for net in trunk_nets(block, clock) if net.getWire() is not None]
        if not routed:
            sys.exit(f"trunk_shorts: {clock} has no routed trunk net")
        trunk += routed
    names = {net.getName() for net in trunk}

    index = defaultdict(list)
    others = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names or net.getWire() is None:
            continue
        others += 1
        for layer, x0, y0, x1, y1 in wire_boxes(net.getWire(), block):
            if layer not in layers:
                continue
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    index[(layer, bx, by)].append((x0, y0, x1, y1, net.getName()))

    found = {}
    checked = 0
    for net in trunk:
        for layer, x0, y0, x1, y1 in wire_boxes(net.getWire(), block):
            if layer not in layers:
                continue
            checked += 1
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for a0, b0, a1, b1, other in index.get((layer, bx, by), ()):
                        if a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
                            found.setdefault(net.getName(), set()).add((other, layer))
    print(f"trunk_shorts: {checked} shapes of {len(trunk)} trunk nets below the trunk layers checked "
          f"against {others} other routed nets")
    for name in sorted(found):
        touching = ", ".join(f"{other} on {layer}" for other, layer in sorted(found[name]))
        print(f"trunk_shorts: {name} touches {touching}; routed again")
        odb.dbWire_destroy(block.findNet(name).getWire())
    if found:
        with args.touched.open("a") as record:
            record.write("".join(f"{name}\n" for name in sorted(found)))
        odb.write_db(db, str(args.odb))
    print(f"trunk_shorts: {len(found)} trunk nets to route again")


if __name__ == "__main__":
    main()
