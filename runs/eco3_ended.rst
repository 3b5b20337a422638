Ended-window mend: expired heads and equal notes
================================================

Two loads made a trigger send again the hits of a trigger that had ended,
with no truncated bit in its end words. Both are in releases 1.3 and 2.2
with the record mend.

- After a long ``rst_link_n``, with triggers at counts 83, 91 and 100
  queued, the trigger at count 100 expires in the queue and becomes the
  head about 276 crossings after its window start. Triggers at counts 14,
  16 and 18 follow the link's release. The frame of count 16 carried hits
  stamped 172 to 177 that the frame of count 14 had already carried.
- After a raise of ``LATENCY`` over a quiet stretch, trigger B (window 82
  to 97) sent again the six hits stamped 85 that trigger A (76 to 91) had
  sent, because no word was written between the start notes of the
  recorded trigger Y (108 to 123) and B.

Cause
-----

The expired head took its age in START as the 8-bit difference
``bx_now - head_start_q[7:0]``, which wrapped to 20. The head became the
record with a span 256 crossings too young, count 14 took itself for a head
whose window ends before that record, left it in place and marked none of
its own crossings, and count 16 no longer recognized 172 to 177 as ended.
The same head also looked up its start note by the 8-bit crossing, took a
newer note of the same count for its own, and when it ended the floor moved
past count 14's note. Count 14 was then reported short and ended truncated
without its hits. The first form of the mend, which had only the 9-bit age,
showed that at seeds 9 and 15 of ``link_reset_expired``.

In the second load the matcher recognizes ended windows only through the
record and the 16 marked crossings before its start (92 to 107). A's
window lies before both. With equal notes B is no restore, so it reads the
words written at count 114, which Y's scan had already passed, and sent
them.

Mend
----

``eco/eco3_ended_rtl.patch`` (one patch for releases 1.3 and 2.2, applied
after the record mend) changes ``eoc_trigger_matcher``:

- Each queue entry notes when it has waited 256 and 512 crossings. The
  head's age is the 9-bit difference from its window start, and it
  saturates at 511 once the entry has waited 512 crossings or its wait
  plus ``LATENCY`` wraps. A record whose span is 256 or more is dropped at
  once.
- A start note counts as held only for a head that has waited less than
  128 crossings and whose 9-bit age from the note is under 128.
- A word that lies behind the floor, with a stamp more than 16 crossings
  before the recorded window's start, is not sent, and the head's end word
  then carries the truncated bit::

     unknown_old[b] = checking[b] && !late[b] && in_window[b] && floor_lead[b][9] && previous_valid_q
                      && previous_offset_q[b][8] && (previous_offset_q[b][8:4] != 5'b11111);

Synthesis adds 16 registers (the two flags of each of the eight entries).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Load
     - Must hold
   * - ``link_reset_expired`` (clear bench)
     - reset settings, light random hits in every double column, triggers
       at 83, 91 and 100, ``rst_link_n`` held 164 crossings (case a) or 420
       (case b), triggers at 14, 16 and 18 after the release; three seeds
       a case
     - no hit twice, count 16 carries none of count 14's hits, counts 14
       and 16 untruncated and complete
   * - ``latency_raise_equal_notes`` (clear bench)
     - ``WINDOW`` 16, ``AGE_LIMIT`` 45, hits stamped 85 held in the matrix
       until count 114, hits at 116, A 176, Y 208, ``LATENCY`` 150 written
       in crossings 216 to 228, B 232
     - A and Y send their six hits each, B none of A's (B may end
       truncated)
   * - ``overlap_after_quiet`` (matching bench)
     - two overlapping triggers in queue entries 1 and 2 after 540
       quiet crossings
     - the second sends none of the first's hits

``overlap_after_quiet`` answers the sign-off's mutant 31 (the head reading
the lap note of the entry beside it), which survived the first sign-off run
of the mend.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``link_reset_expired``
     - ``latency_raise_equal_notes``
   * - 1.3 and 2.2 without the mend, depths 2 and 3
     - FAIL, hits went out twice in 6 of 6 rounds
     - FAIL, B carried A's six hits
   * - 1.3 and 2.2 with the first form of the mend
     - PASS at seed 3, FAIL at seed 9 (counts 14 and 16 truncated without
       their hits)
     - PASS
   * - 1.3 and 2.2, depths 2 and 3
     - PASS at seeds 3, 9, 15, 21, 27 and 33
     - PASS

``make eco3-clear`` (nine tests and the seed-9 run, 40 runs), ``make
eco3-match`` (ten tests), ``make eco3-pointer``, the regression, scan-rate
and completeness runs pass on both mended copies, and ``make
eco3-ended-before`` fails all 12 of its runs. ``make eco3-clear-before``
fails 38 of its 40 runs on releases 1.2 and 2.1; ``link_reset_expired``
passes there at seed 3 on release 1.2 and fails at seed 9, where counts
14, 16 and 18 end untruncated without their hits. The placed partitions
are equivalent to their RTL (``make eco3-equiv g140-eco3-equiv``) and
``make rdc-check`` passes on both copies.

Layout
------

Both products were laid out afresh from their own synthesis at eight
threads with the flow unchanged (about four minutes a product), so no ECO
script, patch or metal change became unused. Release 1.3's partition now
takes the cap's 298 rows, as release 2.2's does.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Cells / area at synthesis
     - Setup / hold, partition (flow)
     - Setup / hold, top (flow)
   * - 1.3, record mend (before)
     - 297 rows
     - 35,418 / 859,946 um2
     - +0.685 / +0.100 ns
     - +0.517 / +0.136 ns
   * - 1.3, ended-window mend
     - 298 rows, 1460.64 x 1134.00 um
     - 35,686 / 862,827 um2
     - +0.898 / +0.101 ns
     - +1.282 / +0.142 ns
   * - 2.2, record mend (before)
     - 298 rows
     - 36,737 / 863,981 um2
     - +0.143 / +0.101 ns
     - +0.700 / +0.135 ns
   * - 2.2, ended-window mend
     - 298 rows, 1460.64 x 1134.00 um
     - 37,042 / 867,891 um2
     - +0.170 / +0.100 ns
     - +0.912 / +0.126 ns

Both tops are 5962.08 x 2048.76 um.

Sign-off
--------

Each level was signed off with ``--record`` (``runs/signoff.csv``, signoff
1.6d), and the project's own checks ran on both releases (``make
eco3-checks g140-eco3-checks``)::

   SIGNOFF PASS eoc_partition_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eoc_partition_g140_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eoc_top_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN eoc_top_g140_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   PASS utilization: within 51% to 53%   (1.3, 51.46%; 2.2, 51.73%)
   PASS clock tree clk_ro slow: insertion 3.428 ns (limit 5.1), skew 0.469 ns (limit 0.6), 26321 registers   (1.3)
   PASS clock tree clk_ro slow: insertion 3.192 ns (limit 5.1), skew 0.396 ns (limit 0.6), 26321 registers   (2.2)
   PASS flat timing func slow: setup WNS 0.164 ns TNS 0.000 ns, hold WNS 0.357 ns TNS 0.000 ns   (2.2)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (sign-off)
     - IR drop
     - Mutants, all / control
   * - partition 1.3
     - +0.940 / +0.099 ns
     - 0.05%
     - 28 of 30 / 20 of 20
   * - partition 2.2
     - +0.165 / +0.096 ns
     - 0.07%
     - 28 of 30 / 20 of 20
   * - top 1.3
     - +1.330 / +0.141 ns
     - 1.10%
     - 30 of 30 / 19 of 20
   * - top 2.2
     - +1.043 / +0.126 ns
     - 1.30%
     - 30 of 30 / 19 of 20

The new RTL changed the mutants drawn. A first sign-off run of release
1.3's partition on the first form of the mend, stopped in its DRC, left
mutant survivors 17 and 31 (the head reading the lap note of the entry
beside it);
``overlap_after_quiet`` now catches 31. The partitions leave survivors 13
(a flushed head's pop writing the reach pointer, which nothing reads before
the next unflushed head overwrites it, since a clear leaves the record
invalid until then) and 17, and the tops 93, as ``signoff/pending`` gives
them. Coverage misses the truncated bit that a refused old word sets,
because no sign-off bench loads equal notes. The two top items stay open
as ``tool:`` rows and fail the same way as before. Every own check passes
on both releases, and the hand-off views were built again from these
layouts (``make eco3-handoff g140-eco3-handoff``).

Open
----

- A hit of an older ended window that was delayed beyond ``SETTLE`` and
  written after the floor is not told apart, and goes out with a later
  trigger whose window holds it.
- The refusal rule can truncate a trigger whose window starts more than 16
  crossings before the recorded one after a raise of ``LATENCY``, even
  where no ended window held the refused words. No test loads that case.
- Once the record has been dropped (224 crossings after its start), no
  rule protects an older ended window's words from a later trigger whose
  window reaches back that far. Found by reading; no load built it.
- ``link_reset_expired`` runs at two seeds in CI; seeds 3 to 38 were run
  once by hand at both depths on both products.
- Neither release was made from a clean checkout.
