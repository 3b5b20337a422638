ECO 2: no in-window hit lost without the truncated bit
======================================================

Releases 1.1 and 2.0 end a buffer's scan at the first word written after
``bx_now`` passed the window's end plus ``SETTLE``. A full latency buffer
makes its merge wait, hits wait in the staging buffers and the matrix, and
they are written after that moment, so a trigger can end untruncated
without hits that it owes. ECO 2 moves the end moment to the last wait of a
merge on a full buffer plus ``SETTLE`` in every rule that finishes a scan,
and makes a lone trigger's release follow its scan at every legal
``LATENCY`` ("Grayling-EOC interface", section Completeness under a full
buffer). It is a patch of the partition's trigger matcher and latency
buffers, for release 1.2 (on release 1.1, 8.474 ns) and release 2.1 (on
release 2.0, 7.142 ns).

The first patch (67 registers) held the function but did not fit release
1.1's partition and missed timing on release 2.0's. It was replaced by a
smaller mechanism with the same rule, reviewed again, and laid out by an
ECO stage that now recovers area by buffer removal and tie sharing and
retimes the patch's cells after the first repair (see "Layout" below).

Failing runs before the fix
---------------------------

``tests/bench/eoc_eco2_tb.sv`` checks the completeness rule at the
design's ports and at the latency buffers' write ports, never inside the
matcher. ``runs/eco2_faults.rst`` gives its runs, how it decides what a
trigger owes, and the full table. In short, on releases 1.1 and 2.0
(``make eco2-faults-before``):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1, 8.474 ns
     - 2.0, 7.142 ns
   * - ``one_merge``
     - 0 of 377 owed hits lost, buffer reaches 512 words
     - 194 of 448 lost
   * - ``deep_latency``
     - 66 of 86 lost
     - 220 of 254 lost
   * - ``one_merge_latency``
     - 3 of 47 lost
     - 28 of 56 lost
   * - ``c1_lone_after_fill`` (review row C1)
     - 39 of 86 lost
     - 46 of 102 lost
   * - ``fill_band``
     - 21 of 21 lost
     - 56 of 140 lost
   * - ``long_fill`` (review row D1)
     - 6 of 303 lost, 11 hits of an older window sent
     - 59 of 356 lost, 11 hits of an older window sent
   * - ``full_hold`` (review row D2)
     - matrix stuck, buffer never releases again
     - matrix stuck
   * - ``overlap_wrap`` (review row H1)
     - 111 hits of an older window sent, buffer reaches 512 words
     - 111 hits of an older window sent, buffer reaches 512 words
   * - ``random_completeness``, 40 seeds
     - 32 seeds fail, 303 of 3,501 lost
     - 31 seeds fail, 93 of 6,100 lost

``reset_ro_traffic`` passes on both releases and ``derandomizer_wait`` on
release 1.1. They are kept, because they hold the rule on the ECO 2 design.
With the patch every run passes at both periods (``make eco2-faults``):
no owed hit is lost, no hit goes out twice or outside its window, and no
buffer holds more than 511 words. ``overlap_wrap`` was added with the review
of the smaller patch and fails on releases 1.1 and 2.0 as well (run again
with ``make eco2-faults-before`` at commit 2e6c964, with the other runs
unchanged).

Cause and fix
-------------

The end moment assumed that every hit captured in time is written by the
window's end plus ``SETTLE``, which a full buffer breaks. Two faults made a
lone trigger fill its buffer, an idle buffer whose count never came down
and a scan whose start note was older than the 128-crossing record
(``runs/g140_losses.rst``). The review of the patch found three more that
releases 1.1 and 2.0 share: a stamp that wraps after a long wait stops a
scan too early, a buffer reaches 512 words and never releases again, and
the record of the last ended window ages out while an overlapping head
still reads it.

``eco/eco2_rtl.patch`` therefore keeps the age of the last wait of either
merge on a full buffer, as a count of crossings. A wait after the window
moves the end to the wait plus ``SETTLE``. Before a move the count of
crossings left (8 bits, stopping at zero) and the stamp rule end the scan as
in release 1.1, and once the end has moved the time rule alone ends it,
with the end pointer following the write pointer. The patch adds the two
release gates, stops a buffer at 511 words, and takes the overlap with the
last ended window when a head starts, from the ended head's own age, which
it counts to 511. ``eco/eco2_bench.patch`` settles the locked
``late_quiet`` run's ``full_buffer`` case, whose second trigger now ends
truncated as the specification says, and adds the ``filled_window`` load
that keeps the case's intent. The reference model needs no patch.

The first patch was reviewed three times by reviewers who had no part in
it ("Grayling-EOC design review", section Functional ECO 2), which led to
the fixes of D1 to D6 and F1, and to G1, a span that wrapped when the older
trigger ended 256 or more crossings after its window start. The smaller
patch keeps those fixes and was reviewed once more. That review reproduced
G1 on a legal load (H1, now ``overlap_wrap``), which each head's own age
count fixes, and found a cost of the smaller mechanism (H2): a scan that
starts after its moved end has passed reads to the live write pointer, so
it can end later than the first patch's and be truncated where the first
patch's was not. H2 is open. The patch's paths were then split for the
layout, without a change of function: the overlap is taken over two
cycles, the scan's start crossing is registered, and the moved end is
decided from the wait's and the head's ages, with no path from ``bx_now``.
It adds 53 registers to the partition.

Checks of the function
----------------------

All on the patch of commit 4b3141f (the bench of 2e6c964), at both
periods:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Locked testbench with the bench patch
     - 12 of 12 runs pass at 8.474 and at 7.142 ns
   * - Regression and scan-rate benches (``make eco2-regress
       g140-eco2-regress``)
     - every run passes at both periods (``wrap``, ``lead``, ``phases``,
       ``pairs``, ``shared_port``)
   * - ``make eco2-faults``: the five runs of the known losses, the seven
       of ECO 2 and 40 random seeds a period
     - every run passes, no owed hit unsent of 2,614 (8.474 ns) and 5,017
       (7.142 ns) in the random runs, 203 of 235 and 206 of 238 triggers
       truncated there
   * - ``make eco2-window-probe`` (``filled_window``)
     - the trigger ends untruncated with every hit, its last end word 44.4
       crossings after the trigger at 8.474 ns and 36.9 at 7.142 ns, 35.6
       and 43.1 before ``AGE_LIMIT`` 80, reading 0.82 to 0.94 words a cycle
   * - ``make eco2-probes``, scan cost at the reset settings, both buffers
       at the full rate
     - end word up to 84.3 crossings after the trigger at 7.142 ns and 84.7
       at 8.474 ns, 2.7 and 2.3 before ``AGE_LIMIT`` 87, 0 of 16 truncated
   * - The same, one merge saturated (``scan_one``)
     - 76.3 and 76.6 crossings, 0 of 16 truncated. Release 2.0 lost 64 hits
       in this load.
   * - ``make eco2-probes``, onset of a full buffer with every double
       column of a partition saturated and ``AGE_LIMIT`` at min(87, 187 -
       ``LATENCY``)
     - ``LATENCY`` 110 at 7.142 ns and 136 at 8.474 ns. Triggers end
       truncated from ``LATENCY`` 105 at both periods, because the age
       limit then falls below the scan's cost, and every trigger from 112.

The four-state simulations, coverage and mutants of the ECO 2 copy ran
inside release 2.1's partition sign-off (see "Sign-off" below). Survivor 23
of the first patch (a bit of its recorded wait crossing stuck) has no
counterpart, because the smaller patch keeps the wait as an age.

Synthesis of the partition (``tools/synth.tcl``, the release's script and
constraints):

.. list-table::
   :header-rows: 1

   * - Copy
     - Cells
     - Registers
     - Area (um2)
     - Worst estimate
   * - Release 1.1 at 8.474 ns
     - 34,187
     - 5,986
     - 832,498
     - +0.470 ns
   * - ECO 2 at 8.474 ns
     - 34,802
     - 6,039
     - 840,615
     - +0.450 ns
   * - Release 2.0 at 7.142 ns
     - 34,211
     - 5,986
     - 832,703
     - -0.185 ns (the SRAM read, closed by the early SRAM clock)
   * - ECO 2 at 7.142 ns
     - 34,770
     - 6,039
     - 840,115
     - -0.185 ns (release 2.0's SRAM read)

Layout
------

The ECO stage (``eco/eco2_layout.mk``) brings the changed registers' cones
into the routed databases, places and routes them, repairs every mode at the
slow and fast corners on sign-off's parasitics, and finishes the block. Two
stages were added for ECO 2. Both run in their own folders, so that
releases 1.1 and 2.0 keep their stages and databases:

- Area recovery before the cones come in, for release 1.2 only
  (``flow/eco/unbuffer.tcl``, then the smaller drives of
  ``flow/eco/recover.tcl``). Repair buffers, hold buffers and inverter
  pairs whose sinks keep the hold margin and whose drivers keep 0.8 ns of
  estimated setup slack and every electrical limit without them are taken
  out one at a time, and the tie cells of neighbouring SRAM pins are shared,
  up to 8 pins within 20 um. Each edit is a trial that the layout tool takes
  back unless every limit holds.
- Retiming after the first repair (``flow/eco/retime.tcl``). The first
  repair keeps every cell where it stands, and the cones, placed at the
  centroids of their pins, zig-zag with 40 to 80 um between cells, so that
  their paths miss by wire. With the release's cells locked and held, the
  new cells' places are improved for wire length, and the setup repair may
  then move, size and buffer them. The stage also stores a higher price of
  area against period for the repair (``flow/eco/price.tcl``), which alone
  did not close the paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (on 2.0)
     - Release 1.2 (on 1.1)
   * - Area recovered before the cones
     - none needed
     - 8,836 um2 (780 of 1,240 buffers, 1 inverter pair, 416 of 486 tie
       cells), then 2,001 um2 of smaller drives: 52.98% to 52.11%
   * - Setup at func slow, first repair
     - -0.444 ns
     - -1.219 ns
   * - Setup at func slow, after retiming (the stage's own timing)
     - +0.331 ns
     - +0.160 ns
   * - Setup at func slow, after a second repair on the retimed database
     - not needed
     - +0.050 ns
   * - Final ECO database, setup / hold (worst scene)
     - +0.329 / +0.113 ns
     - +0.050 / +0.099 ns
   * - Utilization (window 51% to 53%)
     - 52.75%
     - 53.08%, outside
   * - Cells added / removed / resized (the stage's count)
     - 1,495 / 750 / 8
     - 1,809 / 740 / 18
   * - Top: setup / hold, cells added
     - +0.149 / +0.069 ns, 26 buffers of repair
     - not run

Release 2.1's partition and top close in the ECO stage (commit 4b3141f's
patch). Release 1.2 meets timing, because its retimed database, routed on
release 1.1's crowded partition, is repaired once more, but the repairs'
buffers and sizes take the partition 0.08 points over the window's top
(about 1,000 um2), and the repair's own area recovery finds 693 um2. The
figures of release 1.2 come from the scripts of commit 0910897. Its
utilization stays open (``eco2-layout`` in ``signoff/pending``).

Sign-off
--------

Release 2.1's partition (``signoff/eoc_partition_g140_eco2.toml``, goals
set from sign-off's own frozen count before the run) passed every check but
the record, which had no row for it. A second run with ``--record`` wrote
the rows into ``runs/signoff.csv`` and ended::

   PASS  bench        16 of 16 items passed
   PASS  slack        63 of 63 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS eoc_partition_g140_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its setup slack is +0.351 ns and its hold slack +0.113 ns, against +0.329
and +0.113 ns in the ECO stage's own timing on sign-off's parasitics.
Sign-off counts 1,495 cells added, 750 removed, 8 resized, none moved and
3,560 nets rerouted.

Its ``--release`` run, in a folder of its own, ended
``SIGNOFF PASS eoc_partition_g140_eco2: 31 passed; not applicable: rebuilt,
levels, faults``. Sign-off's mutants on the partition catch 30 of 30 and
19 of 20 control mutants by the design's own testbench, and the partition's
routed netlist is proved equal to the synthesized patch at all 19,091
endpoints (``flow/eco/changed_endpoints.py --verify``).

Release 2.1's top (``signoff/eoc_top_g140_eco2.toml``) ran first with
``--record``. The two items that the sign-off command cannot judge at a
top had no pending row for this configuration yet and failed there, so the
rows of release 2.0's top were given to it, with the same reasons, and the
top ran again::

   PASS  slack        72 of 72 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1377 s
   PASS  lvs          11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN eoc_top_g140_eco2 (not signed off): 30 passed; open: parasitics, electrical; not applicable: rebuilt, faults

Its setup slack is +0.203 ns and its hold slack +0.142 ns (the ECO stage
read +0.149 and +0.069 ns, timing the test modes with the functional
crossing bounds), with 26 buffers added by the ECO's repair. Power in the
workload is 189.9 mW for the whole block. Mutants at the top catch 29 of 30
and 18 of 20 control mutants by the design's own testbench. Survivor 92 is
release 2.0's, argued in ``runs/g140_regress.rst``. Survivor 93, also at the
partition, inverts the test that expires the wait (``wait_age[7:4] ==
4'hF``), so the wait's valid bit drops one cycle after each wait and a wait
no longer moves the end. The completeness bench sees it
(``c1_lone_after_fill`` fails at both periods on a copy with the mutant),
but it reads the latency buffers' write ports through the hierarchy and
cannot serve as a sign-off bench, and the locked testbench's reference
model judges a hit's lateness by capture time. A run at the ports alone now
catches it: ``lone_after_fill`` in the fault bench
(``tests/bench/eoc_fault_tb.sv``, ``make eco2-fill-ports``) places the fill
at the crossing that the completeness bench measured and requires the lone
trigger at 7.142 ns to end untruncated with every hit captured in its
window. It passes on both ECO 2 copies. On a copy with survivor 93 it fails
at both periods (0 of 17 and 0 of 28 hits sent at 7.142 ns, 12 of 17 and 0
of 24 untruncated at 8.474 ns). The sign-off configurations do not list the
fault bench yet, so sign-off's own count still shows the survivor.

The project's own checks on release 2.1 (``make g140-eco2-checks`` with
the top's sign-off parasitics) all pass::

   PASS flat timing func slow: setup WNS 0.203 ns TNS 0.000 ns, hold WNS 0.297 ns TNS 0.000 ns
   PASS flat timing func fast: setup WNS 1.814 ns TNS 0.000 ns, hold WNS 0.113 ns TNS 0.000 ns
   PASS flat timing shift fast: setup WNS 23.017 ns TNS 0.000 ns, hold WNS 0.063 ns TNS 0.000 ns
   PASS flat timing capture fast: setup WNS 23.017 ns TNS 0.000 ns, hold WNS 0.113 ns TNS 0.000 ns
   PASS utilization: within 51% to 53%
   PASS channels: all 3 at most 40.0 um
   PASS hold buffers eoc_partition: 0.82% of standard cell area (5481 of 668541 um2), limit 8%
   PASS hold buffers eoc_top: 2.01% of standard cell area (4213 of 209779 um2), limit 8%
   PASS clock tree clk_ro slow: insertion 3.183 ns (limit 5.1), skew 0.582 ns (limit 0.6), 25728 registers
   scan shift: eoc_partition passes, 4 chains
   scan shift: eoc_top passes, 20 chains
   reset check: 1 passed, 0 failed
   layout against the change: 10473 endpoints, 7484 alike in structure, 2989 proved, 0 not proved

The clock tree's skew over both levels grew from 0.299 ns on release 2.0 to
0.582 ns, near the limit of 0.6 ns, because the patch's 53 registers hang
on new leaves one level up. The checks ran as one make. After its checks
it went on to the routed ECO's own verification, and with it rebuilt
release 2.0's partition and the ECO's first stages, because a picture made
earlier from the top-level make had refreshed release 2.0's synthesized
netlist. The run was stopped before it wrote the ECO's repaired database,
and the rebuilt partition gives sign-off's frozen count of release 2.1
exactly as before (1,495 added, 750 removed, 8 resized, 3,560 rerouted). The
two verifications were then run by hand, with the commands of the make
rule, and pass.

Hand-off
--------

``make g140-eco2-handoff`` (part of ``make handoff``) builds release 2.1's
views into ``build/g140_eco2/handoff``, whose manifest names its origin as
ECO 2 on release 2.0 (30 files), and times the top over the partition's
Liberty against flat timing of both levels::

   mode     corner abstract setup flat setup difference abstract hold flat hold difference
   func     slow            0.149      0.203     -0.054         0.422     0.297     +0.125
   func     fast            1.789      1.814     -0.025         0.142     0.113     +0.029
   shift    fast           23.016     23.017     -0.001         0.119     0.063     +0.056

Setup over the views is within 54 ps of flat timing and on the safe side.
Hold over the views reads up to 125 ps more than flat timing at the slow
corner and 56 ps more in shift mode at the fast corner, where release 2.0's
views read within 65 ps. Flat timing is the sign-off's figure for both
(own checks above). The first attempt of the comparison failed, as it
should, because the flat timing logs were older than the layouts, which
the hand-off's make had rebuilt unchanged (the same DEF, netlists and
views, new GDS dates); the checks and the comparison were run again.

Open
----

- Release 1.2: the ECO stage meets timing but ends over the utilization
  window. With the released patch, two runs of the recovery, one with
  buffers and hold buffers kept at 0.8 ns of estimated setup slack (the
  scripts of commit 0910897) and one with delay cells added at 0.6 ns,
  recovered 8,836 and 8,963 um2 before the cones and 2,001 um2 of smaller
  drives, and the ECO then added about 12,000 um2. They ended at 53.08%
  with +0.050 ns of setup and at 53.10% with -0.287 ns. A third run, as
  the second but with the repair at the tool's default price of area,
  ended at 53.11% with -0.128 ns, so the price does not explain the area. Release 1.1's partition has no more drives to give, and the
  candidates that stay are held by hold, slew or fanout limits. Release
  1.2 is not signed off, and its top was not laid out.
- Review rows J2 and J3: a change of ``WINDOW``, or a raise of ``LATENCY``,
  between two triggers while the first one's words are still buffered can
  lose hits of the second or send hits of the first twice.
  ``make eco2-settings-faults`` fails on releases 1.2 and 2.1. Release
  1.1's record of the last ended window takes the current ``WINDOW`` too.
- Review rows H2 (a late scan reads to the live write pointer) and J1 (an
  expired head that starts 256 or more crossings after its window start)
  are open, J1 by reading only.
- Releases 1.2 and 2.1 are not released: the run of ``make -j3 signoff``
  and ``make handoff`` from a clean checkout of a release commit has not
  been made, and ``make signoff`` still builds releases 1.0, 1.1 and 2.0
  only (``make signoff-eco2`` holds ECO 2's parts).
- ``make eco2-faults`` takes about 8 minutes, most of it building the
  bench for each copy. CI runs the same runs beside the grade's parts.
