#!/usr/bin/env python3
"""Set the ECO stage's worst slack beside sign-off's on the same database.

The stage's own figures come from its eco_slack.tsv (scene, setup, hold);
sign-off's from report.json. Sign-off must have read the same final DEF.
"""
import argparse
import hashlib
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message):
    sys.exit(f"FAIL slack record: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", required=True, help="eco_slack.tsv of the ECO stage")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.stage) as channel:
            rows = [line.rstrip("\n").split("\t") for line in channel if line.strip()]
        with open(args.signoff) as channel:
            report = json.load(channel)
        with open(args.layout, "rb") as channel:
            digest = hashlib.sha256(channel.read()).hexdigest()
    except (OSError, ValueError) as error:
        fail(str(error))
    if rows[:1] != [["scene", "setup_ns", "hold_ns"]] or len(rows) < 2:
        fail(f"{args.stage} has no scene table")
    read = report.get("inputs", {}).get(args.layout)
    if read != digest:
        fail(f"sign-off read {args.layout} with sha256 {read}, the file now has {digest}")

    figures = report.get("figures", {})
    lines = ["scene\tstage_setup_ns\tsignoff_setup_ns\tdifference_ns\tstage_hold_ns\tsignoff_hold_ns\tdifference_ns"]
    stage_setup = []
    stage_hold = []
    for row in rows[1:]:
        if len(row) != 3:
            fail(f"unreadable line in {args.stage}: {row}")
        scene, setup, hold = row[0], float(row[1]), float(row[2])
        mode, corner = scene.rsplit("_", 1)
        keys = [f"{check}_slack_{mode}_{CORNERS[corner]}_ns" for check in ("setup", "hold")]
        missing = [key for key in keys if key not in figures]
        if missing:
            fail(f"sign-off has no figure {missing[0]}")
        signoff_setup, signoff_hold = (float(figures[key]) for key in keys)
        stage_setup.append(setup)
        stage_hold.append(hold)
        lines.append(f"{scene}\t{setup:.3f}\t{signoff_setup:.3f}\t{setup - signoff_setup:+.3f}"
                     f"\t{hold:.3f}\t{signoff_hold:.3f}\t{hold - signoff_hold:+.3f}")
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            fail(f"sign-off has no figure {key}")
    setup, hold = min(stage_setup), min(stage_hold)
    signoff_setup, signoff_hold = float(figures["setup_slack_ns"]), float(figures["hold_slack_ns"])
    lines.append(f"worst\t{setup:.3f}\t{signoff_setup:.3f}\t{setup - signoff_setup:+.3f}"
                 f"\t{hold:.3f}\t{signoff_hold:.3f}\t{hold - signoff_hold:+.3f}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"{report.get('name', args.signoff)} ({report.get('verdict')}): worst setup {setup:.3f} ns in the ECO stage, "
          f"{signoff_setup:.3f} ns at sign-off; worst hold {hold:.3f} ns, {signoff_hold:.3f} ns")


if __name__ == "__main__":
    main()
