#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# view_derate.py    Whether write_timing_model leaves the derates out
# ------------------------------------------------------------------------------
# The top's constraints derate the partition views' delay arcs, on the ground
# that write_timing_model applies no set_timing_derate. This compares the
# models of one case written without and with the derates: every number must
# be equal, else the views would carry a derate and the top would apply it a
# second time. It also needs at least one clock-to-output table, so that an
# empty or cut model cannot pass.

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")


def tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"view_derate: cannot read {path}: {error}")
    rows = [line.strip() for line in text.splitlines() if line.strip().startswith("values(")]
    return text, [[float(x) for x in NUMBER.findall(row)] for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plain", required=True, help="model written without derates")
    parser.add_argument("--derated", required=True, help="model written with the derates")
    parser.add_argument("--plain-log", required=True, help="report of the session without derates")
    parser.add_argument("--derated-log", required=True, help="report of the session with the derates")
    args = parser.parse_args()
    # The derates must have taken hold in the session whose model is compared
    arrivals = []
    for log in (args.plain_log, args.derated_log):
        found = re.findall(r"^q \(output\)\s+INF\s+(\d+\.\d+)", open(log).read(), re.M)
        if len(found) != 1:
            sys.exit(f"view_derate: FAIL, no arrival at q in {log}")
        arrivals.append(float(found[0]))
    if arrivals[1] < arrivals[0] * 1.05:
        sys.exit(f"view_derate: FAIL, the derates did not take hold in the session "
                 f"({arrivals[0]:.3f} and {arrivals[1]:.3f} ps at q)")
    plain_text, plain = tables(args.plain)
    derated_text, derated = tables(args.derated)
    if "timing_type : rising_edge" not in plain_text or "timing_type : rising_edge" not in derated_text:
        sys.exit("view_derate: FAIL, a model has no clock-to-output arc")
    if len(plain) != len(derated) or not plain:
        sys.exit(f"view_derate: FAIL, the models hold {len(plain)} and {len(derated)} tables")
    worst = 0.0
    for a, b in zip(plain, derated):
        if len(a) != len(b):
            sys.exit("view_derate: FAIL, two tables differ in size")
        for x, y in zip(a, b):
            worst = max(worst, abs(x - y))
    if worst > 1e-6:
        sys.exit(f"view_derate: FAIL, the derated model differs by up to {worst:.3f} ps: "
                 "write_timing_model applies the derates, and the top would apply them again")
    print(f"view_derate: PASS, q at {arrivals[0]:.3f} ps without and {arrivals[1]:.3f} ps with the derates, "
          f"{len(plain)} tables equal in the two models; "
          "the views carry no derate and the top derates their arcs")


if __name__ == "__main__":
    main()
