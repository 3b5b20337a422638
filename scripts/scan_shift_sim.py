#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

MARKER = [1, 0, 1, 1, 1, 0, 0, 1]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_chains(path):
    """Flops per chain from the stitch report, keyed by scan port bit."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "kind", "tree"]:
        fail(f"{path}: not a scan chain table")
    lengths = collections.Counter()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or fields[3] not in ("flop", "lockup"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if fields[3] == "flop":
            lengths[int(fields[0])] += 1
    if not lengths:
        fail(f"{path}: no chains")
    return dict(lengths)


def read_modules(paths):
    """Ports and cell counts of every module in the netlists."""
    modules = {}
    for path in paths:
        current = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                match = re.match(r"module\s+([^\s(;]+)", line.strip())
                if not match:
                    fail(f"{path}: cannot parse '{line.strip()}'")
                current = {"ports": [], "cells": collections.Counter()}
                modules[match.group(1)] = current
            elif words[0] == "endmodule":
                current = None
            elif current is None:
                continue
            elif words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
                if not match:
                    fail(f"{path}: cannot parse port line '{line.strip()}'")
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                current["ports"].append((match.group(1), match.group(4), width))
            elif words[0] not in KEYWORDS and len(words) >= 2 and re.match(r"[A-Za-z_]\w*$", words[0]):
                if line.startswith(" ") and "(" in line and not line.lstrip().startswith("."):
                    current["cells"][words[0]] += 1
    return modules


def bench(top, ports, lengths, width):
    clocks = [name for _, name, _ in ports if name == "clk_scan"]
    if not clocks:
        clocks = [name for direction, name, _ in ports if direction == "input" and name.startswith("clk_")]
    connections = []
    for direction, name, size in ports:
        if direction != "input":
            continue
        if name in clocks:
            value = "clock"
        elif name in ("test_mode", "scan_en") or re.match(r"rst_\w+_n$", name):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    connections.append("    .scan_out (scan_out)")
    connection_text = ",\n".join(connections)
    length_list = ", ".join(str(lengths.get(bit, 0)) for bit in range(width))
    marker = ", ".join(str(bit) for bit in MARKER)
    cycles = 2 * max(lengths.values()) + len(MARKER)
    return f"""`timescale 1ns/1ps
module scan_tb;
  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [WIDTH] = '{{{length_list}}};
  localparam bit MARKER [{len(MARKER)}] = '{{{marker}}};

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  int errors [WIDTH];
  int first_error [WIDTH];

  {top} u_dut (
{connection_text}
  );

  function automatic logic stream(int chain, int t);
    if (t < LENGTH[chain])
      return ((t + chain) >> 1) & 1;
    if (t < LENGTH[chain] + {len(MARKER)})
      return MARKER[t - LENGTH[chain]];
    return 1'b0;
  endfunction

  initial begin
    int passed;
    int failed;
    for (int chain = 0; chain < WIDTH; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < WIDTH; chain++)
        scan_in[chain] = stream(chain, t);
      #25 clock = 1'b1;
      #15;
      for (int chain = 0; chain < WIDTH; chain++) begin
        int shifted;
        shifted = t + 1 - LENGTH[chain];
        if (LENGTH[chain] > 0 && shifted >= 0 && shifted < LENGTH[chain] + {len(MARKER)}) begin
          if (scan_out[chain] !== stream(chain, shifted)) begin
            if (errors[chain] == 0)
              first_error[chain] = t + 1;
            errors[chain]++;
          end
        end
      end
      #10 clock = 1'b0;
    end
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (LENGTH[chain] == 0)
        continue;
      if (errors[chain] == 0) begin
        passed++;
        $display("scan chain %0d: %0d flops, pattern and marker out after exactly %0d shifts", chain, LENGTH[chain], LENGTH[chain]);
      end else begin
        failed++;
        $display("scan chain %0d: %0d flops, %0d wrong bits, first after shift %0d", chain, LENGTH[chain], errors[chain], first_error[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then of its blocks")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=CHAINS.tsv:BASE,BASE.. for chains that run through blocks from scan port BASE on")
    parser.add_argument("--cells", required=True, help="cell models from the Liberty functions")
    parser.add_argument("--models", action="append", default=[], help="more models, such as clock gates and macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {work}")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")

    # chain lengths by scan port
    lengths = read_chains(args.chains)
    expected = {args.top: sum(lengths.values())}
    for item in args.block:
        match = re.match(r"(\w+)=(.+):([\d,]+)$", item)
        if not match or match.group(1) not in modules:
            fail(f"cannot use --block {item}")
        block_lengths = read_chains(match.group(2))
        expected[match.group(1)] = sum(block_lengths.values())
        for base in match.group(3).split(","):
            for bit, length in block_lengths.items():
                if int(base) + bit in lengths:
                    fail(f"scan port {int(base) + bit} is given twice")
                lengths[int(base) + bit] = length

    # every register of every level sits on a chain
    for name, count in expected.items():
        cells = modules[name]["cells"]
        plain = sum(number for master, number in cells.items() if re.match(r"sg13g2_df", master))
        scan = sum(number for master, number in cells.items() if re.match(r"sg13g2_sdf", master))
        if plain:
            fail(f"{name} has {plain} registers that are no scan flops")
        if scan != count:
            fail(f"{name} has {scan} scan flops, its chains hold {count}")
        print(f"scan flops of {name}: {scan}, all on chains")

    ports = modules[args.top]["ports"]
    widths = {name: size for _, name, size in ports}
    width = widths.get("scan_in", -1)
    if width <= 0 or widths.get("scan_out") != width:
        fail(f"{args.top} has no scan_in and scan_out of one width")
    if set(lengths) != set(range(width)):
        fail(f"chains cover scan ports {sorted(lengths)}, {args.top} has {width}")

    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "scan_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(args.top, ports, lengths, width))
    files = [os.path.abspath(path) for path in [args.cells, *args.models, *args.netlist, bench_path]]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    list_path = os.path.join(args.work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = args.simulator.format(top="scan_tb", files=shlex.quote(list_path), work=shlex.quote(args.work))
    log_path = os.path.join(args.work, "sim.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log_path}")
    output = read_text(log_path)
    for line in output.splitlines():
        if line.startswith("scan chain ") or line.startswith("scan shift:"):
            print(line)
    summary = re.findall(r"^scan shift: (\d+) passed, (\d+) failed$", output, re.MULTILINE)
    if len(summary) == 1 and summary[0][1] != "0":
        fail(f"{summary[0][1]} of {len(lengths)} chains failed, see {log_path}")
    if result.returncode != 0:
        fail(f"simulator exited with {result.returncode}, see {log_path}")
    if len(summary) != 1 or summary[0] != (str(len(lengths)), "0"):
        fail(f"no passing summary for {len(lengths)} chains from the testbench, see {log_path}")
    print(f"scan shift: {args.top} passes, {len(lengths)} chains")


if __name__ == "__main__":
    main()
