#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# top_trunk_route.py    The top's clock trunks routed on M6 and M7 before the signal nets
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb, global and detailed routers.
#
# The flow's global route leaves a trunk net on the signal layers where it
# drives a clock gate, since the router counts the gate's clock pin as a
# register's and the net as a leaf, and the detailed route then gave 15.12% of
# the trunk's wire below M6 (top-eco4). Here the trunks of every clock that
# the clock trunk settings name are routed together and alone in a copy of
# the global-routed database: a global route on the settings' trunk layers
# only, the guides below them cut down to a window around each pin, and a
# detailed route. The routed trunks go into the database as FIXED wire, which
# the signal nets' detailed route keeps, as the partition's trunk route does.

import argparse
import sys
import tomllib
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ecrx_port"))
from trunk_route import path_shapes, raw_rects, trunk_nets  # noqa: E402


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::trunk_result")
    result = design.evalTclString("set ::trunk_result")
    if status.strip() != "0":
        sys.exit(f"trunk_route: {command.split()[0]} failed: {result}")
    return result


def copy_fixed(source, target):
    """Writes the source net's routed wire onto the target net, a net of the
    same name in another database, with every path FIXED, which the detailed
    router neither rips up nor reroutes. The partition's copy_fixed, with the
    non-default rule of a path kept: the stock tree gives the root nets of
    pclk the rule CTS_NDR_0, and the router writes it after each path."""
    block = target.getBlock()
    tech = block.getTech()
    wire = source.getWire()
    rects = raw_rects(wire)
    if target.getWire() is not None:
        odb.dbWire.destroy(target.getWire())

    # The operations first, so that a path can take the rule that follows it
    D = odb.dbWireDecoder
    ops = []
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            ops.append(["path", tech.findLayer(decoder.getLayer().getName()), None])
        elif op == D.JUNCTION:
            ops.append(["junction", decoder.getJunctionValue(), None])
        elif op == D.RULE:
            if not ops or ops[-1][0] not in ("path", "junction") or ops[-1][2] is not None:
                sys.exit(f"trunk_route: {source.getName()} has a rule that follows no path")
            rule = decoder.getRule()
            ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName())
            if ndr is None:
                sys.exit(f"trunk_route: no rule {rule.getNonDefaultRule().getName()} in the full database")
            copy = ndr.getLayerRule(tech.findLayer(rule.getLayer().getName()))
            if copy is None:
                sys.exit(f"trunk_route: rule {ndr.getName()} has no {rule.getLayer().getName()} rule")
            ops[-1][2] = copy
        elif op == D.POINT:
            ops.append(["point", decoder.getJunctionId(), decoder.getPoint()[:2]])
        elif op == D.POINT_EXT:
            ops.append(["point", decoder.getJunctionId(), decoder.getPoint_ext()[:3]])
        elif op == D.TECH_VIA:
            ops.append(["tech_via", decoder.getJunctionId(), tech.findVia(decoder.getTechVia().getName())])
        elif op == D.VIA:
            via = decoder.getVia()
            ops.append(["via", decoder.getJunctionId(), block.findVia(via.getName()) or odb.dbVia_copy(block, via)])
        elif op == D.RECT:
            ops.append(["rect", None, rects.pop(0)])
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            ops.append(["iterm", None,
                        block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())])
        elif op == D.BTERM:
            ops.append(["bterm", None, block.findBTerm(decoder.getBTerm().getName())])
        else:
            sys.exit(f"trunk_route: {source.getName()} has wire operation {op}, which is not copied")
    if rects:
        sys.exit(f"trunk_route: {source.getName()} has {len(rects)} patches that the decoder did not reach")

    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    ids = {}
    for kind, key, value in ops:
        if kind == "path":
            encoder.newPath(key, "FIXED", value) if value is not None else encoder.newPath(key, "FIXED")
        elif kind == "junction":
            encoder.newPath(ids[key], "FIXED", value) if value is not None else encoder.newPath(ids[key], "FIXED")
        elif kind == "point":
            ids[key] = encoder.addPoint(*value)
        elif kind == "tech_via":
            ids[key] = encoder.addTechVia(value)
        elif kind == "via":
            ids[key] = encoder.addVia(value)
        elif kind == "rect":
            encoder.addRect(*value)
        elif kind == "iterm":
            encoder.addITerm(value)
        else:
            encoder.addBTerm(value)
    encoder.end()
    if path_shapes(target.getWire()) != path_shapes(wire) or raw_rects(target.getWire()) != raw_rects(wire):
        sys.exit(f"trunk_route: {source.getName()} changed shape when copied")


def pin_guides(block, trunk, trunk_level, margins):
    """Cuts each guide below the trunk layers down to windows around the net's
    pins inside it. margins gives, per layer name, the window's half-widths
    in x and y beyond the pin. Returns the guides removed and made."""
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    removed = made = 0
    for net in trunk:
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        for guide in list(net.getGuides()):
            layer = guide.getLayer()
            if layer.getRoutingLevel() >= trunk_level:
                continue
            if layer.getName() not in margins:
                sys.exit(f"trunk_route: no pin window is set for {layer.getName()}")
            mx, my = (int(value * dbu) for value in margins[layer.getName()])
            box = guide.getBox()
            windows = []
            for pin in pins:
                x0, y0 = max(box.xMin(), pin.xMin() - mx), max(box.yMin(), pin.yMin() - my)
                x1, y1 = min(box.xMax(), pin.xMax() + mx), min(box.yMax(), pin.yMax() + my)
                if x0 < x1 and y0 < y1:
                    windows.append(odb.Rect(x0, y0, x1, y1))
            if not windows:
                continue
            via_layer, congested, to_term = guide.getViaLayer(), guide.isCongested(), guide.isConnectedToTerm()
            odb.dbGuide.destroy(guide)
            removed += 1
            for window in windows:
                odb.dbGuide.create(net, layer, via_layer, window, congested).setIsConnectedToTerm(to_term)
                made += 1
    return removed, made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="global-routed database, rewritten in place")
    parser.add_argument("--settings", required=True, type=Path,
                        help="clock trunk settings of the level: its clocks and trunk layers")
    parser.add_argument("--layers", default="M2-M7", help="routing layers of the detailed router")
    parser.add_argument("--window", default=0.1, type=float,
                        help="pin window beyond the pin below the trunk layers, um")
    parser.add_argument("--window-m5", default=0.8, type=float,
                        help="pin window along M5, um, which reaches past an M6 strap pair over the pin")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--report", required=True, type=Path, help="router violations")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    settings = tomllib.loads(args.settings.read_text())
    for key in ("clocks", "trunk_layers"):
        if key not in settings:
            sys.exit(f"trunk_route: {args.settings} gives no {key}")
    layers = settings["trunk_layers"]
    levels = sorted(block.getTech().findLayer(name).getRoutingLevel() for name in layers)
    if levels != list(range(levels[0], levels[0] + len(levels))):
        sys.exit(f"trunk_route: the trunk layers {layers} are not a range")
    trunk_layers = f"{block.getTech().findRoutingLayer(levels[0]).getName()}-" \
                   f"{block.getTech().findRoutingLayer(levels[-1]).getName()}"
    trunk = []
    for clock in settings["clocks"]:
        nets = trunk_nets(block, clock)
        if not nets:
            sys.exit(f"trunk_route: {clock} has no trunk net")
        print(f"trunk_route: {clock} has {len(nets)} trunk nets")
        trunk += nets
    names = {net.getName() for net in trunk}
    if len(names) != len(trunk):
        sys.exit("trunk_route: a net lies in the trunks of two clocks")
    for net in trunk:
        if net.getWire() is not None:
            sys.exit(f"trunk_route: {net.getName()} is routed already")

    # The trunk alone, routed globally on its own layers. The spares'
    # dont_touch flags, which forbid removing their nets, are cleared in this
    # copy only, which is never written.
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in block.getNets():
        net.setDoNotTouch(False)
    for net in list(block.getNets()):
        if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getName() not in names:
            odb.dbNet.destroy(net)
    tcl(design, f"set_thread_count {args.threads}")
    tcl(design, f"set_routing_layers -signal {trunk_layers} -clock {trunk_layers}")
    tcl(design, "global_route -allow_congestion")

    lowest = block.getTech().findLayer(trunk_layers.split("-")[0]).getRoutingLevel()
    margins = {name: (args.window, args.window) for name in ("M1", "M2", "M3", "M4")}
    margins["M5"] = (args.window, args.window_m5)
    removed, made = pin_guides(block, trunk, lowest, margins)
    print(f"trunk_route: {len(trunk)} trunk nets routed globally on {trunk_layers}; "
          f"{removed} guides below {trunk_layers} cut to {made} pin windows")

    tcl(design, f"set_routing_layers -signal {args.layers} -clock {args.layers}")
    args.report.unlink(missing_ok=True)
    tcl(design, f"detailed_route -output_drc {args.report} -verbose 1")
    if not args.report.is_file():
        sys.exit(f"trunk_route: the router wrote no report {args.report}")
    violations = args.report.read_text().count("violation type")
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
