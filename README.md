# Grayling-EOC

Grayling-EOC is the hit readout periphery of a hybrid pixel readout chip in
IHP SG13G2. It reads hits from the 64 double columns of the pixel matrix
above its north edge, keeps them for a programmable trigger latency, and
sends the hits that a trigger selects off chip as frames on a 22-lane link
with SEC-DED check bits. Four copies of the hardened partition
`eoc_partition` (16 double columns, two latency-buffer SRAMs each) sit under
the top level `eoc_top`, which holds the crossing counter, command decoder,
configuration, frame builder, the derandomizer on two SRAMs and the link.
It comes in two grades with one function: release 1.3 runs the readout
clock at 118 MHz at the slow corner (1.08 V, 125 C), and release 2.2, the
speed grade G140, at 140 MHz, which lifts a double column's cap from 29.5
to 35 Mhits/s. Both carry ECO 1, ECO 2 (an untruncated trigger sends every
hit it owes when a latency buffer fills) and ECO 3 (clears, resets of one
domain, settings changed between triggers, lost counts, reset crossings,
and stamps compared with a ninth bit so that a hit that waited long is
never taken for a later one), with a restore that never moves a buffer's
release pointer forward and a matcher whose record is the ended window that
ends latest, whose heads that expired in the queue keep a 9-bit, saturating
age, and which refuses words of older ended windows that its record cannot
tell apart. Both are laid out afresh, with a Metal5 grid over the
partition's rows (`runs/eco3.rst`, `runs/eco3_restore.rst`,
`runs/eco3_record.rst`, `runs/eco3_ended.rst`, `runs/partition_grid.rst`).

![eoc_top of release 2.2 after routing: four partitions along the north edge, the monitor keep-out on the south edge, the frame builder and derandomizer SRAMs in the east band](doc/images/eoc_top_g140_eco3.png)

The block is **not signed off** as a whole. Both releases' partitions end
SIGNOFF PASS, and both tops end SIGNOFF OPEN on the two items that the
sign-off command cannot judge at a top: the 3,300 matrix ports meet the
partitions' pins by abutment, so they have no top-level wire to extract and
their port buffers sit inside the partitions, where the floorplan check
(`pins:sides`) and the partition's own items stand in. Every own check
passes on both releases. Neither release has been made from a clean
checkout yet. `signoff/pending` lists every open item
with its reason. The earlier releases (1.1, 2.0, 2.1 and the unfinished
1.2) and their records are described in `doc/release.rst` and `runs/`, and
are built at commit 658b32c.

## Targets and results

Figures come from the sign-off runs (`--record`, `runs/signoff.csv`) and
`make eco3-checks g140-eco3-checks` on the layouts that `make eco3-layout
g140-eco3-layout` built from commit 9867966's flow and RTL (later commits
change only benches, test runs and documents), in a working build folder,
not from a clean checkout (`runs/eco3_ended.rst`).

| Target | Specification | Release 1.3, 118 MHz | Release 2.2, 140 MHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | partition PASS; top OPEN on the two tool rows | partition PASS; top OPEN on the two tool rows | `signoff run` |
| Setup at slow | WNS >= 0 at 8.474 / 7.142 ns | partition +0.940 ns, top +1.330 ns | partition +0.165 ns, top +1.043 ns | sign-off `slack` |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.099 ns, top +0.141 ns | partition +0.096 ns, top +0.126 ns | sign-off `slack` |
| Flat timing across both levels, every mode, slow and fast | >= 0 | setup +0.940 ns; hold +0.099 ns | setup +0.164 ns; hold +0.096 ns | own checks |
| Antenna ratio | <= 200 | within at both levels | within at both levels | sign-off `antenna` |
| Saturated partition, reset settings, one trigger | every in-window hit, not truncated | passes | passes | sign-off `bench` |
| Partition / column / link rate per 1000 cycles | >= 1980 / 248 / 495 | 1998 / 248 / 500 | 1998 / 248 / 500 | bench `test=workload` |
| Mutants caught, partition (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off `mutants` |
| Mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | sign-off `mutants` |
| Coverage, lines / branches, partition and top | 90% / 90% | 99.7% / 98.6% and 99.8% / 98.7% | 99.7% / 98.6% and 99.8% / 98.7% | sign-off `coverage` |
| Cells at synthesis, partition / top | at most 1.5 x 32,000 / 1.5 x 22,000 | 35,684 / 7,800 | 37,040 / 7,734 | sign-off `size` |
| Partition outline | at most 1,660,000 um2 | 1460.64 x 1134.00 um, 1,656,366 um2 (298 rows) | 1460.64 x 1134.00 um, 1,656,366 um2 (298 rows) | sign-off `goals` |
| Top outline | at most 12,230,000 um2 | 5962.08 x 2048.76 um | 5962.08 x 2048.76 um | sign-off `goals` |
| Utilization in the partition | 52%, routed within 51% to 53% | 51.46% | 51.73% | own checks |
| Channels between partitions | <= 40 um | 39.84 um | 39.84 um | own checks |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 3.428 / 0.469 ns at slow | 3.192 / 0.396 ns at slow | own checks |
| `clk_bx` insertion / skew | <= 2.7 / 0.5 ns | 1.905 / 0.142 ns | 2.182 / 0.160 ns | own checks |
| `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 2.308 / 0.277 ns | 2.213 / 0.192 ns | own checks |
| Hold-buffer area per level | < 8% | 0.86% partition, 1.60% top | 0.76% partition, 1.91% top | own checks |
| Static IR drop per rail and level | <= 1.5% | partition 0.05%, top 1.10% | partition 0.07%, top 1.30% | sign-off `ir` |
| Power in the workload, whole block | recorded | 166.0 mW | 194.9 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs` |
| Scan shift through every chain | every bit out after its chain length | 24 chains pass | 24 chains pass | own checks |
| No unknown output after reset (four-state) | none | none in 20,800 samples | none in 20,800 samples | own checks |
| Reset crossings | none | none | none | `make rdc-check` |

`signoff/pending` gives each open item with its cause. The worst flat hold
paths, +0.099 ns (1.3) and +0.096 ns (2.2), run into a partition's SRAM in
functional mode at fast. The top's DRC leaves out the kit's extra rules,
as a release run of a design of this size does. The hand-off views (`make
eco3-handoff g140-eco3-handoff`, 30 files each) were built from these
layouts in the working build at commit f5937f0, whose uncommitted and later
changes touch only documents and records. The top timed over the partition's Liberty
reads more setup slack than flat timing in functional mode at slow, 0.342
ns on release 1.3 and 0.748 ns on release 2.2, because the worst flat path
lies inside a partition, and up to 0.021 ns less in shift and capture mode
at slow. It reads 0.020 to 0.043 ns more hold slack in every mode
(`build/*/handoff/reports/abstract_comparison.txt`).

## Using the repository

The delivered function is the RTL in `rtl/` (release 1.0) with the patches
of ECO 1, ECO 2 and ECO 3 and the restore, record and ended-window mends in `eco/`, which make
applies to copies in
`build/`: `build/eco3` for release 1.3 at 8.474 ns and `build/g140_eco3`
for release 2.2 at 7.142 ns, which also takes the grade's clock patch. The
test command, which CI runs through `.ci/run`, is

    make ci

It runs, on both releases, the locked testbench through the sign-off
command (with coverage and mutants on release 1.3's top), the partition's
flow through scan stitching with equivalence of the placed partition and
its RTL, the early sign-off of both levels, the regression and scan-rate
benches, ECO 2's completeness runs, ECO 3's clear, matching and pointer
runs (`make eco3-clear`, `make eco3-match`, `make eco3-pointer`), and
the reset-crossing check (`make rdc-check`, plan section "Reset
crossings"), which must also fail on releases 1.2 and 2.1. It runs the
floorplan and scan check on both releases' placed partitions, and every
own check's bad cases.

`make signoff` lays out both levels of both releases from a clean checkout
(`make eco3-layout g140-eco3-layout`), runs the whole sign-off of each
level (`signoff/eoc_*_eco3.toml`) and then the project's own checks
(`scripts/checks.mk`, `make eco3-checks g140-eco3-checks`); `make -j4
signoff` runs them side by side. `make eco3-handoff g140-eco3-handoff`
then builds the hand-off views of each release into `build/eco3/handoff`
and `build/g140_eco3/handoff` (GDS, LEF, Liberty at slow, typical and fast,
netlists with and without supply pins, SPEF per corner, SDC per mode,
hold-buffer reports, the top timed over the partition's Liberty against
flat timing, and a manifest that names the databases).
`doc/integration.rst` says how to use them.

`make eco3-clear-before`, `make eco3-match-before` and `make
rdc-check-before` show ECO 3's tests failing on releases 1.2 and 2.1
(`runs/eco3.rst`), and `make eco3-restore-before` shows the clear bench's
`latency_raise_later` failing on releases 1.3 and 2.2 without the restore
mend (`runs/eco3_restore.rst`). `make eco3-record-before` shows
`latency_raise_shared` failing on them without the record mend
(`runs/eco3_record.rst`), and `make eco3-ended-before` shows
`link_reset_expired` and `latency_raise_equal_notes` failing on them
without the ended-window mend (`runs/eco3_ended.rst`). `make bench` runs the locked testbench on the 1.0
sources. The benches, probes and failing runs of the earlier releases
(`make eco1-faults`, `make g140-faults`, `make eco2-faults`,
`make eco2-probes` and others) still run on their copies. The layouts of
releases 1.0 and 2.0, the ECO stages of releases 1.1, 1.2 and 2.1
(`eco/eco.mk`, `eco/eco2_layout.mk`, `flow/eco/`) and their sign-off run at
commit 658b32c, before ECO 3 changed the grid and the flow.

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
| `flow/` | layout stages, from floorplan to GDS and hand-off views; `flow/eco/` the ECO stages of earlier releases |
| `eco/` | ECO 1, ECO 2, ECO 3 and the restore, record and ended-window mends: patches of the RTL, model and bench, applied by make to copies in `build/`, their make includes (`eco3.mk` lays out releases 1.3 and 2.2) and a probe |
| `g140/` | the speed grade G140: its make include, clock patch, the probes of its function and the proposed fixes of its known losses |
| `tests/` | the regression and scan-rate benches, the fault bench, ECO 2's completeness bench and ECO 3's clear, matching and pointer benches, and the cases that each own check must reject |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every command line of the four tools, and their versions |
