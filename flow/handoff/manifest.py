#!/usr/bin/env python3
"""Manifest of the hand-off folder, which fails on a missing, empty or unrecorded view."""

import argparse
import hashlib
import pathlib
import sys

LEVELS = ("eoc_partition", "eoc_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
GDS_HEADER = b"\x00\x06\x00\x02"


def expected_views():
    """(path, level, view, corner or mode, text that the file must hold near its start)"""
    views = []
    for level in LEVELS:
        views.append((f"gds/{level}.gds", level, "GDS", "-", GDS_HEADER))
        views.append((f"lef/{level}.lef", level, "LEF abstract", "-", f"MACRO {level}"))
        for corner in CORNERS:
            views.append((f"lib/{level}_{corner}.lib", level, "Liberty", corner, f"library ({level}_{corner})"))
        views.append((f"verilog/{level}.v", level, "netlist", "-", f"module {level}"))
        views.append((f"verilog/{level}_pg.v", level, "netlist with supplies", "-", f"module {level}"))
        for corner in CORNERS:
            views.append((f"spef/{level}_{corner}.spef", level, "SPEF", corner, f'*DESIGN "{level}"'))
        for mode in MODES:
            views.append((f"sdc/{level}_{mode}.sdc", level, "SDC", mode, f"current_design {level}"))
        views.append((f"reports/{level}_hold_buffers.txt", level, "hold-buffer report", "-", f"hold buffers of {level}"))
    views.append(("reports/eoc_top_keepout.txt", "eoc_top", "keep-out check", "-", "PASS keep-out"))
    return views


# Made by make handoff-abstract, which needs sign-off's runs, so listed only when present
OPTIONAL_VIEWS = [
    ("reports/abstract_comparison.txt", "eoc_top", "abstract against flat timing", "func shift capture, slow fast",
     "abstract setup"),
]


def read_stamps(path):
    """The last stage and commit recorded for each file"""
    stamps = {}
    if not path.is_file():
        return stamps
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise SystemExit(f"FAIL: cannot read line {number} of {path}: {line!r}")
        stamps[fields[0]] = (fields[1], fields[2])
    return stamps


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--stamps", type=pathlib.Path, required=True, help="path, stage and commit of each file made")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--origin", required=True, help="the databases that the views come from, such as an ECO")
    args = parser.parse_args()

    stamps = read_stamps(args.stamps)
    faults = []
    rows = []
    listed = set()
    present = [(view, True) for view in expected_views()]
    present += [(view, False) for view in OPTIONAL_VIEWS if (args.folder / view[0]).exists()]
    for (name, level, view, corner_or_mode, signature), required in present:
        listed.add(name)
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{name}: empty")
            continue
        with path.open("rb") as stream:
            head = stream.read(1 << 16)
        found = head.startswith(signature) if isinstance(signature, bytes) else signature.encode() in head
        if not found:
            faults.append(f"{name}: no {signature!r} near its start")
            continue
        if name not in stamps:
            faults.append(f"{name}: no record of the stage that made it in {args.stamps}")
            continue
        stage, commit = stamps[name]
        rows.append((name, level, view, corner_or_mode, str(size), sha256(path), stage, commit))

    # Only views and reports are handed off; logs and the manifest stay beside them.
    for path in sorted(args.folder.rglob("*")):
        name = path.relative_to(args.folder).as_posix()
        if path.is_file() and not name.startswith("logs/") and path != args.out and name not in listed:
            faults.append(f"{name}: not a hand-off view")

    if faults:
        args.out.unlink(missing_ok=True)
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"FAIL hand-off manifest of {args.folder}: {len(faults)} faults, no manifest written")
        return 1
    header = ("file", "level", "view", "corner or mode", "bytes", "sha256", "stage", "commit")
    lines = [f"# databases: {args.origin}"] + ["\t".join(row) for row in [header, *rows]]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"PASS hand-off manifest {args.out}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
