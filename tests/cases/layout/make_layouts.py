#!/usr/bin/env python3
"""Small placed layouts that the layout checks must reject.

crowded.def fills a 100.8 x 75.6 um core to about 70%, outside the
partition's window. hold_heavy.def has 12 delay cells named as hold repair
names them beside 60 inverters, about 19% of the cell area. wide_channel.def
stands four SRAMs in one row, the middle gap 60 um wide, for the channel
check run with the SRAM as the partition master.
"""

import os
import sys

UNITS = 1000
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48


def header(design, width, height, rows):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {round(width * UNITS)} {round(height * UNITS)} ) ;",
    ]
    sites = int(width / SITE_WIDTH)
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        y = round(row * ROW_HEIGHT * UNITS)
        lines.append(f"ROW ROW_{row} CoreSite 0 {y} {orient} DO {sites} BY 1 STEP {round(SITE_WIDTH * UNITS)} 0 ;")
    return lines


def components(cells):
    lines = [f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y, status in cells:
        lines.append(f"- {name} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines.append("END COMPONENTS")
    return lines


def row_cells(prefix, master, width, count, first_row=0):
    cells = []
    per_row = int(100.0 / width)
    for index in range(count):
        row = first_row + index // per_row
        cells.append((f"{prefix}{index + 1}", master, (index % per_row) * width, row * ROW_HEIGHT, "PLACED"))
    return cells


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines + ["END DESIGN", ""]))


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # 980 inverters of 5.44 um2 over 7,620 um2 of core
    cells = row_cells("u_inv_", "sg13g2_inv_1", 1.44, 980)
    write(os.path.join(out, "crowded.def"), header("crowded", 100.8, 75.6, 20) + components(cells))

    cells = row_cells("u_inv_", "sg13g2_inv_1", 1.44, 60)
    cells += row_cells("hold", "sg13g2_dlygate4sd3_1", 4.32, 12, first_row=10)
    write(os.path.join(out, "hold_heavy.def"), header("hold_heavy", 100.8, 75.6, 20) + components(cells))

    sram_width = 685.49
    x = 0.0
    srams = []
    for index, gap in enumerate([40.0, 60.0, 40.0, 0.0]):
        srams.append((f"u_block_{index}", "RM_IHPSG13_2P_512x32_c2_bm_bist", x, 100.0, "FIXED"))
        x += sram_width + gap
    write(os.path.join(out, "wide_channel.def"), header("wide_channel", 2900.0, 340.2, 90) + components(srams))


if __name__ == "__main__":
    main()
