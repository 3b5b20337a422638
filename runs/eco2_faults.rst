ECO 2: completeness runs on releases 1.1, 2.0, 1.2 and 2.1
==========================================================

Functional ECO 2 moves a trigger's end moment to the last time its merge
waited on a full latency buffer, plus ``SETTLE``. A trigger that ends
without the truncated bit must then have sent every hit it owes
("Grayling-EOC interface", section Completeness under a full buffer).
Releases 1.1 and 2.0 end the scan at the window's end plus ``SETTLE``
whatever the merge did, so a hit that waited behind a full buffer is
written after that moment and is never read for its trigger.

``tests/bench/eoc_eco2_tb.sv`` checks the rule on the whole design at its
ports. ``make eco2-faults-before`` runs it on the copies of release 1.1
(8.474 ns) and release 2.0 (7.142 ns), where it is expected to fail, and
``make eco2-faults`` runs it on the copies of releases 1.2 (8.474 ns) and
2.1 (7.142 ns), where every run must pass. Each copy is built once and run
at the ``clk_ro`` period of its own design description, four runs at a
time.

What a trigger owes
-------------------

The bench watches each latency buffer's write port (``write_valid``,
``write_ready`` and ``write_word``) from outside the buffer. It never reads
the trigger matcher. From the port it takes two things:

- the crossing in which each captured hit is written, traced to the hit by
  its stamp and its 28 bits (the frame builder inserts the partition
  number later, so the bench puts it back);
- the time each merge waits on a full buffer, which is every cycle with
  ``write_valid`` high and ``write_ready`` low once the buffer has been
  ready since the last reset. The hold before the first crossing after a
  reset is therefore not counted.

A hit is owed by a trigger when its stamp lies in the trigger's window, no
older trigger's window holds it, the reference model knows it exactly (not
empty, not ambiguous, not across a clear) and

   (write crossing - stamp) - (crossings its merge waited from the start of
   the stamp crossing to the write) <= ``SETTLE`` - 2

The 2 crossings cover the crossing by which the design's ``bx_now`` trails
the bench's own count and the whole crossing in which the design notes a
wait. Every end word without the truncated or flushed bit must come after
every hit that its trigger owes in that partition, in the trigger's frame.
The reference model's checks run as usual, so a hit outside its window or
sent twice fails (``hit_window``, ``hit_identity``), and so does a miss of
its own exact set, which is judged by capture time. A hit word whose 28 bits
match two captured hits inside the frame's window fails too, because a
duplicate could then pass unseen. Every hit captured after the last
``clk_ro`` reset must reach its buffer.

The bench also reads each buffer's write and release pointers and fails a
run in which a buffer holds more than 511 words ("Grayling-EOC
interface", section The last wait). From the same port it counts the
crossings in which a merge waited, and the stalls, which are crossings in
which it waited and wrote nothing. Every hit word that lies in an older
trigger's window is sorted by the age of that window's start when the
partition sent the word, as the bench counts it (``OLDER WINDOW`` in the
log). A word sent at an age of 222 or more is one that the matcher's
record of the last ended window no longer covers (see "Failures on
releases 1.2 and 2.1" below). Any other such word is printed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Must end untruncated
   * - ``one_merge``, ``deep_latency``, ``one_merge_small``,
       ``one_merge_latency``, ``deep_latency_small``
     - The loads of the fault bench with its seed, so the same hits
       ("G140: the two hit losses traced in the matcher")
     - every trigger of ``one_merge``
   * - ``c1_lone_after_fill``
     - Merge 0 of partition 0 saturated at the reset settings. Two triggers
       4 crossings apart fill buffer 0, and a lone trigger follows whose
       window starts 4 (then 8) crossings before the fill, so its hits wait
       behind it. Two rounds. Row C1 of "Grayling-EOC design review".
     - the lone trigger at 7.142 ns
   * - ``derandomizer_wait``
     - Every double column saturated, reset settings, lone triggers 88
       crossings apart until the frame builder waits on the derandomizer,
       then 6 more with partition 0 alone saturated
     -
   * - ``fill_band``
     - Merge 0 of partition 0 saturated at ``LATENCY`` 118, 130 and 143 with
       ``AGE_LIMIT`` 187 - ``LATENCY``, 5 lone triggers each
     -
   * - ``reset_ro_traffic``
     - Merge 0 of partition 0 saturated, a trigger open when ``rst_ro_n`` is
       asserted at counter 190. A matrix request in the first cycle after
       the release, a trigger in the second crossing, ``LATENCY`` 36 written
       at once, a trigger 30 crossings after the release (window over the
       hits that waited through the reset) and a lone one 120 after.
       Row C5 of "Grayling-EOC design review".
     - both triggers after the release
   * - ``long_fill``
     - ``LATENCY`` 95, ``WINDOW`` 15, ``SETTLE`` 110, ``AGE_LIMIT`` 135.
       Merge 0 of partition 0 saturated, merge 1 at a low rate. Six rounds,
       each with a pair of triggers 4, 12 or 20 crossings apart that stalls
       merge 0, then a lone trigger whose start note falls on the first
       words written after the stall. Once merge 0 writes again its double
       columns drop to a low rate, so the lone scan is short.
     - none, but an untruncated end must be complete
   * - ``full_hold``
     - ``LATENCY`` 20, ``WINDOW`` 1, ``SETTLE`` 126, ``AGE_LIMIT`` 209.
       Double columns 0 to 3 of partition 0 saturated, triggers in two
       consecutive crossings, so that buffer 0 stays full for more than
       ``LATENCY`` + 16 crossings (required at 7.142 ns only). Then 3 lone
       triggers 221 crossings apart.
     - the 3 lone triggers
   * - ``overlap_wrap``
     - ``LATENCY`` 100, ``WINDOW`` 71, ``SETTLE`` 56, ``AGE_LIMIT`` 130.
       Partitions 1 to 3 at a steady rate, lone triggers 131 crossings
       apart until the derandomizer is full, then triggers A, B 8 crossings
       later and C 62 after A, with partition 0 hit only in the stamps
       between A's window and B's. Partition 0 holds B's end word until
       B's window start is more than 255 crossings old. Two rounds. Row H1
       of "Grayling-EOC design review".
     - none, but no hit of B may go out with C
   * - ``random_completeness``
     - 40 seeds per period over the legal settings: ``WINDOW`` 1 to 71 and
       ``SETTLE`` 56 to 127 - ``WINDOW``, each weighted to its reset value
       and its ends, ``LATENCY`` 0 to the largest that leaves an
       ``AGE_LIMIT`` of 1, weighted to 100, to 0 to 20 and to its top,
       and ``AGE_LIMIT`` at its top, at 120 or more where legal, at random
       or in its upper half. One seed in eight takes the reset settings.
       Merge 0 of partition 0 fully saturated in half the seeds, other
       double columns of partitions 0 and 1 at random, partitions 2 and 3
       at random rates, 4 to 8 triggers with gaps of 1 to 12, up to
       ``AGE_LIMIT`` or beyond it.
     -

The lone trigger of ``c1_lone_after_fill`` reads the words from its window
start to the last wait plus ``SETTLE``, and the bench prints when partition
0 sent its end word. On release 2.1 that was 72 crossings after each lone
trigger, 15 before the age limit. On release 1.2 it was 91 and 87
crossings after, 4 past and 0 before the age limit by the bench's count,
which runs up to a crossing ahead of the design's ``bx_now``, so both
lone triggers end truncated there. The first patch ended them 84 and 87
crossings after: a scan that starts after its moved end has passed reads
to the live write pointer (review row H2). The load leaves
room to the age limit at 7.142 ns only, so the run requires the
untruncated end there and allows truncation at 8.474 ns.

In ``long_fill`` the pair holds the release at the first window's start,
and merge 0 stalls from the fill until the first trigger reaches its age
limit: 85 to 103 crossings at 7.142 ns and 59 to 76 at 8.474 ns. The hits
waiting in the matrix are then written with stamps as far behind. With
``WINDOW + SETTLE`` at 125, a word stamped 129 to 131 crossings before
the lone trigger's window start looks stamped past its end to the 8-bit
compare of the stamp rule. At 7.142 ns every lone scan met 10 or 11 such
words. At 8.474 ns a stall cannot last much longer, because a window start
is at most 230 crossings old and a buffer holds 173 crossings of words, so
only rounds 0 and 4 met one such word each. The bench requires such words
at 7.142 ns only. Releases 1.1 and 2.0 stop the scan at the first of them
and end the lone trigger untruncated without the hits of its window.
Release 2.0 did so in all 6 rounds, release 1.1 in round 4, the only round
in which its scan met such a word. Releases 1.2 and 2.1 read on and send
every owed hit.

In ``full_hold`` buffer 0 reaches 512 words on releases 1.1 and 2.0 while
the first trigger holds the release, the release never moves again, and
the run ends with requests waiting in the matrix and captured hits never
written. Releases 1.2 and 2.1 stop at 511 words, the merge waited in
94 consecutive crossings at 7.142 ns, and the matrix drained and the
three lone triggers ended complete. At 8.474 ns a buffer holds 173
crossings of words, so it fills at about T + 151 while the first trigger's
scan reaches its end moment at about T + 132. On release 1.2 the merge
waited in only 13 consecutive crossings, so the run checks the drain and
the later triggers there without the hold. Release 1.1 still reaches it
(82 crossings and 512 words), probably through its known fault "Idle
buffer holds the release", since merge 1 is idle in this load. That was
not traced.

Results
-------

The table gives owed hits left unsent of the owed hits checked, with the
triggers that had a truncated end word, from ``make eco2-faults-before``
and ``make eco2-faults``. Releases 1.2 and 2.1 were built from the RTL
patch of commit 4b3141f, the smaller mechanism, with the bench of commit
2e6c964. "512" marks a run in which a buffer held 512 words,
"older window" counts the hit words that the model fails as sent twice or
sent with the wrong trigger, and "matrix stuck" a run that ended with
requests waiting in the matrix.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1, 8.474 ns
     - 2.0, 7.142 ns
     - 1.2, 8.474 ns
     - 2.1, 7.142 ns
   * - ``one_merge``
     - fails (0 of 377, 0 of 16; 512)
     - fails (194 of 448 lost, 0 of 16; 512)
     - passes (0 of 377, 0 of 16)
     - passes (0 of 448, 0 of 16)
   * - ``deep_latency``
     - fails (66 of 86 lost, 13 of 16; 512)
     - fails (220 of 254 lost, 11 of 16; 512)
     - passes (nothing owed, 16 of 16)
     - passes (nothing owed, 16 of 16)
   * - ``one_merge_small``
     - fails (0 of 48, 0 of 2; 512)
     - fails (11 of 56 lost, 0 of 2; 512)
     - passes (0 of 48, 0 of 2)
     - passes (0 of 56, 0 of 2)
   * - ``one_merge_latency``
     - fails (3 of 47 lost, 0 of 2; 512)
     - fails (28 of 56 lost, 0 of 2; 512)
     - passes (0 of 47, 0 of 2)
     - passes (0 of 56, 0 of 2)
   * - ``deep_latency_small``
     - fails (nothing owed, 3 of 3; 512)
     - fails (23 of 28 lost, 2 of 3; 512)
     - passes (nothing owed, 3 of 3)
     - passes (nothing owed, 3 of 3)
   * - ``c1_lone_after_fill``
     - fails (39 of 86 lost, 2 of 6; 512)
     - fails (46 of 102 lost, 2 of 6; 512)
     - passes (0 of 47, 4 of 6)
     - passes (0 of 45, 4 of 6)
   * - ``derandomizer_wait``
     - passes (0 of 142, 37 of 40)
     - fails (0 of 138, 17 of 20; 512)
     - passes (0 of 142, 37 of 40)
     - passes (0 of 138, 17 of 20)
   * - ``fill_band``
     - fails (21 of 21 lost, 14 of 15; 512)
     - fails (56 of 140 lost, 9 of 15; 512)
     - passes (0 of 24, 14 of 15)
     - passes (0 of 28, 14 of 15)
   * - ``reset_ro_traffic``
     - passes (0 of 42, 0 of 2)
     - passes (0 of 55, 0 of 2)
     - passes (0 of 42, 0 of 2)
     - passes (0 of 55, 0 of 2)
   * - ``long_fill``
     - fails (6 of 303 lost, 8 of 18; 512, 11 older window)
     - fails (59 of 356 lost, 8 of 18; 512, 11 older window)
     - passes (0 of 89, 12 of 18)
     - passes (0 of 103, 12 of 18)
   * - ``full_hold``
     - fails (0 of 4, 1 of 5; 512, 4 older window, matrix stuck)
     - fails (0 of 4, 1 of 5; 512, matrix stuck)
     - passes (0 of 13, 1 of 5)
     - passes (0 of 8, 2 of 5)
   * - ``overlap_wrap``
     - fails (nothing owed, 18 of 18; 512, 111 older window)
     - fails (nothing owed, 18 of 18; 512, 111 older window)
     - passes (nothing owed, 18 of 18)
     - passes (nothing owed, 18 of 18)
   * - ``random_completeness``
     - 32 of 40 seeds fail, 303 of 3,501 lost in 8 seeds, 182 of 228, 512 in 32 seeds, 1,189 older window in 11 seeds, matrix stuck in 3
     - 31 of 40 seeds fail, 93 of 6,100 lost in 3 seeds, 173 of 232, 512 in 31 seeds, 766 older window in 10 seeds, matrix stuck in 4
     - 0 of 40 seeds fail, 0 of 2,614, 203 of 235
     - 0 of 40 seeds fail, 0 of 5,017, 206 of 238

Releases 1.1 and 2.0 fail the occupancy check in every run that fills a
buffer, including ``one_merge``, ``one_merge_small`` and
``deep_latency_small`` on release 1.1 and ``derandomizer_wait`` on release
2.0, which keep their owed hits. A typical completeness failure, from
``one_merge_latency`` on release 2.0::

   ERROR at 14153.2 ns, owed: trigger at crossing 408 (window 298..305) ended partition 0 untruncated without hit c6 r4 px0 stamp 298, written at crossing 382 after 44.0 crossings of waits

The model's own exact set passes some of these runs, because the missing
hits were captured late. They were captured late only because merge 0
waited on its full buffer, which ECO 2 no longer counts against
``SETTLE``.

Overlapping windows
-------------------

An earlier revision of the RTL patch (sha256 983c00d2e36a...) failed
``long_fill`` and 10 and 7 seeds of ``random_completeness`` on releases 1.2
and 2.1, all in one way, with no owed hit lost. Each failure was a hit word that a later trigger
sends although its stamp lies in an older trigger's window. The model
reports it as ``hit_identity`` when the older trigger had sent it, and as
``hit_window`` when the older trigger had ended truncated before reaching
it. Either way it breaks the first rule of "Grayling-EOC interface",
section Trigger matching: a hit goes out at most once, with the oldest
accepted trigger whose window holds its stamp.

The matcher keeps a record of the last ended window (``previous_start_q``
with a valid bit), so that the next head neither sends nor loses a word of
that window, and drops it once the window start is 224 crossings old. The
next head can still be scanning then. Its own window start can be up to
``LATENCY + AGE_LIMIT`` (at most 230) crossings old while it is open, and
it starts up to ``WINDOW`` - 1 crossings after the older window, so the
older start can be up to 300 crossings old. Once the record is dropped,
the head takes the words of the overlap for its own. The fault needs
overlapping windows and ``LATENCY + AGE_LIMIT`` plus the spacing of the
two triggers above 224, which the random draw reaches with large windows
at ``LATENCY + AGE_LIMIT`` of 190 and more. Releases 1.1 and 2.0 have the
same record and fail in the same way wherever their loads reach it. The
final patch takes the overlap when a head starts, so that it no longer ages
("Grayling-EOC interface", section Overlapping windows), and with it every
run passes on releases 1.2 and 2.1.

In every run of all four releases, each such word was sent when the older
window's start was at least 222 crossings old by the bench's count (which
leads ``bx_now`` by up to a crossing), and none earlier. Runs that
deadlocked on release 1.1 or 2.0 are the exception, because hits went out
there laps late. A scratch trace of partition 0's matcher on release 2.1
(``random_completeness`` seed 33 at 7.142 ns, ``LATENCY`` 100, ``WINDOW``
58, ``SETTLE`` 69, ``AGE_LIMIT`` 90) shows the record dropped while the
trigger at crossing 244 scans the overlap with the truncated trigger at
202. It was taken on the previous revision of the RTL patch (sha256
5beadbaa515d...), which differs only in when a caught-up buffer stops
holding the release, and the final patch fails that seed with the same
first word::

   TRACE 7640000 crossing 295 bx_now 37 pop head 202 head_start 102 flushed 0 expired 1 truncated 1 prev_valid 0 prev_start 0
   TRACE 7668000 crossing 297 bx_now 38 start head 244 head_start 144 prev_valid 1 prev_start 102
   TRACE 8525000 crossing 331 bx_now 72 send b0 head 244 word 00be406 stamp 144 prev_valid 0 prev_start 102 prev_off 42 win_off 0
   ERROR at 11272.1 ns, hit_window: frame 1 carries hit 100be406 that the older frame 0 owns

At ``bx_now`` 72 the window start 102 is 226 crossings old. The seeds that
failed with that revision, with their first word:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Seed
     - ``LATENCY``, ``WINDOW``, ``SETTLE``, ``AGE_LIMIT``
     - Sent twice
     - Sent instead of lost
     - Older-window words (oldest age at send)
     - First word
   * - 8.474
     - 2
     - 100, 68, 59, 130
     - 5
     - 0
     - 5 (up to 242)
     - ``1ebdad4c``
   * - 8.474
     - 10
     - 104, 48, 66, 126
     - 38
     - 0
     - 38 (up to 263)
     - ``166fee9c``
   * - 8.474
     - 11
     - 100, 56, 56, 118
     - 87
     - 39
     - 126 (up to 255)
     - ``1e8b74f3``
   * - 8.474
     - 14
     - 157, 64, 63, 73
     - 1
     - 58
     - 59 (up to 295)
     - ``190f75bd``
   * - 8.474
     - 19
     - 215, 59, 68, 11
     - 3
     - 69
     - 72 (up to 270)
     - ``18c662b6``
   * - 8.474
     - 26
     - 100, 71, 56, 130
     - 4
     - 0
     - 4 (up to 244)
     - ``1be31cff``
   * - 8.474
     - 31
     - 196, 63, 64, 34
     - 37
     - 0
     - 37 (up to 267)
     - ``1a9ca7d6``
   * - 8.474
     - 33
     - 165, 71, 56, 65
     - 25
     - 83
     - 108 (up to 287)
     - ``182fd3f3``
   * - 8.474
     - 37
     - 222, 36, 90, 8
     - 0
     - 60
     - 60 (up to 260)
     - ``18e425c7``
   * - 8.474
     - 40
     - 100, 59, 68, 130
     - 63
     - 0
     - 63 (up to 265)
     - ``1bd471ac``
   * - 7.142
     - 5
     - 78, 68, 57, 152
     - 12
     - 0
     - 12 (up to 239)
     - ``182aaff3``
   * - 7.142
     - 14
     - 7, 62, 56, 183
     - 0
     - 7
     - 7 (up to 243)
     - ``118acdd4``
   * - 7.142
     - 16
     - 100, 66, 59, 130
     - 71
     - 6
     - 77 (up to 254)
     - ``1c5920fc``
   * - 7.142
     - 20
     - 183, 8, 119, 47
     - 2
     - 0
     - 2 (up to 240)
     - ``1be8a620``
   * - 7.142
     - 21
     - 172, 62, 65, 58
     - 20
     - 94
     - 114 (up to 270)
     - ``1e0e68f4``
   * - 7.142
     - 33
     - 100, 58, 69, 90
     - 0
     - 21
     - 21 (up to 235)
     - ``100be406``
   * - 7.142
     - 36
     - 100, 70, 56, 95
     - 0
     - 46
     - 46 (up to 251)
     - ``1027ab42``

With that revision ``long_fill`` failed in rounds 1 and 4 only, whose
pairs are 12 crossings apart and so overlap by 3 crossings of a
15-crossing window. The first trigger of the pair stays open until its
age limit, when its window start is 230 crossings old, and the second
sent again words stamped in the overlap: 7 at 7.142 ns (stamps 665, 666,
2274 and 2275, the first ``134be65b``) and 2 at 8.474 ns (``13df2681``
and ``13a4b8d3``). The rounds with pairs 4 apart overlap too and did not
fail, and pairs 20 apart do not overlap. The first fix of the overlap
took the span of the older window one crossing short when a head started
in a strobe cycle, and seeds 9 and 36 at 8.474 ns then lost a hit each,
which the final patch corrects.

Loads that pass on 1.1 and 2.0
------------------------------

Only ``reset_ro_traffic`` passes on both releases, and ``derandomizer_wait``
on release 1.1. They stay, because they hold the rule on release 1.2 and
2.1. ``reset_ro_traffic`` covers a fault that only a stored last wait can
have (row C5 of "Grayling-EOC design review"), which releases 1.1 and 2.0
do not store.

Run times
---------

Building the bench takes most of each target, about 4 minutes a copy
on 4 threads. ``make eco2-faults`` took 8 min 15 s and ``make
eco2-faults-before`` 8 min 53 s and 9 min 16 s in two runs, each for both copies, on a machine shared with
other jobs (load average 14 to 45). The 51 runs of one copy take 10 to
12 s, four at a time, so the added runs and seeds cost little.

Weak and unchecked
------------------

- Many end words are truncated, which the rule allows, so the completeness
  check has little to hold there. On releases 1.2 and 2.1 about 87% of
  the random triggers have a truncated end word, every trigger of
  ``deep_latency`` and ``deep_latency_small`` does, and so does nearly
  every partition 0 end word of ``fill_band`` and most of the full-rate
  part of ``derandomizer_wait``.
- ``long_fill`` reaches the words that wrap past the window only barely at
  8.474 ns (one word in 2 of 6 rounds), and its bench check for them
  applies at 7.142 ns only. ``full_hold`` does not reach its hold at
  8.474 ns. The random draw at 8.474 ns did reach the 512-word deadlock on
  release 1.1 (seeds 3, 22 and 27).
- The owed rule is looser than the design's by 2 crossings, so a loss of a
  hit that trailed its stamp by more than ``SETTLE`` - 2 crossings, less
  its waits, is not caught.
- The sorting of older-window words uses the bench's crossing count at the
  partition port and a threshold of 222, 2 below the record's age of 224,
  so it cannot tell a word sent at an age of 222 or 223 for another
  reason. It explains every such word in these runs, and only the seed 33
  trace reads the matcher itself.
- The random seeds see different loads on each release, because the design's
  timing decides which hits are captured when, so the columns compare the
  same settings and stimulus seeds rather than the same hits.
- ``random_completeness`` needs no lower bound on ``LATENCY``, and draws
  from 0. No run clears the crossing counter, so the flushed end word is
  not exercised.
- The staging depth of 3, ``rst_bx_n`` and ``rst_link_n`` were not run.
  No netlist was simulated.
