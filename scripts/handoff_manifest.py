#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py    Manifest of one level's hand-off files
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES   = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """HEAD, marked dirty when a tracked file differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: git gave no commit ({error})")
    return head + ("-dirty" if changed else "")


def files(level, views, odb, constraints, tech, trunk_settings):
    """Each hand-off file with its kind, corner or mode, and the files it comes from."""
    spef = views / f"{level}.spef"
    gds = "layout, GDSII, with the partitions' layout" if level == "ecrx_top" else "layout, GDSII"
    if level == "ecrx_top":
        lef = "abstract, used layers blocked outside the keep-out save the pins, footprint on OVERLAP"
    else:
        lef = "abstract, used layers blocked save the pins"
    rows = [
        (f"{level}.gds", gds, "-", [views / f"{level}.gds"]),
        (f"{level}.lef", lef, "-", [views / f"{level}.lef"]),
        (f"{level}.v", "netlist without fill, tap and decap cells", "-", [odb]),
        (f"{level}_physical.v", "netlist with fill, tap and decap cells and supplies", "-", [odb]),
        (f"{level}.spef", "parasitics, one RC rule set", "SS TT FF", [spef]),
    ]
    rows += [(f"{level}_{corner}.lib", "timing model", corner, [views / f"{level}_{corner}.lib"]) for corner in CORNERS]
    rows += [(f"{level}_{mode}_{corner}.sdc", "constraints as timed on the routed tree, port budgets "
              "from the register nearest the mean clock arrival at this corner", f"{mode} {corner}",
              [odb, spef, constraints / f"{level}_{mode}.sdc"]) for mode in MODES for corner in CORNERS]
    if level == "ecrx_top":
        rows.append((f"{level}_tech.lef", "kit technology LEF with the OVERLAP layer added", "-",
                     [views / f"{level}_tech.lef"]))
    rows.append((f"{level}_clock_trunk.txt", "clock trunk wire of every clock by layer, insertion and skew",
                 "SS FF", [odb, odb.with_suffix(".spef"), constraints / f"{level}_func.sdc", trunk_settings]))
    rows += [("tech/derate.tcl", "derates and transition limits of make tech", "all", [tech / "derate.tcl"]),
             ("tech/liberty.mk", "Liberty lists of make tech, build paths", "SS TT FF", [tech / "liberty.mk"])]
    return rows


def kit_libraries(liberty_mk, kit):
    """Liberty copies of make tech by corner, with the kit file that each copies."""
    text = liberty_mk.read_text().replace("\\\n", " ")
    found = []
    for corner in CORNERS:
        match = re.search(rf"^TECH_LIB_{corner}\s*=\s*(.*)$", text, re.M)
        if not match or not match.group(1).split():
            sys.exit(f"handoff_manifest: {liberty_mk} lists no TECH_LIB_{corner}")
        for path in match.group(1).split():
            origin = kit / "lib" / "NLDM" / Path(path).name
            if not origin.is_file():
                sys.exit(f"handoff_manifest: {Path(path).name} is not in the kit at {origin.parent}")
            found.append((corner, Path(path).name, origin))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path, help="the level's hand-off folder")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--odb", required=True, type=Path, help="the final database")
    parser.add_argument("--constraints", required=True, type=Path, help="folder of the mode constraints")
    parser.add_argument("--tech", required=True, type=Path, help="folder of make tech")
    parser.add_argument("--trunk-settings", required=True, type=Path,
                        help="the level's clock trunk settings, which its trunk report read")
    parser.add_argument("--stamps", required=True, type=Path, help="build folder of the level")
    parser.add_argument("--stages", required=True, nargs="+",
                        help="every stage that the views come from, in the order of the flow")
    parser.add_argument("--upstream", nargs="*", type=Path, default=[],
                        help="stamps of other levels' stages that the views read")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off report.json of the level")
    parser.add_argument("--kit", required=True, type=Path)
    args = parser.parse_args()

    # Sign-off report and its inputs
    if not args.signoff.is_file():
        sys.exit(f"handoff_manifest: missing sign-off report {args.signoff}")
    report = json.loads(args.signoff.read_text())
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        sys.exit(f"handoff_manifest: {args.signoff} lists no inputs")
    judged_hashes = set(inputs.values())

    # Stage stamps, every one of them needed
    sources = [(stage, args.stamps / f"{stage}.stamp") for stage in args.stages]
    sources += [(f"{path.parent.name} {path.stem}", path) for path in args.upstream]
    sources.append(("tech", args.tech / "tech.stamp"))
    width = max(len(name) for name, _ in sources)
    stamps = []
    for name, path in sources:
        if not path.is_file():
            sys.exit(f"handoff_manifest: missing stamp {path}")
        try:
            record = json.loads(path.read_text())
            seconds = f"  {record['seconds']:>7.1f} s" if "seconds" in record else ""
            stamps.append(f"{name:<{width}}  {record['hash']}{seconds}")
        except (ValueError, KeyError, TypeError) as error:
            sys.exit(f"handoff_manifest: unreadable stamp {path} ({error})")

    # Hand-off files
    rows = []
    hashes = {}
    for name, kind, scope, sources in files(args.level, args.views, args.odb, args.constraints, args.tech,
                                            args.trunk_settings):
        path = args.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: missing or empty {path}")
        for source in sources:
            if not source.is_file():
                sys.exit(f"handoff_manifest: missing source {source}")
            hashes.setdefault(source, sha256(source))
        digest = sha256(path)
        judged = [str(source) for source in sources if hashes[source] in judged_hashes]
        if digest in judged_hashes:
            judged = ["this file"]
        rows.append((name, kind, scope, path.stat().st_size, digest,
                     ", ".join(str(source) for source in sources), ", ".join(judged) or "none"))
    listed = {args.dir / row[0] for row in rows} | {args.dir / "MANIFEST.txt"}
    extra = [path for path in args.dir.rglob("*") if path.is_file() and path not in listed]
    if extra:
        sys.exit(f"handoff_manifest: unlisted files {' '.join(str(path) for path in extra)}")

    lines = [f"Hand-off files of {args.level}",
             "Generated by scripts/handoff_manifest.py, from the folder it lists.", "",
             f"Commit       {commit()}",
             f"Sign-off     {args.signoff}, verdict {report.get('verdict')}, signoff {report.get('version')}",
             f"             sha256 {sha256(args.signoff)}",
             "Parasitics   One SPEF serves SS, TT and FF, since the kit has one RC rule set",
             "             (rcx_patterns.rules). Sign-off extracted its own with the same values.",
             "", "Stage stamps in the order of the flow (content hash of each stage's inputs, build time)", ""]
    lines += [f"  {line}" for line in stamps]

    widths = [max(len(str(row[column])) for row in rows) for column in range(4)]
    lines += ["", "Files (sources are the files each was copied or written from; judged names those",
              "among them, or the file itself, that the sign-off report read)", ""]
    for name, kind, scope, size, digest, sources, judged in rows:
        lines.append(f"  {name:<{widths[0]}}  {kind:<{widths[1]}}  {scope:<{widths[2]}}  "
                     f"{size:>{widths[3]}}  {digest}")
        lines.append(f"  {'':<{widths[0]}}  from {sources}")
        lines.append(f"  {'':<{widths[0]}}  judged {judged}")

    libraries = kit_libraries(args.tech / "liberty.mk", args.kit)
    lines += ["", "Kit Liberty files, not in the hand-off. make tech copies each with its pin",
              "max_transition clipped to 110 ps, and those copies serve the flow's repair.", "",
              f"  Kit folder {libraries[0][2].parent}", ""]
    for corner, name, origin in libraries:
        lines.append(f"  {corner}  {name:<46}  {sha256(origin)}")

    (args.dir / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files of {args.level} in {args.dir / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
