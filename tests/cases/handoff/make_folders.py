#!/usr/bin/env python3
"""Hand-off folders for the manifest check: one complete, one with a view missing and one empty."""

import importlib.util
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
spec = importlib.util.spec_from_file_location("manifest", ROOT / "flow/handoff/manifest.py")
manifest = importlib.util.module_from_spec(spec)
spec.loader.exec_module(manifest)

MISSING = "spef/eoc_top_fast.spef"
EMPTY = "sdc/eoc_partition_shift.sdc"


def make_folder(folder, missing=None, empty=None):
    shutil.rmtree(folder, ignore_errors=True)
    stamps = []
    for name, level, view, corner_or_mode, signature in manifest.expected_views():
        if name == missing:
            continue
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        if name == empty:
            path.write_bytes(b"")
        elif isinstance(signature, bytes):
            path.write_bytes(signature + bytes(64))
        else:
            path.write_text(f"{signature}\nstand-in for the {view} of {level}, {corner_or_mode}\n")
        stamps.append(f"{name}\ttest case\t{'0' * 40}\n")
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    (folder / "logs/stamps.tsv").write_text("".join(stamps))


def main():
    out = pathlib.Path(sys.argv[1])
    make_folder(out / "complete")
    make_folder(out / "incomplete", missing=MISSING, empty=EMPTY)
    print(f"hand-off folders in {out}: complete, and incomplete without {MISSING} and with {EMPTY} empty")


if __name__ == "__main__":
    main()
