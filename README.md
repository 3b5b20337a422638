# Grayling-EOC

Grayling-EOC is the hit readout periphery of a hybrid pixel readout chip in
IHP SG13G2. It reads hits from the 64 double columns of the pixel matrix
above its north edge, keeps them for a programmable trigger latency, and
sends the hits that a trigger selects off chip as frames on a 22-lane link
with SEC-DED check bits. Four copies of the hardened partition
`eoc_partition` (16 double columns, two latency-buffer SRAMs each) sit under
the top level `eoc_top`, which holds the crossing counter, command decoder,
configuration, frame builder, the derandomizer on two SRAMs and the link.
It comes in two grades with one function: release 1.1 runs the readout
clock at 118 MHz at the slow corner (1.08 V, 125 C), and release 2.0, the
speed grade G140, at 140 MHz, which lifts a double column's cap from 29.5
to 35 Mhits/s.

![eoc_top of the grade G140 after routing: four partitions along the north edge, the monitor keep-out on the south edge, the frame builder and derandomizer SRAMs in the east band](doc/images/eoc_top_g140.png)

The block is **not signed off** as a whole, because each top level has two
items open that the sign-off command cannot judge. Release 2.0 (commit
426cfe0, `doc/release.rst`) builds both levels afresh at 7.142 ns from
release 1.1's sources (`runs/g140.rst`). Its partition ends SIGNOFF PASS,
also under the release bars, and its top SIGNOFF OPEN on those two items
alone. Every other check passes at both levels, and so does every check of
the project's own. An earlier candidate of the grade ended open on a fault
of the locked testbench's reference model, which credited a sent hit to an
older hit of the same content at the grade's clock ratio; the lock now
holds the corrected model, and the design did not change
(`runs/g140_function.rst`). The grade's probes found two loads that lose
in-window hits without the truncated bit, in release 1.1 too. Their causes
and proposed fixes are in the specification's known faults, and they stay
open items with failing tests (`runs/g140_losses.rst`). Release 1.1 (commit
e6a54f2) is release 1.0 with ECO 1 laid into its routed databases
(`runs/eco1.rst`); its partitions end SIGNOFF PASS and its tops SIGNOFF OPEN
on the same two items. Functional ECO 2, which makes an untruncated trigger send every hit it owes
when a latency buffer fills, is done in function for releases 1.2 and 2.1:
one patch of 53 registers passes every completeness run and the locked
testbench at both periods (`runs/eco2.rst`). Release 2.1 (ECO 2 on release
2.0) is laid out with timing met at both levels. Its partition ends
SIGNOFF PASS, also under the release bars, its top SIGNOFF OPEN on the two
items that the sign-off command cannot judge at a top, and every check of
the project's own passes (`make g140-eco2-checks`).
Release 1.2 (ECO 2 on release 1.1) meets timing in its ECO stage but ends
0.08 points over the utilization window in release 1.1's full partition, so
it is not signed off. Neither is released yet, because the release run from
a clean checkout has not been made. The 3,300 matrix ports meet the partitions' pins by
abutment, so they have no top-level wire to extract and their port buffers
sit inside the partitions; the floorplan check (`pins:sides`) and the
partition's own items stand in. `signoff/pending` lists every open item
with its reason.

## Targets and results

Figures come from `make signoff`, `make handoff` and `make handoff-abstract`
on clean checkouts of the release commits (`runs/release.rst`): 426cfe0
for the grade G140 and e6a54f2 for release 1.1. The run at 426cfe0 signed
off releases 1.0 and 1.1 again, with the corrected model, with the verdicts
and figures of their release notes.

| Target | Specification | Release 1.1, 118 MHz (e6a54f2) | Grade G140, 140 MHz (426cfe0) | Run |
|---|---|---|---|---|
| Setup at slow | WNS >= 0 at 8.474 / 7.142 ns | partition +0.354 ns, top +1.215 ns | partition +0.348 ns, top +0.203 ns | sign-off `slack` |
| Hold, func/shift/capture, slow and fast | >= 0 | partition +0.104 ns, top +0.113 ns | partition +0.116 ns, top +0.142 ns | sign-off `slack` |
| Flat timing across both levels, every mode, slow and fast | >= 0 | setup +0.354 ns, hold +0.080 ns | setup +0.203 ns, hold +0.069 ns | own checks |
| Longest crossing bound | <= 8.0 / 7.0 ns | 8.0 ns | 7.0 ns | sign-off `sdc` |
| Saturated partition, reset settings, one trigger | every in-window hit, not truncated | 46 or 48 of 48 in 14 triggers, none truncated | 56 of 56 in 14 triggers, none truncated | bench `test=saturated` |
| Partition hits per 1000 cycles | >= 1980 | 1998 | 1998 | bench `test=workload` |
| Column hits per 1000 cycles | >= 248 | 248 | 248 | bench `test=workload` |
| Link words per 1000 cycles | >= 495 | 500 | 500 | bench `test=workload` |
| Mutants caught (top draw, all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | 29 of 30 / 18 of 20 by the locked bench, 30 of 30 / 19 of 20 with the extra benches | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 100% / 99% | 100% / 99.4% | sign-off `coverage` |
| Cells at synthesis, partition / top | at most 1.5 x 32,000 / 1.5 x 22,000 | 34,185 / 7,750 | 34,209 / 7,718 | sign-off `size` |
| Placed cells, whole block | about 75,000 | 170,571 | 170,879 (4 x 40,018 + 10,807) | own checks |
| Partition outline | at most 1,580,000 / 1,660,000 um2 | 1460.64 x 1073.52 um, 1,568,026 um2 | 1460.64 x 1088.64 um, 1,590,111 um2 | sign-off `goals` |
| Top outline | at most 11,860,000 / 12,230,000 um2 | 5962.08 x 1988.28 um | 5962.08 x 2003.40 um, 11,944,431 um2 | sign-off `goals` |
| Utilization in the partition | 52%, routed within 51% to 53% | 52.98% | 51.98% | own checks |
| Channels between partitions | <= 40 um | 39.84 um | 39.84 um | own checks |
| `clk_ro` insertion / skew over both levels | <= 5.1 / 0.6 ns | 2.826 / 0.408 ns at slow | 2.876 / 0.299 ns at slow | own checks |
| `clk_bx`, `clk_link` insertion / skew | <= 2.7 / 0.5 ns | 1.383 / 0.080, 2.086 / 0.165 ns | 1.698 / 0.097, 1.806 / 0.149 ns | own checks |
| Hold-buffer area per level | < 8% | 0.61% partition, 2.77% top | 0.82% partition, 2.01% top | own checks |
| Static IR drop per rail and level | <= 1.5% | partition 0.10%, top 1.05% | partition 0.08%, top 1.22% | sign-off `ir` |
| Power in the workload, whole block | recorded | 163.0 mW | 187.6 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs` |
| Scan shift through every chain | every bit out after its chain length | 20 chains pass | 20 chains pass | own checks |
| No unknown output after reset (four-state) | none | none in 20,800 samples | none in 20,800 samples | own checks |
| Top timed over the partition's Liberty against flat timing | recorded | within 64 ps but `func` slow setup (estimates) | setup within 54 ps, hold within 65 ps (estimates) | `make handoff-abstract` |

The own checks are `make eco1-checks` for release 1.1 and `make g140-checks`
for the grade. The top's DRC leaves out the kit's extra rules, as a release
run of a design of this size does.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command on the 1.0 sources, on
ECO 1's patched copy, on the grade's copy at 7.142 ns and on ECO 2's copies
at both periods, ECO 2's completeness runs, the regression
and scan-rate benches at both ratios, the partition's flow through scan
stitching for release 1.0 and for the grade, equivalence of both placed
partitions with their RTL, the early sign-off, the floorplan and scan
check, and the reset-crossing check on releases 1.2 and 2.1, which must
fail there with the crossings of their fault record. `make rdc-check`
runs that check on one copy's RTL (`RDC_COPY`, release 2.1 by default;
plan section "Reset crossings", `runs/reset_crossings.rst`).
`make signoff` builds both levels of release 1.0 to GDS from a clean
checkout, lays ECO 1 into them (`make eco1-layout`), builds both levels of
the grade G140 afresh (`make g140-layout`), runs the whole sign-off of every
level and configuration of those releases (`signoff/eoc_*.toml`) and then the project's own
checks (`scripts/checks.mk`) on each; `make -j4 signoff` runs them side by
side. `make handoff` then builds the hand-off views of release 1.1 into
`build/handoff`, of the grade into `build/g140/handoff` and of release 2.1
into `build/g140_eco2/handoff` (GDS, LEF,
Liberty at slow, typical and fast, netlists with and without supply pins,
SPEF per corner, SDC per mode, hold-buffer reports and a manifest that
names the databases), and `make handoff-abstract` compares 1.1's top timed
over the partition's Liberty with flat timing (the grade's comparison is
part of its hand-off, as is release 2.1's). `make signoff-eco2` runs the
sign-off of releases 1.2 and 2.1 and their own checks, which `make signoff`
leaves out until release 1.2's layout closes. `doc/integration.rst` says
how to use them.
`make bench` runs the testbench locally, `make eco1-bench` on the patched
copy and `make g140-bench` on the grade's; `make g140-probes` measures the
grade's function beside the bench (`runs/g140_function.rst`).
`make g140-faults` and `make eco1-faults` run the known losses' failing
tests, and `make g140-fix-trial` tries their proposed fixes on copies
(`runs/g140_losses.rst`). For ECO 2, `make eco2-bench` and
`make g140-eco2-bench` run the testbench with ECO 2's patches at each
period, `make eco2-faults` the completeness runs on releases 1.2 and 2.1
(which CI runs too) and `make eco2-faults-before` the same runs on 1.1 and
2.0, where they fail; `make eco2-probes` and `make eco2-window-probe`
measure the function, and `make eco2-layout g140-eco2-layout` and
`make signoff-eco2` are the layout and sign-off of releases 1.2 and 2.1,
which do not close yet (`runs/eco2.rst`).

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
| `eco/` | ECO 1 and ECO 2: patches of the RTL, model and bench, applied by make to copies in `build/`, ECO 2's make includes and a probe |
| `g140/` | the speed grade G140: its make include, clock patch, the probes of its function and the proposed fixes of its known losses |
| `tests/` | the regression and scan-rate benches, the fault bench with the known losses' failing runs and ECO 2's completeness bench, on a shared harness, and the cases that each own check must reject |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface specification, integration notes, design review, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | every command line of the four tools, and their versions |
