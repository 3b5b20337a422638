G140: the two hit losses traced in the matcher
==============================================

The grade's probes found two loads in which a trigger ends untruncated
without in-window hits that were captured in time (``g140_function.rst``).
We traced both at 7.142 ns, one lost hit each, through partition 0's staging,
latency buffers and matcher, cut each load down to the smallest that still
fails, and tried a fix for each on copies of the grade's sources. The
design is unchanged. The specification's known faults and the plan's open
items give the results, and this record gives the runs behind them.

Both losses end the same way. A scan ends each buffer at the first word
written after the trigger's end moment. When a lone trigger holds the
release pointer at its window start for its whole scan, a saturated buffer
fills, its merge waits, and hits already captured wait in staging. If that
lasts past the next lone trigger's end moment, those hits are written
behind the end pointer and the trigger ends without them, untruncated.

Idle buffer holds the release
-----------------------------

In ``one_merge`` only merge 0 of partition 0 is saturated. A lone trigger
releases up to ``checked_left_q``, the larger of the two buffers'
``written_left_q``. Buffer 1 is empty, so its scan is done in the first
cycle, its count stays at ``scan_span``, and the release stays at
``scan_crossing`` for the whole scan. ``make g140-loss-trace`` follows hit
p0 c0 r15 px0 stamp 219 of the trigger at crossing 63 (excerpt, long lines
cut)::

   TRACE 12178000 crossing 477 bx_now 219 matcher START_DONE head 218 ... scan_span 70 scan_crossing 112 ...
   TRACE 12186000 crossing 477 bx_now 219 buffer 1 drained at check 0 end 0
   TRACE 13064000 crossing 512 bx_now 254 column 0 packs c0 r15 px0 stamp 219 charge 0
   TRACE 13157000 crossing 516 bx_now 2 buffer ready 10 (merge waits while 0) wp 632 0 rp 120 0
   TRACE 13971000 crossing 549 bx_now 34 end word of head 218 truncated 0
   TRACE 14007000 crossing 550 bx_now 36 buffer 0 writes c0 r15 px0 stamp 219 charge 0 at wp 632
   TRACE 14714000 crossing 578 bx_now 64 matcher SCAN head 63 start 219 finish 27 ... end 632 0 ...
   TRACE 15792000 crossing 622 bx_now 107 buffer 0 drained at check 632 end 632
   TRACE 15807000 crossing 622 bx_now 108 end word of head 63 truncated 0

Buffer 0 fills 39 crossings into the previous head's scan, and merge 0 waits
34 crossings. The hit, packed 37 crossings after its stamp, is written at
address 632 after the head's end moment (``bx_now`` 27), and the head's end
pointer, noted at ``bx_now`` 32 while the buffer was full, is 632 too. The
scan drains there and sends 3 of the window's 20 timely hits. At 8.474 ns a
buffer holds 173 crossings of writes instead of 146, the wait ends before
the next window's hits arrive, and the run passes.

Start note too old
------------------

``record_q`` holds the write pointers every 8 crossings over the last 128.
At ``LATENCY`` 126 the start note is 128 to 135 crossings old, so
``start_known_q`` and ``written_known_q`` are 0, the scan starts at the
release pointer without a count, and the release is held at the window's
first write crossing until the head ends. The trace follows hit p0 c4 r14
px2 stamp 254 of the trigger at crossing 124::

   TRACE 19478000 crossing 769 bx_now 255 matcher START_DONE head 254 ... start_known 0 recorded 1 written_known 0 ...
   TRACE 20335000 crossing 803 bx_now 33 column 4 packs c4 r14 px2 stamp 254 charge 17
   TRACE 20370000 crossing 805 bx_now 34 buffer ready 00 (merge waits while 0) wp 108 108 rp 620 620
   TRACE 21006000 crossing 830 bx_now 60 end word of head 254 truncated 1
   TRACE 21099000 crossing 834 bx_now 64 buffer 0 writes c4 r14 px2 stamp 254 charge 17 at wp 116
   TRACE 22634000 crossing 895 bx_now 125 matcher SCAN head 124 start 254 finish 62 ... end 116 116 ...
   TRACE 23813000 crossing 942 bx_now 172 buffer 0 drained at check 116 end 116
   TRACE 23834000 crossing 943 bx_now 173 end word of head 124 truncated 0

Both buffers fill and both merges wait until head 254 reaches its age limit.
The hit is written at ``bx_now`` 64, two crossings after trigger 124's end
moment, whose end pointer is that same address, so trigger 124 sends 4 of
its 22 timely hits, untruncated.

Smallest failing loads
----------------------

The loads were cut down with a scratch run of the fault bench that
saturates chosen double columns of partition 0 and sends a few lone
triggers from a chosen phase. The smallest failing ones are now runs of
``tests/bench/eoc_fault_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - 7.142 ns
     - 8.474 ns
   * - ``one_merge_small``
     - double columns 0 to 3, reset settings, two triggers 108 crossings
       apart from phase 4
     - 9 of 26 timely hits of the second trigger lost
     - passes
   * - ``one_merge_latency``
     - double columns 0 to 7, ``LATENCY`` 110, ``AGE_LIMIT`` 77, two
       triggers 112 crossings apart from phase 8
     - passes
     - 3 of 23 lost
   * - ``deep_latency_small``
     - double columns 0 to 3, ``LATENCY`` 126, ``AGE_LIMIT`` 61, three
       triggers 63 crossings apart from phase 0
     - 8 of 13 timely hits of the third trigger lost
     - passes

In the scratch sweeps three saturated double columns (0.75 words a cycle)
never failed at either fault, over the gaps and phases tried, and a single
trigger cannot lose hits this way, since its own window is written before
its scan. At 8.474 ns the one-merge loss needs a ``LATENCY`` above the reset
value. Over ``LATENCY`` 110 and 116 with the largest legal ``AGE_LIMIT``,
gaps of 104 to 128 and 8 phases, 21 of 64 loads failed on release 1.1 and
23 on release 1.0. These sweeps and the 1.0 runs were scratch runs and are
not targets. The 1.0 copy took ECO 1's testbench patch, which the fault
bench needs, and its reset-settings run failed differently, with 6 triggers
truncated at 1.0's ``AGE_LIMIT`` of 80.

Fixes tried
-----------

``g140/fixes/one_merge.patch`` lets a buffer whose scan is done count as
none left. ``g140/fixes/deep_latency.patch`` starts the count of crossings,
when no note is held, from the first crossing of the group of 16 that holds
``T - LATENCY - 2``, which is where the buffers' own note puts the release
pointer, and sets ``written_known_q`` then as well. A scratch check of that
assumption found every such scan start on the note (16 of 16 in
``deep_latency``, 1,256 in the locked bench's runs), and reported all 16 off
when pointed one note later.

``make g140-fix-trial`` copies the grade's sources with one fix or both,
synthesizes the partition at 7.142 ns, and runs the five fault runs and the
locked bench at 7.142 ns::

   fix one_merge:      cells 34190, registers 5986, worst slack -0.1852
   fix deep_latency:   cells 34234, registers 5986, worst slack -0.1852
   fix both:           cells 34221, registers 5986, worst slack -0.1852
     locked bench: 11 of 12 runs pass, failing runs: late_quiet

.. list-table::
   :header-rows: 1

   * - Run at 7.142 ns
     - No fix
     - One-merge fix
     - Start-note fix
     - Both
   * - ``one_merge``
     - fails (64 hits)
     - passes
     - fails
     - passes
   * - ``deep_latency``
     - fails (18 hits)
     - fails
     - passes
     - passes
   * - ``one_merge_small``
     - fails (9 hits)
     - passes
     - fails
     - passes
   * - ``one_merge_latency``
     - passes
     - passes
     - passes
     - passes
   * - ``deep_latency_small``
     - fails (8 hits)
     - fails
     - fails
     - passes
   * - Locked bench
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 11 of 12 (``late_quiet``)

The grade's own synthesis has 5,986 registers and the same worst estimate,
which is the SRAM read path, so neither fix adds a register or reaches the
worst path. The logic levels that each fix adds (specification, Known faults
of the grade) are read from the RTL and were not timed. In scratch runs at
8.474 ns on release 1.1's copy each fix passed the locked bench and the
regression bench, and both together cured ``one_merge`` and
``deep_latency`` but failed ``late_quiet`` the same way.

With the start-note fix every ``deep_latency`` trigger ends truncated, 16 of
16, which that run allows, since a saturated lone scan at ``LATENCY`` 126
reads 66 to 81 crossings of writes and cannot end within ``AGE_LIMIT`` 61.

``late_quiet`` fails with both fixes in its ``full_buffer`` case
(``LATENCY`` 150, one merge saturated in each partition). Without a fix the
first trigger holds the release on both counts, its buffer fills, and the
second trigger's scan finds 145 words, ending untruncated 43 crossings after
its trigger. With both fixes the release follows the first scan (release
pointer 221 against 53 when the first trigger ends), 168 more words are
written, and the second trigger has 290 words to read. It has read 222 when
``AGE_LIMIT`` 80 truncates it, and the locked run does not allow truncation
there. The specification says a lone trigger's long scan does not fill the
buffers, so the locked run's expectation and the specification part once
the release works at every ``LATENCY``. The bench is locked, and the next
release has to settle this before it takes both fixes.

Not run
-------

Neither fix was laid out or timed in the kit, and neither was simulated on
a netlist. The regression bench and the scan-rate bench were not run on the
fix copies by a target (only in the scratch runs above, for the regression
bench). The staging depth of 3 and seeds other than the benches' own were
not tried. The end rule itself is unchanged, so any other way of keeping a
buffer full past a later end moment can still lose hits untruncated.
