#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check.py    Final database and hand-off views timed against sign-off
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

SCRIPT   = Path(__file__).with_name("handoff_check.tcl")
SESSIONS = {"database": "openroad", "views": "sta"}
SIDES    = ["setup", "hold"]

# Figures of one session: key, name, kind. A slack or a transition passes
# within its tolerance, a total within the slack tolerance for each failing
# endpoint, and a count must be equal.
FIGURES = [
    ("setup_wns",        "setup WNS",               "slack"),
    ("hold_wns",         "hold WNS",                "slack"),
    ("setup_tns",        "setup TNS",               "total"),
    ("hold_tns",         "hold TNS",                "total"),
    ("setup_failing",    "setup failing endpoints", "count"),
    ("hold_failing",     "hold failing endpoints",  "count"),
    ("clock_transition", "clock transition",        "transition"),
    ("data_transition",  "data transition",         "transition"),
    ("timed",            "timed endpoints",         "count"),
    ("excepted",         "excepted endpoints",      "count"),
]
NAMES = {key: name for key, name, _ in FIGURES}

PATTERNS = {
    "annotation": re.compile(r"^check annotation unannotated (\d+) partial (\d+) unloaded \d+$"),
    "exceptions": re.compile(r"^check exceptions (\d+) excepted (\d+)$"),
    "slack":      re.compile(r"^check (setup|hold) wns (-?\d+\.\d+) tns (-?\d+\.\d+) failing (\d+)$"),
    "endpoints":  re.compile(r"^check endpoints timed (\d+)$"),
    "transition": re.compile(r"^check transition (clock|data) (\d+\.\d+) at (\S+)$"),
    "end":        re.compile(r"^check end$"),
}
WARNING = re.compile(r"^(?:Warning (\d+): |\[WARNING ([A-Z]+-\d+)\] )(.*)$")
ERROR   = re.compile(r"^(Error\b|\[ERROR ).*$")

# Warnings that the sessions are known to give, with the reason
ALLOWED = {
    # The kit's full adders time some outputs from another output pin, and
    # the timer leaves those arcs out.
    "STA-1212": re.compile(r".*\.lib(\.gz)? line \d+, timing group from output port\.$"),
    # The shift constraints hold the clock gates' SE pins unknown while
    # scan_en propagates 1 to them, and the timer says so once a gate.
    "STA-1521": re.compile(r"^propagated logic value 1 differs from constraint value of X on pin \S+/SE\.$"),
    # clk (964.5 ps) and pclk (10 ns) have no common period, and the timer
    # says so whenever a path search meets a path between them. Sign-off's own
    # timing sessions give the same warning.
    "STA-1010": re.compile(r"^No common period was found between clocks (clk and pclk|pclk and clk)\.$"),
    # The top holds its SRAMs only inside the partitions, so the kit's SRAM
    # model has no master in the top's database.
    "ORD-2056": re.compile(r"^The following 1 liberty cell\(s\) do not have LEF masters and will be marked "
                           r"as dont-use: fakeram7_256x32$"),
}


# ==============================================================================
# One session
# ==============================================================================

def run(args, session, mode, corner, sdc, libs):
    log = args.out / f"{args.cell}_{mode}_{corner}_{session}.log"
    design = {"CHECK_ODB": str(args.database)} if session == "database" else {"CHECK_NETLIST": str(args.netlist)}
    spef = args.database_spef if session == "database" else args.spef
    env = dict(os.environ, CHECK_CELL=args.cell, CHECK_SESSION=session, CHECK_MODE=mode, CHECK_SPEF=str(spef),
               CHECK_SDC=sdc, CHECK_LIBS=libs, **design)
    command = [SESSIONS[session], "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"a time-out of {args.timeout} s"
    return judge(f"{mode} {corner} {session}", log, status)


def judge(name, log, status):
    """Figures of one session, in ps and counts, and the problems in its log."""
    figures = {}
    problems = []
    warnings = {}
    seen = set()
    lines = log.read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if match := WARNING.match(line):
            # A message that ends in a colon lists its objects on the indented lines below
            if line.endswith(":"):
                following = lines[index + 1:]
                listed = following[:next((count for count, text in enumerate(following)
                                           if not text.startswith("  ")), len(following))]
                line = " ".join([line] + [text.strip() for text in listed])
                match = WARNING.match(line)
            number = match.group(2) or f"STA-{match.group(1)}"
            allowed = ALLOWED.get(number)
            if not (allowed and allowed.match(match.group(3))):
                count, first = warnings.get(number, (0, line))
                warnings[number] = (count + 1, first)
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
        if key == "annotation":
            unannotated, partial = int(match.group(1)), int(match.group(2))
            if unannotated or partial:
                problems.append(f"{name}: the SPEF leaves {unannotated} drivers unannotated "
                                f"and {partial} partly annotated")
            seen.add(key)
        elif key == "exceptions":
            figures["excepted"] = int(match.group(2))
        elif key == "slack":
            side = match.group(1)
            figures[f"{side}_wns"] = float(match.group(2))
            figures[f"{side}_tns"] = float(match.group(3))
            figures[f"{side}_failing"] = int(match.group(4))
        elif key == "endpoints":
            figures["timed"] = int(match.group(1))
        elif key == "transition":
            figures[f"{match.group(1)}_transition"] = float(match.group(2))
        elif key == "end":
            seen.add(key)

    for number, (count, first) in warnings.items():
        problems.append(f"{name}: {count} unexpected warnings {number}, the first: {first}")
    if status != 0:
        problems.append(f"{name}: {SESSIONS[name.split()[-1]]} ended with {status}, see {log}")
    for key in ("annotation", "end"):
        if key not in seen:
            problems.append(f"{name}: the log has no {key} line")
    for key, label, _ in FIGURES:
        if key not in figures:
            problems.append(f"{name}: the log gives no {label}")
    return figures, problems


# ==============================================================================
# Sign-off figures
# ==============================================================================

def signoff_figures(path, modes, corners):
    """Setup and hold WNS in ps of each mode and corner, the modes that sign-off
    timed, and its timed and excepted endpoints over those modes."""
    if not path.is_file():
        sys.exit(f"handoff_check: missing sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"handoff_check: {path} has no figures ({error})")
    number = lambda key: isinstance(figures.get(key), (int, float)) and not isinstance(figures.get(key), bool)
    found = {}
    missing = []
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if number(key):
                    found[(mode, corner, side)] = 1000.0 * figures[key]
                else:
                    missing.append(key)
    for key in ("timed_endpoints", "excepted_endpoints"):
        if number(key) and float(figures[key]).is_integer():
            found[key] = int(figures[key])
        else:
            missing.append(key)
    signed = sorted({match.group(1) for key in figures
                     if (match := re.match(r"^setup_slack_(\w+)_(SS|TT|FF)_ns$", key))})
    if not signed:
        missing.append("setup_slack_MODE_CORNER_ns")
    if missing:
        sys.exit(f"handoff_check: {path} has no figure {', '.join(missing)}")
    return found, signed


def grouped(libs):
    """Liberty files by folder, in the order given."""
    folders = {}
    for lib in libs.split():
        folders.setdefault(str(Path(lib).parent), []).append(Path(lib).name)
    return ", ".join(f"{folder}/ ({len(names)} files)" if len(names) > 1 else f"{folder}/{names[0]}"
                     for folder, names in folders.items())


def shown(value, kind):
    if value is None:
        return "none"
    if kind == "count":
        return f"{value:d}"
    return "0.0" if f"{value:.1f}" == "-0.0" else f"{value:.1f}"


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--database", required=True, type=Path, help="the level's final database")
    parser.add_argument("--database-spef", required=True, type=Path, help="the final database's parasitics")
    parser.add_argument("--netlist", required=True, type=Path, help="the hand-off netlist")
    parser.add_argument("--spef", required=True, type=Path, help="the hand-off parasitics")
    parser.add_argument("--mode", nargs=3, action="append", required=True,
                        metavar=("NAME", "DATABASE_SDC", "VIEWS_SDC"),
                        help="a mode, the constraints that sign-off reads and the hand-off's; "
                             "{corner} in a path stands for the corner's name")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "DATABASE_LIBERTY", "VIEWS_LIBERTY"),
                        help="corner name and the Liberty files of each session, space separated")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off report.json of the level")
    parser.add_argument("--slack-tolerance", required=True, type=float, help="ps either way")
    parser.add_argument("--transition-tolerance", required=True, type=float, help="ps either way")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    modes = [mode for mode, _, _ in args.mode]
    corners = [corner for corner, _, _ in args.corner]
    sessions = [(session, mode, corner, sdc.replace("{corner}", corner), libs)
                for mode, database_sdc, views_sdc in args.mode for corner, database_libs, views_libs in args.corner
                for session, sdc, libs in (("database", database_sdc, database_libs), ("views", views_sdc, views_libs))]
    needed = [args.database, args.database_spef, args.netlist, args.spef]
    needed += [Path(sdc) for _, _, _, sdc, _ in sessions] + [Path(lib) for *_, libs in sessions for lib in libs.split()]
    for path in needed:
        if not path.is_file():
            sys.exit(f"handoff_check: missing file {path}")
    for session, _, corner, _, libs in sessions:
        if not libs.split():
            sys.exit(f"handoff_check: corner {corner} has no Liberty files for the {session} session")
    for tool in SESSIONS.values():
        if shutil.which(tool) is None:
            sys.exit(f"handoff_check: {tool} is not on the path")
    reference, signed_modes = signoff_figures(args.signoff, modes, corners)

    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(session, mode, corner): pool.submit(run, args, session, mode, corner, sdc, libs)
                   for session, mode, corner, sdc, libs in sessions}
        results = {key: future.result() for key, future in futures.items()}
    problems = [problem for _, found in results.values() for problem in found]

    # Database against views, and both against sign-off's WNS
    header = (f"{'Mode':<7}{'Corner':<8}{'Figure':<25}{'Database':>10}{'Views':>10}{'Difference':>12}"
              f"{'Sign-off':>10}  Verdict")
    rows = [header, "-" * len(header)]
    for mode in modes:
        for corner in corners:
            database = results[("database", mode, corner)][0]
            views = results[("views", mode, corner)][0]
            for key, label, kind in FIGURES:
                failed = False
                left, right = database.get(key), views.get(key)
                difference = None if left is None or right is None else right - left
                if kind == "slack" or kind == "transition":
                    tolerance = args.slack_tolerance if kind == "slack" else args.transition_tolerance
                elif kind == "total":
                    side = key.split("_")[0]
                    tolerance = args.slack_tolerance * max(1, database.get(f"{side}_failing", 0),
                                                          views.get(f"{side}_failing", 0))
                else:
                    tolerance = 0
                if difference is None:
                    failed = True
                elif abs(difference) > tolerance + 1e-9:
                    failed = True
                    change = f"{difference:+d}" if kind == "count" else f"{difference:+.1f}"
                    problems.append(f"{mode} {corner}: {label} {shown(right, kind)} in the views against "
                                    f"{shown(left, kind)} in the database, {change} is outside the "
                                    f"tolerance of {tolerance:g}")
                signed = None
                if kind == "slack":
                    signed = reference[(mode, corner, key.split("_")[0])]
                    for session, value in (("database", left), ("views", right)):
                        if value is not None and abs(value - signed) > args.slack_tolerance + 1e-9:
                            failed = True
                            problems.append(f"{mode} {corner}: {session} {label} {value:.1f} ps against sign-off's "
                                            f"{signed:.1f} ps, {value - signed:+.1f} ps is outside the tolerance")
                rows.append(f"{mode:<7}{corner:<8}{label:<25}{shown(left, kind):>10}{shown(right, kind):>10}"
                            f"{shown(difference, kind) if difference is not None else '':>12}"
                            f"{shown(signed, kind) if signed is not None else '':>10}  {'FAIL' if failed else 'pass'}")

    # Endpoint totals over the modes against sign-off's
    totals = [f"{'Corner':<8}{'Figure':<25}{'Database':>10}{'Views':>10}{'Sign-off':>10}  Verdict"]
    totals.append("-" * len(totals[0]))
    if sorted(modes) != signed_modes:
        problems.append(f"sign-off counts its endpoints over the modes {', '.join(signed_modes)}, and the check "
                        f"was given {', '.join(modes)}, so the endpoint totals cannot be compared")
    for corner in corners:
        for key, figure in (("timed", "timed_endpoints"), ("excepted", "excepted_endpoints")):
            sums = {}
            for session in SESSIONS:
                values = [results[(session, mode, corner)][0].get(key) for mode in modes]
                sums[session] = None if None in values else sum(values)
            failed = sorted(modes) != signed_modes or None in sums.values()
            for session, total in sums.items():
                if total is not None and total != reference[figure] and sorted(modes) == signed_modes:
                    failed = True
                    problems.append(f"{corner}: {session} {NAMES[key]} {total} over {', '.join(modes)} against "
                                    f"sign-off's {reference[figure]}")
            totals.append(f"{corner:<8}{NAMES[key]:<25}{shown(sums['database'], 'count'):>10}"
                          f"{shown(sums['views'], 'count'):>10}{reference[figure]:>10}  {'FAIL' if failed else 'pass'}")

    lines = [f"Final database and hand-off views of {args.cell} timed again", "",
             f"Database    {args.database}", f"            {args.database_spef}",
             f"Views       {args.netlist}", f"            {args.spef}", f"Sign-off    {args.signoff}",
             *[f"Mode        {mode} {database_sdc}, {views_sdc}" for mode, database_sdc, views_sdc in args.mode],
             *[line for corner, database_libs, views_libs in args.corner
               for line in (f"Corner      {corner} database {grouped(database_libs)}",
                            f"            {corner} views {grouped(views_libs)}")],
             "", f"Times in ps. Slacks pass within {args.slack_tolerance:g} ps of the database's and of sign-off's,",
             f"transitions within {args.transition_tolerance:g} ps, TNS within {args.slack_tolerance:g} ps for each "
             "failing endpoint, and counts",
             "must be equal.", ""] + rows + ["", "Endpoints over the modes", ""] + totals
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
