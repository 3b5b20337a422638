Record mend: the ended window that ends latest
==============================================

After a raise of ``LATENCY``, a later trigger could send again the hits of
an ended window that it shares crossings with. Trigger Y selects stamps 76
to 91 at ``LATENCY`` 100 and ends. ``LATENCY`` is written to 140, trigger A
selects 60 to 75 (or 66 to 81) and ends, and trigger B selects 82 to 97. B
sent Y's hits a second time, at both staging depths and both ``clk_ro``
periods.

Cause
-----

The matcher tells an ended window's words only through its record of one
ended window. When A ended, the record took A's window, because the rule
kept the record only for a head whose window starts inside the recorded one
and ends before it::

   assign inside_previous = overlapping_q && (overlap_q <= previous_window_q) && (window < overlap_q);
   assign record_head = !inside_previous;

A's window ends before Y's, so the record lost the window that ends
latest. The floor, the other guard, acts only on a head whose note lies
behind the release pointer. Since the restore mend, a restore that stops at
the floor leaves the release pointer where the raise left it, and B's note
lies there, behind the words that Y's scan reached. B therefore read Y's
words, found them outside the record, and sent them. Where A made no restore
(no word written between the notes), B sent them even before the restore
mend.

Mend
----

``eco/eco3_record_rtl.patch`` (one patch for releases 1.3 and 2.2, applied
after the restore mend) changes ``eoc_trigger_matcher``:

- A head whose window ends before the recorded one leaves the record as it
  is, wherever its window starts, so the record is the ended window that
  ends latest. Review row K2's case is one instance of the rule.
- 16 bits mark the crossings before the recorded window's start that other
  ended windows hold. A head that keeps the record marks its own share of
  them. A head that takes the record over marks those of the 16 crossings
  before its own start that the old record or the old marks hold. A head
  whose window starts before the recorded one sends no hit stamped in a
  marked crossing.

Why 16 crossings are enough: every ended trigger that did not expire in the
queue moved the release pointer to, or kept it ahead of, its own note of
the group of 16 crossings that holds its ``T - LATENCY - 2``, and a restore
never takes the pointer back past the floor. A later head that is not
reported short has its note on or ahead of the release pointer, so its
window starts at most 15 crossings before any such ended window. The
record covers the window that ends latest, no ended window ends after it,
and the marks cover the 16 crossings before it.

Synthesis adds 17 registers and about 470 (1.3) and 520 (2.2) cells. The
partition's synthesized area grows from 854,579 to 859,946 um2 (1.3) and
from 858,887 to 863,981 um2 (2.2).

Test
----

``latency_raise_shared`` in ``tests/bench/eoc_clear_tb.sv`` runs four
cases from a reset of all three domains, with no other load, ``WINDOW`` 16,
``SETTLE`` 56 and ``AGE_LIMIT`` 55:

.. list-table::
   :header-rows: 1

   * - Case
     - Triggers (count, window)
     - Must hold
   * - main
     - Y 176 (76..91), ``LATENCY`` 140 at crossing 195, A 200 (60..75), B
       222 (82..97); hits at 50, 84 (Y) and 94 (B)
     - B sends its own hits and none of Y's, untruncated
   * - a
     - as main without the hits at 50, so A makes no restore
     - the same
   * - b
     - A at 206 (66..81), extra hits at 70 instead of 50
     - the same
   * - c
     - Y 170 (70..85), ``LATENCY`` 140 at crossing 180, A 194 (54..69), C
       206 (66..81) on the release pointer; hits at 50, 67 (A's and C's)
       and 78 (Y)
     - C sends neither the hits at 67 (A ended) nor Y's, untruncated

Case c is the only one in which a head starts before the recorded window,
so it alone exercises the marks. The bench sees Y's end words only on the
link, after the write of case c, so that case's guard on them is a printed
line; a write while Y was still open would leave C truncated, which the
judgement fails.

.. list-table::
   :header-rows: 1

   * - Copy
     - Staging depth 2
     - Staging depth 3
   * - 1.3 without the mend, 8.474 ns
     - FAIL, B or C sends Y's six hits again in every case
     - FAIL, the same
   * - 2.2 without the mend, 7.142 ns
     - FAIL, the same
     - FAIL, the same
   * - 1.3, 8.474 ns
     - PASS
     - PASS
   * - 2.2, 7.142 ns
     - PASS
     - PASS

In a probe build of the bench (not kept) that held the marks inactive, C
sent the six hits stamped 67, and both the model's window check and the
case's count failed. ``make
eco3-clear`` (seven tests), ``make eco3-match``, ``make eco3-pointer``,
the regression, scan-rate and completeness runs (``make ci-late``) pass on
both mended copies, and the test runs as an extra bench in all four
sign-off configurations.

Layout
------

Both products were laid out afresh from their own synthesis (a layout takes
under three minutes a product at eight threads, so an ECO on the routed
databases was not worth its risk). Two flow settings changed with the new
netlists:

- Release 1.3's partition tree left the earliest tap with room for the SRAM
  clocks 0.276 ns later than the 0.8 ns lead asks, and delays at the
  register root moved the tap with it. A tap up to 0.3 ns late is now taken.
- Release 2.2's cells need 299 rows at the 52% target, one over the cap of
  298. The floorplan takes the cap's rows while the estimate there stays
  under 53%, the top of the routed window (52.02% expected).

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Utilization
     - Setup / hold, partition (flow)
     - Setup / hold, top (flow)
   * - 1.3, restore mend (before)
     - 295 rows, 1460.64 x 1122.66 um
     - 51.49%
     - +0.827 / +0.100 ns
     - +0.717 / +0.130 ns
   * - 1.3, record mend
     - 297 rows, 1460.64 x 1130.22 um
     - 51.34%
     - +0.685 / +0.100 ns
     - +0.517 / +0.136 ns
   * - 2.2, restore mend (before)
     - 297 rows, 1460.64 x 1130.22 um
     - 51.41%
     - +0.249 / +0.100 ns
     - +0.503 / +0.139 ns
   * - 2.2, record mend
     - 298 rows, 1460.64 x 1134.00 um
     - 51.57%
     - +0.143 / +0.101 ns
     - +0.700 / +0.135 ns

The tops are 5962.08 x 2044.98 um (1.3) and 5962.08 x 2048.76 um (2.2),
914.76 um over their partitions. Every layout stage ran with the flow at
commit d352301, eight threads; a second run of release 1.3 after the
floorplan change gave the same figures.

Sign-off
--------

Each level was signed off with ``--record`` (``runs/signoff.csv``, signoff
1.6d), and the project's own checks ran on both releases (``make
eco3-checks g140-eco3-checks``)::

   SIGNOFF PASS eoc_partition_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eoc_partition_g140_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eoc_top_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN eoc_top_g140_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   PASS utilization: within 51% to 53%   (1.3, 51.34%; 2.2, 51.57%)
   PASS clock tree clk_ro slow: insertion 3.626 ns (limit 5.1), skew 0.463 ns (limit 0.6), 26257 registers   (1.3)
   PASS clock tree clk_ro slow: insertion 3.275 ns (limit 5.1), skew 0.569 ns (limit 0.6), 26257 registers   (2.2)
   PASS flat timing func fast: setup WNS 1.832 ns TNS 0.000 ns, hold WNS 0.088 ns TNS 0.000 ns   (2.2)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (sign-off)
     - IR drop
     - Mutants, all / control
   * - partition 1.3
     - +0.712 / +0.096 ns
     - 0.06%
     - 29 of 30 / 20 of 20
   * - partition 2.2
     - +0.142 / +0.094 ns
     - 0.08%
     - 29 of 30 / 20 of 20
   * - top 1.3
     - +0.577 / +0.140 ns
     - 1.10%
     - 30 of 30 / 18 of 20
   * - top 2.2
     - +0.813 / +0.134 ns
     - 1.31%
     - 30 of 30 / 18 of 20

The partitions' control mutant 91 (the record's valid bit when a head is
recorded), a survivor of every earlier ECO 3 sign-off, is now caught by
``latency_raise_shared``. Survivors 17 (partitions) and 93 and 109 (tops)
stay as ``signoff/pending`` gives them. No drawn mutant fell in the new
marks. The two top items stay open as ``tool:`` rows and fail the same way
as before. Every own check passes on both releases, ``make rdc-check``
passes on both copies, and the hand-off views were built again from these
layouts (``make eco3-handoff g140-eco3-handoff``, 30 files each).
Release 2.2's ``clk_ro`` skew over both levels, 0.569 ns, is the closest
figure to its limit (0.6 ns).

Open
----

- A trigger that expired in the queue does not move the release pointer,
  so a later window can start more than 15 crossings before it. Words of
  the expired window there are recognized only as far as the record and
  the marks reach. No load of the project has built that case.
- The marks hold one bit a crossing, exact only while the notes differ. If
  no word was written for 16 crossings before an ended trigger's group, a
  later head's note can equal that group's while its window starts earlier,
  and a hit delayed in the matrix into that gap would not be told apart.
  Found by reading.
- Case c exercises one of the 16 marks (stamp 67, three crossings before
  Y's start), at one load and one seed.
- Of the two cases of ``eco3.rst`` found by reading, the first (a head
  whose note lies between the release pointer and the restore limit
  starts without a restore) is the one whose result this record mends:
  such a head still reads those words, and now sends none of an ended
  window's. The second (a head that times out in START) and review row K4
  are still open, as are the mutant survivors in ``signoff/pending``.
- Neither release was made from a clean checkout.
