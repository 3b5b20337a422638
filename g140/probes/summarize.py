#!/usr/bin/env python3
"""Figures of the grade's probes from their run logs.

Usage: g140/probes/summarize.py DIR PROBE... [--periods P ...] [--latencies L ...]

PROBE is onset, trail, train or scan_cost. Exits 1 when a log, a figure line
or the bench's verdict line is missing or cannot be read.
"""
import argparse
import pathlib
import re
import sys

CROSSING_NS = 25.0
AGE_LIMIT = 87
SETTLE = 56

ONSET_FIGURES = re.compile(
    r"^ONSET latency (\d+) age_limit (\d+) spacing (\d+) columns (\d+): most words (\d+) (\d+), "
    r"most crossings held (\d+) (\d+), merge waits (\d+) (\d+) cycles, first wait at crossing (-?\d+)$")
ONSET_COUNTS = re.compile(
    r"^ONSET latency (\d+) counts: captured (\d+), written (\d+), stale (\d+), "
    r"in-window hits (\d+), sent (\d+), truncated triggers (\d+) of 16$")
TRAIL = re.compile(r"^TRAIL longest (\d+) crossings over (\d+) words, first at crossing (\d+) of the load, "
                   r"merge waits (\d+) cycles, SETTLE (\d+)$")
TRAIL_COUNT = re.compile(r"^TRAIL (\d+) crossings: (\d+) words$")
TRAIN_WAIT = re.compile(
    r"^TRAIN spacing (\d+), (\d+) triggers: first wait at crossing (\d+) \(trigger (\d+)\), "
    r"headers written (\d+), trailers written (\d+), frames received (\d+)$")
TRAIN_NO_WAIT = re.compile(r"^TRAIN spacing (\d+), (\d+) triggers: the frame builder never waited$")
TRAIN_WORDS = re.compile(
    r"^TRAIN words in the first (\d+) frames: (\d+), mean ([\d.]+); frame builder waited (\d+) cycles$")
TRAIN_COUNTS = re.compile(
    r"^TRAIN counts: in-window hits (\d+), sent (\d+), truncated end words (\d+) of (\d+) "
    r"with (\d+) hits unsent, lost counted (\d+), triggers without frame (\d+)$")
SCAN_END = re.compile(
    r"^SCAN_END (\S+) trigger (\d+) phase (\d+): scan (\d+) cycles, end word (\d+) cycles, truncated (\d)$")


class Missing(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise Missing(f"no log {path}")
    lines = path.read_text(errors="replace").splitlines()
    verdict = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdict:
        raise Missing(f"{path} has no verdict line")
    return lines, verdict[-1] == "BENCH PASS"


def matches(lines, pattern, path, count=None):
    found = [pattern.match(line) for line in lines]
    found = [m for m in found if m]
    prefix = pattern.pattern.split(" ")[0].lstrip("^")
    for line in lines:
        if line.startswith(prefix + " ") and not any(p.match(line) for p in ALL_PATTERNS):
            raise Missing(f"{path}: unparsed line: {line}")
    if not found or (count is not None and len(found) != count):
        raise Missing(f"{path}: {len(found)} lines of {pattern.pattern[:40]}..., expected {count or 'some'}")
    return found


ALL_PATTERNS = [ONSET_FIGURES, ONSET_COUNTS, TRAIL, TRAIL_COUNT, TRAIN_WAIT, TRAIN_NO_WAIT,
                TRAIN_WORDS, TRAIN_COUNTS, SCAN_END]


def onset(folder, period, latencies, columns=16):
    rows = {}
    for latency in latencies:
        path = folder / "onset" / f"onset_{period}_{latency}_{columns}.log"
        lines, passed = read_log(path)
        figures = matches(lines, ONSET_FIGURES, path, 1)[0]
        counts = matches(lines, ONSET_COUNTS, path, 1)[0]
        if int(figures.group(1)) != latency or int(counts.group(1)) != latency or int(figures.group(4)) != columns:
            raise Missing(f"{path}: figures of another latency")
        rows[latency] = {
            "words": max(int(figures.group(5)), int(figures.group(6))),
            "held": max(int(figures.group(7)), int(figures.group(8))),
            "waits": int(figures.group(9)) + int(figures.group(10)),
            "age": int(figures.group(2)),
            "captured": int(counts.group(2)),
            "written": int(counts.group(3)),
            "stale": int(counts.group(4)),
            "truncated": int(counts.group(7)),
            "passed": passed,
        }
    if columns != 16:
        for latency in latencies:
            row = rows[latency]
            print(f"  clk_ro {period} ns, merge 0 alone saturated, LATENCY {latency}: most words {row['words']}, "
                  f"most crossings held {row['held']}, merge waits {row['waits']} cycles, "
                  f"captured {row['captured']} written {row['written']}, bench {'passes' if row['passed'] else 'fails'}")
        return all(r["captured"] == r["written"] for r in rows.values())
    waiting = [latency for latency in latencies if rows[latency]["waits"] > 0]
    first = min(waiting) if waiting else None
    print(f"  clk_ro {period} ns")
    reset = rows.get(100)
    if reset:
        print(f"    reset settings: most words {reset['words']}, most crossings held {reset['held']}, "
              f"merge waits {reset['waits']} cycles")
    if first is None:
        print(f"    onset: none up to LATENCY {max(latencies)}")
    else:
        steady = all(rows[latency]["waits"] > 0 for latency in latencies if latency >= first)
        below = [latency for latency in latencies if latency < first]
        last_clear = max(below) if below else None
        print(f"    onset: LATENCY {first} (AGE_LIMIT {rows[first]['age']}), merge waits {rows[first]['waits']} cycles"
              + ("" if steady else ", but some larger LATENCY runs did not wait"))
        if last_clear is not None:
            print(f"    below the onset, LATENCY {last_clear}: most words {rows[last_clear]['words']}, "
                  f"most crossings held {rows[last_clear]['held']}")
    top = max(latencies)
    print(f"    LATENCY {top}: most words {rows[top]['words']}, most crossings held {rows[top]['held']}, "
          f"merge waits {rows[top]['waits']} cycles")
    balanced = all(r["captured"] == r["written"] and r["stale"] == 0 for r in rows.values())
    failing = [str(latency) for latency in latencies if not rows[latency]["passed"]]
    print(f"    captured and written equal in {sum(r['captured'] == r['written'] for r in rows.values())} "
          f"of {len(rows)} runs, truncated triggers {sum(r['truncated'] for r in rows.values())} "
          f"of {16 * len(rows)}, bench fails at LATENCY {' '.join(failing) if failing else 'none'}")
    return balanced and not failing


def trail(folder, period):
    clean = True
    for count in (0, 2):
        path = folder / "trail" / f"trail_{period}_{count}.log"
        lines, passed = read_log(path)
        longest = matches(lines, TRAIL, path, 1)[0]
        histogram = matches(lines, TRAIL_COUNT, path)
        worst = int(longest.group(1))
        settle = int(longest.group(5))
        tail = ", ".join(f"{m.group(1)}: {m.group(2)}" for m in histogram[-3:])
        print(f"  clk_ro {period} ns, {count} triggers in the load: longest trail {worst} crossings "
              f"({settle - worst} under SETTLE {settle}) over {longest.group(2)} words, "
              f"merge waits {longest.group(4)} cycles, words by trail {tail}, "
              f"bench {'passes' if passed else 'fails'}")
        clean &= passed
    return clean


def train(folder, period):
    path = folder / "train" / f"train_{period}.log"
    lines, passed = read_log(path)
    waited = [m for m in (TRAIN_WAIT.match(line) for line in lines) if m]
    never = [m for m in (TRAIN_NO_WAIT.match(line) for line in lines) if m]
    if len(waited) + len(never) != 1:
        raise Missing(f"{path}: no line on the frame builder's first wait")
    words = matches(lines, TRAIN_WORDS, path, 1)[0]
    counts = matches(lines, TRAIN_COUNTS, path, 1)[0]
    if waited:
        m = waited[0]
        print(f"  clk_ro {period} ns, spacing {m.group(1)}: first wait {m.group(3)} crossings after the first trigger, "
              f"at trigger {m.group(4)}; headers {m.group(5)}, trailers {m.group(6)}, frames on the link {m.group(7)}; "
              f"{int(m.group(6)) - int(m.group(7))} whole frames queued")
    else:
        print(f"  clk_ro {period} ns, spacing {never[0].group(1)}: the frame builder never waited")
    print(f"    words a frame {words.group(3)}, frame builder waited {words.group(4)} cycles")
    print(f"    in-window hits {counts.group(1)}, sent {counts.group(2)}, truncated end words {counts.group(3)} "
          f"of {counts.group(4)} with {counts.group(5)} unsent, lost counted {counts.group(6)}, "
          f"triggers without frame {counts.group(7)}; bench {'passes' if passed else 'fails'}")
    return passed


def scan_cost(folder, period):
    scale = float(period) / CROSSING_NS
    for run in ("scan_one", "scan_both"):
        path = folder / "scan_cost" / f"{run}_{period}.log"
        lines, passed = read_log(path)
        found = matches(lines, SCAN_END, path, 16)
        scans = [int(m.group(4)) * scale for m in found]
        ends = [int(m.group(5)) * scale for m in found]
        truncated = sum(int(m.group(6)) for m in found)
        print(f"  clk_ro {period} ns, {run}: scan {min(scans):.1f} to {max(scans):.1f} crossings, "
              f"end word up to {max(ends):.1f}, {AGE_LIMIT - max(ends):.1f} to AGE_LIMIT {AGE_LIMIT}, "
              f"truncated {truncated} of 16, bench {'passes' if passed else 'fails'}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("probes", nargs="+", choices=["onset", "trail", "train", "scan_cost"])
    parser.add_argument("--periods", nargs="+", default=["7.142", "8.474"])
    parser.add_argument("--latencies", nargs="+", type=int, default=[100])
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    titles = {"onset": "G2, LATENCY onset of a full buffer", "trail": "G3, trail behind the stamp",
              "train": "G4, train of full-occupancy triggers", "scan_cost": "scan cost at the reset settings"}
    clean = True
    try:
        for probe in args.probes:
            print(titles[probe])
            for period in args.periods:
                if probe == "onset":
                    clean &= onset(folder, period, args.latencies)
                    clean &= onset(folder, period, [100], columns=8)
                else:
                    clean &= globals()[probe](folder, period)
    except Missing as error:
        print(f"missing figure: {error}")
        return 1
    if not clean:
        print("a probe run failed its own or the bench's checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
