#!/usr/bin/env python3
"""Copy the design's sources into OUT and apply the ECO's patches there.

Usage: eco/copy_sources.py OUT PATCH...

Descriptions beside OUT (OUT/../design.json and OUT/../designs/) list the
copy's files from the project's root, for the sign-off configurations.
"""
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "designs", "design.json"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    patches = [pathlib.Path(p).resolve() for p in sys.argv[2:]]
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in patches:
        if not patch.is_file():
            sys.exit(f"missing patch {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)],
                                cwd=out, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or ".rej" in result.stdout:
            sys.exit(f"{patch.name} does not apply:\n{result.stderr}")

    # Descriptions for sign-off, one level above the copy, whose files are
    # named from the project's root. The copy keeps its own for the bench.
    for description in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        data = json.loads(description.read_text())
        rebase = lambda path: str(out / path) if (out / path).exists() else path
        data["files"] = [rebase(path) for path in data["files"]]
        if data.get("model"):
            data["model"] = rebase(data["model"])
        bench = data.get("bench") or {}
        bench["files"] = [rebase(path) for path in bench.get("files", [])]
        target = out.parent / description.relative_to(out)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(data, indent=2) + "\n")

    print(f"sources copied to {out} with {len(patches)} patch(es)")


if __name__ == "__main__":
    main()
