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

The block is **not signed off**. Release 1.0 (commit cf37de8,
`doc/release.rst`) was signed off on clean checkouts: the partition ends
SIGNOFF PASS, also under the release bars, and the top ends SIGNOFF OPEN on
two items that the sign-off command cannot judge (SIGNOFF FAIL under the
release bars, which allow nothing open). The 3,300 matrix ports meet the
partitions' pins by abutment, as the requirements place the partitions
against the north edge, so they have no top-level wire to extract and their
port buffers sit inside the partitions. The command skips such nets only at
pads. For them the floorplan check (`pins:sides`, each port exactly on its
partition's pin) and the partition's own parasitics and port-buffer items
stand in. `signoff/pending` lists both with their reasons. Every check of
the project's own passes. Two findings of the testbench are open as well
(`runs/mutants.rst`): a saturated partition is truncated at the reset age
limit with 46 or 47 of 48 hits sent, against the specification's claim
that the reset values cover a scan at the full write rate, and the
specification's wording on masked columns.

The RTL is frozen at commit 7b657e4. Later commits change only the
testbench, constraints, layout scripts and documents.

## Targets and results

Figures come from `make signoff`, `make handoff` and `make handoff-abstract`
on a clean checkout of the release commit cf37de8 (`runs/release.rst`):
the whole sign-off of both levels and the project's own checks on the same
layouts. They equal those of the closure runs (`runs/closure.rst`).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at slow, `clk_ro` 8.474 ns | WNS >= 0 | partition +1.692 ns, top +1.266 ns | sign-off `slack` | cf37de8 |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.125 ns, top +0.115 ns | sign-off `slack` | cf37de8 |
| Flat timing across both levels, every mode, slow and fast | >= 0 | setup +1.265 ns, hold +0.119 ns | `make check-flat-timing` | cf37de8 |
| Partition hits per 1000 cycles | >= 1980 | 1998 | bench `test=workload` | cf37de8 |
| Column hits per 1000 cycles | >= 248 | 248 | bench `test=workload` | cf37de8 |
| Link words per 1000 cycles | >= 495 | 500 | bench `test=workload` | cf37de8 |
| Mutants caught (top draw, all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20 | sign-off `mutants` | cf37de8 |
| Coverage, lines / branches | 90% / 90% | 100% / 99% | sign-off `coverage` | cf37de8 |
| Cells at synthesis, partition / top | at most 1.5 x 32,000 / 1.5 x 22,000 | 33,554 / 7,740 | sign-off `size` | cf37de8 |
| Placed cells, whole block | about 75,000 | 167,466 (4 x 39,145 + 10,886), see the plan's "Size of the block" | `make check-utilization` | cf37de8 |
| Partition outline | at most 1,580,000 um2 | 1460.64 x 1073.52 um, 1,568,026 um2 | sign-off `goals` | cf37de8 |
| Top outline | at most 11,860,000 um2 | 5962.08 x 1988.28 um, 11,854,284 um2 | sign-off `goals` | cf37de8 |
| Utilization in the partition | 52%, routed within 51% to 53% | 52.00% | `make check-utilization` | cf37de8 |
| Channels between partitions | <= 40 um | 39.84 um | `make check-channels` | cf37de8 |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 2.721 / 0.280 ns at slow | `make check-clock-tree` | cf37de8 |
| `clk_bx`, `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 1.381 / 0.080, 2.085 / 0.166 ns at slow | `make check-clock-tree` | cf37de8 |
| Hold-buffer area per level | < 8% | 0.64% partition, 2.75% top | `make check-hold-buffers` | cf37de8 |
| Static IR drop per rail and level | <= 1.5% | partition 0.10%, top 1.04% | sign-off `ir` | cf37de8 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` | cf37de8 |
| Scan shift through every chain | every bit out after its chain length | 20 chains pass | `make check-scan` | cf37de8 |
| No unknown output after reset (four-state) | none | none in 20,800 samples | `make check-reset` | cf37de8 |
| Top timed over the partition's Liberty against flat timing | recorded | setup within 83 ps, hold within 59 ps (estimates) | `make handoff-abstract`, `runs/handoff.rst` | cf37de8 |

The top's DRC leaves out the kit's extra rules, as a release run of a
design of this size does. Power in the workload is 36.8 mW for a partition
and 160.4 mW for the whole block.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command, the partition's flow
through scan stitching, equivalence of that netlist with the RTL, the early
sign-off of both levels, and the floorplan and scan check. `make signoff`
builds both levels to GDS from a clean checkout, runs the whole sign-off of
each level and then the project's own checks (`scripts/checks.mk`).
`make handoff` then builds the hand-off views of both levels into
`build/handoff` (GDS, LEF, Liberty at slow, typical and fast, netlists with
and without supply pins, SPEF per corner, SDC per mode, hold-buffer reports
and a manifest), and `make handoff-abstract` compares the top timed over
the partition's Liberty with flat timing. `doc/integration.rst` says how to
use them. `make bench` runs the testbench locally.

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
| `doc/` | plan, interface specification, integration notes, design review, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every command line of the four tools, and their versions |
