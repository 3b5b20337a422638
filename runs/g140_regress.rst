G140: regression runs for the release rules, mutants and coverage
=================================================================

The fixes of E6 and E7 in the design review of ECO 1 change when the trigger
matcher lets the latency buffers release words. The locked testbench has no
run that reaches either fault, so the review's own runs stayed outside the
project. We added a testbench of its own for the same top,
``tests/bench/eoc_regress_tb.sv`` (module ``eoc_regress_tb``, instance
``dut``), with one run for each finding and two for mutants that the
locked bench leaves alive at the grade's ratio. It reuses the locked matrix model,
stimulus package and reference model of the patched copy, drives the design
through its ports only (command packets, the link held in reset, the matrix
model), and ends with ``BENCH PASS`` or ``BENCH FAIL``. Sign-off takes it as an
extra bench. It shares its harness (clocks, the design at its ports with
the matrix model, command packets, the link receiver and the sequence
helpers) with the scan-rate and fault benches through
``tests/bench/eoc_bench_harness.svh``, and its start and end of a run with
the scan-rate bench through ``tests/bench/eoc_bench_sequences.svh``.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - What it checks at the ports
   * - ``+test=wrap``
     - ``LATENCY`` 55, ``WINDOW`` 1, ``SETTLE`` 56, ``AGE_LIMIT`` 87
     - After each of three drained saturated loads, two triggers in
       consecutive crossings and then fresh hits under a third trigger. Every
       fresh hit is sent, every frame holds its in-window hits, and every
       request is served once the hits stop.
   * - ``+test=lead``
     - ``LATENCY`` 50, ``WINDOW`` 62, ``SETTLE`` 56, ``AGE_LIMIT`` 180
     - A lone trigger held for credit from about one crossing into its window
       until 150 crossings after it. Its frame holds every in-window hit
       unless partition 0's end word is truncated.
   * - ``+test=phases``
     - reset settings
     - One trigger every 97 crossings over all 16 phases of the release
       notes, with four hits at each window's last stamp captured 45 to 46
       crossings after it. Every trigger ends untruncated with all its
       timely hits.
   * - ``+test=pairs``
     - reset settings
     - Partition 1 saturated, two pairs of triggers whose first has phase 13
       and whose second follows 100 or 110 crossings later. No truncation,
       and every timely hit in its frame.

The runs take 0.3 to 1.0 s each in Verilator (``verilator --binary
--timing``), 2.8 s together at 7.142 ns, and 0.7 to 3.5 s each under
sign-off's coverage build. ``phases`` and ``pairs`` were added for the
survivors below.

E6: a retired head with a trigger behind it
-------------------------------------------

The review's pre-fix RTL sent the release pointer of a retired head to the
note 232 crossings back. At the full write rate that note can lie more than
512 words behind the pointer, which the buffer's 10-bit comparison takes for
one ahead. ``wrap`` builds exactly that case. Partition 0 is saturated for
about 230 crossings and then left to drain, and the stop is aimed so that the
drain ends 6 crossings after a release note (crossing N). The first trigger's
window starts at N + 2, so its scan reads about 18 words and it retires a few
crossings later with the second trigger behind it. The note 232 crossings
back was then taken 176 crossings before N, 519 words behind the pointer at
8.474 ns and 616 at 7.142 ns. A probe beside the testbench (never part of it)
shows the move on the pre-fix RTL at 8.474 ns::

   PROBE2 ... g_half[0].u_buffer lookup 823 release 303 lead 520 crossing 97 now 165 wp 847
   PROBE 10861000 BACKWARD release 823 -> 303 wp 847 now 165 state 1 count 1

Partition 0's buffer then holds 544 words by its own count and its merge
stops. In this run it restarts 53 crossings later, when the next retired head
names an older note that happens to lie ahead, so the fault shows as lost hits
rather than a merge stopped for good::

   ERROR at 12612.1 ns, exact_set: frame 2 (crossing 214) lacks hit p0 c0 r0 px0 stamp 159 charge 0 captured at crossing 418
   ERROR at 13666.2 ns, probe_hits: hit of partition 0 column 0 region 0, stamp 159, not sent with the trigger over it

E7: a lone head held for credit
-------------------------------

The pre-fix RTL compared the head's checked crossing with
``bx_now - LATENCY - 2`` in 8 bits. ``lead`` holds the link in reset, so the
first trigger's end word leaves partition 0 with 7 credits, and the second
trigger stops one crossing into its window. Columns 4 to 7 and 12 to 15 are
saturated from then on, and each buffer fills behind the checked crossing.
About 180 crossings after that crossing, the comparison wraps and the release
pointer jumps past the head's check pointer::

   PROBE 9988000 release 341 passed check 6 of head 253, now 130 wp 512 credit 0     (8.474 ns)
   PROBE 9954000 release 406 passed check 6 of head 253, now 130 wp 512 credit 0     (7.142 ns)

A released word is invisible at the ports until it is written over and read.
The other columns of each merge therefore hold hits stamped one crossing past
the window end plus ``SETTLE``, whose requests rise after the buffers are
full and before the wrap. They are among the first words written over the
released ones, and the head stops at the first one it reads. On the pre-fix
RTL the frame then carries 11 of partition 0's in-window hits with an
untruncated end word. On the fixed RTL it carries 109 and the end word is
truncated at the age limit, which the specification allows for a trigger held
that long.

Where the runs fail and pass
----------------------------

The runs were made on Verilator builds of the extra testbench with each RTL
(the model and testbench files of the 1.1 copy). "e6 only" and "e7 only" are
the fixed matcher with one of the two pre-fix rules put back, built to see
that each run answers its own fault.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``wrap`` 8.474 ns
     - ``wrap`` 7.142 ns
     - ``lead`` 8.474 ns
     - ``lead`` 7.142 ns
   * - 1.1 (the grade's RTL, identical)
     - pass
     - pass
     - pass
     - pass
   * - review's pre-fix RTL
     - fail (12 fresh hits unsent)
     - fail (12 fresh hits unsent)
     - fail (469 exact-set errors)
     - fail (541 exact-set errors)
   * - fixed matcher, e6 only
     - fail (merge stopped for good)
     - fail (merge stopped for good)
     - pass
     - pass
   * - fixed matcher, e7 only
     - pass
     - pass
     - fail (469 exact-set errors)
     - fail (541 exact-set errors)
   * - 1.0
     - fail (12 fresh hits unsent)
     - fail (12 fresh hits unsent)
     - pass
     - fail (240 requests never served)

The exact-set errors count each missing hit twice, once when the frame is
checked and once at the end of the run. 1.0 moves the release pointer back by
the same 520 words at 8.474 ns. So 1.0 reaches E6, since its retired head takes the 232-crossing note
whether or not a trigger follows. The design review states that E6 was not simulated
on 1.0; this run now does. The ``lead`` failure of 1.0 at 7.142 ns was not
diagnosed.

Through sign-off
----------------

``signoff run CONFIG --only design,bench`` runs the design's own bench alone
(``bench/runs: 12 runs``) and never builds an ``[[extra_bench]]``. The extra
benches are built and run by ``coverage`` and ``mutants``, at the first
clock's period, and they do not count at a release. While the lock held its
first reference model, the locked ``saturated`` run failed at 7.142 ns and
``coverage`` and ``mutants`` refused to start::

   error run: with no mutant on, run test=saturated,seed=3 of eoc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 36832.1 ns, hit_window: frame 9 (crossing 87, window 1267..1274) carries hit 1213bd8d stamped at crossing 1014 of epoch 1

The draw was then run only at 8.474 ns on the 1.1 copy and at 7.142 ns on a
scratch description without ``saturated``. With the lock's corrected model
every locked run passes at 7.142 ns, and both draws now run inside the
grade's own configurations. With 1.1's top and the review's pre-fix matcher,
``coverage`` fails on both extra runs of this bench::

   error run: run test=wrap of eoc_regress_tb does not pass: BENCH FAIL, after: ERROR at 12612.1 ns, exact_set: frame 2 (crossing 214) lacks hit p0 c0 r0 px0 stamp 159 charge 0 captured at crossing 418

Mutants and coverage
--------------------

The grade's RTL is 1.1's RTL (the clock patch changes only the design
description), so the draw is the same at both periods. Sign-off's runs of
the grade's configurations on the grade's databases::

   signoff run signoff/eoc_top_g140.toml --only lock,design,coverage,mutants        466 s
   signoff run signoff/eoc_partition_g140.toml --only lock,design,coverage,mutants  269 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Locked bench alone (binds at a release)
     - With the regression and scan-rate benches
   * - grade top at 7.142 ns, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - grade partition at 7.142 ns, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - 1.1 top at 8.474 ns, all / control (earlier run)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

Coverage is 100% of lines at both levels and 99.4% of branches at the top
(314 of 316), 99.5% in the partition. The two branches not reached at the
top are the crossing FIFO's full case (``eoc_crossing_sync.sv:44``) and the
saturation of the empty-grant count in the end word
(``eoc_trigger_matcher.sv:700``).

Three mutants of the grade's top survive the locked bench at 7.142 ns (23,
92 and 96), and the extra benches kill 23 and 96. Mutant 104 needed an extra
run only while the locked ``saturated`` run could not start:

.. list-table::
   :header-rows: 1

   * - Mutant (grade top)
     - What it shows
     - Outcome
   * - 23, ``start_noted[0]`` stuck at 0 in partition 0's scan start
     - Buffer 0's scan starts at the release pointer instead of its start
       note. The words between carry write crossings before the note's, so
       the count of crossings left loses one step of 16 and the scan stops
       16 crossings before its end moment. At 8.474 ns ``workload`` caught it
       with saturated hits that trail their stamps by 43 crossings. At
       7.142 ns they trail by 37 and are written before the early stop.
     - caught by ``phases`` (its hand-applied form fails ``phases`` at both
       periods)
   * - 96, hold set on a rewind of partition 0's buffer 0 that has credit
     - After a rewind, buffer 0 waits one more cycle before it reads again.
       Sign-off mutates one generate instance (buffer 0 only), so in a load
       where both buffers are dense the other buffer fills the idle cycle,
       and only the split between the halves changes (192/191 hits became
       172/213 in the first scan-rate load).
     - caught by ``eoc_scan_rate_tb`` ``shared_port``: with one half dense
       and the other sparse, each sparse pair that takes the port makes the
       dense buffer rewind with nothing to fill the wait, and the age limit
       turns the wait into a count (below)
   * - 104, ``consume[0]`` stuck at 0 for partition 1's count of crossings
       left
     - The scan reads on to the next note, and the release pointer stays at
       the window start. At 8.474 ns only ``saturated`` caught it.
     - caught by ``pairs`` (first trigger truncated at phase 13, second
       frame missing hits, at both periods); with the corrected model the
       locked ``saturated`` run catches it at 7.142 ns too

``tests/bench/eoc_scan_rate_tb.sv`` has one run, ``shared_port``, at
``LATENCY`` 100 and ``SETTLE`` 56. Two rounds saturate partition 0 over a
32-crossing window with both buffers dense, at ``AGE_LIMIT`` 111, and the
frame must hold at least 95% of the cycles to the age limit in hits, since
the port carries one word a cycle. Four more rounds, at ``WINDOW`` 52, make
one half dense and the other sparse, twice each way, with ``AGE_LIMIT`` set
so that the cut comes about 161 cycles after the trigger. The sum of a
half's two dense rounds must be at least ``2 x (floor(AGE_LIMIT x 25 /
period) - 39)``. The allowances of 5% and 39 cycles are measured, not
specified, and must be measured again if the matcher's reading changes.

.. list-table::
   :header-rows: 1

   * - Design, built as sign-off builds it
     - 7.142 ns, half 0 / half 1 (bound)
     - 8.474 ns, half 0 / half 1 (bound)
   * - no mutant
     - 256 / 256 (244), pass
     - 259 / 258 (246), pass
   * - mutant 96 (buffer 0)
     - 234 / 256, fail
     - 227 / 258, fail
   * - hold on every rewind in both buffers (by hand)
     - 234 / 229, fail; both-dense rounds 343 against 369
     - 231 / 226, fail; both-dense rounds 287 against 311
   * - buffer 1 alone (by hand)
     - 256 / 229, fail
     - 259 / 227, fail

The correct design clears the bound by 12 hits in each half at both
periods. A run takes 1.0 to 1.5 s.

The survivors that remain:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it stays
   * - top 92, ``state_q == FINISH`` stuck at 0 in ``head_retired``
     - A head in its end-word state with triggers behind it then names its
       own window start. That note is rewritten at least 239 - ``LATENCY``
       crossings after the head's trigger, and by then the head has reached
       ``AGE_LIMIT`` (at most 230 - ``LATENCY``), which retires it anyway.
       Before that the note lies behind the release pointer by at most the
       words of ``WINDOW + SETTLE + 2`` crossings plus one note step, 144
       crossings, which is 504 words at 7.142 ns, under the 512 at which the
       comparison would wrap. The release pointer only moves forward, so
       the named note never moves it. No port shows the mutant at legal
       settings, with 8 words to spare at the grade's ratio (about 422 words
       at 8.474 ns). This was reasoned from the RTL; the scan-rate bench
       passes with it.
   * - partition 110, the merge's ``taking`` stuck at 1 (``|in_valid``)
     - In a cycle with no valid input the round-robin start returns to
       input 0. A waiting input keeps ``|in_valid`` high, so it is still
       served within eight words and the merge wait behind ``SETTLE`` is
       unchanged. The order between columns after an idle cycle changes, and
       with it the order of hits in a frame and the acknowledge times at the
       matrix ports. The specification leaves both free, so no specified
       behaviour catches it.

Not run or open
---------------

* The E7 fault is shown through overwritten words that stop the scan. A
  release past the check pointer that is not written over before the head
  reads on changes nothing at the ports and is not caught.
* ``wrap`` aims its triggers with the drain time of the matrix. The first
  round uses an estimate of 128 cycles for 256 waiting regions, which was
  one crossing short at 7.142 ns (drained 5 crossings after the note, not 6),
  and later rounds use the drain they measured.
* A first ``pairs`` with four pairs (gaps 100, 104, 110 and 118) failed at
  7.142 ns on the fixed RTL through the reference model's matching by
  content: a hit stamped 512 crossings earlier with the same address, stamp
  and charge was credited with the sent word (``hit_window: frame 5
  (crossing 11, window 679..686) carries hit 146eab43 stamped at crossing
  173``). ``pairs`` now has two pairs and a shorter saturated load, which
  still catches mutant 104. The lock's corrected model takes the lookup by
  window, and the four-pair form was not run again.
* Gate-level runs of the extra benches were not made.
