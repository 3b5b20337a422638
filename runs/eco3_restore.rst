Restore mend and release 1.3's outline
======================================

Two changes reached both products at once: a mend of the restore after a
raise of ``LATENCY``, which changes the RTL of releases 1.3 and 2.2, and a
larger outline for release 1.3's partition. Both products were laid out
afresh from their own synthesis and signed off again.

Restore
-------

A trigger that becomes the oldest open one after a raise of ``LATENCY``
takes each buffer's release pointer back to its note, but no further than
the floor, the furthest word an ended scan reached. The latency buffer took
the floor even where it lay ahead of the release pointer, so the restore
moved the pointer forward and released words that a later trigger with the
same settings still needed::

   release_pointer_q <= lookup_below_q ? release_floor : lookup_q;

The buffer now keeps its release pointer where the floor lies ahead of it,
and the matcher starts the short head's own scan at the floor, as before, so
the case of review row K1 stays mended (``eco/eco3_restore_rtl.patch``, one
patch for both products). Synthesis adds no register; the partition grows
by 587 um2 (1.3) and 1,442 um2 (2.2).

``latency_raise_later`` in ``tests/bench/eoc_clear_tb.sv`` loads 0.8 hits
per 1000 region-crossings with ``LATENCY`` 100, ``WINDOW`` 8, ``SETTLE`` 56
and ``AGE_LIMIT`` 47. Trigger Y ends and its frame leaves, ``LATENCY`` is
written to 140, trigger A follows 5 crossings after the last data symbol
and trigger B 57 crossings after A (window 206 to 213), in three rounds. A
may end truncated, and B must end untruncated with every timely hit of its
window. On the copies without the mend (``make eco3-restore-before``) the
pointer of partition 0's buffer 0 moved from word 16 to the floor at 23 in
A's start, with A's note at 9 and B's at 17, and B ended truncated:

.. list-table::
   :header-rows: 1

   * - Copy
     - Staging depth 2
     - Staging depth 3
   * - 1.3 without the mend, 8.474 ns
     - FAIL, B truncated, 60 timely hits missing
     - FAIL, the same
   * - 2.2 without the mend, 7.142 ns
     - FAIL, B truncated, 65 timely hits missing
     - FAIL, the same
   * - 1.3, 8.474 ns
     - PASS, B untruncated, none missing
     - PASS
   * - 2.2, 7.142 ns
     - PASS, B untruncated, none missing
     - PASS

The test also fails on releases 1.2 and 2.1, there on trigger A, which ends
untruncated without a hit stamped 156. With the mend ``make eco3-clear``
(six tests), ``make eco3-match`` (36 runs) and ``make eco3-pointer`` pass
at both depths on both copies, and ``make rdc-check`` passes on both.

Release 1.3's outline
---------------------

The stamp mend of ECO 3 left release 1.3's partition at 53.90% in the 284
rows of its former outline limit (``partition_area.rst``). The
specification's limits now allow the partition 1460.64 x 1134.00 um (298
rows, at most 1,660,000 um2) and the top 5962.08 x 2048.76 um. Release 1.3
takes the rows that the 52% target gives, as release 2.2 does, and its top
keeps release 1.1's height of 914.76 um over the partitions. The
floorplan's utilization ceiling, which had let release 1.3 take the old cap
above the target, is gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Utilization
     - Setup / hold, partition (flow)
     - Setup / hold, top (flow)
   * - 1.3, ECO 3 (before)
     - 284 rows, 1460.64 x 1081.08 um
     - 53.90%
     - +0.856 / +0.101 ns
     -
   * - 1.3, restore mend
     - 295 rows, 1460.64 x 1122.66 um
     - 51.49%
     - +0.827 / +0.100 ns
     - +0.717 / +0.130 ns
   * - 2.2, ECO 3 (before)
     - 296 rows, 1460.64 x 1126.44 um
     - 51.37%
     - +0.266 / +0.101 ns
     -
   * - 2.2, restore mend
     - 297 rows, 1460.64 x 1130.22 um
     - 51.41%
     - +0.249 / +0.100 ns
     - +0.503 / +0.139 ns

The tops are 5962.08 x 2037.42 um (1.3) and 5962.08 x 2044.98 um (2.2).
Every layout stage ran with the flow as it stands at this record's commit,
eight threads.

Sign-off
--------

Each level was signed off with ``--record`` (``runs/signoff.csv``), and the
project's own checks ran on both releases (``make eco3-checks
g140-eco3-checks``)::

   SIGNOFF PASS eoc_partition_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eoc_partition_g140_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eoc_top_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN eoc_top_g140_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   PASS utilization: within 51% to 53%   (1.3, 51.49%)
   PASS clock tree clk_ro slow: insertion 3.498 ns (limit 5.1), skew 0.489 ns (limit 0.6), 26189 registers   (1.3)
   PASS clock tree clk_ro slow: insertion 3.399 ns (limit 5.1), skew 0.474 ns (limit 0.6), 26189 registers   (2.2)
   PASS flat timing func fast: setup WNS 1.572 ns TNS 0.000 ns, hold WNS 0.020 ns TNS 0.000 ns   (2.2)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (sign-off)
     - IR drop
     - Mutants, all / control
   * - partition 1.3
     - +0.947 / +0.099 ns
     - 0.08%
     - 29 of 30 / 19 of 20
   * - partition 2.2
     - +0.241 / +0.097 ns
     - 0.07%
     - 29 of 30 / 19 of 20
   * - top 1.3
     - +0.692 / +0.129 ns
     - 1.12%
     - 30 of 30 / 18 of 20
   * - top 2.2
     - +0.567 / +0.138 ns
     - 1.32%
     - 30 of 30 / 18 of 20

The first sign-off of the tops left a new survivor, 94, which inverts the
mend's test of the floor against the release pointer and so brings the
fault back. No sign-off bench loaded a restore short of the floor. The
clear bench's ``latency_raise_later`` now runs as an extra bench in all
four configurations, and the second round of runs, recorded above, catches
mutant 94. The two top items stay open as ``tool:`` rows, as before, and
fail the same way with signoff 1.6d.

Every own check passes on both releases. Release 2.2's worst flat hold
path is the top's ``scan_out[16]`` output in functional mode at fast
(+0.020 ns), which the top timed over the partition's Liberty reads at
+0.139 ns. The hand-off views were built again from these layouts (``make
eco3-handoff g140-eco3-handoff``, 30 files each).

Open
----

- Mutant survivors 17, 91, 93 and 109 are unchanged (109 was 108 before
  the mend renumbered the tops' mutants), as ``signoff/pending`` gives
  them.
- ``latency_raise_later`` gives the same result at both staging depths,
  at this load, and ran with one seed. In the mended design B's note lies
  exactly on the release pointer when B starts, so the test has no margin
  of a group of 16 crossings on that side.
- Review row K4 and the two cases of ``eco3.rst`` found by reading are
  still open.
- Neither release was made from a clean checkout.
