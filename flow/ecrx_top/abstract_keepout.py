#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_keepout.py    Top abstract with the keep-out cut out
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Northeast keep-out, as fractions of the outline
KEEPOUT_WIDTH  = 1 / 6
KEEPOUT_HEIGHT = 2 / 5

OVERLAP = "OVERLAP"


def fail(message):
    sys.exit(f"abstract_keepout: {message}")


def tech_layers(path):
    """Layer names and types of a technology LEF, in its order."""
    layers = []
    current = None
    for line in path.read_text().split("\n"):
        code = line.split("#", 1)[0]
        start = re.match(r"^LAYER\s+(\S+)\s*$", code)
        if start:
            current = start.group(1)
            layers.append([current, None])
            continue
        kind = re.match(r"^\s*TYPE\s+(\w+)\s*;", code)
        if kind and current is not None and layers[-1][1] is None:
            layers[-1][1] = kind.group(1)
        if current is not None and re.match(rf"^END\s+{re.escape(current)}\s*$", code):
            current = None
    if not layers or any(kind is None for _, kind in layers):
        fail(f"cannot read the layers of {path}")
    return layers


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract as write_abstract_lef wrote it")
    parser.add_argument("--tech", required=True, type=Path, help="technology LEF with the OVERLAP layer")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.lef, args.tech):
        if not path.is_file():
            fail(f"{path} is missing")
    layers = tech_layers(args.tech)
    kinds = dict(layers)
    if kinds.get(OVERLAP) != "OVERLAP":
        fail(f"{args.tech} declares no layer {OVERLAP} of TYPE OVERLAP")

    lines = args.lef.read_text().split("\n")
    text = "\n".join(lines)

    # Units and outline
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if not units or len(macros) != 1 or not size:
        fail(f"{args.lef} needs UNITS, one MACRO and its SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"ORIGIN {origin.group(1)} {origin.group(2)} is not handled")
    dbu = int(units.group(1))

    def to_dbu(word):
        value = float(word) * dbu
        if abs(value - round(value)) > 1e-6:
            fail(f"{word} is off the {1 / dbu} um grid")
        return int(round(value))

    def um(value):
        return f"{value / dbu:.6f}".rstrip("0").rstrip(".")

    width, height = to_dbu(size.group(1)), to_dbu(size.group(2))
    outline = (0, 0, width, height)
    keepout = (int(round(width - width * KEEPOUT_WIDTH)), int(round(height - height * KEEPOUT_HEIGHT)),
               width, height)
    x0, y0 = keepout[0], keepout[1]

    # Obstructions, each of which must be the whole outline
    starts = [k for k, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{args.lef} has {len(starts)} OBS sections, expected one")
    start = starts[0]
    end = next((k for k in range(start + 1, len(lines)) if lines[k].strip() == "END"), None)
    if end is None:
        fail("the OBS section has no END")
    blocked = []
    layer = None
    for number in range(start + 1, end):
        words = lines[number].split()
        if words[:1] == ["LAYER"] and len(words) == 3 and words[2] == ";":
            layer = words[1]
            if layer not in kinds:
                fail(f"line {number + 1}: layer {layer} is not in {args.tech}")
            blocked.append(layer)
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and layer is not None:
            box = tuple(to_dbu(word) for word in words[1:5])
            if box != outline:
                fail(f"line {number + 1}: obstruction {' '.join(words[1:5])} on {layer} is not the whole "
                     f"outline, and cutting it would change what the abstract blocks elsewhere")
        else:
            fail(f"line {number + 1}: cannot read '{lines[number].strip()}' in OBS")
    if not blocked:
        fail("the OBS section blocks no layer")

    # Pins stay as written, so none may reach into the keep-out
    inside_pins = []
    pin = None
    for number, line in enumerate(lines[:start], 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words[:1] in (["RECT"], ["POLYGON"]):
            points = [to_dbu(word) for word in words[1:-1] if word != "MASK"]
            xs, ys = points[0::2], points[1::2]
            if overlaps((min(xs), min(ys), max(xs), max(ys)), keepout):
                inside_pins.append(f"{pin} (line {number})")
    if inside_pins:
        fail(f"pins in the keep-out: {', '.join(inside_pins[:10])}")

    # Cut layers under a blocked metal are blocked with it
    order = [name for name, _ in layers]
    wanted = set(blocked)
    for index, (name, kind) in enumerate(layers):
        if kind != "CUT":
            continue
        above = next((upper for upper, upper_kind in layers[index + 1:] if upper_kind == "ROUTING"), None)
        if above in wanted:
            wanted.add(name)

    section = ["  OBS",
               f"    LAYER {OVERLAP} ;",
               f"     POLYGON 0 0 {um(width)} 0 {um(width)} {um(y0)} {um(x0)} {um(y0)} "
               f"{um(x0)} {um(height)} 0 {um(height)} ;"]
    for name in sorted(wanted, key=order.index):
        section += [f"    LAYER {name} ;",
                    f"     RECT 0 0 {um(width)} {um(y0)} ;",
                    f"     RECT 0 {um(y0)} {um(x0)} {um(height)} ;"]
    section.append("  END")
    comment = ["# Obstructions and footprint cover the outline less the northeast keep-out,",
               "# as written by flow/ecrx_top/abstract_keepout.py"]
    result = lines[:start] + comment + section + lines[end + 1:]
    args.out.write_text("\n".join(result))

    added = sorted(wanted - set(blocked), key=order.index)
    print(f"abstract_keepout: {macros[0]} {um(width)} x {um(height)} um, keep-out x {um(x0)}..{um(width)}, "
          f"y {um(y0)}..{um(height)}")
    print(f"abstract_keepout: {len(wanted)} layers blocked outside the keep-out ({len(blocked)} as written, "
          f"{' '.join(added) or 'none'} added), footprint on {OVERLAP}, pins unchanged")


if __name__ == "__main__":
    main()
