#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_coverage.py    Spare clusters, ties and register coverage
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb module.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "ecrx_port"))
from trunk_route import path_shapes, trunk_nets  # noqa: E402

PREFIX   = "spare_"
DISTANCE = 30.0

# Kinds of a cluster and their cells, as the flow inserts them
MIX = {
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "inv_0": "INVx1", "inv_1": "INVx1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1",
    "buf_0": "BUFx2", "buf_1": "BUFx4", "flop_0": "DFFHQNx1", "flop_1": "DFFHQNx1",
    "tie_lo": "TIELOx1", "tie_hi": "TIEHIx1",
}
NAME = re.compile(rf"^{PREFIX}(\d+)_(\w+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def clock_root(net):
    """The clock port behind a net, through the tree's buffers and gates."""
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "-"
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return "-"
        net = source.getNet()
    return "-"


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() / dbu * master.getHeight() / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--distance", type=float, default=DISTANCE)
    parser.add_argument("--sites", help="CSV of the clusters, for the run records")
    parser.add_argument("--trunk-clock", action="append", default=[],
                        help="clock port whose trunk no spare wire may touch; give every clock of the level")
    parser.add_argument("--trunk-net", action="append", default=[], help="a further net taken as trunk")
    parser.add_argument("--placed", action="store_true",
                        help="a database from before the clock tree, whose spare flops are not yet dont_touch")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"spare_coverage: FAIL, cannot read {args.odb}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Clusters
    clusters = defaultdict(dict)
    registers = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL") or master.isFiller():
            continue
        cell_area += area(inst, dbu)
        match = NAME.match(inst.getName())
        if inst.getName().startswith(PREFIX):
            if not match:
                fail(f"{inst.getName()} has the spare prefix but no cluster and kind")
                continue
            clusters[match.group(1)][match.group(2)] = inst
        elif master.isSequential() and not master.getName().startswith("ICG"):
            registers.append(inst)
    if not clusters:
        fail("no spare cells in the database")
    if not registers:
        fail("no registers in the database")
    if failures:
        return finish()

    spare_area = 0.0
    for tag, cells in sorted(clusters.items()):
        kinds = {kind: cell.getMaster().getName().split("_ASAP7")[0] for kind, cell in cells.items()}
        expected = MIX
        if kinds != expected:
            missing = sorted(set(expected) - set(kinds))
            wrong = sorted(kind for kind in kinds if kind in expected and kinds[kind] != expected[kind])
            fail(f"cluster {PREFIX}{tag} differs from the mix: missing {missing or '-'}, "
                 f"other cells {wrong or '-'}, extra {sorted(set(kinds) - set(expected)) or '-'}")
        spare_area += sum(area(cell, dbu) for cell in cells.values())

        # Ties of the cluster's own cells, outputs free, held from repair
        ties = {}
        for kind in ("tie_lo", "tie_hi"):
            if kind in cells:
                pin = cells[kind].findITerm("L" if kind == "tie_lo" else "H")
                ties[kind] = pin.getNet() if pin is not None else None
        tie_names = {net.getName() for net in ties.values() if net is not None}
        for kind, cell in sorted(cells.items()):
            if not cell.isDoNotTouch() and not (args.placed and kind.startswith("flop_")):
                fail(f"{cell.getName()} is not dont_touch")
            if kind.startswith("tie_"):
                continue
            for iterm in cell.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if iterm.getNet() is None:
                        fail(f"{cell.getName()}/{iterm.getMTerm().getName()} has no supply")
                    continue
                net = iterm.getNet()
                pin = f"{cell.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isOutputSignal():
                    if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                        fail(f"{pin} drives a load")
                elif iterm.getMTerm().getName() == "CLK":
                    if net is None or net.getSigType() != "CLOCK":
                        fail(f"{pin} is not on a clock net")
                elif net is None or net.getName() not in tie_names:
                    fail(f"{pin} is on {net.getName() if net else 'no net'}, not a tie of its cluster")

    # Keep-out, channels and trunk layers
    # The channels lie between side-by-side partitions, up to their north edge
    keep_clear = [(f"blockage {index}", blockage.getBBox()) for index, blockage in enumerate(block.getBlockages())
                  if not blockage.isSoft()]
    parts = sorted((inst.getBBox() for inst in block.getInsts()
                    if inst.getMaster().isBlock() and inst.getBBox().getDX() >= 50 * dbu),
                   key=lambda box: box.xMin())
    for west, east in zip(parts, parts[1:]):
        if east.xMin() - west.xMax() <= 20 * dbu and west.yMin() == east.yMin():
            keep_clear.append((f"channel at x = {west.xMax() / dbu:.1f} um",
                               odb.Rect(west.xMax(), west.yMin(), east.xMin(), max(west.yMax(), east.yMax()))))
    inside = [f"{cell.getName()} in the {name}" for cells in clusters.values() for cell in cells.values()
              for name, box in keep_clear
              if cell.getBBox().xMin() < box.xMax() and cell.getBBox().xMax() > box.xMin()
              and cell.getBBox().yMin() < box.yMax() and cell.getBBox().yMax() > box.yMin()]
    if inside:
        fail(f"{len(inside)} spare cells stand in the keep-out or a channel, such as {inside[0]}")
    else:
        passed(f"no spare cell in the keep-out or in a channel ({len(keep_clear)} areas)")

    if args.trunk_clock or args.trunk_net:
        # A spare wire touches the trunk where one of its shapes comes within
        # the layer's minimum spacing of a trunk shape on the same layer
        trunks = {clock: trunk_nets(block, clock) for clock in args.trunk_clock}
        trunk = [net for nets in trunks.values() for net in nets]
        trunk += [block.findNet(name) for name in args.trunk_net]
        if any(not nets for nets in trunks.values()):
            fail(f"the clock trunk of {', '.join(clock for clock, nets in trunks.items() if not nets)} has no nets")
        elif not trunk or any(net is None for net in trunk):
            fail("the clock trunk has no nets, or a named trunk net is missing")
        else:
            spacing = {layer.getName(): layer.getSpacing() for layer in db.getTech().getLayers()}
            trunk_shapes = defaultdict(list)
            for net in trunk:
                if net.getWire() is not None:
                    for kind, *box in path_shapes(net.getWire()):
                        if kind != "via":
                            trunk_shapes[kind].append(box)
            touching = []
            routed = 0
            for net in block.getNets():
                if not net.getName().startswith(PREFIX) or net.getWire() is None:
                    continue
                routed += 1
                for kind, x0, y0, x1, y1 in path_shapes(net.getWire()):
                    gap = spacing.get(kind, 0)
                    if kind != "via" and any(x0 - gap < tx1 and tx0 < x1 + gap and y0 - gap < ty1 and ty0 < y1 + gap
                                             for tx0, ty0, tx1, ty1 in trunk_shapes.get(kind, ())):
                        touching.append(f"{net.getName()} on {kind}")
                        break
            if not args.placed and routed == 0:
                fail("no spare net has a wire")
            elif touching:
                fail(f"{len(touching)} spare nets touch the clock trunk, such as {touching[0]}")
            else:
                passed(f"{routed} routed spare nets keep clear of {len(trunk)} trunk nets "
                       f"({sum(len(shapes) for shapes in trunk_shapes.values())} shapes)")

    # Coverage
    # The distance is Manhattan, from a register's centre to the centre of
    # the nearest cluster's cells.
    sites = {}
    for tag, cells in clusters.items():
        points = [centre(cell, dbu) for cell in cells.values()]
        sites[tag] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (0.0, None, None)
    far = []
    for inst in registers:
        x, y = centre(inst, dbu)
        distance, tag = min((abs(x - sx) + abs(y - sy), tag) for tag, (sx, sy) in sites.items())
        if distance > worst[0]:
            worst = (distance, inst.getName(), tag)
        if distance > args.distance:
            far.append(inst.getName())
    message = (f"{len(registers)} registers, each within {args.distance:.0f} um of a cluster: "
               f"farthest {worst[0]:.1f} um, {worst[1]} from {PREFIX}{worst[2]}")
    if far:
        fail(f"{len(far)} of {len(registers)} registers are farther than {args.distance:.0f} um "
             f"from every cluster, such as {far[0]}; farthest {worst[0]:.1f} um")
    else:
        passed(message)

    if args.sites:
        served = defaultdict(int)
        for inst in registers:
            x, y = centre(inst, dbu)
            served[min((abs(x - sx) + abs(y - sy), tag) for tag, (sx, sy) in sites.items())[1]] += 1
        with open(args.sites, "w") as writer:
            writer.write(f"# Written by scripts/spare_coverage.py from {args.odb.split('/')[-1]} of "
                         f"{block.getName()}\n")
            writer.write("cluster,x_um,y_um,flop_clock,nearest_registers\n")
            for tag, (x, y) in sorted(sites.items()):
                clock = clusters[tag].get("flop_0")
                net = clock.findITerm("CLK").getNet() if clock is not None else None
                root = clock_root(net) if net is not None else "-"
                writer.write(f"{PREFIX}{tag},{x:.2f},{y:.2f},{root},{served[tag]}\n")

    print(f"info  {len(clusters)} clusters of {len(MIX)} cells, {spare_area:.1f} um2, "
          f"{100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells")
    return finish()


def finish():
    if failures:
        print(f"spare_coverage: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("spare_coverage: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
