G140: the grade's function at 3.5 cycles a crossing
===================================================

The speed grade G140 runs release 1.1's function with ``clk_ro`` at 7.142 ns,
so a crossing lasts 3.5 ``clk_ro`` cycles instead of 2.95. On the grade's
copy of the sources (ECO 1's patches and ``g140/clock.patch``) the locked
bench first failed its ``saturated`` run (``+seed=3``) on a fault of its
reference model, which the lock has since corrected. This record gives the
cause of that failure and the probes of the grade's function.

Saturated run at 7.142 ns
-------------------------

The run fails on one hit of partition 0::

   ERROR at 44672.1 ns, hit_window: frame 12 (crossing 144, window 1580..1587) carries hit 12750bba stamped at crossing 1326 of epoch 1
   ERROR at 44672.1 ns, exact_set: frame 12 (crossing 144) lacks hit p0 c9 r13 px4 stamp 46 charge 58 captured at crossing 1619
   ERROR at 53719.9 ns, spaced_trigger: saturated partition 0, trigger at crossing 144 (0 modulo 16): 55 of 56 in-window hits sent, truncated 0

The reference model finds the captured hit behind each word of a frame by
the word's 28-bit content (address, 8-bit stamp and charge), taking the first
entry of a queue per key. A captured hit that no trigger selects is released
by the latency buffer without being read, and it stays in that queue. Double
column 9, region 13, pixel 4 was hit twice with charge 58 and stamp 46, at
crossings 1326 and 1582, exactly 256 crossings apart. Frame 12 carries one
word with that key, and the model takes the older hit for it, so it reports
a hit outside the window and misses the new one.

``make g140-key-trace`` applies ``g140/probes/key_trace.patch`` to a copy. It
prints the buffer writes, the reads of the written addresses and the
matcher's words for one key, and the model's candidates when a key is shared::

   TRACE partition 0 buffer 1 writes 12750bba at address 332 at crossing 1367 (bx_now 87), write number 3405
   TRACE partition 0 buffer 1 reads address 332 at crossing 1476, 378 writes after the key's write
   TRACE partition 0 buffer 1 reads address 332 at crossing 1622, 892 writes after the key's write
   TRACE partition 0 buffer 1 writes 12750bba at address 204 at crossing 1623 (bx_now 87), write number 4301
   TRACE partition 0 buffer 1 reads address 204 at crossing 1730, 372 writes after the key's write
   TRACE partition 0 buffer 1 reads address 204 at crossing 1731, 376 writes after the key's write
   TRACE partition 0 matcher sends 12750bba at crossing 1733
   TRACE frame 12 (trigger at crossing 1680, window 1580..1587) word 12750bba: 2 captured hits share key 2750bba
   TRACE   queue 0: hit 13832 stamped at crossing 1326 of epoch 1, captured at crossing 1363 (cycle 4808), state 1, windows covering it: none
   TRACE   queue 1: hit 16319 stamped at crossing 1582 of epoch 1, captured at crossing 1619 (cycle 5704), state 1, windows covering it: 1680 (window 1580..1587, state 1)

The old hit lay in no trigger's window. The matcher read its word once, at
crossing 1476 during a scan, and did not send it, and 892 writes later its
address had been written over. The matcher sent the key exactly once, at
crossing 1733, right after reading address 204, which holds the word written
at crossing 1623 from the hit captured at 1619. The stored words of the two
hits are equal, since both were written at ``bx_now`` 87. The design sent
the right hit, and the fault is the model's lookup.

We tried the lookup that the lock now holds as a patch on a copy first.
Among captured hits with the frame's key it takes the one whose stamp lies
in the frame's window, or else the nearest, the oldest among equals. With
it every run passed at 7.142 ns and at 8.474 ns. Against the old model,
every run's output was the same line for line except the three errors
above, and the check counts were unchanged (``hit_window`` 2168,
``exact_set`` 1084, ``spaced_trigger`` 60).

.. list-table::
   :header-rows: 1

   * - Model
     - Runs passing at 7.142 ns
     - Runs passing at 8.474 ns
   * - First lock (lookup by content alone)
     - 11 of 12 (``saturated`` fails)
     - 12 of 12
   * - Current lock (lookup by window)
     - 12 of 12
     - 12 of 12

At 8.474 ns the run passes because equal stamps in one region 256 crossings
apart are rare there. Under saturation the merge serves each double column
once in 8 cycles, so a region is captured every 16 x 8 = 128 cycles. At 3.5
cycles a crossing, 256 crossings are 896 cycles, exactly 7 such turns, so
each saturated region is hit again at the same 8-bit stamp one wrap later,
and only the 10 random bits of pixel and charge keep the keys apart. At 2.95
cycles a crossing, 256 crossings are 755 cycles, 5.9 turns, and the stamps
drift. The key trace counts these recurrences over the whole run:

.. list-table::
   :header-rows: 1

   * - Period
     - Captured hits
     - Same region and stamp 256 crossings apart
     - Key collisions at the lookup
     - Seeds 1 to 30 failing
   * - 7.142 ns
     - 18,204
     - 5,572
     - 1
     - 10
   * - 8.474 ns
     - 15,555
     - 55
     - 0
     - 0

The first three columns are from seed 3, and the last is the first lock's.
With about 5,600 recurrences and a chance of 1 in 1024 that pixel and charge
also match, each run at the grade's ratio has a few equal keys, and the
first lock failed when the newer hit was sent while the older was still
first in its queue. The 10 failing seeds at 7.142 ns were exactly those with
a collision at the lookup.

From commit 556960b on, the lock's model takes the lookup by window, so the
fault is closed for every configuration, and nothing in the design changed. On this model
``make g140-key-trace`` still finds a collision at the lookup in 10 of the
30 seeds at 7.142 ns and in none at 8.474 ns, and every seed passes at both
periods. ``make g140-seeds`` runs every locked run at 8.474 ns and
``saturated`` at 7.142 ns with seeds 1 to 30, and all pass. The grade's
sign-off now runs the locked bench, gate simulation, coverage and mutants in
its own configurations (runs/g140.rst).

Probes of the grade's function
------------------------------

Four more probes measure what the grade changes in the function, each at
7.142 ns and, for comparison, at release 1.1's 8.474 ns, from the same build.
Each is a patch under ``g140/probes/`` that adds a run to a copy of the
grade's sources and prints figures read from the design's own signals
(latency buffer pointers, merge handshakes, stored words, the matcher's
trigger push and end word, the frame builder's header, trailer and
derandomizer handshake). The figures below were taken while the lock held
its first model, so the copies for the buffer onset, the trail and the
trigger train took the corrected lookup as a patch, which the current model
now contains. Every run uses seed 3 and the staging depth as built (2).
``g140/probes/summarize.py`` reads the figures from the logs and fails when
a log, a figure line or a run's verdict is missing.

The figures below are from ``make g140-probes`` (the four targets
``g140-onset``, ``g140-trail``, ``g140-train`` and ``g140-scan-cost``), run
into a build folder of its own.

Onset of a full latency buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g140-onset`` saturates every double column of partition 0 and sends
16 triggers, one at a time, at an odd spacing of ``AGE_LIMIT + 2`` or 3
crossings, so that they walk through all 16 phases of the count. ``WINDOW``
and ``SETTLE`` keep their reset values (8 and 56), and the run writes
``AGE_LIMIT = min(87, 187 - LATENCY)`` before ``LATENCY``, so
``LATENCY + AGE_LIMIT - WINDOW - SETTLE`` never exceeds 123. The sweep
covers ``LATENCY`` 100 and 105 to 143. For each buffer of the partition the
probe tracks the occupancy (write pointer less release pointer), the
crossings since the write of the word at the release pointer, and the cycles
in which the merge offers a word that the buffer does not take. It also
counts the words written against the hits that the matrix model saw
captured.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7.142 ns
     - 8.474 ns
   * - Most words held, reset settings
     - 478
     - 405
   * - Most crossings held, reset settings
     - 137
     - 138
   * - First ``LATENCY`` with merge waits (``AGE_LIMIT``)
     - 110 (77)
     - 119 (68)
   * - Largest ``LATENCY`` without, words held there
     - 109, 509
     - 118, 445
   * - Crossings held from ``LATENCY`` 119 on
     - 204 to 207
     - 206 to 208
   * - Runs with captured hits equal to words written
     - 40 of 40
     - 40 of 40
   * - ``LATENCY`` at which the bench fails
     - 126, 127, 134, 135, 138, 139
     - 126 to 133

At the reset settings a saturated buffer holds ``LATENCY + 37`` crossings
(``LATENCY + 38`` at 8.474 ns), 478 words at 3.5 words a crossing, not the
``LATENCY + 29`` (451 words) that the plan estimates. The 512 words
therefore fill from ``LATENCY`` 110 at the grade's ratio, seven below the
plan's 117. At 8.474 ns the buffer also fills, from 119, although
``LATENCY + 38`` crossings fit there up to 135. In both sweeps the crossings
held jump to about 206 from ``LATENCY`` 119 on. We read this, without a
cycle trace, as the matcher's 128-crossing record of write pointers: from
about ``LATENCY`` 119 the note before a window's first write can be older
than 128 crossings, the head then does not count write crossings, and the
release point stays at its window start for the whole scan.

Every captured hit was written into a buffer in all 80 sweep runs, so no
hit is dropped between the matrix and the buffers, and once a buffer is full
its merge waits and hits wait in the matrix. Beyond the onset, however,
the bench fails at the ``LATENCY`` values in the table, at both periods.
Untruncated frames lack in-window hits that were captured in time, for
example::

   ERROR at 24012.1 ns, exact_set: frame 11 (crossing 124) lacks hit p0 c4 r14 px2 stamp 254 charge 17 captured at crossing 803
   ERROR at 22652.1 ns, exact_set: frame 10 (crossing 61) lacks hit p0 c3 r2 px0 stamp 195 charge 31 captured at crossing 751

The first is from ``LATENCY`` 126 at 7.142 ns (18 such errors), the second
from 126 at 8.474 ns (6). These hits were captured 37 and 44 crossings
after their stamps and were written into the buffer, yet their triggers
ended without them and without the truncated bit. Release 1.1 has the
same loss at these legal settings, so it is not new to the grade. We did
not trace where the matcher passes over these words.

The probe also runs merge 0 of partition 0 alone saturated at the reset
settings (``+columns=8``). There the buffer fills at both periods: 512
words, 186 and 191 crossings held, and merge waits of 901 cycles at
7.142 ns and 214 at 8.474 ns. The bench passes in both runs. The matcher
releases words up to the last crossing that both buffers have checked, and
an empty buffer never counts down, so we expect the release point to stay
at the window start for the whole scan. This case is the scan cost's
``scan_one`` load, where it matters (below).

Trail of a hit behind its stamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g140-trail`` saturates every double column of every partition at the
reset settings for 300 crossings and compares, at each buffer write, the
``bx_now`` of the write with the word's stamp. This is the quantity that
the matcher holds against ``SETTLE``. A second run adds two triggers 100
crossings apart during the load.

.. list-table::
   :header-rows: 1

   * - Load
     - 7.142 ns
     - 8.474 ns
   * - No trigger: longest trail (words at it)
     - 39 (3,560)
     - 46 (4,128)
   * - No trigger: merge waits
     - 0
     - 0
   * - Two triggers: longest trail (words at it)
     - 53 (372)
     - 46 (4,128)
   * - Two triggers: merge waits
     - 388 cycles
     - 0

With the buffers taking every word, the longest trail is about 137
``clk_ro`` cycles at both periods: 39 crossings at the grade's ratio, 17
under ``SETTLE``'s minimum of 56, against the plan's estimate of 45 at a
staging depth of 2. With two triggers at 7.142 ns the buffers fill while
the triggers are open and their merges wait for 388 cycles, and words then
trail by up to 53 crossings, 3 under 56. At 8.474 ns the same load does not
fill a buffer.

Train of full-occupancy triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g140-train`` saturates every double column of every partition at the
reset settings, so every buffer is written at the full rate, and sends 24
triggers 88 crossings apart, one more than ``AGE_LIMIT``. The link drains
at its own rate. The probe counts the frame builder's headers, trailers and
words, and notes the first cycle in which it offers a word that the
derandomizer does not take.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7.142 ns
     - 8.474 ns
   * - First wait of the frame builder
     - at trigger 14
     - none in 24 triggers
   * - Headers, trailers written at the first wait
     - 13, 12
     -
   * - Frames on the link at the first wait
     - 7
     -
   * - Whole frames queued at the first wait
     - 5
     -
   * - Words a frame up to the first wait
     - 187.0
     -
   * - Truncated end words
     - 94 of 96
     - 96 of 96
   * - In-window hits, sent
     - 4,608, 3,170
     - 4,520, 3,209
   * - Unsent hits counted as lost
     - 0 of 1,438
     - 0 of 1,311

The frames are not the plan's 230 words. With all four partitions
saturated, each partition's hit port gets a quarter of the frame builder's
word a cycle, so nearly every trigger reaches ``AGE_LIMIT`` and ends
truncated, as the specification allows for heavy traffic from the other
partitions. A frame then holds about 187 words. At 7.142 ns the frame
builder first waits during the 13th frame, with 5 whole frames and most of
the 13th in the derandomizer, where the plan expected about 7 full frames.
At 8.474 ns the link keeps up with one such frame every 88 crossings. The
bench passes at both periods. Every in-window hit of an untruncated end word
was sent. The hits that truncated triggers left unsent are counted nowhere,
because no later scan reads their windows, which is what the specification
states for truncation.

Scan cost at the grade's ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g140-scan-cost`` builds ECO 1's scan-cost run (``eco/scan_cost.patch``
with ECO 1's RTL and model patches, as ``eco1-scan-cost`` does) with the
grade's clock patch, the model lookup and ``g140/probes/scan_end.patch``,
which prints each trigger's cycles from its push to the end of its scan and
to its end word. The summary turns cycles into crossings at the run's
period, 3.5 cycles a crossing at 7.142 ns. The load is partition 0
saturated at the reset settings, with 16 triggers over 16 phases, merge 0
alone (``scan_one``) or both merges (``scan_both``).

.. list-table::
   :header-rows: 1

   * - Load
     - Figure
     - 7.142 ns
     - 8.474 ns
   * - Both merges
     - Scan (crossings)
     - 76.6 to 83.7
     - 75.9 to 84.1
   * - Both merges
     - End word, at the latest
     - 84.3
     - 84.7
   * - Both merges
     - Margin to ``AGE_LIMIT`` 87
     - 2.7
     - 2.3
   * - Both merges
     - Truncated, bench
     - 0 of 16, passes
     - 0 of 16, passes
   * - Merge 0 alone
     - Scan (crossings)
     - 36.9 to 74.6
     - 68.8 to 75.9
   * - Merge 0 alone
     - End word, at the latest
     - 75.1
     - 76.6
   * - Merge 0 alone
     - Truncated, bench
     - 0 of 16, fails (64 ``exact_set``)
     - 0 of 16, passes

At 8.474 ns the run repeats release 1.1's figures exactly (75.9 to 84.1
crossings with both merges, 68.8 to 75.9 with one), which checks the
conversion. With both merges saturated the grade's scan takes 76.6 to 83.7
crossings and its end word comes at most 84.3 crossings after the trigger's
push, 2.7 crossings before ``AGE_LIMIT``. The fixed latencies in cycles are
shorter in crossings, so the margin is 0.4 crossings wider than at 8.474 ns.
The bench's saturated run at 8.474 ns had its latest end word at 85.4
crossings, so the 16 phases here do not hold the worst case.

With merge 0 alone, 8 of the 16 triggers (the odd phases) end early and
untruncated, after 120 to 176 reads, and send 0 to 17 of their 28 in-window
hits::

   SCAN scan_one trigger 117 phase 5: scan 157 cycles (53.2 crossings), reads 148 0, rewinds 0 0, hits 0, truncated 0
   ERROR at 15972.1 ns, exact_set: frame 3 (crossing 63) lacks hit p0 c0 r15 px0 stamp 219 charge 0 captured at crossing 512

(The run's own crossing figure divides by 2.95 and is not used.) A trace
of the matcher's pointers, run once on a scratch copy and not kept as a
target, shows the scan of the trigger at crossing 117 ending at its end
pointer 148 words after its start, where 80 crossings of writes at the full
rate would be 280 words. This is the one-merge load that fills its buffer
at both periods in the onset probe, which at 7.142 ns makes the merge wait
four times as long as at 8.474 ns, and we take the short scans to be words
written after their window's end moment behind that wait. Neither the cause
in the matcher nor a fix was worked out. Every run of the locked bench but
``saturated`` passes at 7.142 ns, so none of them shows this loss.

Commands
~~~~~~~~

::

   make -j2 g140-probes               # all four and the summary, about 13 minutes
   make g140-onset                    # or one probe
   python3 g140/probes/summarize.py build/g140/probes onset trail train scan_cost \
       --latencies 100 $(seq 105 143)

The summary fails on a missing figure. On a copy of the logs it passed,
and with one ``TRAIL longest`` line deleted it stopped with::

   missing figure: COPY/trail/trail_7.142_0.log: 0 lines of ^TRAIL longest (\d+) crossings over (\d+..., expected 1

and exit status 1.

Not measured
~~~~~~~~~~~~

- Seeds other than 3, and partitions other than 0 for the onset.
- A staging depth of 3.
- The onset with other ``WINDOW`` and ``SETTLE`` values, or with
  ``AGE_LIMIT`` below the rule's largest value.
- Trains at spacings other than 88 crossings, and with fewer than four
  partitions saturated, where frames would be whole.
- The scan cost at settings other than the reset values.
- The cause in the matcher of the misses beyond the onset and of the short
  scans with one merge saturated. Both were seen only in the bench's checks
  and the probes' counts.
- Netlist simulation of any probe.

Failing tests of the two losses
-------------------------------

The two losses in the specification's "Known faults of the grade" have runs
of their own, so that they stay visible until the matcher is fixed.
``tests/bench/eoc_fault_tb.sv`` (module ``eoc_fault_tb``, instance ``dut``)
is built like the regression testbench. It drives the top through its ports
only, configures it with command packets, uses the locked matrix model,
stimulus package and reference model of the patched copy, lets the link
drain at its own rate, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Both
runs repeat the probes' loads with seed 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Load and settings
     - What must hold at the ports
   * - ``one_merge``
     - Double columns 0 to 7 of partition 0 saturated (merge 0 alone), reset
       settings, 16 triggers 101 crossings apart over all 16 phases after
       260 crossings of load, as in the scan-cost probe's ``scan_one``
     - No end word is truncated, and every frame holds every timely
       in-window hit of partition 0
   * - ``deep_latency``
     - Every double column of partition 0 saturated, ``LATENCY`` 126 and
       ``AGE_LIMIT`` 61 (``WINDOW`` 8, ``SETTLE`` 56), 16 triggers 63
       crossings apart over all 16 phases, as in the onset probe at
       ``LATENCY`` 126
     - Truncation is allowed, but a frame whose partition 0 end word is not
       truncated holds every timely in-window hit of partition 0

A hit is timely when the matrix model saw it captured at most ``SETTLE`` - 8
crossings after its stamp. The 8 crossings are the reference model's margin
for the staging wait, the stamp offset and the synchronizer. The model's
``exact_set`` check holds each untruncated frame to these hits. The testbench
adds two checks of its own. ``lone_trigger`` prints one line per trigger with
its timely and all captured in-window hits of partition 0, how many were
sent, the truncated bit and the lost count, and fails an untruncated trigger
that left a timely hit unsent. ``key_lookup`` runs before each frame check
and fails a hit word whose 28 bits match two or more captured hits, because
the model would credit that word to the oldest of them (see "Saturated run
at 7.142 ns" above).

``make eco1-faults`` builds the testbench on release 1.1's copy and runs both
at 8.474 ns, and ``make g140-faults`` does the same on the grade's copy at
7.142 ns. Each exits non-zero while a run fails. They are listed misses and
are not part of CI. We ran both into a build folder of their own. They took
112 s and 99 s, nearly all of it the simulator's build, and each run takes
about 1 s.

.. list-table::
   :header-rows: 1

   * - Run
     - 8.474 ns (``make eco1-faults``)
     - 7.142 ns (``make g140-faults``)
   * - ``one_merge``
     - passes, every trigger untruncated with all its 23 or 24 timely hits
     - fails, 64 ``exact_set`` and 5 ``lone_trigger`` errors
   * - ``deep_latency``
     - fails, 6 ``exact_set`` and 1 ``lone_trigger`` error
     - fails, 18 ``exact_set`` and 1 ``lone_trigger`` error
   * - ``key_lookup`` errors (hit words checked)
     - 0 (377 in ``one_merge``, 221 in ``deep_latency``)
     - 0 (254 in ``one_merge``, 460 in ``deep_latency``)

Both runs behave as the probes predicted. At 7.142 ns ``one_merge`` reports::

   ERROR at 15972.1 ns, exact_set: frame 3 (crossing 63) lacks hit p0 c0 r15 px0 stamp 219 charge 0 captured at crossing 512
   one_merge trigger at crossing 63 (phase 15): 3 of 20 timely in-window hits of partition 0 sent, 3 of 28 in all (captured up to 71 crossings after the stamp), truncated 0, lost count 0
   one_merge trigger at crossing 117 (phase 5): 0 of 0 timely in-window hits of partition 0 sent, 0 of 28 in all (captured up to 75 crossings after the stamp), truncated 0, lost count 0
   one_merge: 5 of 16 triggers ended untruncated without 64 in-window hits

The 8 triggers at odd phases end untruncated and send 0 to 17 of their 28
in-window hits. Five of them leave 64 timely hits unsent, and those fail
``exact_set`` and ``lone_trigger``. The other three, at crossings 117, 9 and
103, send none of their 28 hits, but every one of those waited in the matrix
and was captured more than 48 crossings after its stamp (up to 75 to 83).
The onset probe's run of merge 0 alone shows its buffer full and its merge
waiting in this load. The specification lets a frame lack hits delayed
beyond ``SETTLE``, so no check counts them. The reference model prints at most 60
error lines, so the run's ``lone_trigger`` errors appear only in its
summary and trigger lines. At 8.474 ns every in-window hit of the run is
captured at most 44 crossings after its stamp and every frame is whole.

``deep_latency`` fails on one untruncated trigger at each period::

   ERROR at 24012.1 ns, exact_set: frame 11 (crossing 124) lacks hit p0 c4 r14 px2 stamp 254 charge 17 captured at crossing 803
   ERROR at 33358.0 ns, lone_trigger: deep_latency trigger at crossing 124 (phase 12): 4 of 22 timely in-window hits of partition 0 sent, 4 of 56 in all (captured up to 64 crossings after the stamp), truncated 0, lost count 0

   ERROR at 22652.1 ns, exact_set: frame 10 (crossing 61) lacks hit p0 c3 r2 px0 stamp 195 charge 31 captured at crossing 751
   ERROR at 33232.1 ns, lone_trigger: deep_latency trigger at crossing 61 (phase 13): 0 of 6 timely in-window hits of partition 0 sent, 0 of 20 in all (captured up to 63 crossings after the stamp), truncated 0, lost count 13

The first pair is from 7.142 ns and the second from 8.474 ns. The lost count
of 13 at 8.474 ns belongs to the trigger before (crossing 254), which was
truncated with 7 of its 20 timely hits sent. The 6 hits of the failing
trigger's own window are counted nowhere. Most other triggers of the run
reach the age limit of 61 and are truncated, which these settings allow.

The failures are the design's and not the model's lookup, for three
reasons. First, ``key_lookup`` passed for every hit word of the four runs,
so each word was credited to the only captured hit with its content.
Second, under saturation a region requests again as soon as it is free, so
the seed changes only pixel and charge, not which hits are captured when.
Seeds 1, 2 and 4 to 11 gave the same counts in both runs at both periods,
and the first error line of ``one_merge`` with seed 5 differs from seed 3's
only in pixel and charge. Third, the testbench gave the same error and
trigger lines, line for line, at both periods with the first lock's model
and with the lookup by window that the current model holds. The counts also
equal those of the probes, which ran with that lookup: 64 ``exact_set`` errors in ``scan_one``
and 18 and 6 in the onset run at ``LATENCY`` 126, with the same first error
lines.

Not run: netlist simulation of either run, the other failing ``LATENCY``
values of the onset sweep, and sign-off's coverage and mutant builds with
this testbench. ``key_lookup`` never failed, so its failing path is
unexercised. The seed sweep and the build with the first lock's model were
one-off runs and are not targets.
