#!/usr/bin/env python3
"""Table of eoc_top's slack over the partition's timing model against flat timing of both levels."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
FIGURES = r"setup WNS (-?[\d.]+) ns TNS (-?[\d.]+) ns, hold WNS (-?[\d.]+) ns TNS (-?[\d.]+) ns"


def slack(path, pattern, newer_than):
    """Setup and hold WNS from a log's result line, or the reason why there are none"""
    if not path.is_file():
        return f"{path} is missing"
    if any(path.stat().st_mtime < layout.stat().st_mtime for layout in newer_than):
        return f"{path} is older than the layout it should time"
    found = re.findall(pattern, path.read_text(errors="replace"), re.M)
    if len(found) != 1:
        return f"{path} has {len(found)} result lines, expected one"
    setup, _, hold, _ = (float(value) for value in found[0])
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", type=pathlib.Path, required=True, help="folder of the abstract runs' logs")
    parser.add_argument("--flat", type=pathlib.Path, required=True, help="folder of the flat timing check's logs")
    parser.add_argument("--newer-than", type=pathlib.Path, nargs="+", default=[],
                        help="final databases that every flat log must be newer than")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            abstract = slack(args.abstract / f"{mode}-{corner}.log",
                             rf"^abstract timing {mode} {corner}: {FIGURES}$", [])
            flat = slack(args.flat / f"{mode}-{corner}.log",
                         rf"^(?:PASS|FAIL) flat timing {mode} {corner}: {FIGURES}$", args.newer_than)
            for result in (abstract, flat):
                if isinstance(result, str):
                    faults.append(result)
            if isinstance(abstract, tuple) and isinstance(flat, tuple):
                rows.append((mode, corner, abstract[0], flat[0], abstract[0] - flat[0],
                             abstract[1], flat[1], abstract[1] - flat[1]))

    if faults:
        args.out.unlink(missing_ok=True)
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"FAIL abstract comparison: {len(faults)} of {2 * len(MODES) * len(CORNERS)} logs give no result")
        return 1

    header = ("mode", "corner", "abstract setup", "flat setup", "difference",
              "abstract hold", "flat hold", "difference")
    lines = [
        "eoc_top timed over the partition's Liberty (top netlist, top SPEF, partitions as boxes)",
        "against flat timing of both levels, in the same constraints. WNS in ns; difference is",
        "abstract minus flat, so a positive figure is slack that the abstract shows and flat timing does not.",
        "",
        "{:<8} {:<6} {:>14} {:>10} {:>10} {:>13} {:>9} {:>10}".format(*header),
    ]
    for row in rows:
        lines.append("{:<8} {:<6} {:>14.3f} {:>10.3f} {:>+10.3f} {:>13.3f} {:>9.3f} {:>+10.3f}".format(*row))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
