#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wire_digest.py    Per-net wire digests and their comparison
# ------------------------------------------------------------------------------
# digest runs under openroad -python, compare under any Python.

import argparse
import hashlib
import sys
from pathlib import Path

HEADER = "net\traw\tshapes\tlength_dbu\tvias\tsegments"


def digest(args):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, str(args.odb)) is None:
        sys.exit(f"wire_digest: {args.odb} could not be read")
    block = db.getChip().getBlock()

    lines = [HEADER]
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            lines.append(f"{net.getName()}\t-\t-\t0\t0\t0")
            continue

        # Raw encoding, as the router wrote it
        raw = hashlib.sha1()
        for index in range(wire.length()):
            raw.update(f"{wire.getOpcode(index)} {wire.getData(index)};".encode())
        # Drawn geometry, whatever the order of the encoding
        shapes = []
        length = 0
        vias = 0
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    via = box.getTechVia() or box.getVia()
                    name = via.getName() if via else "?"
                    shapes.append(f"V {name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
                else:
                    layer = box.getTechLayer().getName()
                    shapes.append(f"W {layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
                    length += max(box.getDX(), box.getDY())
        drawn = hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest()
        lines.append(f"{net.getName()}\t{raw.hexdigest()}\t{drawn}\t{length}\t{vias}\t{len(shapes) - vias}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wire_digest: {len(lines) - 1} nets of {args.odb} written to {args.out}")


def read_digest(path):
    text = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not text or text[0] != HEADER:
        sys.exit(f"wire_digest: {path} is not a wire digest")
    nets = {}
    for line in text[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"wire_digest: {path} holds a line that is not a digest row: {line}")
        nets[fields[0]] = fields[1:]
    return nets


def compare(args):
    before = read_digest(args.before)
    after = read_digest(args.after)
    touched = set()
    if args.touched:
        lines = Path(args.touched).read_text().splitlines()
        touched = {line.strip() for line in lines if line.strip() and not line.startswith("#")}

    kept = []
    redrawn = []
    rerouted = []
    unrouted = []
    changed = []
    bare = []
    for name, old in before.items():
        new = after.get(name)
        if new is None:
            continue
        if old[0] == "-" and new[0] == "-":
            bare.append(name)
        elif new[0] == "-":
            unrouted.append(name)
        elif name in touched:
            rerouted.append(name)
        elif new[0] == old[0]:
            kept.append(name)
        elif new[1] == old[1]:
            redrawn.append(name)
        else:
            changed.append(name)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    new_unrouted = [name for name in added if after[name][0] == "-"]

    routed_after = sum(1 for fields in after.values() if fields[0] != "-")
    print(f"nets before {len(before)}, after {len(after)}, routed after {routed_after}")
    print(f"untouched nets with the same wires {len(kept)}")
    print(f"untouched nets with the same shapes in another encoding {len(redrawn)}")
    print(f"touched nets routed again {len(rerouted)}")
    print(f"new nets {len(added)}, removed nets {len(removed)}")
    print(f"nets without wires before and after {len(bare)}")
    print(f"nets that lost their wires {len(unrouted)}, new nets without wires {len(new_unrouted)}")
    print(f"untouched nets whose wires changed {len(changed)}")
    for name in changed[: args.list]:
        old, new = before[name], after[name]
        print(f"  changed {name}: length {old[2]} -> {new[2]} dbu, vias {old[3]} -> {new[3]}")
    if args.changed_out:
        Path(args.changed_out).write_text("".join(f"{name}\n" for name in changed))

    if changed or unrouted or new_unrouted:
        print("wire_digest: FAIL")
        sys.exit(1)
    print("wire_digest: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("digest")
    one.add_argument("--odb", type=Path, required=True)
    one.add_argument("--out", type=Path, required=True)
    two = commands.add_parser("compare")
    two.add_argument("--before", type=Path, required=True)
    two.add_argument("--after", type=Path, required=True)
    two.add_argument("--touched", type=Path)
    two.add_argument("--changed-out", type=Path)
    two.add_argument("--list", type=int, default=20)
    args = parser.parse_args()
    if args.command == "digest":
        digest(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
