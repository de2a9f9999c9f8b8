#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_route.py    Detailed route of the repair's nets, every other net held
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb and detailed router.
#
# The detailed router moves the wires of nets next to the ones that it routes,
# and a wire type of FIXED does not stop it. Here the repaired database is
# loaded in a session of its own, and every routed net that the repair did not
# touch becomes a special net whose wire is kept as special wires of the same
# shapes. The router then routes only the touched nets, around the held shapes.
# Their wires are copied into a second copy of the repaired database, in which
# no other net is changed, and that copy is written out.

import argparse
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


PIN_ACCESS_SETS = 4


def tcl(design, command):
    """A Tcl command's result; an error in it stops the route."""
    status = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if status.strip() != "0":
        sys.exit(f"eco_route: {command.split()[0]} failed: {result}")
    return result


# ==============================================================================
# Held nets
# ==============================================================================

def patches(wire):
    """A wire's patch rectangles in absolute coordinates, each on its layer:
    a patch's offsets count from the last point of its path"""
    offsets = raw_rects(wire)
    found = []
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
            if point is None:
                sys.exit("eco_route: a patch comes before any point of its wire")
            x0, y0, x1, y1 = offsets.pop(0)
            found.append((decoder.getLayer(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
    if offsets:
        sys.exit(f"eco_route: {len(offsets)} patches that the decoder did not reach")
    return found


def hold(net):
    """Turns a routed net into a special net with the same shapes, which the
    detailed router treats as fixed and does not route: each segment and via
    of its paths, and each patch"""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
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
                if via is None:
                    sys.exit(f"eco_route: a via of {net.getName()} has no master")
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x0, y0, x1, y1 in patches(wire):
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
        shapes += 1
    if shapes == 0:
        sys.exit(f"eco_route: {net.getName()} has a wire without shapes")
    odb.dbWire_destroy(wire)
    # The router takes a guide on a special net for a net that it must route
    net.clearGuides()
    net.setSpecial()
    return shapes


def violation_nets(report):
    """Names of the nets that the router's violations name"""
    names = set()
    for line in report.read_text().splitlines():
        line = line.strip()
        if line.startswith("srcs:"):
            names.update(word.removeprefix("net:") for word in line[len("srcs:"):].split())
    return names


# ==============================================================================
# Copy of a routed wire into the other database
# ==============================================================================

def raw_rects(wire):
    """Patch rectangles in wire order, read from the wire's own operands,
    since the decoder gives no rectangle's offsets to Python"""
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


def copy_wire(source, target):
    """Writes the source net's routed wire onto the target net, a net of the
    same name in the other database, and checks that its shapes are equal"""
    block = target.getBlock()
    tech = block.getTech()
    wire = source.getWire()
    rects = raw_rects(wire)
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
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
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), "ROUTED")
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(ids[decoder.getJunctionValue()], "ROUTED")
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
            sys.exit(f"eco_route: {source.getName()} has wire operation {op}, which is not copied")
    encoder.end()
    if rects:
        sys.exit(f"eco_route: {source.getName()} has {len(rects)} patches that the decoder did not reach")
    if path_shapes(target.getWire()) != path_shapes(wire) or raw_rects(target.getWire()) != raw_rects(wire):
        sys.exit(f"eco_route: {source.getName()} changed shape when copied")


# ==============================================================================
# Route
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path, help="repaired database, touched nets without wires")
    parser.add_argument("--touched", required=True, type=Path,
                        help="names of the nets that the repair touched; released nets are added")
    parser.add_argument("--out", required=True, type=Path, help="database with the touched nets routed")
    parser.add_argument("--report", required=True, type=Path, help="router violations")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--iterations", type=int, default=64, help="last router iteration of each route")
    parser.add_argument("--attempts", type=int, default=3, help="routes, each after releasing held nets")
    parser.add_argument("--attempt", type=int, default=1, help="this attempt's number")
    args = parser.parse_args()

    touched = set(args.touched.read_text().split())
    if not touched:
        sys.exit(f"eco_route: {args.touched} names no net")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()

    # A touched net that still has wires was released by an earlier attempt
    held = shapes = 0
    to_route, released = [], []
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in touched:
            if net.getWire() is not None:
                if args.attempt == 1:
                    sys.exit(f"eco_route: touched net {net.getName()} still has wires")
                odb.dbWire_destroy(net.getWire())
                released.append(net.getName())
            to_route.append(net.getName())
        elif net.getWire() is not None:
            shapes += hold(net)
            held += 1
    if not to_route:
        sys.exit("eco_route: no touched net is in the database")
    print(f"eco_route: attempt {args.attempt}, {held} nets held as {shapes} special shapes, "
          f"{len(to_route)} nets to route, {len(released)} of them released by earlier attempts")

    # The access points that the flow's route stored stop the router when it
    # writes its own back with held nets in the database, so they go
    cleared = 0
    for lib in design.getDb().getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    # Python sees no size of a pin's access sets, one for each
                    # routed block of the database; clearing a set that a pin
                    # lacks does nothing
                    for index in range(PIN_ACCESS_SETS):
                        mpin.clearPinAccess(index)
                    cleared += 1
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    print(f"eco_route: stored access points cleared on {cleared} pin patterns")

    tcl(design, f"set_thread_count {args.threads}")
    tcl(design, f"set_routing_layers -signal {args.layers} -clock {args.layers}")
    args.report.unlink(missing_ok=True)
    tcl(design, f"detailed_route -output_drc {args.report} -droute_end_iter {args.iterations} -verbose 1")
    if not args.report.is_file():
        sys.exit(f"eco_route: the router wrote no report {args.report}")
    violations = args.report.read_text().count("violation type")
    print(f"eco_route: attempt {args.attempt}, {violations} router violations")

    # Where the router cannot clear a violation against a held net, which a
    # new cell's pins can leave in its way, that net is released: it is named
    # as touched, and the next attempt, in a session of its own (a second
    # route in one session keeps the first one's special nets), routes it
    # again with the others
    if violations:
        blocking = sorted(name for name in violation_nets(args.report)
                          if name not in touched and block.findNet(name) is not None
                          and block.findNet(name).isSpecial()
                          and block.findNet(name).getSigType() in ("SIGNAL", "CLOCK"))
        if args.attempt == args.attempts or not blocking:
            sys.exit(f"eco_route: {violations} router violations, see {args.report}")
        with args.touched.open("a") as record:
            record.write("".join(f"{name}\n" for name in blocking))
        print(f"eco_route: {len(blocking)} held nets in violations released: {' '.join(blocking)}", flush=True)
        sys.stdout.flush()
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__,
                               *[arg for arg in sys.argv[1:] if not arg.startswith("--attempt=")],
                               f"--attempt={args.attempt + 1}"])

    # The routed wires go into a fresh copy of the repaired database, where
    # the held nets were never changed
    full = odb.dbDatabase.create()
    odb.read_db(full, str(args.odb))
    full_block = full.getChip().getBlock()
    unrouted = []
    for name in to_route:
        net = block.findNet(name)
        if net.getWire() is None:
            unrouted.append(name)
            continue
        copy_wire(net, full_block.findNet(name))
    # A net whose pins all lie on one cell needs no wire
    unrouted = [name for name in unrouted
                if len({iterm.getInst().getName() for iterm in full_block.findNet(name).getITerms()})
                + len(list(full_block.findNet(name).getBTerms())) > 1]
    if unrouted:
        sys.exit(f"eco_route: {len(unrouted)} touched nets got no wire, {', '.join(unrouted[:3])} among them")
    odb.write_db(full, str(args.out))
    print(f"eco_route: {len(to_route)} nets routed and copied, {len(released)} of them released held nets; "
          f"no other net changed")


if __name__ == "__main__":
    main()
