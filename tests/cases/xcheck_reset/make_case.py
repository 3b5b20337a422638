#!/usr/bin/env python3
"""A copy of the design description whose top drives scan_out[19:16] from a
register that no reset reaches, so its outputs stay unknown."""

import json
import os
import sys

TIE = "assign scan_out[19:16] = 4'b0000;"
UNRESET = """logic [3:0] unreset_q;
  always_ff @(posedge clk_ro_root) unreset_q <= unreset_q;
  assign scan_out[19:16] = unreset_q;"""


def main():
    design_path, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    with open(design_path) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if os.path.basename(path) == "eoc_top.sv":
            with open(path) as handle:
                text = handle.read()
            if TIE not in text:
                sys.exit(f"make_case: '{TIE}' not found in {path}")
            path = os.path.join(out, "eoc_top.sv")
            with open(path, "w") as handle:
                handle.write(text.replace(TIE, UNRESET))
        files.append(os.path.abspath(path))
    design["files"] = files
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
