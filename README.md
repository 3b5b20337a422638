# Grayling-EOC

Grayling-EOC is the hit readout periphery of a hybrid pixel readout chip in
IHP SG13G2. It reads hits from the 64 double columns of the pixel matrix
above its north edge, keeps them for a programmable trigger latency, and
sends the hits that a trigger selects off chip as frames on a 22-lane link
with SEC-DED check bits. Four copies of the hardened partition
`eoc_partition` (16 double columns, two latency-buffer SRAMs each) sit under
the top level `eoc_top`, which holds the crossing counter, command decoder,
configuration, frame builder, the derandomizer on two SRAMs and the link.
The readout clock runs at 118 MHz at the slow corner (1.08 V, 125 C).

![eoc_top after routing: four partitions along the north edge, the monitor keep-out on the south edge, the frame builder and derandomizer SRAMs in the east band](doc/images/eoc_top.png)

The block is **not signed off**. `signoff/pending` lists every item that
is still open, with its figure and reason.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at slow, `clk_ro` 8.474 ns | WNS >= 0 | partition +1.602 ns, top +0.853 ns | `runs/layout_signoff.rst` | e6b3821 |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.118 ns; top +0.138 ns in func, test-mode lanes pending | `runs/layout_signoff.rst` | e6b3821 |
| Partition hits per 1000 cycles | >= 1980 | 1998 | bench `test=workload` | 8fcc767 |
| Column hits per 1000 cycles | >= 248 | 248 | bench `test=workload` | 8fcc767 |
| Link words per 1000 cycles | >= 495 | 500 | bench `test=workload` | 8fcc767 |
| Cells, partition / top | <= 32,000 / 22,000 | 31,876 / 7,746 at synthesis | `runs/synthesis.rst` | 7eedda4 |
| Utilization in the partition | 52% | 53.4% placed | `runs/partition_placement.rst` | e6b3821 |
| Channels between partitions | <= 40 um | 39.84 um | `runs/top_placement.rst` | e6b3821 |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 3.03 / 0.37 ns | `runs/top_clock_tree.rst` | ba7236e |
| `clk_bx`, `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 1.67 / 0.13, 2.16 / 0.08 ns | `runs/top_clock_tree.rst` | ba7236e |
| Hold-buffer area per level | < 8% | 0.94% partition, 2.02% top | `runs/layout_signoff.rst` | e6b3821 |
| Static IR drop per rail and level | <= 1.5% | pending | | |
| DRC and LVS | clean | partition LVS clean; DRC pending | | |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command, the partition's flow
through scan stitching, equivalence of that netlist with the RTL, the early
sign-off of both levels, and the floorplan and scan check. `make signoff`
builds both levels to GDS from a clean checkout, runs the whole sign-off of
each level and then the project's own checks (`scripts/checks.mk`).
`make bench` runs the testbench locally.

The project needs:

- the `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD, KLayout, Verilator and Python 3, and the IHP SG13G2 PDK in
  `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `eoc_pkg.sv` sets `STAGING_DEPTH` |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC for `func`, `shift` and `capture` at both levels |
| `flow/` | layout stages, from floorplan to GDS and hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every command line of the four tools, and their versions |
