#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing.py    Flat timing runs of the top and their verdict
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT     = Path(__file__).with_name("flat_timing.tcl")
PARTITIONS = [f"u_port{index}" for index in range(6)]
SIDES      = ["setup", "hold"]

# Physical-only cells have no timing view, so they are left out of a netlist
# written from a database, as the flow does for its final netlist
NETLIST_TCL = """
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
    }}
    if {{!$signal}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {out}
"""


def netlist(path, out, timeout):
    """The netlist itself, or one written from a database into the output folder."""
    if not path.is_file():
        sys.exit(f"flat_timing: missing file {path}")
    if path.suffix != ".odb":
        return path
    target = out / f"{path.parent.parent.name}_{path.stem}.v"
    script = out / f"{target.stem}.tcl"
    script.write_text(NETLIST_TCL.format(odb=path, out=target))
    result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not target.is_file():
        sys.exit(f"flat_timing: no netlist from {path}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return target


# ==============================================================================
# One session
# ==============================================================================

def run(args, mode, sdc, corner, libs, top, port):
    log = args.out / f"flat_{mode}_{corner}.log"
    env = dict(os.environ,
               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_LIBS=libs,
               FLAT_TOP_NETLIST=str(top), FLAT_PORT_NETLIST=str(port),
               FLAT_PARASITICS="none" if args.no_parasitics else "spef",
               FLAT_TOP_SPEF=str(args.top_spef or ""), FLAT_PORT_SPEF=str(args.port_spef or ""),
               FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated")
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return mode, corner, log, status


# ==============================================================================
# Report
# ==============================================================================

SLACK    = r"(-?\d+\.\d)"
PATTERNS = {
    "link":          re.compile(r"^flat link ecrx_top partitions 6 cells (\d+) partition_cells (\d+)$"),
    "parasitics":    re.compile(r"^flat parasitics (spef \S+ \S+|none)$"),
    "annotation":    re.compile(r"^flat annotation (?:not read|unannotated (\d+) partial (\d+) unloaded \d+)$"),
    "scan_enable":   re.compile(r"^flat shift scan_en freed$"),
    "clocks":        re.compile(r"^flat clocks (propagated|ideal)$"),
    "constraints":   re.compile(r"^flat constraints (\S+) (\S+) (\S+)$"),
    "slack":         re.compile(rf"^flat (setup|hold) wns {SLACK} tns {SLACK} violators (\d+)$"),
    "violation":     re.compile(rf"^flat violation (setup|hold) {SLACK} (\S+) (\S+)$"),
    "crossing":      re.compile(rf"^flat (crossing|return) (u_port\d) (setup|hold) (?:none|{SLACK} (\S+) (\S+))$"),
    "lifted":        re.compile(r"^flat exceptions lifted (\d+)$"),
    "unclocked":     re.compile(r"^flat unclocked (\d+)$"),
    "unconstrained": re.compile(r"^flat unconstrained (\d+)$"),
    "excepted":      re.compile(r"^flat excepted (\d+)$"),
    "end":           re.compile(r"^flat end$"),
}
CONSTRAINT_WARNING = re.compile(r"^Warning \d+: (\S+\.sdc) line (\d+), (.*)$")
PARASITIC_WARNING  = re.compile(r"^Warning \d+: (\S+\.spef) line (\d+), (.*)$")
ERROR              = re.compile(r"^Error\b.*$")


def judge(mode, corner, log, status):
    """Figures of one session and the problems found in its log."""
    name = f"{mode} {corner}"
    figures = {"slack": {}, "crossing": {}, "violations": []}
    problems = []
    seen = set()
    for line in log.read_text(errors="replace").splitlines():
        if match := CONSTRAINT_WARNING.match(line):
            problems.append(f"{name}: constraint matches nothing, {match.group(1)} line {match.group(2)}: {match.group(3)}")
        elif match := PARASITIC_WARNING.match(line):
            problems.append(f"{name}: parasitics not applied, {match.group(1)} line {match.group(2)}: {match.group(3)}")
        elif ERROR.match(line):
            problems.append(f"{name}: {line}")
        if not line.startswith("flat "):
            continue
        for key, pattern in PATTERNS.items():
            if match := pattern.match(line):
                break
        else:
            problems.append(f"{name}: unparsed line '{line}'")
            continue
        seen.add(key)
        if key == "slack":
            side, wns, tns, count = match.groups()
            figures["slack"][side] = (float(wns), float(tns), int(count))
        elif key == "violation":
            figures["violations"].append(f"{match.group(1)} {match.group(2)} ps  {match.group(3)} -> {match.group(4)}")
        elif key == "crossing":
            section, part, side, slack, start, end = match.groups()
            figures["crossing"][(section, part, side)] = None if slack is None else (float(slack), start, end)
        elif key in ("lifted", "unclocked", "unconstrained", "excepted"):
            figures[key] = int(match.group(1))
        elif key == "annotation" and match.group(1) is not None:
            unannotated, partial = int(match.group(1)), int(match.group(2))
            if unannotated or partial:
                problems.append(f"{name}: parasitics missing on {unannotated} drivers and partly on {partial}")
        elif key == "parasitics":
            figures[key] = match.group(1)
        elif key == "clocks":
            figures[key] = match.group(1)

    if status != 0:
        problems.append(f"{name}: sta ended with {status}, see {log}")
    for key in PATTERNS:
        if key == "scan_enable" and mode != "shift":
            continue
        if key not in seen and key != "violation":
            problems.append(f"{name}: the report has no {key} section")

    for side in SIDES:
        if side in figures["slack"] and figures["slack"][side][0] < 0:
            wns, tns, count = figures["slack"][side]
            problems.append(f"{name}: {side} slack {wns:.1f} ps, total {tns:.1f} ps over {count} endpoints")
    problems.extend(f"{name}: violation {text}" for text in figures["violations"])
    for section in ("crossing", "return"):
        for part in PARTITIONS:
            for side in SIDES:
                key = (section, part, side)
                if key not in figures["crossing"]:
                    problems.append(f"{name}: no {section} {side} line for {part}")
                elif figures["crossing"][key] is None:
                    problems.append(f"{name}: no {section} path of {part} for {side}")
    for key in ("unclocked", "unconstrained"):
        if figures.get(key):
            problems.append(f"{name}: {figures[key]} {key} endpoints")
    return figures, problems


def worst(figures, section, side):
    values = [value[0] for (kind, _, which), value in figures["crossing"].items()
              if kind == section and which == side and value is not None]
    return f"{min(values):.1f}" if values else "none"


def table(results):
    header = (f"{'Run':<11}{'Setup WNS':>10}{'Setup TNS':>11}{'Hold WNS':>10}{'Crossing S':>12}{'Crossing H':>12}"
              f"{'Return S':>10}{'Return H':>10}{'Unclocked':>11}{'Unconstr.':>11}{'Excepted':>10}")
    lines = [header, "-" * len(header)]
    for (mode, corner), (figures, _) in results.items():
        setup = figures["slack"].get("setup", (float("nan"), float("nan"), 0))
        hold = figures["slack"].get("hold", (float("nan"), float("nan"), 0))
        lines.append(f"{mode + ' ' + corner:<11}{setup[0]:>10.1f}{setup[1]:>11.1f}{hold[0]:>10.1f}"
                     f"{worst(figures, 'crossing', 'setup'):>12}{worst(figures, 'crossing', 'hold'):>12}"
                     f"{worst(figures, 'return', 'setup'):>10}{worst(figures, 'return', 'hold'):>10}"
                     f"{figures.get('unclocked', '-'):>11}{figures.get('unconstrained', '-'):>11}"
                     f"{figures.get('excepted', '-'):>10}")
    return lines


def crossings(results):
    lines = []
    for (mode, corner), (figures, _) in results.items():
        order = sorted(figures["crossing"].items(), key=lambda item: (item[0][0], item[0][1], SIDES.index(item[0][2])))
        for (section, part, side), value in order:
            if value is None:
                lines.append(f"{mode:<6}{corner:<4}{section:<9}{part:<8}{side:<6}{'none':>9}")
            else:
                slack, start, end = value
                lines.append(f"{mode:<6}{corner:<4}{section:<9}{part:<8}{side:<6}{slack:>9.1f}  {start} -> {end}")
    return lines


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path, help="top netlist, or a database to write it from")
    parser.add_argument("--port", required=True, type=Path, help="partition netlist, or a database to write it from")
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--port-spef", type=Path)
    parser.add_argument("--no-parasitics", action="store_true", help="time the wires as ideal, never for sign-off")
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBERTY"), required=True,
                        help="corner name and its Liberty files, space separated")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    if args.no_parasitics and (args.top_spef or args.port_spef):
        sys.exit("flat_timing: --no-parasitics with a SPEF file")
    if not args.no_parasitics:
        for path in (args.top_spef, args.port_spef):
            if path is None or not path.is_file():
                sys.exit(f"flat_timing: missing SPEF {path or '(not given)'}; only --no-parasitics runs without")
    for _, sdc in args.mode:
        if not Path(sdc).is_file():
            sys.exit(f"flat_timing: missing constraints {sdc}")
    for corner, libs in args.corner:
        if not libs.split():
            sys.exit(f"flat_timing: corner {corner} has no Liberty files")

    for tool in ["sta"] + (["openroad"] if ".odb" in (args.top.suffix, args.port.suffix) else []):
        if shutil.which(tool) is None:
            sys.exit(f"flat_timing: {tool} is not on the path")

    args.out.mkdir(parents=True, exist_ok=True)
    top = netlist(args.top, args.out, args.timeout)
    port = netlist(args.port, args.out, args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = [pool.submit(run, args, mode, sdc, corner, libs, top, port)
                    for mode, sdc in args.mode for corner, libs in args.corner]
        results = {}
        for session in sessions:
            mode, corner, log, status = session.result()
            results[(mode, corner)] = judge(mode, corner, log, status)

    problems = [problem for _, found in results.values() for problem in found]
    lines = [f"Flat timing of ecrx_top with {len(PARTITIONS)} partitions", "",
             f"Top netlist        {top}", f"Partition netlist  {port}"]
    if args.no_parasitics:
        lines.append("Parasitics         NOT READ: every wire is ideal, so these figures are no sign-off result")
    else:
        lines += [f"Top SPEF           {args.top_spef}", f"Partition SPEF     {args.port_spef}, once per instance"]
    if args.ideal_clocks:
        lines.append("Clocks             IDEAL: no clock tree latency or skew is counted")
    else:
        lines.append("Clocks             propagated")
    lines += ["", "Slack in ps. Crossing paths leave a partition by an output other than isp_* and",
              "scan_* and end at a register of the top. Return paths enter a partition by",
              "fix_* and end at one of its registers. An unconstrained endpoint stays untimed",
              "with every false path and case analysis of its mode lifted, and fails. An",
              "excepted one is untimed only under such an exception, and is listed in the",
              "session's log.", ""]
    lines += table(results)
    if problems:
        lines += ["", f"Problems ({len(problems)})", ""] + [f"FAIL  {problem}" for problem in problems[:200]]
        if len(problems) > 200:
            lines.append(f"FAIL  and {len(problems) - 200} more")

    verdict = "FAIL" if problems else "PASS"
    missing = [text for text, flag in (("parasitics", args.no_parasitics), ("clock tree", args.ideal_clocks)) if flag]
    if missing:
        verdict += f" without {' or '.join(missing)}, not a sign-off result"

    # The worst path of every partition goes to the file only
    report = args.out / "flat_timing.txt"
    paths = ["", "Worst path of each partition", ""] + crossings(results)
    report.write_text("\n".join(lines + paths + ["", f"flat_timing: {verdict}"]) + "\n")
    print("\n".join(lines + ["", f"Worst path of each partition in {report}", "", f"flat_timing: {verdict}"]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
