#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_trunk_report.py    Clock trunk wire by layer, skew and insertion
# ------------------------------------------------------------------------------
# Run by openroad -python, for its odb and timing engine.

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb
from openroad import Design, Tech

failures = []


def fail(message):
    """A failure, printed once at the end of the report and in the summary line."""
    failures.append(message)


def tcl(design, command):
    """A Tcl command's result; an error in it stops the report."""
    status = design.evalTclString(f"catch {{{command}}} ::trunk_result")
    result = design.evalTclString("set ::trunk_result")
    if status.strip() != "0":
        sys.exit(f"clock_trunk: {command.split()[0]} failed: {result}")
    return result


def split_list(text):
    return [word for word in re.split(r"\s+", text.strip()) if word]


# ==============================================================================
# Trunk
# ==============================================================================

def register_clock_pins(design):
    return set(split_list(tcl(design, "join [lmap pin [all_registers -clock_pins] {get_full_name $pin}] { }")))


def trunk_nets(block, clock, sinks):
    """Nets from the clock port that reach no sink pin, and the leaf nets below them.
    A sink is a register clock pin or a macro's pin."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        sys.exit(f"clock_trunk: no port {clock} with a net")
    trunk, leaves = [], []
    queue, seen = [port.getNet()], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        reaches_sink = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            # odb escapes the brackets in instance names, the timer does not
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
            if inst.getMaster().isBlock() or pin in sinks:
                reaches_sink = True
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
        (leaves if reaches_sink else trunk).append(net)
    return trunk, leaves


def wire_by_layer(net, dbu):
    """Signal wire length in um on each routing layer, from the routed wire."""
    wire = net.getWire()
    if wire is None:
        return None
    lengths = {}
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            length = abs(box.dx() - box.dy())
            layer = shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + length / dbu
    return lengths


# ==============================================================================
# Skew and insertion
# ==============================================================================

LATENCY = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$")
SKEW = re.compile(r"^\s*([-\d.]+)\s+skew\s*$")


def latency(design, clock, corner):
    """Rise latencies without derates: insertion from the port to the sinks, and their spread."""
    text = tcl(design, f"sta::redirect_string_begin; report_clock_latency -clocks {clock} -scenes {corner} "
                       f"-digits 1; sta::redirect_string_end")
    block = text.split("rise -> rise", 1)
    if len(block) != 2:
        fail(f"{corner}: report_clock_latency gave no rise to rise section")
        return None
    low = high = skew = None
    for line in block[1].splitlines():
        if line.startswith("fall"):
            break
        if match := LATENCY.match(line):
            low, high = float(match.group(1)), float(match.group(2))
        elif match := SKEW.match(line):
            skew = float(match.group(1))
    if None in (low, high, skew):
        fail(f"{corner}: latency or skew line missing from report_clock_latency")
        return None
    return low, high, skew


# ==============================================================================
# Report
# ==============================================================================

KEYS = ("level", "clocks", "trunk_layers", "max_below_pct")


def level_clocks(design):
    """Clocks of the level: every clock of the constraints with a port of the
    level as its source. A virtual clock has no source and no tree."""
    names = split_list(tcl(design, "join [lmap clock [all_clocks] {get_name $clock}] { }"))
    clocks = []
    for name in names:
        sources = tcl(design, f"join [lmap pin [get_property [get_clocks {{{name}}}] sources] "
                              f"{{get_full_name $pin}}] {{ }}")
        if split_list(sources):
            clocks.append(name)
    return clocks


def trunk_section(design, block, level, lowest, limits, clock, sinks):
    """Wire by layer of one clock's trunk, with its verdict"""
    dbu = block.getDbUnitsPerMicron()
    trunk, leaves = trunk_nets(block, clock, sinks)
    if not trunk:
        fail(f"{clock} has no trunk net: the port drives its sinks directly")
    totals = {}
    unrouted = []
    for net in trunk:
        lengths = wire_by_layer(net, dbu)
        if not lengths:
            unrouted.append(net.getName())
            continue
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
    if unrouted:
        fail(f"{clock}: {len(unrouted)} trunk nets have no routed wire, {', '.join(unrouted[:3])} among them")
    total = sum(totals.values())
    below = sum(length for layer, length in totals.items() if level[layer] < lowest)
    share = 100.0 * below / total if total else 100.0

    lines = [f"Clock {clock}: trunk nets {len(trunk)}, leaf nets {len(leaves)}", "",
             f"{'Layer':<8}{'Wire um':>12}{'Share %':>10}"]
    for layer in sorted(totals, key=lambda name: level[name]):
        lines.append(f"{layer:<8}{totals[layer]:>12.1f}{100.0 * totals[layer] / total:>10.1f}")
    lines.append(f"{'Total':<8}{total:>12.1f}{100.0:>10.1f}")
    lines.append("")
    below_name = f"below {min(limits['trunk_layers'], key=lambda name: level[name])}"
    verdict = "pass" if share <= limits["max_below_pct"] else "FAIL"
    lines.append(f"Trunk wire of {clock} {below_name}: {below:.1f} um, {share:.2f}% "
                 f"(limit {limits['max_below_pct']:.1f}%)  {verdict}")
    if verdict == "FAIL":
        failures.append(f"trunk wire of {clock} {below_name} is {share:.2f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBERTY"), required=True,
                        help="corner name and its Liberty files, space separated")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    # With the fast and slow corners in one session, the fast corner's
    # insertion read 231.9 ps at the top where a session of its own read
    # 128.9 ps, so each corner is timed in a run of its own
    if len(args.corner) != 1:
        sys.exit("clock_trunk: give one --corner a run, since corners in one session mix their latencies")

    limits = tomllib.loads(args.limits.read_text())
    for key in KEYS:
        if key not in limits:
            sys.exit(f"clock_trunk: {args.limits} gives no {key}")
    unknown = sorted(set(limits) - set(KEYS))
    if unknown:
        sys.exit(f"clock_trunk: {args.limits} gives {', '.join(unknown)}, which the report does not read")
    clocks = limits["clocks"]
    if not isinstance(clocks, list) or not clocks or len(set(clocks)) != len(clocks):
        sys.exit(f"clock_trunk: {args.limits} gives no list of distinct clocks")

    tech = Tech()
    design = Design(tech)
    corners = [name for name, _ in args.corner]
    tcl(design, f"define_corners {' '.join(corners)}")
    for name, files in args.corner:
        for path in split_list(files):
            tcl(design, f"read_liberty -corner {name} {path}")
    design.readDb(args.odb)
    block = design.getBlock()
    tcl(design, f"read_sdc {args.sdc}")
    tcl(design, f"read_spef {args.spef}")
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "unset_timing_derate")

    # Every clock of the level is reported, and only those
    defined = level_clocks(design)
    if not defined:
        sys.exit(f"clock_trunk: the constraints {args.sdc} define no clock with a source")
    for name in defined:
        if name not in clocks:
            fail(f"clock {name} of {limits['level']} is left out of {args.limits}")
    for name in clocks:
        if name not in defined:
            fail(f"{args.limits} names {name}, which is no clock of {limits['level']}")
    reported = [name for name in clocks if name in defined]

    # Wire of each trunk by layer
    routing = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    level = {layer.getName(): layer.getRoutingLevel() for layer in routing}
    for name in limits["trunk_layers"]:
        if name not in level:
            sys.exit(f"clock_trunk: {name} is not a routing layer")
    lowest = min(level[name] for name in limits["trunk_layers"])

    sinks = register_clock_pins(design)
    lines = [f"Clock trunks of {limits['level']}, clocks {', '.join(reported)} "
             f"(the constraints define {', '.join(defined)})", ""]
    for clock in reported:
        lines += trunk_section(design, block, level, lowest, limits, clock, sinks) + [""]

    # Skew and insertion by clock and corner
    lines += [f"{'Clock':<8}{'Corner':<8}{'Insertion min ps':>18}{'Insertion max ps':>18}{'Skew ps':>10}"]
    for clock in reported:
        for corner in corners:
            result = latency(design, clock, corner)
            if result:
                low, high, skew = result
                lines.append(f"{clock:<8}{corner:<8}{low:>18.1f}{high:>18.1f}{skew:>10.1f}")
    lines += ["", "Latency is the rise arrival at the sinks from the clock port, without derates."]
    if failures:
        lines += [""] + [f"FAIL  {message}" for message in failures]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    if failures:
        print(f"clock_trunk: {len(failures)} failure(s): " + "; ".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
