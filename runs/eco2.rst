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

The function is done and holds at both periods. The layout is not: laid
into the routed databases, the patch does not fit release 1.1's partition
and misses timing on release 2.0's, so releases 1.2 and 2.1 are not built
yet (see "Layout" below).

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
   * - ``random_completeness``, 40 seeds
     - 32 seeds fail, 303 of 3,501 lost
     - 31 seeds fail, 93 of 6,100 lost

``reset_ro_traffic`` passes on both releases and ``derandomizer_wait`` on
release 1.1. They are kept, because they hold the rule on the ECO 2 design.
With the patch every run passes at both periods (``make eco2-faults``,
commit 0bd266f): no owed hit is lost, no hit goes out twice or outside its
window, and no buffer holds more than 511 words.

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

``eco/eco2_rtl.patch`` therefore keeps the crossing of the last wait of
either merge on a full buffer, moves the end in the time rule, the count of
crossings left (9 bits, following every wait) and the stamp rule, adds the
two release gates, stops a buffer at 511 words, and takes the overlap with
the last ended window when a head starts. It adds 67 registers to the
partition. ``eco/eco2_bench.patch`` settles the locked ``late_quiet`` run's
``full_buffer`` case, whose second trigger now ends truncated as the
specification says, and adds the ``filled_window`` load that keeps the
case's intent. The reference model needs no patch.

The patch was reviewed three times by reviewers who had no part in it
("Grayling-EOC design review", section Functional ECO 2). Their simulated
cases led to the fixes of D1 to D6 and F1. The third review found the
overlap exact while the older trigger ends within 255 crossings of its
window start, and wrong beyond that (G1). Only a trigger held at its end
word by a full derandomizer for more than 26 crossings past its age limit
gets there, which no load without a forced stall reached. G1 and the lost
count that follows it (G2) are open.

Checks of the function
----------------------

All on the patch of commit 0bd266f, at both periods:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Locked testbench with the bench patch
     - 12 of 12 runs pass at 8.474 and at 7.142 ns
   * - Regression and scan-rate benches
     - pass at both periods
   * - Fault bench (the five runs of the known losses)
     - pass at both periods
   * - ``make eco2-faults``
     - every run and 40 random seeds a period pass
   * - ``make eco2-window-probe`` (``filled_window``)
     - the trigger ends untruncated with every hit, its last end word 44.4
       crossings after the trigger at 8.474 ns and 39.7 at 7.142 ns, 35.6
       and 40.3 before ``AGE_LIMIT`` 80, reading 0.79 to 0.94 words a cycle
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
     - ``LATENCY`` 109 at 7.142 ns and 136 at 8.474 ns. Triggers end
       truncated from ``LATENCY`` 105 at both periods, because the age
       limit then falls below the scan's cost, and every trigger from 112.

Sign-off's function checks ran on the ECO 2 copies alone, since the
layouts do not exist yet (``signoff run ... --only``): ``gatesim`` passes
24 of 24 items on the synthesized partition of each product, and
``coverage`` passes at both tops (880 of 880 lines, 362 of 364 branches
at both periods). ``mutants`` catches 29 of 30 at both tops, and 18 of 20
control mutants at 8.474 ns and 19 of 20 at 7.142 ns, where the grade's
extra benches catch survivor 96 as they do for release 2.0. Survivor 92 is
release 2.0's, argued in ``runs/g140_regress.rst``. Survivor 23 is new: bit
6 of the recorded wait crossing stuck at 1, which moves a recorded wait 64
crossings later and so stops the end from moving. The completeness bench
would see it, but it reads the latency buffers' write ports through the
hierarchy, which sign-off's mutant runs do not keep, so it cannot serve as
an extra bench there (tried: it does not build). A test at the ports alone
that catches survivor 23 is still to be written.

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
     - 35,171
     - 6,053
     - 844,584
     - -0.106 ns (the start note's lookup, a path of release 1.1)
   * - Release 2.0 at 7.142 ns
     - 34,211
     - 5,986
     - 832,703
     - -0.185 ns (the SRAM read, closed by the early SRAM clock)
   * - ECO 2 at 7.142 ns
     - 35,143
     - 6,053
     - 844,312
     - -0.251 ns (``bx_now`` to the count at a scan's start)

Layout
------

The ECO stage (``make eco2-layout g140-eco2-layout``, ``eco/eco2_layout.mk``)
brings the changed cones into the routed databases. It does not close:

- Release 1.2: the change adds about 14,400 um2 of cells in release 2.0's
  partition, where it was laid out to the end, and release 1.1's
  partition lies 220 um2 under the 53% top of the
  utilization window. The area recovery stage (``flow/eco/recover.tcl``)
  finds only 2,240 um2 of smaller drives on paths with slack, because
  nearly every cell of release 1.1 already has its smallest drive. The
  partition cannot stay inside the window with this patch.
- Release 2.1: 53.11% utilization, 1,444 um2 over the window's top, and
  the functional mode misses setup at the slow corner by 5.68 ns on the
  path from ``bx_now_q`` to a count (``written_left_q``) through 24 cells of
  the patch, which the stage places at the centroid of their pins with
  long wires between them.

Both come from the size of the patch: 67 registers and about 1,900 cells,
where the plan sized the change at two 8-bit crossings, two valid bits, a
wider count and two gates. A smaller mechanism is on trial
(``eco/trials/eco2_rtl_small.patch``, ``make eco2-small-trial``). It keeps
one crossing of the last wait, counts towards the window's end as release
1.1 does (8 bits, stopping at zero), drops the count's stop once the end has
moved and leaves that to the time rule, and keeps the overlap with the last
ended window as the patch does. It adds 35 registers and synthesizes 6,413
um2 larger at 7.142 ns and 6,639 at 8.474 ns, with the worst estimate of
release 2.0 at 7.142 ns (-0.185 ns). Every completeness run passes at both periods (no owed
hit unsent of 2,614 and 5,017 in the random runs), and the locked
testbench with the bench patch passes 12 of 12 runs at both periods.
It was not reviewed. Laid into release 2.0's routed partition by the ECO
stage (``make g140-eco2-partition`` with the trial patch and its own
folder), it ends at 52.64% utilization, inside the window, with 1,395 cells
added, 708 removed and 8 resized, hold met (+0.111 ns at func fast) and
setup missed by 0.427 ns at func slow on the path from the window start to
the overlap, which the trial already splits over the head's start. Two
shorter paths that the stage first found (the overlap in one step at
-0.839 ns, and the moved end into the end pointer at -0.942 ns) were split
or registered in the trial patch before that run, which also passed
``make eco2-small-trial`` again. It would not fit release 1.1's partition. An earlier form
that kept the record of the last ended window while a head is open, instead
of taking the overlap when a head starts, saved 17 more registers but failed
11 completeness runs: end words counted more lost hits than went unsent, and
one hit went out with a newer trigger. The trial's release does not follow
a scan whose end has moved, beyond the window's end plus ``SETTLE``.

Open
----

- Releases 1.2 and 2.1: no layout inside the utilization window with timing
  met, and so no sign-off. The next step is a smaller patch that keeps the
  function of ``make eco2-faults`` (the trial's is a candidate for release
  2.1, at 52.64% and -0.427 ns in its ECO stage), and a placement of the
  changed cones that meets timing at 7.142 ns. Release 1.1's partition holds other area
  that a recovery could reach: a count of its routed netlist finds 4,699
  buffers inserted by timing repair (30,939 um2) and 4,959 buffers and
  inverters from synthesis (27,399 um2), some of which lie on paths with
  slack at 8.474 ns. A scratch trial on the release's database removed at
  once the 4,269 repair buffers whose outputs keep 1.5 ns of setup slack:
  that frees 19,300 um2 (51.43%) but leaves 7,127 slew, 65 capacitance and
  2,076 fanout violations, and the electrical repair that follows adds back
  more than was removed (56.26%). A removal buffer by buffer that keeps
  every electrical limit, as the recovery stage does for drives, was not
  tried.
- The overlap with the last ended window is wrong when the older trigger's
  end word goes out 256 or more crossings after its window start (G1, G2).
- Mutant survivor 23 has no test that catches it yet.
- ``make eco2-faults`` takes about 8 minutes, most of it building the
  bench for each copy. CI runs the same runs beside the grade's parts: a
  clean clone of commit b04591a passed ``.ci/run`` in 855 s, where the
  same runs in series had taken 1,184 s (commit f3575d5).
