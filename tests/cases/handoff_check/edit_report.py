#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# edit_report.py    Sign-off report copy with one figure changed
# ------------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--add", metavar="FIGURE=AMOUNT", help="add an amount to a figure")
parser.add_argument("--drop", metavar="FIGURE", help="leave a figure out")
args = parser.parse_args()

report = json.loads(args.report.read_text())
figures = report["figures"]
if args.add:
    name, amount = args.add.split("=")
    if name not in figures:
        sys.exit(f"edit_report: {args.report} has no figure {name}")
    figures[name] += float(amount)
if args.drop:
    if figures.pop(args.drop, None) is None:
        sys.exit(f"edit_report: {args.report} has no figure {args.drop}")
args.out.write_text(json.dumps(report, indent=1))
print(f"edit_report: {args.out}")
