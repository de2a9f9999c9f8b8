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
#
# The router keeps its new wires clear of the held shapes for shorts and side
# spacing, but not for the layers' corner spacing: on top-eco-slew2 sign-off
# found 18 corner-spacing pairs, each of a net routed here and a held one.
# So each route is followed by a check in a session of its own, on the
# result with every net ordinary again: the router's own rule check
# (check_drc) over the die. For each marker between two nets of which at
# least one was routed or changed by the route before, those nets are routed
# again in a further attempt, in which no net is held: every other net keeps
# its wires as an ordinary net, so that the router keeps every rule against
# it, and may route it again only where it must. Each net whose wires that
# route changed is released: it is named as touched, and its new wires are
# kept. A marker whose pair of nets the check before found as well is routed
# again with both nets: in release3 the short between u_scheduler/net16086
# and clk_tap_8_out stood after attempts 2 and 3, which routed only the
# first, since the trunk's fixed M2 wire runs over a pin of that net (as
# trunk_shorts.py describes for top-eco-slew1). Markers between unchanged nets alone stand in the finished top as
# well (27 corner-spacing markers of the die check on top-finish) and are
# left to sign-off. Three other ways did not converge on the top's repair
# (top-eco6): releasing the held nets of corner pairs that a geometric test
# found and routing every touched net again (152 pairs in the first
# attempt, 271 in the second); routing both nets of each such pair again
# with every other net held (112 nets gave 252 pairs); and, with the check's
# markers, routing the new net again with its partner an ordinary net and
# every other net held (23, 5 and 8 markers in three attempts, since the
# router moved a third of the partners next to held shapes).

import argparse
import os
import re
import shutil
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


def layer_rule(block, rule):
    """The other database's layer rule of the same non-default rule and layer"""
    name = rule.getNonDefaultRule().getName()
    ndr = block.findNonDefaultRule(name) or block.getTech().findNonDefaultRule(name)
    if ndr is None:
        sys.exit(f"eco_route: non-default rule {name} is not in the database")
    found = ndr.getLayerRule(block.getTech().findLayer(rule.getLayer().getName()))
    if found is None:
        sys.exit(f"eco_route: non-default rule {name} has no rule on {rule.getLayer().getName()}")
    return found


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
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            # A path under a non-default rule (the clock tree's root nets)
            # gives its rule as the next operation
            start = (tech.findLayer(decoder.getLayer().getName()) if op == odb.dbWireDecoder.PATH
                     else ids[decoder.getJunctionValue()])
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                encoder.newPath(start, "ROUTED", layer_rule(block, decoder.getRule()))
            else:
                encoder.newPath(start, "ROUTED")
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

def wire_shapes(wire):
    """A wire's geometry, for telling whether the router changed it"""
    return path_shapes(wire), sorted(raw_rects(wire))


def marker_nets(report):
    """Net names of each marker in a router or checker report"""
    markers = []
    for line in report.read_text().splitlines():
        line = line.strip()
        if line.startswith("srcs:"):
            markers.append({word.removeprefix("net:") for word in line[len("srcs:"):].split()
                            if word.startswith("net:")})
    return markers


def read_names(path):
    return set(path.read_text().split()) if path.is_file() else set()


def add_names(path, names):
    with path.open("a") as record:
        record.write("".join(f"{name}\n" for name in sorted(names)))


class Files:
    """The route's own files beside its output: for each attempt, the nets
    that it changed, those to route again, and its check's markers"""

    def __init__(self, out):
        self.out = out

    def named(self, kind, attempt=None):
        tail = f"_{kind}" if attempt is None else f"_{kind}{attempt}"
        suffix = ".odb" if kind == "attempt" else ".txt"
        return self.out.with_name(f"{self.out.stem}{tail}{suffix}")


# ==============================================================================
# Pins without access
# ==============================================================================

# The router can stop with DRT-1231, a pin without an access point, on a net
# that it was not asked to route: on top-derate1 the second attempt stopped
# so at the scan enable pin of a flop in u_err_counters. The net of each
# such pin loses its wires and the attempt runs again in a new session, with
# that net routed too. The router prints the pins to the route's log, which
# this session's standard output is, and not to the error it returns.
ACCESS_ERROR = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def route_again_for_access(args, files, block, again):
    log = Path(os.readlink("/proc/self/fd/1"))
    if not log.is_file():
        sys.exit("eco_route: detailed_route failed: DRT-1231, and the route's output is no file to read the pins from")
    sys.stdout.flush()
    pins = set(ACCESS_ERROR.findall(log.read_text(errors="replace")))
    if not pins:
        sys.exit(f"eco_route: detailed_route failed: DRT-1231, and {log} names no pin")
    nets = set()
    for pin in sorted(pins):
        iterm = block.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"eco_route: DRT-1231 names {pin}, which is no connected pin of the database")
        nets.add(iterm.getNet().getName())
    # The log holds the attempts before this one too, whose pins' nets were
    # routed again already
    released_before = set()
    for attempt in range(1, args.attempt + 1):
        released_before |= read_names(files.named("access", attempt))
    new = sorted(nets - released_before - again)
    if not new:
        sys.exit(f"eco_route: detailed_route failed: DRT-1231 again on the nets of {' '.join(sorted(pins))}, "
                 "already routed again for it")
    add_names(files.named("access", args.attempt), new)
    add_names(args.touched, new)
    if args.attempt > 1:
        # The attempt reads the nets to route again from the check before it
        add_names(files.named("again", args.attempt - 1), new)
        odb_path = args.odb
    else:
        # The first attempt routes the touched nets without wires of its input
        source = odb.dbDatabase.create()
        odb.read_db(source, str(args.odb))
        for name in new:
            net = source.getChip().getBlock().findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        odb_path = files.named("access_input", args.attempt).with_suffix(".odb")
        odb.write_db(source, str(odb_path))
    print(f"eco_route: attempt {args.attempt} stopped with DRT-1231 on {' '.join(sorted(pins))}; "
          f"routing it again with {' '.join(new)}")
    exec_phase(args, "route", args.attempt, odb_path)


def exec_phase(args, phase, attempt, odb_path):
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__,
                           "--odb", str(odb_path), "--touched", str(args.touched), "--out", str(args.out),
                           "--report", str(args.report), "--layers", args.layers, "--threads", str(args.threads),
                           "--iterations", str(args.iterations), "--attempts", str(args.attempts),
                           f"--attempt={attempt}", f"--phase={phase}"])


def check(args, files):
    """The check after a route: markers of the router's rule check over the
    die, on the routed database with every net ordinary"""
    changed = read_names(files.named("changed", args.attempt))
    again = read_names(files.named("again", args.attempt))
    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()
    die = block.getDieArea()
    report = files.named("check", args.attempt)
    report.unlink(missing_ok=True)
    tcl(design, f"set_thread_count {args.threads}")
    tcl(design, f"drt::check_drc -box {{{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}}} -output_file {report}")
    if not report.is_file():
        sys.exit(f"eco_route: the rule check wrote no report {report}")
    markers = marker_nets(report)
    # A pair of nets that the check before marked as well is routed again
    # with both nets: routing the changed one alone did not clear it
    previous = set()
    if args.attempt > 1:
        previous_report = files.named("check", args.attempt - 1)
        if not previous_report.is_file():
            sys.exit(f"eco_route: the check of attempt {args.attempt - 1} left no report {previous_report}")
        previous = {frozenset(nets) for nets in marker_nets(previous_report) if len(nets) == 2}
    acted = repeated = 0
    for nets in markers:
        if len(nets) != 2 or not nets & changed:
            continue
        acted += 1
        both = frozenset(nets) in previous
        repeated += both
        # Against a supply net only the changed net is routed again, since
        # the grid is never rerouted
        for name in nets:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"eco_route: marker net {name} is not a net of the database")
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getSigType() not in ("SIGNAL", "CLOCK"):
                sys.exit(f"eco_route: marker net {name} is not a signal or supply net of the database")
            if name in changed or both:
                again.add(name)
    print(f"eco_route: check of attempt {args.attempt}: {len(markers)} markers over the die, "
          f"{acted} between two nets of which the route changed one, {repeated} of them "
          f"marked by the check before as well")
    if not again:
        shutil.copyfile(args.odb, args.out)
        touched = read_names(args.touched)
        print(f"eco_route: the {len(touched)} nets named as touched routed in {args.attempt} attempts; "
              f"no other net changed")
        return
    if args.attempt == args.attempts:
        sys.exit(f"eco_route: after attempt {args.attempt}, {len(again)} nets to route again (see {report})")
    add_names(files.named("again", args.attempt), again)
    print(f"eco_route: routing again: {' '.join(sorted(again))}")
    exec_phase(args, "route", args.attempt + 1, args.odb)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=Path,
                        help="repaired database, touched nets without wires; at a later attempt, the "
                             "database that the one before wrote")
    parser.add_argument("--touched", required=True, type=Path,
                        help="names of the nets that the repair touched; released nets are added")
    parser.add_argument("--out", required=True, type=Path, help="database with the touched nets routed")
    parser.add_argument("--report", required=True, type=Path, help="router violations")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--threads", type=int, required=True)
    # On top-eco5 the first route's violations against held nets stood at 5
    # from the 5th iteration to the 64th (40 minutes); the next attempt,
    # with them released, ended clean at the 6th
    parser.add_argument("--iterations", type=int, default=20, help="last router iteration of each route")
    parser.add_argument("--attempts", type=int, default=6, help="routes, each followed by a check")
    parser.add_argument("--attempt", type=int, default=1, help="this attempt's number")
    parser.add_argument("--phase", choices=("route", "check"), default="route")
    args = parser.parse_args()

    files = Files(args.out)
    if args.phase == "check":
        check(args, files)
        return

    if args.attempt == 1 and args.odb != files.named("access_input", 1).with_suffix(".odb"):
        for stale in args.out.parent.glob(f"{args.out.stem}_*"):
            stale.unlink()
    touched = read_names(args.touched)
    if not touched:
        sys.exit(f"eco_route: {args.touched} names no net")
    previous = args.attempt - 1
    again = read_names(files.named("again", previous)) if previous else set()

    tech = Tech()
    design = Design(tech)
    design.readDb(str(args.odb))
    block = design.getBlock()

    # Nets to route again lose their wires and are named as touched
    released = sorted(again - touched)
    add_names(args.touched, released)
    touched |= again
    for name in again:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            sys.exit(f"eco_route: {name}, to be routed again, is not an ordinary net of the database")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    if released:
        print(f"eco_route: released {len(released)} held nets: {' '.join(released)}")

    # Touched nets without wires are routed. In the first attempt every other
    # routed net is held; in a later one, none is, and every other net keeps
    # its wires as an ordinary net. At the first attempt no touched net may
    # have wires.
    held = shapes = 0
    to_route, kept = [], []
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if name in touched and net.getWire() is None:
            to_route.append(name)
        elif net.getWire() is not None:
            if args.attempt == 1 and name in touched:
                sys.exit(f"eco_route: touched net {name} still has wires")
            if args.attempt > 1:
                kept.append(name)
            else:
                shapes += hold(net)
                held += 1
    if not to_route:
        sys.exit("eco_route: no touched net without wires is in the database")
    routing = set(to_route)
    print(f"eco_route: attempt {args.attempt}, {held} nets held as {shapes} special shapes, "
          f"{len(kept)} ordinary nets with wires, {len(to_route)} to route")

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
    command = f"detailed_route -output_drc {args.report} -droute_end_iter {args.iterations} -verbose 1"
    if design.evalTclString(f"catch {{{command}}} ::eco_result").strip() != "0":
        result = design.evalTclString("set ::eco_result")
        if "DRT-1231" in result:
            route_again_for_access(args, files, block, again)
        sys.exit(f"eco_route: detailed_route failed: {result}")
    if not args.report.is_file():
        sys.exit(f"eco_route: the router wrote no report {args.report}")
    violations = args.report.read_text().count("violation type")
    print(f"eco_route: attempt {args.attempt}, {violations} router violations")

    # The input database as read, with the wires of the nets routed again
    # taken off; the routed wires are copied into it
    full = odb.dbDatabase.create()
    odb.read_db(full, str(args.odb))
    full_block = full.getChip().getBlock()
    for name in again:
        net = full_block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    # Nets whose wires the router changed, where none was held, are released
    moved = []
    for name in kept:
        new, old = block.findNet(name).getWire(), full_block.findNet(name).getWire()
        if new is None or wire_shapes(new) != wire_shapes(old):
            moved.append(name)
    changed = to_route + moved
    print(f"eco_route: attempt {args.attempt}, {len(moved)} of {len(kept)} ordinary nets with wires "
          f"changed by the router")
    for name in changed:
        net = block.findNet(name)
        if net.getWire() is not None:
            copy_wire(net, full_block.findNet(name))
        elif full_block.findNet(name).getWire() is not None:
            odb.dbWire_destroy(full_block.findNet(name).getWire())
    released = sorted(set(moved) - touched)
    add_names(args.touched, released)
    if released:
        print(f"eco_route: released {len(released)} nets that the router changed: {' '.join(released)}")

    # A net whose pins all lie on one cell needs no wire
    unrouted = [name for name in to_route
                if full_block.findNet(name).getWire() is None
                and len({iterm.getInst().getName() for iterm in full_block.findNet(name).getITerms()})
                + len(list(full_block.findNet(name).getBTerms())) > 1]
    if unrouted:
        sys.exit(f"eco_route: {len(unrouted)} touched nets got no wire, {', '.join(unrouted[:3])} among them")

    # The router's own remaining violations: the nets that it changed among
    # theirs are routed again, in a route where no net is held
    again_next = set()
    for nets in (marker_nets(args.report) if violations else []):
        again_next |= nets & set(changed)
    files.named("changed", args.attempt).write_text("".join(f"{name}\n" for name in sorted(changed)))
    files.named("again", args.attempt).write_text("".join(f"{name}\n" for name in sorted(again_next)))
    following = files.named("attempt", args.attempt)
    odb.write_db(full, str(following))
    exec_phase(args, "check", args.attempt, following)


if __name__ == "__main__":
    main()
