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

The block is **not signed off**. The partition's sign-off run ends SIGNOFF
PASS and the top's SIGNOFF OPEN, and the project's utilization check fails
at the partition (55.0% after routing against 52%). The top's two open
items are ones that the sign-off command cannot judge: the 3,300 matrix
ports meet the partitions' pins by abutment, so they have no top-level wire
to extract and their port buffers sit inside the partitions. For them the
floorplan check (`pins:sides`, each port exactly on its partition's pin)
and the partition's own parasitics and port-buffer items stand in.
`signoff/pending` lists each open item with its figure and reason.

The RTL is frozen at commit 7b657e4. Later commits change only the
testbench, constraints, layout scripts and documents.

## Targets and results

Figures are from the whole sign-off runs recorded in `runs/signoff.csv`
(the commit column names the commit that recorded them) and from the
project's own checks (`make checks`), unless the row says otherwise.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at slow, `clk_ro` 8.474 ns | WNS >= 0 | partition +1.893 ns, top +0.865 ns | sign-off `slack` | 08b3e76, 6040f44 |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.109 ns, top +0.103 ns | sign-off `slack` | 08b3e76, 6040f44 |
| Flat timing across both levels, every mode, slow and fast | >= 0 | setup +0.873 ns, hold +0.075 ns | `make check-flat-timing` | 6040f44 |
| Partition hits per 1000 cycles | >= 1980 | 1998 | bench `test=workload` | b4fac3d |
| Column hits per 1000 cycles | >= 248 | 248 | bench `test=workload` | b4fac3d |
| Link words per 1000 cycles | >= 495 | 500 | bench `test=workload` | b4fac3d |
| Mutants caught (top draw, all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | sign-off `mutants` | b4fac3d |
| Coverage, lines / branches | 90% / 90% | 100% / 99% | sign-off `coverage` | b4fac3d |
| Cells, partition / top | 32,000 / 22,000 (size check 1.5 times) | 33,554 / 7,740 at synthesis | `runs/synthesis.rst` | 7b657e4 |
| Utilization in the partition | 52% | 55.0% after routing (pending) | `make check-utilization` | 6040f44 |
| Channels between partitions | <= 40 um | 39.84 um | `make check-channels` | 6040f44 |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 2.88 / 0.26 ns | `make check-clock-tree` | 6040f44 |
| `clk_bx`, `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 2.01 / 0.15, 1.79 / 0.26 ns | `make check-clock-tree` | 6040f44 |
| Hold-buffer area per level | < 8% | 0.60% partition, 1.53% top | `make check-hold-buffers` | 6040f44 |
| Static IR drop per rail and level | <= 1.5% | partition 0.06%, top 0.98% | sign-off `ir` | 08b3e76, 6040f44 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` | 08b3e76, 6040f44 |
| Scan shift through every chain | every bit out after its chain length | 20 chains pass | `make check-scan` | 6040f44 |
| No unknown output after reset (four-state) | none | none in 20,800 samples | `make check-reset` | 6040f44 |

The top's DRC leaves out the kit's extra rules, as a release run of a
design of this size does. Power in the workload is 36.0 mW for a partition
and 157.5 mW for the whole block.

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
