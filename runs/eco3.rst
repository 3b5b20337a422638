ECO 3: clears, resets, settings between triggers, lost counts and the grid
==========================================================================

Releases 1.2 and 2.1 had seven faults of function and one of the
partition's grid. A clear while a merge wrote at its full rate could stop a
partition for good. ``rst_bx_n`` alone ended open triggers at once without
their hits, because ``bx_now`` read 0 for the whole reset. A raise of
``LATENCY`` between triggers lost the next trigger's hits without the
truncated bit. The last ended window was taken with the current ``WINDOW``
and ``LATENCY``, so a settings change lost hits or sent them twice. Words of
a truncated window were not counted lost. Resets of one domain cleared
registers that another domain's running logic sampled. Hits that waited
long in the matrix went out with the trigger whose window holds their stamp
plus 256. The partition's core had no Metal5 grid.

ECO 3 is one RTL patch (``eco/eco3_rtl.patch``) on ECO 2's, and both
products are laid out afresh from their copies (``eco/eco3.mk``): release
1.3 at 8.474 ns on release 1.2's sources and release 2.2 at 7.142 ns on
release 2.1's. A new run was chosen over an ECO on the routed databases
because the grid changes under every routed wire of the partition, and
because release 1.2's ECO stage had already ended over the utilization
window. The stamp ages and review row K2 were mended in a second step of
the same patch, before the layouts that the sign-off below judges.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Change
   * - Clear at the full rate stops the partition
     - the lookup loaded in the emptying cycle held a mark of the old count,
       and a mark over 512 words back read as ahead of the release pointer
     - the lookup of the emptying cycle is dropped; a mark is taken only
       while it lies less than 507 words behind the write pointer; the
       matcher's record is set in the emptying cycle
   * - ``rst_bx_n`` ends open triggers without their hits
     - the crossing FIFO's read side was reset with ``rst_bx_n``, so
       ``bx_now`` was 0 while the partitions ran
     - a ``clk_bx`` reset stops the FIFO's writes instead of clearing it,
       so ``bx_now`` holds, and the first entry after the release flushes
       the open triggers
   * - ``LATENCY`` raise loses the next trigger's hits
     - the release followed the old ``LATENCY`` while no trigger was open
     - a new head takes the release back to its window's mark, no further
       than the furthest word an ended scan reached, and ends truncated
       where it cannot
   * - Settings change between triggers
     - the last ended window did not keep its ``WINDOW``
     - it keeps its ``WINDOW``, and the overlap is decided from the exact
       span, also for a negative gap
   * - Truncated window not counted
     - stop pointers only move forward
     - each ended trigger leaves a reach pointer per buffer and its older
       window's share
   * - Reset crossings
     - far-domain resets asserted asynchronously into live logic
     - ``clk_bx``: as above; the FIFO's read side and the configuration's
       synchronizer take ``clk_ro``'s reset only; each derandomizer side
       takes the other domain's reset through a synchronizer that asserts
       on its own clock
   * - No Metal5 grid in the core
     - the grid builder refused horizontal Metal5 over the rows (PDN-0179)
     - vertical Metal5 straps under the TopMetal1 straps
       (``partition_grid.rst``)
   * - Hits sent with the window of their stamp plus 256
     - the matcher compared 8-bit stamps alone, and a word that waited long
       in the matrix or in staging read as a later one
     - the packers add a ninth stamp bit from the hit's age at capture,
       window starts take it from the crossing count, a buffer keeps no
       word more than 240 crossings old at its write, and after a reset the
       columns grant nothing until the first crossing has arrived
   * - A lowered ``WINDOW`` resends an older window's hits (K2)
     - only the last ended window was recorded
     - a head inside the recorded window that ends before it leaves the
       record as it is

The partition has 6,155 registers against ECO 2's 6,039 (6,103 before the
stamp mend), and the top keeps its 2,071. The stamp mend added 52 registers
and 7,525 um2 of synthesized area at 8.474 ns (853,992 um2) and 8,053 um2
at 7.142 ns (857,445 um2); the synthesized worst estimates are +0.06 ns and
-0.02 ns, the latter on the SRAM read path as before.

The first form of the stamp mend failed ECO 2's ``reset_ro_traffic``: hits
captured after ``rst_ro_n`` but before the first crossing took their ninth
bit from a ``bx_now`` of 0, read as 250 crossings old and were dropped (8
owed hits unsent). The columns now wait for that crossing before they grant.

The restore's limit came from review row K1 (``doc/design_review.rst``):
without it, a head after a raise of ``LATENCY`` took the release back past
windows of triggers ended before the last one, and sent 52 of their hits a
second time in ``k1_latency_restore`` at 8.474 ns, where release 1.2 sent
none. With the limit, ``latency_raise`` still sends every hit untruncated,
and ``latency_raise_deep`` now ends truncated, since its window starts
before the point the first trigger's scan reached.

Failing runs, before and after
------------------------------

Each run was made at staging depths 2 and 3, on the copies of releases 1.2
and 2.1 (before) and 1.3 and 2.2 (after). The benches judge only the ports,
except where noted in their files.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs
     - Before
     - After
   * - Clear at the full rate
     - ``clear_full_rate``, ``reset_bx_full_rate`` (``make eco3-clear``)
     - fail: the partition stopped in 9 to 10 of 12 rounds
     - pass
   * - ``rst_bx_n`` with open triggers
     - ``reset_bx_open``
     - fail: 156 (8.474 ns) and 171 (7.142 ns) hits missing, no bit set
     - pass, every open trigger ends flushed
   * - ``LATENCY`` raise
     - ``latency_raise``, ``latency_raise_deep``
     - fail: 103 and 101 hits missing at 8.474 ns
     - pass
   * - Settings between triggers
     - ``window_raise``, ``window_lower`` (``make eco3-match``);
       ``window_grow``, ``window_shrink``, ``latency_grow`` (completeness
       bench)
     - fail
     - pass
   * - Lost counts
     - ``lost_overlap``
     - fail: 8 and 9 end words count too few
     - pass
   * - Reset crossings
     - ``make rdc-check`` (``reset_crossings.rst``)
     - fail: 104 source and receiver pairs in 4 groups
     - pass: none
   * - Grid
     - floorplan check item ``grid:straps``
     - fail: Metal5 reaches 0% of the rows
     - pass: 100%
   * - Restore past older windows (K1)
     - ``k1_latency_restore``
     - pass on releases 1.2 and 2.1, fail on ECO 3 without the limit
     - pass
   * - Stamp ages
     - ``alias_backlog``, ``alias_burst``, ``alias_unmask``,
       ``alias_reset`` (``make eco3-match``)
     - fail on releases 1.2 and 2.1 and on ECO 3 before the stamp mend:
       554, 53, 35 and 53 hits sent outside their window at depth 2 and
       8.474 ns
     - pass
   * - Lowered ``WINDOW`` (K2)
     - ``k2_window_lower``
     - fail: 17 hits sent twice at depth 2 and 8.474 ns before the mend
     - pass

ECO 2's completeness runs (12 runs, 40 seeds), the locked bench with ECO
2's bench patch and the regression and scan-rate benches pass on both
products. The locked bench's ``late_quiet`` fails its scenario check at
staging depth 3 and 8.474 ns on releases 1.2 and 1.3 alike; the sign-off
configurations build the bench at the planned depth of 2.

Layout
------

Synthesis of release 1.3's partition builds for area first (33,731 against
34,799 cells for release 1.2's sources), because the partition fills the
284 rows that its locked outline of 1,580,000 um2 allows. Release 2.2's
partition takes the rows that the 52% target gives, up to its cap.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Utilization
     - Setup / hold (flow's estimate)
     - Result
   * - 1.3 trial, release 1.2's sources, default synthesis
     - 284 rows
     - 53.27%
     - +1.80 / +0.12 ns
     - over the window
   * - 1.3 trial, synthesis for area
     - 284 rows
     - 52.98%
     -
     -
   * - 1.3 trial, SRAM ties shared (416 of 512)
     - 284 rows
     - 52.74%
     - +1.48 / +0.09 ns
     - within
   * - 1.3 trial, with the Metal5 grid
     - 284 rows
     - 52.92%
     - +1.46 / +0.08 ns
     - within; timing-driven placement off gave 52.95%, not kept
   * - 1.3, ECO 3 without the restore limit, power recovery
     - 284 rows
     - 53.06%
     - +0.60 ns setup
     - over
   * - 1.3, ECO 3
     - 284 rows
     - 53.79%
     - +0.717 / +0.033 ns
     - over; signed off, SIGNOFF PASS
   * - 1.3, ECO 3, clk_bx root delayed
     - 284 rows
     - 53.70%
     - +1.292 / +0.026 ns
     - over; the release
   * - 2.2, ECO 3 without the restore limit
     - 291 rows
     - 51.98%
     - +0.395 / +0.054 ns
     - top stopped in global route, 187 nets against 76 tracks in the
       middle channel; with the channels closed to cells it routed at
       +0.322 / +0.126 ns
   * - 2.2, ECO 3, channels closed to cells
     - 293 rows
     - 51.82%
     - +0.355 / +0.084 ns
     - sign-off failed ``clocks``: port skew 1.5605 ns in shift and capture
   * - 2.2, ECO 3, clk_bx root delayed
     - 293 rows
     - 51.85%
     - +0.347 / +0.092 ns
     - superseded by the stamp mend
   * - 1.3, stamp mend, the flow above
     - 284 rows
     -
     -
     - floorplan stopped: the cells need 295 rows, 54.33% expected at the
       cap against a ceiling of 54%
   * - 2.2, stamp mend, the flow above
     - 296 rows
     - 51.88%
     - +0.309 / +0.119 ns
     - the tree stage first stopped on a second ``clk_ro`` root delay
       (RSZ-3017), see "Changes"
   * - 1.3, stamp mend, trees for the reset and scan enable
       (``partition_area.rst``), ceiling 55%
     - 284 rows
     - 53.62%
     - +0.85 ns setup
     - over
   * - 1.3, as above with the acknowledges through delay cells
     - 284 rows
     - 53.90%
     - +0.856 / +0.101 ns
     - over; the release
   * - 2.2, the same flow
     - 296 rows
     - 51.37%
     - +0.266 / +0.101 ns
     - the release

In the test modes ``clk_scan`` reaches both clock pins of the partition.
Release 2.2's nine ``clk_bx`` registers clocked at 0.21 ns against a mean
of 1.77 ns for the ``clk_ro`` registers, over sign-off's 1.5 ns limit on
port skew. The tree stage now delays the ``clk_bx`` registers at their root
until they lie within 1.0 ns of the ``clk_ro`` registers' mean at the slow
corner (six buffers in release 2.2, three in release 1.3).

The top's global route stopped because the placer had put the frame
builder's ``port_word`` registers and the ``clk_ro`` root mux inside the
middle channel. The top's floorplan now blocks the three channels beside
the partitions, and both tops route with no violation: release 1.3's at
+0.734 / +0.076 ns and release 2.2's at +0.517 / +0.044 ns over the final
partitions, at the flow's estimate.

Outlines: release 1.3's partition 1460.64 x 1081.08 um (1,579,069 um2) and
top 5962.08 x 1988.28 um; release 2.2's partition 1460.64 x 1126.44 um
(1,645,323 um2, three rows more than before the stamp mend) and top 5962.08
x 2041.20 um (12,169,797 um2).

Sign-off
--------

Each level of the stamp mend's layouts was signed off with ``--record``
(``runs/signoff.csv``), and the project's own checks ran on both releases
(``make eco3-checks g140-eco3-checks``)::

   SIGNOFF PASS eoc_partition_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS eoc_partition_g140_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN eoc_top_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN eoc_top_g140_eco3 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record
   PASS flat timing shift fast: setup WNS 22.764 ns TNS 0.000 ns, hold WNS 0.098 ns TNS 0.000 ns   (1.3)
   PASS flat timing shift fast: setup WNS 22.857 ns TNS 0.000 ns, hold WNS 0.094 ns TNS 0.000 ns   (2.2)
   PASS clock tree clk_bx slow: insertion 2.560 ns (limit 2.7), skew 0.184 ns (limit 0.5), 212 registers   (1.3)
   PASS clock tree clk_bx slow: insertion 1.991 ns (limit 2.7), skew 0.174 ns (limit 0.5), 212 registers   (2.2)
   FAIL utilization: 53.90% lies outside 51% to 53%   (1.3)

Setup at slow is +0.928 ns (1.3) and +0.265 ns (2.2) in the partitions and
+0.422 and +0.843 ns at the tops; hold is +0.098, +0.094, +0.129 and +0.139
ns. Both tops pass the antenna check. The partitions' mutants leave survivor 17 (the
near test of a mark exactly 507 words back, which only a trigger that
reaches its age limit anyway can meet) and 91 (the record's valid bit when
a head is recorded, which only the lost count of a non-overlapping ended
window shows, and no bench loads). The tops' mutants leave survivors 93 (a release lookup in
FINISH, which only illegal settings can reach) and 108 (the same lost count
through ``in_previous``). The first top runs stopped in
``mutants``, because the matching bench reads ``eoc_top``'s hit port by
hierarchy, which the mutant netlists do not keep; it now runs at the
partitions only. Every own check passes on release 2.2, and on release 1.3
all but utilization. The hand-off views were built from these layouts (``make eco3-handoff
g140-eco3-handoff``, 30 files each, manifests naming commit 9b7cba5).

Open
----

- Review row K4 (a lost count after a negative gap) and two cases found by
  reading are open: a head whose start note lies between the release
  pointer and the restore limit starts without a restore, and a head that
  times out in START can move the limit ahead of unscanned words, which
  only adds truncated bits.
- Release 1.3's utilization is over the window (53.90%). Its cells need
  about 295 rows at 52% against the 284 that its outline limit allowed.
  The limit was later raised to 298 rows, in which the partition routes at
  51.49% (``eco3_restore.rst``).
- Mutant survivor 91 needs a bench that loads the lost count of a
  non-overlapping ended window.
- Found while testing, not mended: a flushed head that waits for credit
  holds the release at the clear's emptying point, so the buffers can fill
  and stop the merges although that trigger needs none of their words; and
  the frame builder's skid register takes one word during a link reset, so
  one partition regains a credit.
- Not run: the locked bench at staging depth 3 beyond the runs above, an
  equivalence run of the partition's RTL against ECO 2's, and any
  simulation of the restore limit with Poppy.
