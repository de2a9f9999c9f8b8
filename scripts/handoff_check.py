#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check.py    Hand-off views timed again against sign-off
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_check.tcl")
SIDES  = ["setup", "hold"]

PATTERNS = {
    "annotation": re.compile(r"^check annotation unannotated (\d+) partial (\d+) unloaded \d+$"),
    "slack":      re.compile(r"^check (setup|hold) wns (-?\d+\.\d+) violators (\d+)$"),
    "end":        re.compile(r"^check end$"),
}
WARNING = re.compile(r"^Warning (\d+): (.*)$")
ERROR   = re.compile(r"^Error\b.*$")

# Warnings that the views are known to give, with the reason
ALLOWED = {
    # The kit's full adders time some outputs from another output pin, and
    # the timer leaves those arcs out.
    "1212": re.compile(r".*\.lib(\.gz)? line \d+, timing group from output port\.$"),
    # The shift constraints hold the clock gates' SE pins unknown while
    # scan_en propagates 1 to them, and the timer says so once a gate.
    "1521": re.compile(r"^propagated logic value 1 differs from constraint value of X on pin \S+/SE\.$"),
}


# ==============================================================================
# One session
# ==============================================================================

def run(args, mode, sdc, corner, libs):
    log = args.out / f"{args.cell}_{mode}_{corner}.log"
    env = dict(os.environ, CHECK_CELL=args.cell, CHECK_NETLIST=str(args.netlist), CHECK_SPEF=str(args.spef),
               CHECK_SDC=sdc, CHECK_LIBS=libs)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return mode, corner, log, status


def judge(mode, corner, log, status):
    """Setup and hold WNS of one session in ps, and the problems in its log."""
    name = f"{mode} {corner}"
    slack = {}
    problems = []
    warnings = {}
    seen = set()
    for line in log.read_text(errors="replace").splitlines():
        if match := WARNING.match(line):
            allowed = ALLOWED.get(match.group(1))
            if not (allowed and allowed.match(match.group(2))):
                count, first = warnings.get(match.group(1), (0, line))
                warnings[match.group(1)] = (count + 1, first)
        elif ERROR.match(line):
            problems.append(f"{name}: {line}")
        if not line.startswith("check "):
            continue
        for key, pattern in PATTERNS.items():
            if match := pattern.match(line):
                break
        else:
            problems.append(f"{name}: unparsed line '{line}'")
            continue
        seen.add(key)
        if key == "annotation":
            unannotated, partial = int(match.group(1)), int(match.group(2))
            if unannotated or partial:
                problems.append(f"{name}: the SPEF leaves {unannotated} drivers unannotated "
                                f"and {partial} partly annotated")
        elif key == "slack":
            slack[match.group(1)] = float(match.group(2))

    for number, (count, first) in warnings.items():
        problems.append(f"{name}: {count} unexpected warnings {number}, the first: {first}")
    if status != 0:
        problems.append(f"{name}: sta ended with {status}, see {log}")
    for key in PATTERNS:
        if key not in seen:
            problems.append(f"{name}: the log has no {key} line")
    for side in SIDES:
        if side not in slack and "slack" in seen:
            problems.append(f"{name}: the log has no {side} WNS")
    return slack, problems


# ==============================================================================
# Sign-off figures
# ==============================================================================

def signoff_figures(path, modes, corners):
    """Setup and hold WNS in ps of each mode and corner, from a sign-off report."""
    if not path.is_file():
        sys.exit(f"handoff_check: missing sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        sys.exit(f"handoff_check: {path} has no figures ({error})")
    found = {}
    missing = []
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    missing.append(key)
                else:
                    found[(mode, corner, side)] = 1000.0 * figures[key]
    if missing:
        sys.exit(f"handoff_check: {path} has no figure {', '.join(missing)}")
    return found


def grouped(libs):
    """Liberty files by folder, in the order given."""
    folders = {}
    for lib in libs.split():
        folders.setdefault(str(Path(lib).parent), []).append(Path(lib).name)
    return ", ".join(f"{folder}/ ({len(names)} files)" if len(names) > 1 else f"{folder}/{names[0]}"
                     for folder, names in folders.items())


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True,
                        help="a mode and its constraints; {corner} in the path stands for the corner's name")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBERTY"), required=True,
                        help="corner name and its Liberty files, space separated")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off report.json of the level")
    parser.add_argument("--tolerance", required=True, type=float, help="ps either way")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    needed = [args.netlist, args.spef] + [Path(sdc.replace("{corner}", corner))
                                          for _, sdc in args.mode for corner, _ in args.corner]
    needed += [Path(lib) for _, libs in args.corner for lib in libs.split()]
    for path in needed:
        if not path.is_file():
            sys.exit(f"handoff_check: missing file {path}")
    for corner, libs in args.corner:
        if not libs.split():
            sys.exit(f"handoff_check: corner {corner} has no Liberty files")
    if shutil.which("sta") is None:
        sys.exit("handoff_check: sta is not on the path")
    reference = signoff_figures(args.signoff, [mode for mode, _ in args.mode], [corner for corner, _ in args.corner])

    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = [pool.submit(run, args, mode, sdc.replace("{corner}", corner), corner, libs)
                    for mode, sdc in args.mode for corner, libs in args.corner]
        results = {}
        for session in sessions:
            mode, corner, log, status = session.result()
            results[(mode, corner)] = judge(mode, corner, log, status)

    problems = [problem for _, found in results.values() for problem in found]
    header = f"{'Mode':<7}{'Corner':<8}{'Check':<7}{'Views':>10}{'Sign-off':>10}{'Difference':>12}  Verdict"
    rows = [header, "-" * len(header)]
    for (mode, corner), (slack, _) in results.items():
        for side in SIDES:
            signed = reference[(mode, corner, side)]
            if side not in slack:
                rows.append(f"{mode:<7}{corner:<8}{side:<7}{'none':>10}{signed:>10.1f}{'':>12}  FAIL")
                continue
            difference = slack[side] - signed
            verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
            rows.append(f"{mode:<7}{corner:<8}{side:<7}{slack[side]:>10.1f}{signed:>10.1f}{difference:>12.1f}  {verdict}")
            if verdict == "FAIL":
                problems.append(f"{mode} {corner}: {side} WNS {slack[side]:.1f} ps against sign-off's "
                                f"{signed:.1f} ps, {difference:+.1f} ps is outside the tolerance")

    lines = [f"Hand-off views of {args.cell} timed again", "",
             f"Netlist     {args.netlist}", f"Parasitics  {args.spef}", f"Sign-off    {args.signoff}",
             *[f"Mode        {mode} {sdc}" for mode, sdc in args.mode],
             *[f"Corner      {corner} {grouped(libs)}" for corner, libs in args.corner],
             "", f"WNS in ps. A figure passes within {args.tolerance:g} ps of sign-off's.", ""] + rows
    if problems:
        lines += ["", f"Problems ({len(problems)})", ""] + [f"FAIL  {problem}" for problem in problems[:200]]
        if len(problems) > 200:
            lines.append(f"FAIL  and {len(problems) - 200} more")
    verdict = "FAIL" if problems else "PASS"
    lines += ["", f"handoff_check: {args.cell} {verdict}"]

    (args.out / "handoff_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
