#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_top_floorplan.py    Top-level floorplan and scan targets
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb module.

import argparse
import os
import re
import sys

import odb

# ==============================================================================
# Targets
# ==============================================================================

PORTS            = 6
PORT_CHAINS      = 4
ASPECT           = 3.0
ASPECT_TOL       = 0.001       # relative
CHANNEL_MAX      = 12.0        # um
STRIP_MIN        = 5.0         # um of whole rows under the partitions
KEEPOUT_WIDTH    = 1 / 6       # of the die width
KEEPOUT_HEIGHT   = 2 / 5       # of the die height
KEEPOUT_TOL      = 0.01        # um
GAP_MIN          = 20.0        # um between the keep-out and the partitions
DECODER_X        = 5 / 12      # of the die width
DECODER_TOL      = 0.01        # of the die width
TOP_LAYER        = "M7"
BOTTOM_LAYER     = "M2"
SUPPLY_LAYER     = "M9"
KEEPOUT_LEVELS   = range(1, 10)
TOP_CHAINS       = {"clk": [24, 25, 26, 27], "pclk": [28]}

DECODER     = "u_decoder/"
FIRST_STAGE = re.compile(r"(^|[/.])meta(\$|$)")
UNSCANNED   = re.compile(r"^DFFASRHQN")      # asynchronous reset, only in reset_sync

# Spare flops stay out of the chains, so that a metal-only change can take one
# without restitching them. The prefix is the flow's, and nothing else has it.
SPARE_PREFIX = "spare_"
WEST_PINS   = re.compile(r"^(apb_|pclk$|presetn$|irq$|test_mode$|scan_)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def judge(ok, message):
    passed(message) if ok else fail(message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_top_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_top_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def um(value, dbu):
    return value / dbu


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def area(box, dbu):
    return um(box.xMax() - box.xMin(), dbu) * um(box.yMax() - box.yMin(), dbu)


# ==============================================================================
# Outline and partitions
# ==============================================================================

def check_outline(block, dbu):
    die = block.getDieArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    aspect = width / height
    judge(abs(aspect / ASPECT - 1) <= ASPECT_TOL,
          f"die {width:.3f} x {height:.3f} um, width over height {aspect:.4f} (target {ASPECT:.0f})")


def find_partitions(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ecrx_port":
            found[inst.getName()] = inst
    names = [f"u_port{p}" for p in range(PORTS)]
    if sorted(found) != names:
        fail(f"ecrx_port instances {sorted(found)}, expected u_port0..u_port{PORTS - 1}")
        return []
    return [found[name] for name in names]


def check_partitions(block, partitions, dbu):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    site = next(iter(block.getRows())).getSite()
    for inst in partitions:
        box = inst.getBBox()
        x, y = inst.getLocation()
        inside = contains(core, box)
        on_grid = (x % grid == 0 and y % grid == 0
                   and (x - core.xMin()) % site.getWidth() == 0 and (y - core.yMin()) % site.getHeight() == 0)
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        orient = inst.getOrient()
        message = (f"{inst.getName()} at ({um(x, dbu):.3f}, {um(y, dbu):.3f}) um, {orient}, "
                   f"inside core {inside}, on the row grid {on_grid}, fixed {fixed}")
        judge(inside and on_grid and fixed and orient == "R0", message)

    # One row, west to east in port order
    lows = {inst.getBBox().yMin() for inst in partitions}
    wests = [inst.getBBox().xMin() for inst in partitions]
    judge(len(lows) == 1 and wests == sorted(wests),
          f"partitions in one row at y = {', '.join(f'{um(low, dbu):.3f}' for low in sorted(lows))} um, "
          f"u_port0 to u_port{PORTS - 1} west to east")


def check_channels(partitions, dbu):
    for west, east in zip(partitions, partitions[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax(), dbu)
        judge(0 < channel <= CHANNEL_MAX,
              f"channel {west.getName()} to {east.getName()} {channel:.3f} um (at most {CHANNEL_MAX:.0f} um)")


def check_strip(block, partitions, dbu):
    core = block.getCoreArea()
    spans = {}
    for row in block.getRows():
        box = row.getBBox()
        spans.setdefault((box.yMin(), box.yMax()), []).append((box.xMin(), box.xMax()))

    # Whole rows from the south core edge up to the first row that a partition cuts
    top = core.yMin()
    for (low, high), pieces in sorted(spans.items()):
        if low != top:
            break
        reach = core.xMin()
        for west, east in sorted(pieces):
            if west > reach:
                break
            reach = max(reach, east)
        if reach < core.xMax():
            break
        top = high
    top = min([top] + [inst.getBBox().yMin() for inst in partitions])
    strip = um(top - core.yMin(), dbu)
    judge(strip >= STRIP_MIN, f"south strip of whole rows {strip:.3f} um (at least {STRIP_MIN:.0f} um)")


# ==============================================================================
# Keep-out
# ==============================================================================

def keepout_box(block):
    die = block.getDieArea()
    return odb.Rect(int(round(die.xMax() - die.dx() * KEEPOUT_WIDTH)),
                    int(round(die.yMax() - die.dy() * KEEPOUT_HEIGHT)), die.xMax(), die.yMax())


def matches(box, target, dbu):
    tol = KEEPOUT_TOL * dbu
    return (abs(box.xMin() - target.xMin()) <= tol and abs(box.yMin() - target.yMin()) <= tol
            and abs(box.xMax() - target.xMax()) <= tol and abs(box.yMax() - target.yMax()) <= tol)


def check_keepout(block, partitions, dbu):
    target = keepout_box(block)
    where = (f"x {um(target.xMin(), dbu):.3f}..{um(target.xMax(), dbu):.3f}, "
             f"y {um(target.yMin(), dbu):.3f}..{um(target.yMax(), dbu):.3f} um")

    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and matches(blockage.getBBox(), target, dbu)]
    judge(hard, f"placement blockage over the northeast keep-out, {where}")

    # Every metal of the routing stack, and the cuts between them
    wanted = set()
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() in KEEPOUT_LEVELS:
            wanted.add(layer.getName())
        elif (layer.getType() == "CUT" and layer.getLowerLayer() is not None and layer.getUpperLayer() is not None
              and layer.getLowerLayer().getRoutingLevel() in KEEPOUT_LEVELS
              and layer.getUpperLayer().getRoutingLevel() in KEEPOUT_LEVELS):
            wanted.add(layer.getName())
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getInstance() is None and matches(obstruction.getBBox(), target, dbu)}
    missing = sorted(wanted - blocked)
    message = f"routing obstructions over the keep-out on {len(wanted & blocked)} of {len(wanted)} layers"
    judge(not missing, f"{message}, missing {missing}" if missing else message)

    inside = [inst.getName() for inst in block.getInsts()
              if not inst.isBlock() and inst.isPlaced() and overlap(inst.getBBox(), target)]
    message = "no cell placed in the keep-out"
    judge(not inside, f"{message}: {len(inside)} are, such as {inside[0]}" if inside else message)

    # Measured above the partitions that the keep-out overhangs
    below = [inst for inst in partitions if inst.getBBox().xMax() > target.xMin()] or partitions
    if below:
        under = max(below, key=lambda inst: inst.getBBox().yMax())
        gap = um(target.yMin() - under.getBBox().yMax(), dbu)
        judge(gap >= GAP_MIN,
              f"keep-out gap {gap:.3f} um above {under.getName()} (at least {GAP_MIN:.0f} um)")
    return target


# ==============================================================================
# Decoder and utilization
# ==============================================================================

def check_decoder(block, partitions, keepout, dbu, legal):
    die = block.getDieArea()
    members = [inst for inst in block.getInsts() if inst.getName().startswith(DECODER)]
    regions = [region for region in block.getRegions()
               if any(inst.getName().startswith(DECODER)
                      for group in region.getGroups() for inst in group.getInsts())]
    if not members or len(regions) != 1 or len(regions[0].getBoundaries()) != 1:
        fail(f"{len(members)} decoder cells, {len(regions)} regions holding them, one of each expected")
        return
    region = regions[0]
    box = region.getBoundaries()[0]
    centre = (box.xMin() + box.xMax()) / 2
    target = die.xMin() + die.dx() * DECODER_X
    offset = um(centre - target, dbu)
    north = not partitions or box.yMin() >= max(inst.getBBox().yMax() for inst in partitions)
    judge(abs(centre - target) <= DECODER_TOL * die.dx() and north and box.xMax() <= keepout.xMin(),
          f"decoder region {region.getName()} centred at x = {um(centre, dbu):.3f} um, "
          f"{offset:+.3f} um from 5W/12, north of the partitions {north}, "
          f"west of the keep-out {box.xMax() <= keepout.xMin()}")

    # Buffers that the repair adds on the decoder's long nets join no group and may stand outside
    grouped = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}
    outside = [inst for inst in members if inst.getName() not in grouped]
    loose = [inst.getName() for inst in outside if not inst.getMaster().getName().startswith("BUF")]
    strays = [inst.getName() for group in region.getGroups() for inst in group.getInsts()
              if inst.isPlaced() and not contains(box, inst.getBBox())]
    message = (f"{len(members) - len(outside)} decoder cells in group and region {region.getName()}, "
               f"{len(outside) - len(loose)} buffers outside")
    if loose or (strays and legal):
        placed_outside = f", {len(strays)} members placed outside the region" if legal else ""
        fail(f"{message}, {len(loose)} other cells outside the group, such as {(loose + [''])[0]}{placed_outside}")
    else:
        passed(message)

    # Global placement leaves cells across the region's edge, which only legalisation settles
    if not legal:
        print(f"skip  decoder members inside the region ({len(strays)} cross its edge before legalisation), "
              f"judged on the legal placement by make check_top_floorplan in make signoff")

    placed = [inst for inst in members if inst.isPlaced()]
    if placed:
        weights = [area(inst.getBBox(), dbu) for inst in placed]
        mean = sum(w * (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
                   for w, inst in zip(weights, placed)) / sum(weights)
        print(f"info  decoder cells centred at x = {um(mean, dbu):.3f} um, 5W/12 = {um(target, dbu):.3f} um")


def check_placed(block, partitions, keepout, dbu, legal):
    cells = [inst for inst in block.getInsts() if not inst.isBlock()]
    loose = [inst.getName() for inst in cells if not inst.isPlaced()]
    message = f"{len(cells)} standard cells placed"
    judge(not loose, f"{message}: {len(loose)} are not, such as {loose[0]}" if loose else message)

    # No starting utilization is set for the top, whose die follows from the partition row
    core = block.getCoreArea()
    free = area(core, dbu) - sum(area(inst.getBBox(), dbu) for inst in partitions)
    free -= area(odb.Rect(keepout.xMin(), keepout.yMin(), core.xMax(), core.yMax()), dbu)
    used = sum(area(inst.getBBox(), dbu) for inst in cells if not inst.getMaster().getName().startswith("TAPCELL"))
    stage = "" if legal else ", before repair"
    print(f"info  utilization {used / free:.1%} of {free:.0f} um2 outside the partitions and keep-out{stage}, "
          f"no target at the top")


# ==============================================================================
# Pins
# ==============================================================================

def check_pins(block, partitions, keepout, dbu):
    die = block.getDieArea()
    tech = block.getTech()
    lowest = tech.findLayer(BOTTOM_LAYER).getRoutingLevel()
    highest = tech.findLayer(TOP_LAYER).getRoutingLevel()
    middle = None
    if len(partitions) == PORTS:
        middle = (partitions[PORTS // 2 - 1].getBBox().xMax(), partitions[PORTS // 2].getBBox().xMin())

    wrong = []
    counts = {"south": 0, "north": 0, "west": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1 or any(pin.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED")
                                  for pin in bterm.getBPins()):
            wrong.append(f"{name} not one fixed shape")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        level = box.getTechLayer().getRoutingLevel()
        if not lowest <= level <= highest:
            wrong.append(f"{name} on {box.getTechLayer().getName()}")
        edge = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
                else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")

        lane = re.match(r"phy(\d)_", name)
        if lane:
            expected = "south"
            port = int(lane.group(1))
            if port < len(partitions):
                span = partitions[port].getBBox()
                if edge == expected and not span.xMin() <= x <= span.xMax():
                    wrong.append(f"{name} at x = {um(x, dbu):.3f} um, not under u_port{port}")
        elif name in ("clk", "rst_n"):
            expected = "south"
            if edge == expected and middle and not middle[0] <= x <= middle[1]:
                wrong.append(f"{name} at x = {um(x, dbu):.3f} um, not in the middle channel")
        elif re.match(r"isp\d_", name):
            expected = "north"
            if edge == expected and box.xMax() > keepout.xMin():
                wrong.append(f"{name} at x = {um(x, dbu):.3f} um, under the keep-out")
        elif WEST_PINS.match(name):
            expected = "west"
        else:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge, not {expected}")
        else:
            counts[edge] += 1

    message = (f"pins south {counts['south']} (phy under their partition, clk and rst_n in the middle channel), "
               f"north {counts['north']} (isp west of the keep-out), west {counts['west']}")
    if wrong:
        fail(f"{message}: {len(wrong)} misplaced, such as {', '.join(wrong[:4])}")
    else:
        passed(message)


# ==============================================================================
# Scan
# ==============================================================================

def driver(net, through=r"(BUF|INV|HB)"):
    """The flop, partition pin or port behind a net, through buffers and inverters."""
    if net is None:
        return ("none", None, None)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName(), None)
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            return ("flop", inst, None)
        if re.match(through, master):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            return driver(inputs[0].getNet(), through)
        return ("cell", inst, iterm.getMTerm().getName())
    return ("none", None, None)


def describe(found):
    kind, item, pin = found
    name = item if isinstance(item, str) or item is None else item.getName()
    return f"{kind} {name}" + (f"/{pin}" if pin else "")


def clock_source(iterm):
    """The clock port behind a clock pin, through clock gates, buffers and inverters."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def check_scan_enable(block, partitions):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    others = [inst for inst in block.getInsts()
              if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())
              and not UNSCANNED.match(inst.getMaster().getName())]
    spares = {inst.getName() for inst in others if inst.getName().startswith(SPARE_PREFIX)}
    for inst in others:
        if inst.getName() not in spares:
            fail(f"flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
    print(f"info  {len(spares)} spare flops ({SPARE_PREFIX}*) kept out of the chains")

    # Through buffers only, since an inverted enable would shift in capture
    pins = [inst.findITerm("SE") for inst in block.getInsts() if re.match(r"(SDF|ICG)", inst.getMaster().getName())]
    pins += [inst.findITerm("scan_en") for inst in partitions]
    loose = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in pins
             if driver(pin.getNet(), r"(BUF|HB)")[:2] != ("port", "scan_en")]
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
    message = (f"scan_en drives the SE pin of {len(flops)} scan flops and {gates} clock gates, "
               f"and the scan_en pin of {len(partitions)} partitions")
    judge(not loose, f"{message}: {len(loose)} are not, such as {loose[0]}" if loose else message)
    return flops


def check_top_chains(block, flops):
    seen = set()
    for clock, indices in TOP_CHAINS.items():
        for index in indices:
            scan_out = block.findBTerm(f"scan_out[{index}]")
            if scan_out is None:
                fail(f"no port scan_out[{index}]")
                continue

            # Each chain is traced back from its scan output, since every net has one driver
            found = driver(scan_out.getNet())
            last = found[1].getName() if found[0] == "flop" else None
            length = 0
            clocks = set()
            while found[0] == "flop":
                inst = found[1]
                if inst.getName() in seen:
                    fail(f"chain {index} reaches {inst.getName()} a second time")
                    break
                seen.add(inst.getName())
                length += 1
                clocks.add(clock_source(inst.findITerm("CLK")))
                found = driver(inst.findITerm("SI").getNet())
            problems = []
            if found[:2] != ("port", f"scan_in[{index}]"):
                problems.append(f"starts at {describe(found)}")
            if length == 0 or clocks != {clock}:
                problems.append(f"expected {clock} alone")
            if last is not None and FIRST_STAGE.search(last):
                problems.append(f"ends on the synchronizer stage {last}")
            message = (f"chain {index} from scan_in[{index}] to scan_out[{index}], {length} flops "
                       f"on {', '.join(sorted(str(source) for source in clocks)) or 'no clock'}")
            if problems:
                fail(f"{message}, {', '.join(problems)}")
            else:
                passed(f"{message}, last {last}")

    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    message = f"{len(seen)} of {len(flops)} top scan flops in the {sum(map(len, TOP_CHAINS.values()))} top chains"
    judge(not missing, f"{message}, such as {missing[0]} in none" if missing else message)


def check_partition_chains(block, partitions):
    wrong = []
    for port, inst in enumerate(partitions):
        for chain in range(PORT_CHAINS):
            index = PORT_CHAINS * port + chain
            scan_in = inst.findITerm(f"scan_in[{chain}]")
            found = driver(scan_in.getNet() if scan_in else None)
            if found[:2] != ("port", f"scan_in[{index}]"):
                wrong.append(f"{inst.getName()}/scan_in[{chain}] from {describe(found)}")
            scan_out = block.findBTerm(f"scan_out[{index}]")
            found = driver(scan_out.getNet() if scan_out else None)
            if found[0] != "cell" or found[1].getName() != inst.getName() or found[2] != f"scan_out[{chain}]":
                wrong.append(f"scan_out[{index}] from {describe(found)}")
    count = PORTS * PORT_CHAINS
    message = f"scan_in and scan_out[4P+C] on chain C of u_portP, {count} chains"
    judge(not wrong, f"{message}: {len(wrong)} wrong, such as {', '.join(wrong[:4])}" if wrong else message)


# ==============================================================================
# Layers
# ==============================================================================

def setting(texts, name):
    values = [value for text in texts
              for value in re.findall(rf"^\s*export\s+{name}\s*=\s*(\S+)\s*$", text, re.M)]
    if len(values) != 1:
        fail(f"{name} is set {len(values)} times in the flow settings")
        return None
    return values[0]


def check_layers(block, settings):
    texts = [open(path).read() for path in settings]
    for name, target in (("MIN_ROUTING_LAYER", BOTTOM_LAYER), ("MAX_ROUTING_LAYER", TOP_LAYER)):
        value = setting(texts, name)
        if value is not None:
            judge(value == target, f"{name} = {value} (target {target})")

    supply = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply.update(box.getTechLayer().getName() for box in pin.getBoxes())
    judge(supply == {SUPPLY_LAYER}, f"supply pins on {sorted(supply)} (target {SUPPLY_LAYER})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is from global placement, before repair and legalisation")
    args = parser.parse_args()
    legal = not args.global_placement

    block = load(args.placed)
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, dbu)
    partitions = find_partitions(block)
    check_partitions(block, partitions, dbu)
    check_channels(partitions, dbu)
    check_strip(block, partitions, dbu)
    keepout = check_keepout(block, partitions, dbu)
    check_decoder(block, partitions, keepout, dbu, legal)
    check_placed(block, partitions, keepout, dbu, legal)
    check_pins(block, partitions, keepout, dbu)
    flops = check_scan_enable(block, partitions)
    check_top_chains(block, flops)
    check_partition_chains(block, partitions)
    check_layers(block, args.settings)

    if failures:
        print(f"check_top_floorplan: {len(failures)} failed")
        sys.exit(1)
    if legal:
        print("check_top_floorplan: all targets met")
    else:
        print("check_top_floorplan: all targets met that global placement can show")


if __name__ == "__main__":
    main()
