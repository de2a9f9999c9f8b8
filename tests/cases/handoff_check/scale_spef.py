#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scale_spef.py    SPEF copy with some nets' capacitance scaled
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--net", required=True, help="regular expression that a whole net name matches")
parser.add_argument("--factor", required=True, type=float)
args = parser.parse_args()

pattern = re.compile(args.net)
names = {}
scaled = 0
inside = False
section = None
lines = []
with args.spef.open() as reader:
    for line in reader:
        fields = line.split()

        # Name map, then each net's total and its capacitances
        if fields and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2 and section is None:
            names[fields[0]] = fields[1]
        elif fields[:1] == ["*D_NET"]:
            section = "net"
            inside = pattern.fullmatch(names.get(fields[1], fields[1])) is not None
            if inside:
                scaled += 1
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}\n"
        elif fields[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = fields[0] if fields[0] != "*END" else "net"
        elif inside and section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields) + "\n"
        lines.append(line)

if not scaled:
    sys.exit(f"scale_spef: no net of {args.spef} matches {args.net}")
args.out.write_text("".join(lines))
print(f"scale_spef: {scaled} nets scaled by {args.factor:g} in {args.out}")
