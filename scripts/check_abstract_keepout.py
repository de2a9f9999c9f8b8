#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract_keepout.py    Top abstract and GDS against the keep-out
# ------------------------------------------------------------------------------
# Run with a Python that has the klayout module.

import argparse
import difflib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

import klayout.db as kdb

# Northeast keep-out, as fractions of the outline
KEEPOUT_WIDTH  = 1 / 6
KEEPOUT_HEIGHT = 2 / 5

# Shapes listed for each layer and kind of problem; counting stops there
PROBLEM_LIMIT = 200

OVERLAP_BLOCK = ["LAYER OVERLAP", "TYPE OVERLAP ;", "END OVERLAP"]


class Unreadable(Exception):
    pass


# ==============================================================================
# LEF reading
# ==============================================================================

def tokens(path):
    """Words of a LEF file with their line numbers, comments removed."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    found = []
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"#]+|"', text):
        word = match.group(0)
        if word.startswith("#"):
            continue
        if word == '"':
            raise Unreadable(f"{path} line {text.count(chr(10), 0, match.start()) + 1}: unterminated string")
        found.append((word, text.count("\n", 0, match.start()) + 1))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def error(self, message):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise Unreadable(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            self.error("unexpected end of file")
        self.index += 1
        return self.words[self.index - 1][0]

    def expect(self, word):
        found = self.take()
        if found != word:
            self.error(f"expected {word}, found {found}")

    def statement(self):
        """Words up to the closing semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        """Everything up to END name."""
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def read_tech(path):
    """Layer names and types of a technology LEF, in order."""
    reader = Reader(path)
    layers = []
    statements = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                  "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "FIXEDMASK"}
    blocks = {"VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"}
    while reader.peek() is not None:
        word = reader.take()
        if word in statements:
            reader.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_block(word)
        elif word in blocks:
            reader.skip_block(reader.take())
        elif word == "LAYER":
            name = reader.take()
            kind = None
            while not (reader.peek() == "END" and reader.index + 1 < len(reader.words)
                       and reader.words[reader.index + 1][0] == name):
                inner = reader.take()
                if inner == "TYPE" and kind is None:
                    kind = reader.take()
            reader.take()
            reader.take()
            if kind is None:
                reader.error(f"layer {name} has no TYPE")
            layers.append((name, kind))
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        else:
            reader.error(f"cannot read '{word}'")
    if not layers:
        raise Unreadable(f"{path} declares no layer")
    return layers


def microns(reader, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.error(f"'{word}' is not a number")


def read_geometry(reader, shapes, layer_names):
    """LAYER, RECT and POLYGON statements up to END, into shapes[layer]."""
    layer = None
    while True:
        word = reader.take()
        if word == "END":
            return
        if word == "LAYER":
            words = reader.statement()
            layer = words[0]
            if layer not in layer_names:
                reader.error(f"layer {layer} is not in the technology LEF")
            shapes.setdefault(layer, [])
        elif word in ("RECT", "POLYGON"):
            words = reader.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None:
                reader.error(f"{word} before any LAYER")
            points = [microns(reader, value) for value in words]
            if (word == "RECT" and len(points) != 4) or (word == "POLYGON" and (len(points) < 6 or len(points) % 2)):
                reader.error(f"{word} with {len(points)} coordinates")
            if word == "RECT":
                points = [points[0], points[1], points[2], points[1], points[2], points[3], points[0], points[3]]
            shapes[layer].append(list(zip(points[0::2], points[1::2])))
        elif word == "CLASS":
            reader.statement()
        else:
            reader.error(f"cannot read '{word}' in geometry, only LAYER, RECT and POLYGON are handled")


def read_macro_lef(path, layer_names):
    reader = Reader(path)
    macros = []
    units = Decimal(100)
    pin_statements = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "ANTENNAMODEL"}
    while reader.peek() is not None:
        word = reader.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while True:
                word = reader.take()
                if word == "END":
                    reader.expect("UNITS")
                    break
                words = reader.statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = microns(reader, words[1])
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        elif word == "MACRO":
            macro = {"name": reader.take(), "units": units, "size": None, "origin": (0, 0), "pins": {},
                     "obstructions": {}}
            while True:
                word = reader.take()
                if word == "END":
                    if reader.take() != macro["name"]:
                        reader.error("END does not close the MACRO")
                    break
                if word == "SIZE":
                    words = reader.statement()
                    if len(words) != 3 or words[1] != "BY":
                        reader.error("SIZE must read SIZE w BY h")
                    macro["size"] = (microns(reader, words[0]), microns(reader, words[2]))
                elif word == "ORIGIN":
                    words = reader.statement()
                    macro["origin"] = tuple(microns(reader, value) for value in words)
                elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"):
                    reader.statement()
                elif word == "PIN":
                    pin = reader.take()
                    shapes = macro["pins"].setdefault(pin, {})
                    while True:
                        word = reader.take()
                        if word == "END":
                            if reader.take() != pin:
                                reader.error(f"END does not close PIN {pin}")
                            break
                        if word == "PORT":
                            read_geometry(reader, shapes, layer_names)
                        elif word in pin_statements or word.startswith("ANTENNA"):
                            reader.statement()
                        else:
                            reader.error(f"cannot read '{word}' in PIN {pin}")
                elif word == "OBS":
                    read_geometry(reader, macro["obstructions"], layer_names)
                else:
                    reader.error(f"cannot read '{word}' in MACRO {macro['name']}")
            macros.append(macro)
        else:
            reader.error(f"cannot read '{word}'")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no SIZE")
    if macro["origin"] != (0, 0):
        raise Unreadable(f"{path}: ORIGIN {macro['origin']} is not handled")
    return macro


def tech_additions(kit_path, derived_path):
    """Lines that the derived technology LEF adds to the kit's, or a fault."""
    try:
        kit = Path(kit_path).read_text().split("\n")
        derived = Path(derived_path).read_text().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read a technology LEF: {error}")
    faults = []
    for operation, first, last, other_first, other_last in difflib.SequenceMatcher(None, kit, derived,
                                                                                    autojunk=False).get_opcodes():
        if operation == "equal":
            continue
        if operation != "insert":
            faults.append(f"kit lines {first + 1}-{last} changed or removed")
            continue
        for line in derived[other_first:other_last]:
            code = line.split("#", 1)[0].strip()
            if code and code not in OVERLAP_BLOCK:
                faults.append(f"'{line.strip()}' added")
    return faults


# ==============================================================================
# Geometry
# ==============================================================================

def region(points_list, scale):
    shapes = kdb.Region()
    for points in points_list:
        converted = []
        for x, y in points:
            gx, gy = x * scale, y * scale
            if gx != int(gx) or gy != int(gy):
                raise Unreadable(f"point {x} {y} is off the GDS grid")
            converted.append(kdb.Point(int(gx), int(gy)))
        shapes.insert(kdb.Polygon(converted))
    return shapes.merged()


def gds_layers(layer_map_path, metal_layers):
    """GDS layer and datatype of every metal and via layer, pins included."""
    try:
        text = Path(layer_map_path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {layer_map_path}: {error}")
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable(f"{layer_map_path} holds no layer map")
    found = {}
    for name, number, datatype in entries:
        base, _, purpose = name.partition(".")
        if base in metal_layers and purpose in ("", "PIN"):
            found[(int(number), int(datatype))] = base
    return found


def shape_problems(cell, layer_index, area, limit):
    """Shapes of a layer, flattened, that overlap an area; up to limit of them."""
    problems = set()
    pieces = [kdb.Region(piece) for piece in area.decompose_trapezoids_to_region().each()]
    for piece in pieces:
        iterator = cell.begin_shapes_rec_overlapping(layer_index, piece.bbox())
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                polygon = shape.polygon
                if polygon is None:
                    raise Unreadable(f"a {shape} in {iterator.cell().name} has no area to check")
                placed = polygon.transformed(iterator.trans())
                if not (kdb.Region(placed) & piece).is_empty():
                    problems.add((iterator.cell().name, placed.bbox()))
                    if len(problems) >= limit:
                        return sorted(problems, key=lambda found: (found[1].left, found[1].bottom))
            iterator.next()
    return sorted(problems, key=lambda found: (found[1].left, found[1].bottom))


# ==============================================================================
# Checks
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the top")
    parser.add_argument("--tech", required=True, help="technology LEF with the OVERLAP layer")
    parser.add_argument("--kit-tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    failures = []

    def judge(ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {message}")
        if not ok:
            failures.append(message)

    # Technology
    layers = read_tech(args.tech)
    kit_layers = read_tech(args.kit_tech)
    kinds = dict(layers)
    overlap_names = [name for name, kind in layers if kind == "OVERLAP"]
    new_layers = [layer for layer in layers if layer not in kit_layers]
    faults = tech_additions(args.kit_tech, args.tech)
    judge(not faults and len(new_layers) == 1 and new_layers[0][1] == "OVERLAP"
          and [layer for layer in layers if layer not in new_layers] == kit_layers,
          f"technology LEF adds {', '.join(f'{name} ({kind})' for name, kind in new_layers) or 'no layer'} to the kit's"
          + (f": {'; '.join(faults[:5])}" if faults else ""))

    # Abstract
    macro = read_macro_lef(args.lef, kinds)
    width, height = macro["size"]
    units = macro["units"]
    if width * units != int(width * units) or height * units != int(height * units):
        raise Unreadable(f"SIZE {width} BY {height} is off the LEF database grid of {units} a micron")
    width_dbu, height_dbu = int(width * units), int(height * units)
    keepout_um = (Decimal(int(round(width_dbu - width_dbu * KEEPOUT_WIDTH))) / units,
                  Decimal(int(round(height_dbu - height_dbu * KEEPOUT_HEIGHT))) / units, width, height)
    print(f"info  {macro['name']} {width} x {height} um, keep-out x {keepout_um[0]}..{width}, "
          f"y {keepout_um[1]}..{height} um")

    # GDS, flattened from the top cell down
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        raise Unreadable(f"{args.gds} has top cells {[cell.name for cell in tops]}, expected {macro['name']}")
    top = tops[0]
    scale = Decimal(1) / Decimal(str(layout.dbu))
    if scale != int(scale):
        raise Unreadable(f"GDS unit {layout.dbu} um is not a whole fraction of a micron")

    def corners(box):
        return [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]

    outline = region([corners((0, 0, width, height))], scale)
    keepout = region([corners(keepout_um)], scale)

    def um(value):
        return f"{value * layout.dbu:.3f}"

    def where(box):
        return f"({um(box.left)}, {um(box.bottom)})-({um(box.right)}, {um(box.top)})"

    # No obstruction or pin of any layer in the keep-out
    inside = []
    for layer, shapes in macro["obstructions"].items():
        if not (region(shapes, scale) & keepout).is_empty():
            inside.append(f"obstruction on {layer}")
    for pin, by_layer in macro["pins"].items():
        for layer, shapes in by_layer.items():
            if not (region(shapes, scale) & keepout).is_empty():
                inside.append(f"pin {pin} on {layer}")
    judge(not inside, f"LEF obstructions and pins in the keep-out: {len(inside)}"
          + (f" ({', '.join(inside[:10])})" if inside else ""))

    # Footprint on the OVERLAP layer
    wanted = outline - keepout
    for name in overlap_names:
        footprint = region(macro["obstructions"].get(name, []), scale)
        judge(not footprint.is_empty() and (footprint ^ wanted).is_empty(),
              f"{name} footprint is the outline less the keep-out ({footprint.area() * layout.dbu ** 2:.3f} um2 "
              f"against {wanted.area() * layout.dbu ** 2:.3f} um2)")
    judge(len(overlap_names) == 1, f"layers of TYPE OVERLAP in the technology LEF: {len(overlap_names)}")

    # Metal and via shapes of the GDS, every datatype that the kit's map names
    metal_layers = {name for name, kind in layers if kind in ("ROUTING", "CUT")}
    mapped = gds_layers(args.layer_map, metal_layers)
    unmapped = sorted(metal_layers - set(mapped.values()))
    numbers = {number for number, _ in mapped}
    skipped = set()
    by_layer = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = mapped.get((info.layer, info.datatype))
        if name is not None:
            by_layer.setdefault(name, []).append(index)
            continue
        if info.layer in numbers:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                if not iterator.shape().is_text():
                    raise Unreadable(f"GDS layer {info.layer}/{info.datatype} holds shapes on a purpose that the "
                                     f"layer map does not name")
                iterator.next()
        skipped.add(f"{info.layer}/{info.datatype}")
    print(f"info  metal and via layers read: {' '.join(sorted(by_layer, key=lambda name: list(kinds).index(name)))}")
    skipped = sorted(skipped, key=lambda pair: [int(part) for part in pair.split("/")])
    print(f"info  GDS layers left out (base layers, markers, text): {' '.join(skipped)}")
    if unmapped:
        print(f"info  no GDS layer in the kit's map, so not read: {' '.join(sorted(unmapped))}")

    gds_problems = []
    print(f"info  {'layer':6s} {'GDS':>11s} {'uncovered um2':>14s} {'in keep-out':>12s} {'uncovered':>10s}")
    for name in sorted(by_layer, key=lambda name: list(kinds).index(name)):
        cover = region(macro["obstructions"].get(name, []), scale)
        for shapes in macro["pins"].values():
            cover += region(shapes.get(name, []), scale)
        cover = cover.merged()
        in_keepout, uncovered = [], []
        open_area = kdb.Region()
        for index in by_layer[name]:
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            open_area += (kdb.Region(extent) - cover) - keepout
            in_keepout += shape_problems(top, index, keepout, PROBLEM_LIMIT)
            uncovered += shape_problems(top, index, (kdb.Region(extent) - cover) - keepout, PROBLEM_LIMIT)
        pairs = ",".join(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in by_layer[name])
        counts = [f"{len(found)}{'+' if len(found) >= PROBLEM_LIMIT else ''}" for found in (in_keepout, uncovered)]
        print(f"info  {name:6s} {pairs:>11s} {open_area.merged().area() * layout.dbu ** 2:14.3f} "
              f"{counts[0]:>12s} {counts[1]:>10s}")
        for cell, box in in_keepout[:5]:
            print(f"      {name} shape of {cell} in the keep-out at {where(box)}")
        for cell, box in uncovered[:5]:
            print(f"      {name} shape of {cell} outside the obstructions and pins at {where(box)}")
        if in_keepout or uncovered:
            gds_problems.append(f"{name} {counts[0]} in the keep-out, {counts[1]} outside")
    judge(len(by_layer) > 0, f"GDS metal and via layers with shapes: {len(by_layer)}")
    judge(not gds_problems, "GDS shapes inside the obstructions and pins of their layer and out of the keep-out"
          + (f": {'; '.join(gds_problems)}" if gds_problems else ""))

    if failures:
        print(f"check_abstract_keepout: FAIL, {len(failures)} problems")
        return 1
    print("check_abstract_keepout: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"check_abstract_keepout: FAIL, {error}")
        sys.exit(1)
