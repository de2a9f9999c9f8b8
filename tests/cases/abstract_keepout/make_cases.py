#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py    GDS and technology inputs of the keep-out check
# ------------------------------------------------------------------------------
# Run with a Python that has the klayout module. The layouts match the
# 60 x 20 um macro of the LEF cases beside this file, whose keep-out is
# x 50..60, y 12..20 um.

import argparse
from pathlib import Path

import klayout.db as kdb

# Layer and datatype as the kit's layer map names them
M1, V1, M2, M2_PIN = (19, 0), (21, 0), (20, 0), (20, 251)
WELL, MARKER, BOUNDARY = (1, 0), (31, 0), (100, 0)
M1_UNNAMED = (19, 7)


def layout_case(path, extra):
    layout = kdb.Layout()
    layout.dbu = 0.00025

    def layer(pair):
        return layout.layer(*pair)

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    # Child cell placed several times, so that the check must flatten
    stub = layout.create_cell("stub")
    stub.shapes(layer(M1)).insert(box(0, 0, 1, 0.2))
    stub.shapes(layer(V1)).insert(box(0.4, 0.05, 0.45, 0.1))
    stub.shapes(layer(M2)).insert(box(0.3, 0, 0.5, 1))

    top = layout.create_cell("keepout_case")
    for x, y in ((5, 5), (40, 15), (58, 2), (48.9, 18.9)):
        top.insert(kdb.DCellInstArray(stub.cell_index(), kdb.DTrans(kdb.DVector(x, y))))
    top.shapes(layer(M2_PIN)).insert(box(0, 10, 0.5, 10.1))
    top.shapes(layer(M2_PIN)).insert(kdb.DText("a", 0.25, 10.05))

    # Base layer, marker and label over the keep-out, which the check leaves out
    top.shapes(layer(WELL)).insert(box(0, 0, 60, 20))
    top.shapes(layer(MARKER)).insert(box(50, 12, 60, 20))
    top.shapes(layer(BOUNDARY)).insert(box(0, 0, 60, 20))
    top.shapes(layer(M2_PIN)).insert(kdb.DText("label", 55, 16))

    extra(layout, top, stub, layer, box)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, type=Path, help="technology LEF with the OVERLAP layer")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    layout_case(args.out / "good.gds", lambda *_: None)

    # A copy of the child cell inside the keep-out
    layout_case(args.out / "shape_in_keepout.gds",
                lambda layout, top, stub, layer, box:
                top.insert(kdb.DCellInstArray(stub.cell_index(), kdb.DTrans(kdb.DVector(52, 15)))))

    # M1 east of the outline, under no obstruction
    layout_case(args.out / "shape_outside.gds",
                lambda layout, top, stub, layer, box: top.shapes(layer(M1)).insert(box(60.5, 2, 61, 3)))

    # M1 on a datatype that the layer map does not name
    layout_case(args.out / "unnamed_purpose.gds",
                lambda layout, top, stub, layer, box: top.shapes(layer(M1_UNNAMED)).insert(box(10, 2, 11, 3)))

    # Technology LEF with one of the kit's rules changed
    text = args.tech.read_text()
    rule = " WIDTH 0.018 ;"
    if rule not in text:
        raise SystemExit(f"make_cases: '{rule.strip()}' not found in {args.tech}")
    (args.out / "tech_changed.lef").write_text(text.replace(rule, " WIDTH 0.020 ;", 1))
    print(f"make_cases: GDS and technology cases in {args.out}")


if __name__ == "__main__":
    main()
