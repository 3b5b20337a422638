Grayling-EOC design review
==========================

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, which gave faults R1
to R13, and a second review of the corrected plan, done the same way, gave
S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Each partition had 12 hits in one window and the frame-builder FIFOs
       held 6 words. The frame builder drained partition 0 before turning to
       partition 1, so partitions 1 to 3 sat without credit while their
       windows closed on time, and 18 of the 48 hits were discarded as
       expired.
     - The frame builder takes the four FIFOs round robin within a frame,
       and a word inside an open window waits for credit instead of being
       dropped.
     - test=fifo_depth
   * - R2
     - serious
     - Three regions of double column 0 are hit in crossing 40 and leave one
       per 4 cycles, while double column 1 is hit in crossing 41, so the
       buffer holds stamps 40, 40, 41, 40. Matching only at the oldest word,
       a window of [40, 40] sent two hits, stopped at 41, and the third hit
       of crossing 40 was later dropped as expired.
     - The matcher reads ahead to the first word stamped after the window's
       end plus ``SETTLE`` and skips words inside windows already closed, so
       each hit goes out once.
     - test=reorder
   * - R3
     - serious
     - With 3.8 ns on the acknowledge and 4.2 ns on the bus, the bus
       register still holds region A's valid word in the first cycle of
       region B's grant. Taking the first valid bus word packs A's data
       under B's address, ends B's grant and loses B's hit.
     - The bus is taken in one fixed slot, two edges after the acknowledge
       rises. Valid low in that slot makes an empty grant, which is counted.
     - test=handover
   * - R4
     - minor
     - With one staging entry a column needs 5 cycles per hit, 200 hits per
       1000 cycles against the column figure of 248.
     - ``STAGING_DEPTH`` is sized at 2 or 3. If neither comes near the
       planned size, the planned size is corrected. Depth 2 gave 31,876
       cells and depth 3 33,598 against 16,000, so the depth is 2 and the
       plan carries the measured size.
     - test=workload (column figure)
   * - R5
     - serious
     - Resetting one domain alone broke each crossing. ``rst_link_n`` with
       700 words queued made the derandomizer replay 1500 words and
       overwrite unread ones. ``rst_ro_n`` alone popped phantom triggers in
       the first cycle after release while the partitions were still in
       reset. ``rst_bx_n`` alone flipped the configuration toggle and wrote
       0 into a register.
     - Every crossing structure is reset when either of its domains is. The
       top's ``clk_ro`` units take the partitions' extra reset stage, and no
       port accepts a transfer while the logic behind it is in reset.
     - test=reset_bx, test=reset_ro, test=reset_link
   * - R6
     - serious
     - Nothing bounded how long a word or a trigger could wait. With the
       link backlogged, partition 3 had no credit for 520 crossings, and a
       hit from crossing A + 300, whose 8-bit stamp reads A + 44, went out
       with a trigger whose window was [A + 40, A + 49].
     - Expired words are dropped while the output waits, and a trigger open
       longer than ``AGE_LIMIT`` is closed with the truncated flag and its
       remaining hits counted, so every comparison spans less than 128
       crossings.
     - test=backlog
   * - R7
     - serious
     - Masking double column 5 while region 9 held the grant stopped the
       column's clock with the acknowledge high. The region never reset and
       its staged word was either sent twice or stranded. Unmasking 300
       crossings later released hits whose stamps had wrapped.
     - The clock gate closes only when the column is idle. On unmasking,
       every waiting region is acknowledged once and its hit discarded and
       counted.
     - test=mask
   * - R8
     - serious
     - A counter clear at count 200 changes four Gray bits at once, so a
       bitwise synchronizer could show ``bx_now`` as 55 or 255 for a cycle.
       Buffered hits were then dropped as old, and the triggers of the next
       ``LATENCY`` crossings searched the wrong stamps.
     - Triggers and clears cross in one FIFO entry per crossing, from which
       the ``clk_ro`` side takes ``bx_now``. A clear flushes the latency
       buffers and the trigger queues, and the flush is counted.
     - test=clear
   * - R9
     - serious
     - A top grid on horizontal TopMetal2 alone, fed at the south edge, has
       no path to carry current 0.8 to 1.7 mm north to the partitions.
     - Vertical TopMetal1 straps in the west and east bands and in the
       channels, joined to TopMetal2.
     - sign-off grid, ir and lvs at the top, with the south-edge feed
       points as sources
   * - R10
     - serious
     - A rotated SRAM has horizontal Metal4 supply bars, parallel to the
       horizontal Metal5 straps, so nothing connects to them and the SRAM
       is unpowered.
     - The SRAMs are never rotated. They stand side by side on the
       partition's south edge, flipped to face north, and the Metal5 straps
       cross their bars.
     - CI floorplan check, sign-off grid, ir and lvs at the partition
   * - R11
     - serious
     - The planned structures need about 4,400 scan flops rather than
       4,000, so the fixed 1250 x 920 um outline came out at 54%
       utilization, and at 59% with a staging depth of 3.
     - The partition is sized from its measured area. The SRAMs set its
       width, and the height follows.
     - utilization script, on the first placed partition and again at RTL
       freeze
   * - R12
     - serious
     - The register that re-times the reset in each partition became a scan
       flop, and a 0 shifting through it reset all four chains in the
       middle of a pattern.
     - In test mode the partition takes its reset after that register.
     - scan shift simulation through every chain, with zeros and ones
       passing every position
   * - R13
     - minor
     - The lockup-latch rule pointed the wrong way. A chain step from a
       ``clk_bx`` register to a ``clk_ro`` register misses hold by about
       2 ns in shift.
     - Lockup latches go on steps from an earlier clock tree to a later one.
     - sign-off hold in ``shift`` at both corners, chains stitched
   * - S1
     - serious
     - A counter clear emptied the trigger queues while a partition still
       had a trigger open, so that partition never sent its end word. The
       frame builder kept waiting for it, and later frames mixed the hits
       of two triggers.
     - On a clear, each partition sends one end word with the flushed bit
       set for every accepted trigger it has not yet ended.
     - test=clear
   * - S2
     - serious
     - The settling time assumed one hit per 4 cycles per column. Eight
       columns share a merge that writes one hit per cycle, so with all
       eight busy a hit can trail later stamps by about 49 crossings, not
       20, and such late hits were dropped without a flag.
     - ``SETTLE`` has a minimum of 56, derived from the merge's share, and
       the comparison budget is recomputed with it (``LATENCY +
       AGE_LIMIT - WINDOW - SETTLE`` <= 123).
     - test=late_quiet
   * - S3
     - serious
     - Expiring a word meant reading it once, which took the whole read
       port at the full write rate. Rereads for read-ahead then filled the
       buffer, and with triggers running a partition took 1.33 hits per
       cycle instead of 2.
     - The write pointer is recorded every 16 crossings, and words that no
       trigger can select are released by moving the oldest pointer to a
       recorded position, without a read.
     - test=workload, with triggers
   * - S4
     - serious
     - A trigger could end only on a word stamped after its window plus
       ``SETTLE``. If one merge's eight columns had no hits, that buffer
       never saw such a word, so every trigger ran to its age limit and
       complete events were flagged truncated. No hit is lost, but a quiet
       half-partition is ordinary at low occupancy, and every frame would
       wait for the age limit with a flag that no longer marks real
       losses. We rate it serious for that reason.
     - A buffer also finishes once ``bx_now`` has passed the window's end
       plus ``SETTLE`` and every word written by then has been read.
     - test=late_quiet
   * - S5
     - serious
     - After ``rst_ro_n`` alone, ``bx_now`` restarted from 0 while the
       counter ran on. Stamps and ``bx_now`` then disagreed, and triggers
       selected the wrong crossings.
     - Each crossing FIFO entry carries the 8-bit count and ``bx_now`` is
       loaded from it. The first entry after ``rst_bx_n`` acts as a clear.
     - test=reset_ro, test=reset_bx
   * - S6
     - serious
     - Masking a column just after a grant let the clock gate close before
       the arbiter had seen that region's request low. After unmasking the
       region was never granted again.
     - The gate closes only once every acknowledged region's request has
       been seen low.
     - test=mask

The reviewers found these parts sound: the pin counts (51 per double
column, 2,240 matrix inputs) against the north edge and the track pitch,
the SRAM read path (about 1 ns of slack even without the early SRAM
clock), the SRAM input hold against the 0.8 ns early clock, the link's
output window against the inverted forwarded clock, the derandomizer's
depth and its margin against overwriting unread words, the rates and the
testbench figures, and the hold budget for capture mode at the top.

ECO 1: the trigger matcher's scan
---------------------------------

ECO 1 changes where a scan starts and ends, gives each buffer a 2-entry
output queue, stores each word's write crossing, lets the buffers release
words behind a lone scan, and raises ``AGE_LIMIT`` after reset to 87. It
changes the architecture of the matcher, so it was reviewed in the same way
by a reviewer who had no part in it, given the requirements, the plan, the
specification and the patch. The reviewer worked through the saturated
trigger, both buffers clashing on the hit port, a clear and each domain's
reset in mid-scan, and an access in the first cycle after each reset, and
simulated each case (E1 to E5). The fixes were reviewed again in the same
way (E6 and E7).

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Hits waiting in the matrix through a ``clk_ro`` reset were written
       before the first crossing arrived, so they carried write crossing 0.
       A trigger 100 crossings later counted the crossings to its end moment
       from that word, stopped both buffers at the next word, and sent none
       of its 36 in-window hits, with no truncation flag.
     - The latency buffers take no word until the first crossing after a
       reset has arrived.
     - test=reset_ro
   * - E2
     - serious
     - With a saturated partition, a scan that held the release pointer at
       its window start filled both buffers about 60 crossings in and
       stopped the merges. A trigger 115 to 125 crossings later then found
       up to all 48 of its hits still in staging, written after its end
       moment, and its frame lacked them with a clean end word.
     - While a trigger scans alone, the buffers release what lies before
       its check pointer and before any later trigger's window.
     - test=saturated
   * - E3
     - moderate
     - The first wording of the claim held for any load, but heavy traffic
       from the other three partitions in the same frame slows the shared
       frame builder, and 4 of 8 saturated triggers then reached the age
       limit (flagged as truncated).
     - The specification limits the claim to frames in which the other
       partitions send few hits, and says why.
     - "Scan cost" in the specification
   * - E4
     - minor
     - The reset table said that hits granted after a ``clk_ro`` reset wait
       up to one crossing. The reset release path gives up to about 12
       cycles, about 4 crossings.
     - Wording corrected.
     - "Resets of one domain"
   * - E5
     - minor
     - During ``rst_bx_n`` alone the partitions' ``bx_now`` goes to 0, where
       the specification said that it stands still. Words written in that
       time carry crossing 0 and are emptied by the clear that follows.
       This predates ECO 1.
     - Wording corrected to describe the behaviour.
     - "Resets of one domain"
   * - E6
     - serious
     - ``LATENCY`` 55, ``WINDOW`` 1, ``SETTLE`` 56 and a saturated
       partition that drained, then triggers in two consecutive crossings.
       The first ended with the second behind it, and the rule for a retired
       head named the note 232 crossings back, 519 words behind the release
       pointer. The buffer's 10-bit comparison took it for one ahead, moved
       the release pointer back, and the merge stopped for good. The rule
       predates ECO 1 and can be reached with ``LATENCY`` up to 69; the
       regression run fails on the 1.0 RTL too.
     - A retired head that does not follow its scan holds the release
       pointer until it ends.
     - regression bench ``tests/bench/eoc_regress_tb.sv``, run ``wrap``, at
       8.474 and 7.142 ns (``make eco1-regress g140-regress``)
   * - E7
     - serious at settings away from reset
     - ``LATENCY`` 50, ``WINDOW`` 62, ``AGE_LIMIT`` 180 and a lone head held
       for credit for 176 crossings. Its checked crossing fell more than 128
       crossings behind ``bx_now - LATENCY - 2``, the 8-bit comparison
       wrapped, and the release passed 358 words that the head had not read.
     - Both points are measured from the scan's start note, which keeps the
       comparison under 256.
     - regression bench, run ``lead``, at 8.474 and 7.142 ns

The reviewers found these sound: the start note and its fall-back to the
release pointer, the 124-crossing rule against the new age limit
(100 + 87 - 64 = 123), closely spaced saturated pairs (the second trigger
of a pair 70 or 80 crossings apart may be truncated, as specified), the
output queues and credit under the ``backlog`` load (165 rewinds, no
duplicate, loss or hit after an end word), clears in mid-scan and shortly
before a trigger, the modulo-64 count over pauses of 66 crossings and more
and over rewinds, settings at their legal extremes, and a trigger in the
first crossing after each reset.

Speed grade G140
----------------

The plan of the grade and its limits were reviewed before they were fixed,
in the same way, by a reviewer who had no part in them and read the
requirements, the plan, the released specification, constraints and run
records, and the SRAM's Liberty file.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Release 1.x bounds every crossing at 8 ns, just under 8.474 ns. At
       7.142 ns the derandomizer's Gray write pointer can change twice
       within one 8 ns bound, so ``clk_link`` could sample a pointer that
       was never written and read unwritten words. The crossing FIFO's
       pointers can do the same.
     - Every crossing bound of the grade is derived again under the
       ``clk_ro`` period, at most 7.0 ns, with its reason.
     - sign-off's ``sdc``, ``exceptions`` and ``crossings`` on
       ``eoc_partition_g140`` and ``eoc_top_g140``; the plan's table of
       crossing bounds
   * - G2
     - serious
     - The first draft asked the latency buffer to hold a saturated window
       at the largest legal ``LATENCY``. At 3.5 words a crossing,
       ``LATENCY`` 143 with ``SETTLE`` 99 needs about 602 words, and a
       saturated buffer fills from a ``LATENCY`` of about 117.
     - The grade holds at the reset settings. From the onset the merge
       waits and hits wait in the matrix, as for any full buffer. The onset
       is measured and stated, and the configuration rules are unchanged.
     - ``make g140-probes`` (buffer fill); the locked bench's ``saturated``
       and ``workload`` runs at 7.142 ns
   * - G3
     - serious
     - The first draft gave the grade a ``SETTLE`` minimum of 44. The worst
       merge wait is 41.1 crossings at a staging depth of 2 and 43.4 at 3,
       so a hit can trail its stamp by 44.1 or 46.4 crossings and be missed.
     - The rule ``SETTLE >= 56`` stays.
     - the locked bench's ``late_quiet`` at 7.142 ns; ``make g140-probes``
       (longest trail)
   * - G4
     - serious
     - The derandomizer absorbs about 8 full-occupancy frames at 118 MHz
       and about 7 at 140 MHz, after which the frame builder waits, credit
       stops and more triggers can reach their age limit.
     - The grade's specification states the bound. The derandomizer's size
       is not changed.
     - ``make g140-probes`` (trigger train)
   * - G5
     - minor
     - The draft's outline caps named heights off the 3.78 um row grid.
     - The caps are 298 rows, 1460.64 x 1134.00 um for the partition and
       5962.08 x 2048.76 um for the top.
     - sign-off's ``die_area_um2`` goals; the project's utilization check

Functional ECO 2: completeness under a full buffer
--------------------------------------------------

ECO 2 moves a trigger's end moment to the last wait of a merge on a full
buffer plus ``SETTLE``, in every rule that finishes a scan, and makes the
lone release follow the scan at every legal ``LATENCY``. The plan's section
on it had been reviewed before the work began (C1 to C5). A first patch was
then reviewed three times by reviewers who had no part in it, given the
requirements, the plan, the specification and the patch. They worked the
cases through the RTL and simulated each doubtful one on copies of releases
1.2 and 2.1, with a bench of random legal settings at their extremes, which
gave D1 to D9, F1 to F5 and G1 to G3.

That patch added 67 registers and did not fit release 1.1's partition. A
smaller mechanism replaced it: one wait age for both buffers, a count of
crossings left that runs to the window's end plus ``SETTLE`` and stops at
zero, and the time rule alone once a wait after the window has moved the
end. It keeps the first patch's answers to D1 to D4 and F1 to F4. A fourth
reviewer, who had no part in either patch, reviewed it in the same way and
reproduced one fault in simulation (H1 to H6). The smaller patch, with the
fixes of H1 and H5 and nine registers added to split its longest paths
(53 in all), is the one laid out. Those changes came after the review:
each head's age counted to 511 (H1's fix), the wait kept as an age count
instead of a crossing, the moved end decided from the two ages, and the
scan's start crossing registered. A fifth reviewer, who had no part in
them, checked them cycle by cycle against the reviewed revision and found
them equivalent where they should be, and looked at setting changes between
triggers, which no earlier review had (J1 to J5).

The plan's own review asked for these, and the patch answers them as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Id
     - Answer in the patch
     - Covered by
   * - C1
     - Every finishing rule takes the moved end. Until a wait after the
       window moves it, the count of crossings left (8 bits, at most 144
       crossings) and the stamp rule end the scan at the window's end plus
       ``SETTLE``. Once it has moved, the time rule alone ends the scan, with
       the end pointer following the write pointer. The scan never falls back
       to holding the release at its window start.
     - ``c1_lone_after_fill`` in ``tests/bench/eoc_eco2_tb.sv`` at both
       periods (``make eco2-faults``), failing on releases 1.1 and 2.0
       (``make eco2-faults-before``); ``random_completeness``
   * - C2
     - The patch adds 53 registers. Before it places the change, release
       1.2's ECO stage takes out repair buffers that no longer pay and shares
       the tie cells of neighbouring SRAM pins (7,548 um2), then gives cells
       on paths with slack smaller drives (2,000 um2), each kept only where
       timing and every electrical limit hold.
     - Release 1.2's ECO record (``runs/eco2.rst``), sign-off's ECO goals
       and the project's utilization check
   * - C3
     - The locked ``full_buffer`` load allows truncation of its second
       trigger and still demands completeness if it ends untruncated. A new
       load keeps the case's intent under the corrected release.
     - ``late_quiet`` with ECO 2's bench patch at both periods
   * - C4
     - The onset of a full buffer and the settings in which a saturated
       merge's triggers end truncated are measured on the ECO 2 copies.
     - ``fill_band`` and the onset probe on the ECO 2 copies
       (``runs/eco2.rst``); the specification's figures
   * - C5
     - A wait is recorded only from the first crossing after a reset or
       clear, is cleared by both, and is kept as an age that expires at 240
       crossings.
     - ``reset_ro_traffic`` at both periods

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - At 7.142 ns, ``LATENCY`` 95, ``WINDOW`` 15, ``SETTLE`` 110,
       ``AGE_LIMIT`` 135 and trigger pairs that keep merge 0's buffer full,
       hits waited up to 128 crossings in the matrix. A later lone trigger
       (window 43 to 57) read first a word stamped 168 and written about
       crossing 40. Its offset of 125 from the window start lay past
       ``WINDOW + SETTLE``, so the stamp rule stopped the buffer after one
       word, and the trigger ended untruncated with 52 of its 104 timely
       hits. The end had not moved, because the last wait lay before the
       window.
     - The stamp rule stops a scan only on a word that the count places at
       most 2 crossings before the end moment, where a word stamped past the
       end must be written. Without a count it is off while a wait is
       recorded. The specification states the limit of stamp comparison.
     - ``long_fill`` and ``random_completeness`` at both periods
   * - D2
     - serious
     - The buffer's registered ready let it reach 512 words. A mark taken
       then lies 512 words past the release pointer, which the release takes
       for one behind, so a buffer full for longer than ``LATENCY`` + 16
       crossings never released again (``LATENCY`` 20, ``WINDOW`` 1,
       ``SETTLE`` 126, ``AGE_LIMIT`` 209, double columns 0 to 3 saturated,
       triggers in two consecutive crossings). Release 1.1 has the same
       fault.
     - Ready drops at 510 words, so a buffer holds at most 511, and the full
       flag that records a wait uses the same threshold.
     - ``full_hold`` at both periods
   * - D3
     - serious at settings away from reset
     - At ``LATENCY`` 0, ``WINDOW`` 71, ``SETTLE`` 56, ``AGE_LIMIT`` 230,
       two triggers 63 crossings apart, the first slowed by the hit port:
       the record of the last ended window is dropped when its start is 224
       crossings old, while the second trigger, whose window overlaps it,
       was still reading, and 37 hits went out twice. Release 1.1 has the
       same fault. The widened random run found it from ``LATENCY`` +
       ``AGE_LIMIT`` of 190 up.
     - The overlap with the last ended window is taken when a head starts,
       as an offset from its own window start, from a count of crossings
       since the older window's start that saturates at 511. It does not age
       while the head is open.
     - ``long_fill`` and ``random_completeness`` at both periods
   * - D4
     - minor
     - With one wait crossing for both buffers, an idle buffer whose end had
       moved kept its whole count until the end passed, and held the lone
       release at the scan's start.
     - A buffer that had checked every word written by the last cycle
       counts as none left.
     - ``random_completeness``; ``one_merge_small``
   * - D5
     - minor
     - The release's checked offset was 8 bits, while the span less the
       larger count reaches 395 when both buffers are done. The wrap only
       held the release back.
     - The checked offset is 9 bits.
     - reading; ``random_completeness``
   * - D6
     - minor
     - The specification named only a wait in the first cycle of a crossing
       as a cause of the count ending one crossing early. A scan that starts
       in that cycle after a wait does the same.
     - Both are named, with the margin that covers them.
     - "Completeness under a full buffer" in the specification
   * - D7
     - minor
     - The patch adds more registers than the plan's 18, so release 1.2 needs
       more area recovery than the plan sized.
     - The recovery and its goal are set from the patch's own count.
     - Release 1.2's ECO record
   * - D8
     - serious
     - Without ECO 2's bench patch, release 1.2 fails the locked
       ``late_quiet`` run: the second trigger of ``full_buffer`` ends
       truncated in all four partitions, as the plan foresaw.
     - ECO 2's bench patch, as the plan states it.
     - ``late_quiet`` with the bench patch at both periods
   * - D9
     - minor
     - The specification lacked the onset, the band of truncating settings
       and the saturated scan's margin measured on the ECO 2 design.
     - Measured on the ECO 2 copies and stated.
     - ``runs/eco2.rst``; the specification's figures
   * - F1
     - serious
     - The caught-up test of D4's fix compared the check pointer with the
       write pointer in the cycle the scan started, while the check pointer
       still held the start note. A head whose note was too old starts at the
       release pointer, so with neither buffer written since that note both
       counted as caught up for a cycle and the release jumped past 425 unread
       words (``LATENCY`` 0, ``WINDOW`` 6, ``SETTLE`` 121, ``AGE_LIMIT`` 230,
       partition 0 saturated, triggers at crossings 22 and 30). The trigger
       ended truncated, with 30 in-window hits overwritten.
     - The caught-up flag is cleared in the cycle a scan starts.
     - reading; ``random_completeness``
   * - F2
     - serious
     - Part of D3: the newer trigger also sent overlap hits of an older
       trigger that had ended truncated, which must be counted as lost.
     - D3's fix.
     - ``random_completeness``
   * - F3
     - minor
     - The review's scratch bench failed a run on a hit word that matched
       two captured hits, where the reference model credits by the frame's
       window.
     - None in the design. The project's bench checks the same case and
       fails only for two such hits inside one window.
     - ``key_lookup`` in ``tests/bench/eoc_eco2_tb.sv``
   * - F4
     - minor
     - The specification gave no limit for the delay from stamp to write at
       which stamps still compare with a window.
     - The limit of 240 - ``WINDOW`` crossings and the outcome beyond it are
       stated.
     - "Completeness under a full buffer" in the specification
   * - F5
     - minor
     - The register count of D7 grew with the fixes.
     - Release 1.2's recovery is sized from the final count.
     - Release 1.2's ECO record
   * - G1
     - serious if a legal load reaches it, which is undecided
     - The span to the last ended window starts from an 8-bit age when the
       older trigger ends, so it wraps when that end comes 256 or more
       crossings after the older window's start. With the derandomizer
       forced full (``LATENCY`` 0, ``WINDOW`` 71, ``SETTLE`` 56,
       ``AGE_LIMIT`` 230) a head skipped 27 crossings of its own window and
       ended untruncated with 39 of 62 timely hits, and another sent 6 hits
       of the older window. No load without a forced stall ended a trigger
       later than 246 crossings after its window start.
     - Open. The proposed fix takes the gap from the trigger queue: a
       saturating count of crossings since the last trigger was queued and
       one bit per queue entry.
     - The specification states the limit; no run of the project reaches it
   * - G2
     - minor
     - Under G1's condition the lost count also counts sent words, because
       the aged record still feeds it.
     - Open, with G1.
     - as G1
   * - G3
     - minor
     - The fixes of D3 and of the two paths add 28 registers, 67 in all.
     - Recorded against the room of release 1.1's partition.
     - ``runs/eco2.rst``


On the smaller patch the first patch's rows stand as follows. D1 to D4 and
F1 to F4 hold with the same fixes, by the same runs. D5 and D6 concern the
9-bit counts and the register that trailed ``bx_now``, which the smaller
patch does not have, and their text left the specification. D7, F5 and G3
give way to H6, and D9 to the figures measured again. G1 and G2 are fixed
by H1's fix.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - G1 on a legal load. The span to the last ended window still started
       from an 8-bit age when the older trigger ended. With partitions 1 to
       3 at a steady rate filling the derandomizer (``LATENCY`` 100,
       ``WINDOW`` 71, ``SETTLE`` 56, ``AGE_LIMIT`` 130), partition 0 hit
       only between two windows A and B 8 crossings apart, and C 62
       crossings after A, B's end word left 258 crossings after its window
       start. C's frame then carried hits that B owned (11 at 8.474 ns, 10
       at 7.142 ns), and 20 hits that had gone out before.
     - Each head counts its own age, 9 bits saturating at 511, from the
       second cycle of its start, and that age becomes the span when it
       ends.
     - ``overlap_wrap`` in ``tests/bench/eoc_eco2_tb.sv`` at both periods
   * - H2
     - minor
     - A scan that starts after its moved end has passed reads up to the
       live write pointer rather than the pointer at the moved end. In
       ``c1_lone_after_fill`` at 8.474 ns both lone triggers of partition 0
       end truncated, their end words 91 and 87 crossings after the
       trigger against ``AGE_LIMIT`` 87, where the first patch ended them at
       84 and 87. Truncation is allowed there, so the run passes.
     - Open. The fix would look up the record of the moved end, as the
       unmoved end does, while it is still held.
     - ``c1_lone_after_fill``; the specification states the cost
   * - H3
     - text
     - Once the end has moved, the lone release stops at the window's end
       plus ``SETTLE``, which the specification did not say. A lone scan
       still cannot fill a buffer, with about 24 words to spare at
       7.142 ns.
     - Stated with its bound in the specification.
     - "The release of a lone trigger" in the specification
   * - H4
     - text
     - The specification described the first patch.
     - Rewritten for the smaller patch, with its figures measured again.
     - "Completeness under a full buffer" in the specification
   * - H5
     - cosmetic
     - A comment put ``bx_now`` one crossing off in the moved-end compare,
       which is right.
     - The comment.
     - reading
   * - H6
     - text
     - The record's register count did not match the RTL.
     - Counted from the synthesized netlist, 53 registers with the fixes.
     - ``runs/eco2.rst``

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious if a legal load reaches it, which is undecided
     - H1's fix is exact for a head that starts before it expires. A head
       that expires in the queue and starts 256 or more crossings after its
       window start loads a wrapped 8-bit age, which then sets the span, so
       the next head can take a false overlap or miss a real one. Found by
       reading. The reviewer's load got an expired head to start 238
       crossings after its window start, not 256.
     - Fixed. Each queue entry notes waits of 256 and 512 crossings, and a
       head's age is the 9-bit difference from its window start, saturating
       at 511 once it could wrap. A record 256 crossings old or more is
       dropped, and an expired head's start note is held only while its age
       is exact.
     - ``link_reset_expired`` (``make eco3-clear``, also at seed 9)
   * - J2
     - serious where settings change between triggers
     - The overlap takes the current ``WINDOW`` as the ended window's
       length. ``WINDOW`` changed from 40 to 71 after a trigger had ended
       left the next trigger untruncated without 13 of its 70 owed hits at
       8.474 ns (19 of 83 at 7.142 ns), and a change from 71 to 20 sent 11
       hits twice (12). Release 1.1 also compares the last ended window with
       the current ``WINDOW``.
     - Open. The ended window's ``WINDOW`` would be kept with the span.
     - ``window_grow``, ``window_shrink`` (``make eco2-settings-faults``,
       failing)
   * - J3
     - serious where settings change between triggers
     - Raised between two triggers, ``LATENCY`` can start the new window
       before the ended one. The gap is then negative, no overlap is taken,
       and the new trigger sent 5 hits of the ended window a second time.
     - Open. A negative gap down to -``WINDOW`` would be taken as an
       overlap at the new window's end.
     - ``latency_grow`` (``make eco2-settings-faults``, failing)
   * - J4
     - text
     - The specification said the span is exact however long the older
       trigger waited, and nothing of expired heads (J1).
     - The limit is stated.
     - "Overlapping windows" in the specification
   * - J5
     - cosmetic
     - A comment put the head's age valid from the scan's start, where it
       is valid from the last cycle of START.
     - Open, with the next change of the patch.
     - reading

Functional ECO 3
----------------

The RTL patch of ECO 3 mends the clear that stopped a partition, the
``rst_bx_n`` reset of open triggers, the raise of ``LATENCY`` between
triggers, the record of the last ended window, the lost count of truncated
windows and the reset crossings of the top. The change for stamp ages and
the fix of K2 came after the review and were not part of it. A reviewer who had no part in the patch read it against
the specification and the plan, worked the cases through the RTL and ran
them on copies of release 1.2 with and without the patch at 8.474 ns, at
staging depths 2 and 3, and K1 and K2 also on release 2.1 with the patch
at 7.142 ns and a staging depth of 2. The review bench was derived from
``tests/bench/eoc_match_tb.sv`` and is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious, wrong data
     - ``LATENCY`` 20, ``WINDOW`` 8, ``SETTLE`` 56, ``AGE_LIMIT`` 87, every
       column at 2 hits per 1000 region-crossings. Trigger Z, then A 50
       crossings later, both ended. ``LATENCY`` is written to 143 and
       trigger B follows 73 crossings after A, so B's window is Z's and
       does not meet A's. B sent 58 of Z's hits a second time in three
       rounds at both depths, and 50 at 7.142 ns. Release 1.2 sends none
       of them there. In START the release goes back to B's own mark, past
       the windows of triggers ended before the last one, and only the last
       ended window is recorded.
     - Fixed. The matcher keeps a floor per buffer, the furthest word an
       ended, unflushed trigger's scan reached, and a restore goes back no
       further; a head whose mark lies behind it ends truncated.
     - ``k1_latency_restore`` (``make eco3-match``)
   * - K2
     - serious, wrong data
     - ``LATENCY`` 143, ``WINDOW`` 71, ``SETTLE`` 56, ``AGE_LIMIT`` 87,
       every column at 0.5 hits per 1000 region-crossings. Trigger Z ends,
       ``WINDOW`` is written to 8, then triggers A and B follow 10
       crossings apart. Both windows lie inside Z's and do not meet each
       other. B sent 8 of Z's hits a second time in four rounds at both
       depths, and 3 at 7.142 ns. Release 1.2 sends 23 twice in the same
       load at 8.474 ns, the rest through the cause that the patch mends. A
       lowered ``WINDOW`` lets an older window end after the last one, and
       only the last is recorded.
     - Fixed. A head whose window ends before the recorded one leaves the
       record as it is, so the record is the ended window that ends latest.
       The reach pointer then only moves forward.
     - ``k2_window_lower`` (``make eco3-match``)
   * - K3
     - serious for sign-off
     - ``make rdc-check`` on the patched copy fails with three pairs. In
       each, the clocked second stage of ``u_reset_bx_clocked``,
       ``u_reset_link_in_ro`` or ``u_reset_ro_in_link`` takes the first
       stage, which the pad reset clears at any moment. In the two
       three-stage synchronizers the second and third stages are a
       two-flop synchronizer of the assertion, which the check does not
       know. ``u_reset_bx_clocked`` has two stages, so a single flop
       synchronizes the assertion and drives the synchronous resets of the
       counter and command decoder and the write enable of the crossing
       FIFO directly.
     - Kept. The check now takes a clocked reset copy's second stage as a
       synchronizer stage. In the two three-stage copies a third stage
       follows it. The two-stage ``clk_bx`` copy feeds only data inputs of
       ``clk_bx`` registers, so its second stage has a whole 25 ns period
       to settle; a third stage would let one more crossing through after
       the assertion, which the locked bench's ``reset_bx`` run does not
       allow.
     - ``make rdc-check`` on releases 1.3 and 2.2 (passes), CI
   * - K4
     - minor, lost count
     - Found by reading. When the ended head P started before the window
       of the trigger ended before it (a negative gap after a raise of
       ``LATENCY``), its older share is kept as an offset from P's start to
       the end of that window. P's own crossings before the older window's
       start then count as the older trigger's, so words of P's window
       that a truncated P did not reach, but the older trigger's scan
       passed, are not counted lost by the next trigger. No load was built.
     - Open. Keep the share as a range (its start and end offsets) when
       the gap is negative.
     - reading only
   * - K5
     - text
     - The patch makes parts of the specification false. In "Resets of
       one domain" ``rst_bx_n`` no longer resets the crossing FIFO or the
       configuration crossing on either side, and ``bx_now`` keeps its
       last count during the reset instead of going to 0. In "Clocks and
       resets" not every reset is asserted asynchronously any more. The
       last paragraph of "Overlapping windows" describes the current
       ``WINDOW`` and the missing overlap for a negative gap, which the
       patch mends. "Trigger matching" does not say that a head whose
       window's words were written over before its scan ends truncated
       while it still reads and sends the rest.
     - To be rewritten with the patch.
     - "Resets of one domain", "Clocks and resets", "Overlapping
       windows" and "Trigger matching" in the specification
   * - K6
     - text
     - The plan's "Resets" gives ``rst_bx_n`` the write side of the
       crossing FIFO and of the configuration word, and says that every
       crossing structure is reset on both sides when either reset is
       asserted. With the patch both are reset by ``rst_ro_n`` alone, and
       the example net ``rst_crossing_ro_n`` of "Reset crossings" no
       longer exists.
     - To be rewritten with the patch.
     - "Resets" and "Reset crossings" in the plan
   * - K7
     - cosmetic
     - The header of ``eoc_top`` says that a ``clk_bx`` reset only stops
       the writes into the crossing FIFO and the configuration word. It
       also restarts the counter and the command decoder, and the
       configuration word is not touched.
     - The comment.
     - reading

The reviewer found these sound: a clear in every cycle of an emptying and
of a lookup (the lookup read in the emptying cycle is dropped, and the
matcher's notes are set in the same cycle as the buffers' marks), the
restore's bound of 508 words against the registered ready, and the check
that ends a head truncated only when its words were written over. The
derandomizer's far-domain resets assert no later than the pointer
synchronizers deliver a cleared pointer, so neither side reads a pointer of
a half-reset partner. The patched copy passes every test of
``make eco3-clear-eco3`` and ``make eco3-clear-g140-eco3`` at both depths
(8.474 and 7.142 ns), and at 8.474 ns the runs ``window_raise``,
``window_lower`` and ``lost_overlap``, ECO 2's completeness runs with 12
random seeds, and ``window_grow``, ``window_shrink`` and ``latency_grow``,
which fail on release 1.2. The other runs at 7.142 ns, the change for
stamp ages, hits captured during ``rst_bx_n`` while a window that holds
stamp 0 is open, and synthesis, timing and area of the patch were not
checked.
