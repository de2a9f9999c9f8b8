#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trunk_route.py    Clock trunk routed and fixed before the signal nets
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb and detailed router.

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::trunk_result")
    result = design.evalTclString("set ::trunk_result")
    if status.strip() != "0":
        sys.exit(f"trunk_route: {command.split()[0]} failed: {result}")
    return result


# ==============================================================================
# Trunk
# ==============================================================================

def trunk_nets(block, clock):
    """Nets from the clock port whose every load drives a clock net in turn.
    The lowest level ends at the clock gates and leaf buffers."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        sys.exit(f"trunk_route: no port {clock} with a net")
    trunk = []
    queue, seen = [port.getNet()], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        outputs = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            driven = [pin.getNet() for pin in iterm.getInst().getITerms()
                      if pin.isOutputSignal() and pin.getNet() is not None]
            if not any(out.getSigType() == "CLOCK" for out in driven):
                outputs = None
                break
            outputs += driven
        if outputs:
            trunk.append(net)
            queue += outputs
    return trunk


# ==============================================================================
# Windows over the trunk pins
# ==============================================================================

def strap_spans(block, layer):
    spans = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == layer and box.getDY() > 10 * box.getDX():
                    spans.append((box.xMin(), box.xMax()))
    return spans


def pin_windows(trunk, spans, margin_x, margin_y, strap_clearance):
    """A window around each trunk pin. One that meets a strap of the lowest
    trunk layer is widened past it, so that a free track of that layer lies
    above the pin."""
    windows, widened = [], 0
    for net in trunk:
        for iterm in net.getITerms():
            box = iterm.getBBox()
            x0, x1 = box.xMin() - margin_x, box.xMax() + margin_x
            hits = [span for span in spans if span[0] < x1 + strap_clearance and span[1] > x0 - strap_clearance]
            if hits:
                x0 = min(x0, min(span[0] for span in hits) - strap_clearance)
                x1 = max(x1, max(span[1] for span in hits) + strap_clearance)
                widened += 1
            windows.append((x0, box.yMin() - margin_y, x1, box.yMax() + margin_y))
    return windows, widened


def complement(die, windows):
    """Rectangles covering the die outside the windows, in horizontal bands"""
    edges = {die.yMin(), die.yMax()} | {w[1] for w in windows} | {w[3] for w in windows}
    ys = sorted(y for y in edges if die.yMin() <= y <= die.yMax())
    rects = []
    for y0, y1 in zip(ys, ys[1:]):
        x = die.xMin()
        for a, b in sorted((w[0], w[2]) for w in windows if w[1] <= y0 and w[3] >= y1):
            if a > x:
                rects.append((x, y0, a, y1))
            x = max(x, b)
        if x < die.xMax():
            rects.append((x, y0, die.xMax(), y1))
    return rects


# ==============================================================================
# Fixed wires
# ==============================================================================

def raw_rects(wire):
    """Patch rectangles in wire order. The decoder gives no rectangle's
    offsets to Python, so they are read from the wire's own operands."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def path_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            box = shape.shape.getBox()
            kind = "via" if shape.shape.isVia() else shape.shape.getTechLayer().getName()
            shapes.append((kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def copy_fixed(source, target):
    """Writes the source net's routed wire onto the target net, a net of the
    same name in another database, with every path FIXED, which the
    detailed router neither rips up nor reroutes"""
    block = target.getBlock()
    tech = block.getTech()
    wire = source.getWire()
    rects = raw_rects(wire)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    ids = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), "FIXED")
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(ids[decoder.getJunctionValue()], "FIXED")
        elif op == odb.dbWireDecoder.POINT:
            ids[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint()[:2])
        elif op == odb.dbWireDecoder.POINT_EXT:
            ids[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext()[:3])
        elif op == odb.dbWireDecoder.TECH_VIA:
            ids[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            copy = block.findVia(via.getName()) or odb.dbVia_copy(block, via)
            ids[decoder.getJunctionId()] = encoder.addVia(copy)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"trunk_route: {source.getName()} has wire operation {op}, which is not copied")
    encoder.end()
    if rects:
        sys.exit(f"trunk_route: {source.getName()} has {len(rects)} patches that the decoder did not reach")
    if path_shapes(target.getWire()) != path_shapes(wire) or raw_rects(target.getWire()) != raw_rects(wire):
        sys.exit(f"trunk_route: {source.getName()} changed shape when copied")


# ==============================================================================
# Route
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="global-routed database, rewritten in place")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--closed", default="M2,M3,M4", help="layers closed outside the pin windows")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--layers", default="M2-M6", help="routing layers of the detailed router")
    parser.add_argument("--margin", nargs=2, type=float, default=(0.15, 0.09), metavar=("X", "Y"))
    parser.add_argument("--strap-clearance", type=float, default=0.25)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--iterations", type=int, help="last router iteration, the router's own by default")
    parser.add_argument("--report", required=True, type=Path, help="router violations")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    trunk = trunk_nets(block, args.clock)
    if not trunk:
        sys.exit(f"trunk_route: {args.clock} has no trunk net")
    names = {net.getName() for net in trunk}
    for net in trunk:
        if net.getWire() is not None:
            sys.exit(f"trunk_route: {net.getName()} is routed already")

    # The trunk is routed alone in this copy of the database, with the
    # closed layers open only around its own pins. The spares' dont_touch
    # flags, which forbid removing their nets, are cleared in this copy only,
    # which is never written.
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
    for net in list(block.getNets()):
        if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getName() not in names:
            odb.dbNet.destroy(net)
    windows, widened = pin_windows(trunk, strap_spans(block, block.getTech().findLayer(args.strap_layer)),
                                   int(args.margin[0] * dbu), int(args.margin[1] * dbu),
                                   int(args.strap_clearance * dbu))
    rects = complement(block.getDieArea(), windows)
    for name in args.closed.split(","):
        layer = block.getTech().findLayer(name)
        if layer is None:
            sys.exit(f"trunk_route: no layer {name}")
        for rect in rects:
            odb.dbObstruction_create(block, layer, *rect)
    print(f"trunk_route: {len(trunk)} trunk nets, {len(windows)} pin windows, {widened} widened past "
          f"{args.strap_layer} straps, {len(rects)} obstructions on each of {args.closed}")

    tcl(design, f"set_thread_count {args.threads}")
    tcl(design, f"set_routing_layers -signal {args.layers} -clock {args.layers}")
    last = f" -droute_end_iter {args.iterations}" if args.iterations else ""
    tcl(design, f"detailed_route -output_drc {args.report} -verbose 1{last}")
    violations = args.report.read_text().count("violation type") if args.report.is_file() else 0
    if violations:
        sys.exit(f"trunk_route: {violations} router violations on the trunk, see {args.report}")

    # The routed trunk goes into the full database as fixed wire
    full = odb.dbDatabase.create()
    odb.read_db(full, str(args.odb))
    full_block = full.getChip().getBlock()
    for net in trunk:
        if net.getWire() is None:
            sys.exit(f"trunk_route: {net.getName()} was not routed")
        target = full_block.findNet(net.getName())
        if target is None:
            sys.exit(f"trunk_route: {net.getName()} is missing from {args.odb}")
        copy_fixed(net, target)

    # Trunk wire by layer, as the clock trunk report counts it
    lengths = {}
    for net in trunk:
        for layer, x0, y0, x1, y1 in path_shapes(full_block.findNet(net.getName()).getWire()):
            if layer != "via":
                lengths[layer] = lengths.get(layer, 0) + abs((x1 - x0) - (y1 - y0))
    total = sum(lengths.values())
    for layer in sorted(lengths):
        print(f"trunk_route: {layer} {lengths[layer] / dbu:8.1f} um")
    print(f"trunk_route: total {total / dbu:.1f} um, fixed")

    odb.write_db(full, str(args.odb))


if __name__ == "__main__":
    main()
