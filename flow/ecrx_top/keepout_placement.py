# ------------------------------------------------------------------------------
# keepout_placement.py    Stand-in placed in the top's keep-out corner
# ------------------------------------------------------------------------------
# Run under openroad -python.

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

KEEPOUT_WIDTH  = 1 / 6
KEEPOUT_HEIGHT = 2 / 5

LEF_HEADER = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']


def standin_lef(path, name, lines):
    path.write_text("\n".join(LEF_HEADER + [f"MACRO {name}"] + lines + [f"END {name}", "END LIBRARY", ""]))


def rectangle(box, x=0, y=0):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def footprint(inst, overlap_layer):
    """Boxes of an instance's OVERLAP shapes, or its SIZE box without them."""
    if inst.getOrient() != "R0":
        sys.exit(f"keepout_placement: {inst.getName()} is not in R0")
    x, y = inst.getLocation()
    boxes = []
    if overlap_layer:
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer().getType() == "OVERLAP":
                boxes.append(rectangle(box, x, y))
    return boxes or [rectangle(inst.getBBox())]


def shared_area(first, second):
    # Zero is exact. A positive area counts twice where one master's own
    # OVERLAP boxes overlap, which only the size of a miss depends on.
    area = 0
    for one in first:
        for other in second:
            dx = min(one[2], other[2]) - max(one[0], other[0])
            dy = min(one[3], other[3]) - max(one[1], other[1])
            if dx > 0 and dy > 0:
                area += dx * dy
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF with the OVERLAP layer")
    parser.add_argument("--cells", required=True, help="cell LEF that defines the row site")
    parser.add_argument("--site", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the top")
    parser.add_argument("--cell", default="ecrx_top")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--expect", choices=["clear", "overlap"], required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    tech = Tech()
    for lef in (args.tech, args.cells, args.lef):
        if not Path(lef).is_file():
            sys.exit(f"keepout_placement: {lef} is missing")
        tech.readLef(lef)
    db = tech.getDB()
    dbu = db.getTech().getDbUnitsPerMicron()
    master = db.findMaster(args.cell)
    site = next((site for lib in db.getLibs() for site in lib.getSites() if site.getName() == args.site), None)
    if master is None or site is None:
        sys.exit(f"keepout_placement: no master {args.cell} or no site {args.site}")

    # Keep-out from the outline, and stand-ins of its size
    width, height = master.getWidth(), master.getHeight()
    x0 = int(round(width - width * KEEPOUT_WIDTH))
    y0 = int(round(height - height * KEEPOUT_HEIGHT))
    site_width, row_height = site.getWidth(), site.getHeight()
    row_x0 = -(-x0 // site_width) * site_width
    row_y0 = -(-y0 // row_height) * row_height
    sites = (width - row_x0) // site_width
    rows = (height - row_y0) // row_height

    def um(value):
        return f"{value / dbu:.6f}".rstrip("0").rstrip(".")

    standin_lef(args.out / "standin_block.lef", "keepout_block",
                ["  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {um(width - x0)} BY {um(height - y0)} ;"])
    standin_lef(args.out / "standin_rows.lef", "keepout_rows",
                ["  CLASS CORE ;", "  ORIGIN 0 0 ;", f"  SIZE {um(sites * site_width)} BY {um(rows * row_height)} ;",
                 "  SYMMETRY X Y ;", f"  SITE {args.site} ;"])
    tech.readLef(str(args.out / "standin_block.lef"))
    tech.readLef(str(args.out / "standin_rows.lef"))
    overlap_layer = any(layer.getType() == "OVERLAP" for layer in db.getTech().getLayers())
    declared = [box for box in master.getObstructions() if box.getTechLayer().getType() == "OVERLAP"]
    print(f"keepout_placement: {args.cell} {um(width)} x {um(height)} um, {len(declared)} OVERLAP boxes, "
          f"keep-out x {um(x0)}..{um(width)}, y {um(y0)}..{um(height)}")
    print(f"keepout_placement: block stand-in {um(width - x0)} x {um(height - y0)} um, "
          f"row stand-in {um(sites * site_width)} x {um(rows * row_height)} um ({sites} sites, {rows} rows)")

    # Chip of the block alone, rows over its outline
    netlist = args.out / "chip.v"
    netlist.write_text(f"module chip ();\n  {args.cell} u_block ();\nendmodule\n")
    design = Design(tech)
    design.readVerilog(str(netlist))
    design.link("chip")
    block = design.getBlock()

    def tcl(command):
        return design.evalTclString(
            f'if {{[catch {{{command}}} message]}} {{set message "failed: $message"}} else {{set message "passed"}}')

    result = tcl(f"initialize_floorplan -die_area {{0 0 {um(width)} {um(height)}}} "
                 f"-core_area {{0 0 {um(width)} {um(height)}}} -site {args.site}")
    if result != "passed":
        sys.exit(f"keepout_placement: initialize_floorplan {result}")
    result = tcl("place_inst -name u_block -origin {0 0} -orientation R0 -status FIRM")
    if result != "passed":
        sys.exit(f"keepout_placement: place_inst {result}")
    block_inst = block.findInst("u_block")

    # The corner, and one site west and one row south of it
    places = {"corner": (0, 0), "one site west": (-site_width, 0), "one row south": (0, -row_height)}
    found = {}
    for label, (dx, dy) in places.items():
        standin = odb.dbInst.create(block, db.findMaster("keepout_block"), "u_sensor")
        standin.setLocation(x0 + dx, y0 + dy)
        standin.setPlacementStatus("FIRM")
        shared = shared_area(footprint(block_inst, overlap_layer), footprint(standin, overlap_layer))
        boxed = shared_area([rectangle(block_inst.getBBox())], [rectangle(standin.getBBox())])
        block_check = tcl("check_placement -verbose")
        odb.dbInst.destroy(standin)

        standin = odb.dbInst.create(block, db.findMaster("keepout_rows"), "u_sensor_rows")
        standin.setLocation(row_x0 + dx, row_y0 + dy)
        standin.setPlacementStatus("FIRM")
        rows_check = tcl("check_placement -verbose")
        odb.dbInst.destroy(standin)

        found[label] = (shared, boxed, block_check, rows_check)
        print(f"keepout_placement: {label:14s} footprint overlap {shared / dbu / dbu:10.3f} um2, "
              f"SIZE box overlap {boxed / dbu / dbu:10.3f} um2, check_placement block stand-in "
              f"{'passed' if block_check == 'passed' else 'failed'}, row stand-in "
              f"{'passed' if rows_check == 'passed' else 'failed'}")

    # check_placement lets two blocks overlap, so only the row stand-in is judged by it
    corner, controls = found["corner"], [found[label] for label in places if label != "corner"]
    if args.expect == "clear":
        misses = []
        if corner[0] > 0 or corner[3] != "passed":
            misses.append("the corner stand-in overlaps the block")
        if any(shared == 0 or rows_check == "passed" for shared, _, _, rows_check in controls):
            misses.append("a stand-in moved into the block was not found overlapping")
    else:
        misses = [] if corner[0] > 0 and corner[3] != "passed" else ["the corner stand-in was not found overlapping"]
    if misses:
        sys.exit("keepout_placement: FAIL, " + "; ".join(misses))
    state = "clear of the block" if args.expect == "clear" else "overlapping the block"
    print(f"keepout_placement: PASS, the corner stand-in is {state}, as expected")


if __name__ == "__main__":
    main()
