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

The block is **not signed off**. Release 1.1 (commit e6a54f2,
`doc/release.rst`) is release 1.0 with ECO 1 laid into its routed databases
(`runs/eco1.rst`): a saturated partition now sends every in-window hit of a
trigger at the reset settings, as the specification promises, and the
specification states the masking rule that the testbench asserts. The ECO's
RTL and testbench changes are patches in `eco/`, which make applies to a
copy of the 1.0 sources, and the ECO stage in `flow/eco/` lays them into
the routed 1.0 databases with no release cell moved. On a clean checkout
of e6a54f2 both partitions (1.0 and ECO 1) end SIGNOFF PASS and both tops
SIGNOFF OPEN on two items that the sign-off command cannot judge. The
3,300 matrix ports meet the partitions' pins by abutment, as the
requirements place the partitions against the north edge, so they have no
top-level wire to extract and their port buffers sit inside the partitions.
The command skips such nets only at pads. For them the floorplan check
(`pins:sides`, each port exactly on its partition's pin) and the
partition's own parasitics and port-buffer items stand in.
`signoff/pending` lists both with their reasons. Every check of the
project's own passes on both releases.

The RTL of release 1.0 is frozen at commit 7b657e4. ECO 1 changes it only
through `eco/eco1_rtl.patch`.

## Targets and results

Figures come from `make signoff`, `make handoff` and `make handoff-abstract`
on a clean checkout of the release commit e6a54f2 (`runs/release.rst`),
for the ECO'd levels of release 1.1. The same run signed off release 1.0
again, with the figures of its release note.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at slow, `clk_ro` 8.474 ns | WNS >= 0 | partition +0.354 ns, top +1.215 ns (1.0: +1.692, +1.266) | sign-off `slack` | e6a54f2 |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.104 ns, top +0.113 ns | sign-off `slack` | e6a54f2 |
| Flat timing across both levels, every mode, slow and fast | >= 0 | setup +0.354 ns, hold +0.080 ns | `make eco1-checks` | e6a54f2 |
| Saturated partition, reset settings, one trigger | every in-window hit, not truncated | 46 of 46 or 48 of 48 in 14 triggers, none truncated (1.0: 35 to 48 of 48, all truncated) | bench `test=saturated` | e6a54f2 |
| Partition hits per 1000 cycles | >= 1980 | 1998 | bench `test=workload` | e6a54f2 |
| Column hits per 1000 cycles | >= 248 | 248 | bench `test=workload` | e6a54f2 |
| Link words per 1000 cycles | >= 495 | 500 | bench `test=workload` | e6a54f2 |
| Mutants caught (top draw, all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | sign-off `mutants` | e6a54f2 |
| Coverage, lines / branches | 90% / 90% | 100% / 99% | sign-off `coverage` | e6a54f2 |
| Cells at synthesis, partition / top | at most 1.5 x 32,000 / 1.5 x 22,000 | 34,185 / 7,750 | sign-off `size` | e6a54f2 |
| Placed cells, whole block | about 75,000 | 170,571 (4 x 39,914 + 10,915), see the plan's "Size of the block" | `make eco1-checks` | e6a54f2 |
| Partition outline | at most 1,580,000 um2 | 1460.64 x 1073.52 um, 1,568,026 um2, as 1.0 | sign-off `goals`, `frozen` | e6a54f2 |
| Top outline | at most 11,860,000 um2 | 5962.08 x 1988.28 um, 11,854,284 um2, as 1.0 | sign-off `goals`, `frozen` | e6a54f2 |
| Utilization in the partition | 52%, routed within 51% to 53% | 52.98% (1.0: 52.00%) | `make eco1-checks` | e6a54f2 |
| Channels between partitions | <= 40 um | 39.84 um | `make eco1-checks` | e6a54f2 |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 2.826 / 0.408 ns at slow | `make eco1-checks` | e6a54f2 |
| `clk_bx`, `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 1.383 / 0.080, 2.086 / 0.165 ns at slow | `make eco1-checks` | e6a54f2 |
| Hold-buffer area per level | < 8% | 0.61% partition, 2.77% top | `make eco1-checks` | e6a54f2 |
| Static IR drop per rail and level | <= 1.5% | partition 0.10%, top 1.05% | sign-off `ir` | e6a54f2 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` | e6a54f2 |
| Scan shift through every chain | every bit out after its chain length | 20 chains at the top, 4 in the partition pass | `make eco1-checks` | e6a54f2 |
| No unknown output after reset (four-state) | none | none in 20,800 samples | `make eco1-checks` | e6a54f2 |
| ECO 1: release cells moved, cells added, nets rerouted | no cell moved; goals | 0; partition 1,809 and 4,203, top 56 and 138 | sign-off `frozen`, `goals` | e6a54f2 |
| Top timed over the partition's Liberty against flat timing | recorded | hold within 64 ps; setup within 46 ps except `func` slow, whose worst flat path (+0.354 ns) lies inside the partition, where the top's view does not reach (estimates) | `make handoff-abstract` | e6a54f2 |

The top's DRC leaves out the kit's extra rules, as a release run of a
design of this size does. Power in the workload is 37.5 mW for a partition
and 163.0 mW for the whole block.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command, on the 1.0 sources and
on ECO 1's patched copy, the partition's flow through scan stitching,
equivalence of that netlist with the RTL, the early sign-off of both levels,
and the floorplan and scan check. `make signoff` builds both levels of
release 1.0 to GDS from a clean checkout, lays ECO 1 into them
(`make eco1-layout`), runs the whole sign-off of every level and
configuration (`signoff/eoc_*.toml`) and then the project's own checks
(`scripts/checks.mk`) on both releases; `make -j3 signoff` runs them side
by side. `make handoff` then builds the hand-off views of the ECO'd levels
into `build/handoff` (GDS, LEF, Liberty at slow, typical and fast, netlists
with and without supply pins, SPEF per corner, SDC per mode, hold-buffer
reports and a manifest that names the ECO), and `make handoff-abstract`
compares the top timed over the partition's Liberty with flat timing.
`doc/integration.rst` says how to use them. `make bench` runs the
testbench locally, `make eco1-bench` on the patched copy, and
`make eco1-bench-before` shows the ECO's new runs failing on the 1.0 RTL.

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
| `flow/` | layout stages, from floorplan to GDS and hand-off views; `flow/eco/` the ECO stage on routed databases |
| `eco/` | ECO 1: patches of the RTL, model and bench, applied by make to a copy in `build/eco1` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every command line of the four tools, and their versions |
