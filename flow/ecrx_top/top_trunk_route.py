#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# top_trunk_route.py    The top's clock trunk routed on M6 and M7 before the signal nets
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb, global and detailed routers.
#
# The flow's global route leaves a trunk net on the signal layers where it
# drives a clock gate, since the router counts the gate's clock pin as a
# register's and the net as a leaf, and the detailed route then gave 15.12% of
# the trunk's wire below M6 (top-eco4). Here the trunk is routed alone in a
# copy of the global-routed database: a global route on M6 and M7 only, the
# guides below M6 cut down to a window around each pin, and a detailed route.
# The routed trunk goes into the database as FIXED wire, which the signal
# nets' detailed route keeps, as the partition's trunk route does.

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ecrx_port"))
from trunk_route import copy_fixed, path_shapes, trunk_nets  # noqa: E402


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::trunk_result")
    result = design.evalTclString("set ::trunk_result")
    if status.strip() != "0":
        sys.exit(f"trunk_route: {command.split()[0]} failed: {result}")
    return result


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
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--trunk-layers", default="M6-M7")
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

    trunk = trunk_nets(block, args.clock)
    if not trunk:
        sys.exit(f"trunk_route: {args.clock} has no trunk net")
    names = {net.getName() for net in trunk}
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
    tcl(design, f"set_routing_layers -signal {args.trunk_layers} -clock {args.trunk_layers}")
    tcl(design, "global_route -allow_congestion")

    lowest = block.getTech().findLayer(args.trunk_layers.split("-")[0]).getRoutingLevel()
    margins = {name: (args.window, args.window) for name in ("M1", "M2", "M3", "M4")}
    margins["M5"] = (args.window, args.window_m5)
    removed, made = pin_guides(block, trunk, lowest, margins)
    print(f"trunk_route: {len(trunk)} trunk nets routed globally on {args.trunk_layers}; "
          f"{removed} guides below {args.trunk_layers} cut to {made} pin windows")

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
