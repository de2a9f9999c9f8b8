#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py    Port partition floorplan and scan targets
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb module.

import argparse
import re
import sys

import odb

# ==============================================================================
# Targets
# ==============================================================================

UTILIZATION      = 0.52
UTILIZATION_TOL  = 0.01
LANES            = 4
CHAINS           = 4
CHAIN_SPREAD     = 1.02        # longest chain over shortest
TOP_LAYER        = "M6"
BOTTOM_LAYER     = "M2"
SUPPLY_LAYER     = "M6"
PIN_LAYERS       = {"M4", "M5"}
MACRO_HALO       = 2.0         # um free of standard cells around a bank
CLOCK_PIN_OFFSET = 1.0         # um from the north centre
COLUMN_TOLERANCE = 0.5         # um that a bank may overhang its lane's column

# Top-level outline, as the floorplan sizes it
TOP_PARTITIONS = 6
TOP_OVERHEAD_X = 5 * 12.0 + 2 * 6.0
TOP_ASPECT     = 3.0
TOP_KEEPOUT_Y  = 0.4
TOP_SOUTH_Y    = 6.0
GAP_MIN        = 20.0

BANK_CTRL   = r"g_lane\\\[{lane}\\\]\.u_bank/"
FIRST_STAGE = re.compile(r"(^|[/.])meta(\$|$)")
UNSCANNED   = re.compile(r"^DFFASRHQN")      # asynchronous reset, only in reset_sync

# Spare flops stay out of the chains, so that a metal-only change can take one
# without restitching them. The prefix is the flow's, and nothing else has it.
SPARE_PREFIX = "spare_"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def bbox(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def um(value, dbu):
    return value / dbu


# ==============================================================================
# Utilization
# ==============================================================================

def check_utilization(block, synth_block, dbu):
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)

    start = 0.0
    db = synth_block.getDb()
    for inst in synth_block.getInsts():
        master = inst.getMaster()
        start += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        match = re.match(r"DFF([HL])QNx([123])_ASAP7_75t_(\w+)$", master.getName())
        if match:
            twin = db.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
            start += um(twin.getWidth() - master.getWidth(), dbu) * um(master.getHeight(), dbu)

    # Spares come in after global placement, on the core that synthesis sized
    spares = sum(um(inst.getMaster().getWidth(), dbu) * um(inst.getMaster().getHeight(), dbu)
                 for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX))
    start += spares
    ratio = start / core_area
    message = (f"starting utilization {ratio:.1%} of {core_area:.0f} um2 with {spares:.1f} um2 of spares "
               f"(target {UTILIZATION:.0%})")
    if abs(ratio - UTILIZATION) > UTILIZATION_TOL:
        fail(message)
    else:
        passed(message)

    placed = sum(um(inst.getMaster().getWidth(), dbu) * um(inst.getMaster().getHeight(), dbu)
                 for inst in block.getInsts() if not inst.getMaster().getName().startswith("TAPCELL"))
    print(f"info  placed utilization {placed / core_area:.1%}")


# ==============================================================================
# Outline and keep-outs
# ==============================================================================

def check_outline(block, dbu):
    die = block.getDieArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    top_width = TOP_PARTITIONS * width + TOP_OVERHEAD_X
    gap = (1.0 - TOP_KEEPOUT_Y) * top_width / TOP_ASPECT - TOP_SOUTH_Y - height
    message = f"outline {width:.2f} x {height:.2f} um leaves {gap:.1f} um under the top's keep-out"
    fail(message) if gap < GAP_MIN else passed(message)


def check_keepouts(block, banks, dbu):
    halo = int(MACRO_HALO * dbu)
    core = block.getCoreArea()
    crowded = []
    for inst in banks:
        box = bbox(inst)
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            fail(f"bank {inst.getName()} leaves the core")
        for other in banks:
            if other.getName() != inst.getName() and overlap(box, bbox(other)):
                fail(f"banks {inst.getName()} and {other.getName()} overlap")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = bbox(inst)
        for bank in banks:
            box = bbox(bank)
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                crowded.append(inst.getName())
    message = f"no standard cell within {MACRO_HALO} um of a bank"
    if crowded:
        fail(f"{message}: {len(crowded)} are, such as {crowded[0]}")
    else:
        passed(message)


# ==============================================================================
# Banks
# ==============================================================================

def lane_of(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else -1


def check_banks(block, dbu):
    banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(banks) != LANES:
        fail(f"{len(banks)} banks placed, {LANES} expected")
        return banks
    core = block.getCoreArea()
    column = core.dx() / LANES
    for inst in banks:
        name = inst.getName()
        lane = lane_of(name)
        box = bbox(inst)
        orient = inst.getOrient()
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"):
            fail(f"bank {name} is not fixed")

        # Upright, each within its own lane's column
        if box.dy() <= box.dx():
            fail(f"bank {name} is not upright ({orient})")
        left = core.xMin() + lane * column
        slack = int(COLUMN_TOLERANCE * dbu)
        if box.xMin() < left - slack or box.xMax() > left + column + slack:
            fail(f"bank {name} is not above lane {lane}")

        # The pin edge is west in R0 and MX, east in MY and R180
        if orient in ("R0", "MX"):
            pins_west = True
        elif orient in ("MY", "R180"):
            pins_west = False
        else:
            fail(f"bank {name} has orientation {orient}")
            continue
        pattern = re.compile(BANK_CTRL.format(lane=lane))
        centres = [(bbox(inst2).xMin() + bbox(inst2).xMax()) / 2
                   for inst2 in block.getInsts() if pattern.match(inst2.getName())]
        if not centres:
            fail(f"no bank_ctrl cells found for lane {lane}")
            continue
        centre = sum(centres) / len(centres)
        facing = centre < box.xMin() if pins_west else centre > box.xMax()
        message = (f"bank {name} {orient}, pin edge {'west' if pins_west else 'east'}, "
                   f"its bank_ctrl centred at x = {um(centre, dbu):.1f} um")
        fail(message) if not facing else passed(message)
    return banks


# ==============================================================================
# Pins
# ==============================================================================

def check_pins(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    column = core.dx() / LANES
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        if layer not in PIN_LAYERS:
            wrong.append(f"{name} on {layer}")
        if name.startswith("phy_"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit // 20 if name.startswith("phy_data") else bit
            left = core.xMin() + lane * column
            if box.yMin() != die.yMin():
                wrong.append(f"{name} not on the south edge")
            elif not left <= x <= left + column:
                wrong.append(f"{name} not under lane {lane}")
        elif box.yMax() != die.yMax():
            wrong.append(f"{name} not on the north edge")
        elif name == "clk" and abs(x - (die.xMin() + die.xMax()) / 2) > CLOCK_PIN_OFFSET * dbu:
            wrong.append(f"clk at x = {um(x, dbu):.2f} um, off the north centre")
    message = "phy_* on the south edge under their lanes, other pins north, clk at the centre"
    if wrong:
        fail(f"{message}: {len(wrong)} misplaced, such as {', '.join(wrong[:4])}")
    else:
        passed(message)


# ==============================================================================
# Scan chains
# ==============================================================================

def driver(net, through=r"(BUF|INV|HB)"):
    """The flop or port behind a net, through buffers and inverters."""
    if net is None:
        return ("none", None)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            return ("flop", inst)
        if re.match(through, master):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            return driver(inputs[0].getNet(), through)
        return ("cell", inst)
    return ("none", None)


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    others = [inst for inst in block.getInsts()
              if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    spares = {inst.getName() for inst in others if inst.getName().startswith(SPARE_PREFIX)}
    for inst in others:
        if not UNSCANNED.match(inst.getMaster().getName()) and inst.getName() not in spares:
            fail(f"flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
    print(f"info  {len(spares)} spare flops ({SPARE_PREFIX}*) kept out of the chains")

    # Scan enables of the flops and of the RTL's clock gates, through buffers only
    loose = [inst.getName() for inst in block.getInsts()
             if re.match(r"(SDF|ICG)", inst.getMaster().getName())
             and driver(inst.findITerm("SE").getNet(), r"(BUF|HB)") != ("port", "scan_en")]
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
    message = f"scan_en drives the SE pin of {len(flops)} scan flops and {gates} clock gates"
    if loose:
        fail(f"{message}: {len(loose)} are not, such as {loose[0]}")
    else:
        passed(message)

    # Each chain is traced back from its scan output, since every net has one driver
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_out is None:
            fail(f"no port scan_out[{chain}]")
            continue
        kind, item = driver(scan_out.getNet())
        if kind == "flop" and FIRST_STAGE.search(item.getName()):
            fail(f"chain {chain} ends on the synchronizer stage {item.getName()}")
        length = 0
        while kind == "flop":
            if item.getName() in seen:
                fail(f"chain {chain} reaches {item.getName()} a second time")
                break
            seen.add(item.getName())
            length += 1
            kind, item = driver(item.findITerm("SI").getNet())
        if kind != "port" or item != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {kind} {item if isinstance(item, str) or item is None else item.getName()}")
        lengths.append(length)

    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        message = f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops"
        spread = max(lengths) / min(lengths)
        fail(f"{message}, unbalanced") if spread > CHAIN_SPREAD else passed(message)


# ==============================================================================
# Layers
# ==============================================================================

def setting(text, name):
    values = re.findall(rf"^\s*export\s+{name}\s*=\s*(\S+)\s*$", text, re.M)
    if len(values) != 1:
        fail(f"{name} is set {len(values)} times in the flow settings")
        return None
    return values[0]


def check_layers(block, settings):
    text = open(settings).read()
    for name, target in (("MAX_ROUTING_LAYER", TOP_LAYER), ("MIN_ROUTING_LAYER", BOTTOM_LAYER)):
        value = setting(text, name)
        if value is not None:
            message = f"{name} = {value} (target {target})"
            fail(message) if value != target else passed(message)

    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    supply = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply.update(box.getTechLayer().getName() for box in pin.getBoxes())
    message = f"grid up to {TOP_LAYER}, supply pins on {sorted(supply)}"
    if above or supply != {SUPPLY_LAYER}:
        fail(f"{message}, layers above: {sorted(above)}")
    else:
        passed(message)


# ==============================================================================
# Supplies and macro legality
# ==============================================================================

def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail(f"{len(loose)} supply pins not on a supply net, e.g. {loose[:3]}")
    else:
        passed("every supply pin is on a supply net of its kind")


def check_macros_legal(block, dbu):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.isBlock()]
    if not macros:
        fail("no macro found")
        return
    for inst in macros:
        box = inst.getBBox()
        x, y = inst.getLocation()
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
        on_grid = grid <= 0 or (x % grid == 0 and y % grid == 0)
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        others = [other.getName() for other in macros
                  if other.getName() != inst.getName() and overlap(bbox(inst), bbox(other))]
        if not (inside and on_grid and fixed) or others:
            fail(f"macro {inst.getName()} illegal: inside core {inside}, on grid {on_grid}, "
                 f"fixed {fixed}, overlaps {others}")
    if not failures or all("illegal" not in message for message in failures):
        passed(f"{len(macros)} macros inside the core, on grid, fixed, apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    block = load(args.placed)
    dbu = block.getDbUnitsPerMicron()

    check_utilization(block, load(args.synth), dbu)
    check_outline(block, dbu)
    banks = check_banks(block, dbu)
    check_keepouts(block, banks, dbu)
    check_pins(block, dbu)
    check_chains(block)
    check_layers(block, args.settings)
    check_supplies(block)
    check_macros_legal(block, dbu)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
