ECO 1: a saturated partition sends every in-window hit
======================================================

Release 1.0 truncated every trigger over a saturated partition at the reset
settings, where "Grayling-EOC interface" promised that the reset values
cover a scan at the full write rate. ECO 1 makes that true. It changes the
trigger matcher and the latency buffers of the partition and the reset value
of ``AGE_LIMIT`` at the top, as patches in ``eco/`` that make applies to a
copy of the 1.0 sources, laid into the routed 1.0 databases of both levels
by the ECO stage in ``flow/eco/``.

Failing run before the fix
--------------------------

The bench patch adds the ``saturated`` run: every double column of a
partition saturated, the reset settings, and single triggers at least
``AGE_LIMIT`` crossings apart at several phases of the crossing count.
``make eco1-bench-before`` applies it alone to the 1.0 RTL and model. Every
trigger ends truncated::

   saturated partition 0, trigger at crossing 208 (0 modulo 16): 42 of 48 in-window hits sent, truncated 1
   saturated partition 0, trigger at crossing 32 (0 modulo 16): 39 of 48 in-window hits sent, truncated 1
   saturated partition 0, trigger at crossing 232 (8 modulo 16): 48 of 48 in-window hits sent, truncated 1
   saturated partition 0, trigger at crossing 83 (3 modulo 16): 35 of 48 in-window hits sent, truncated 1
   saturated       1.01 s  BENCH FAIL

The other 11 runs pass on 1.0. The ``workload`` run had allowed truncation
in its saturated partition, which hid the loss. It now asserts the
specification's rule instead: a trigger accepted at least ``AGE_LIMIT``
crossings after the previous one is not truncated and sends every in-window
hit that was captured in time.

Cause
-----

``make eco1-scan-cost`` measures the scan with a run that reads the
matcher's own signals (a measurement beside the bench, which never reaches
inside the design). One trigger every 96 crossings over 16 phases, reset
settings:

.. list-table::
   :header-rows: 1

   * - Load
     - 1.0 reads a buffer
     - 1.0 crossings
     - 1.0 truncated
     - ECO 1 reads a buffer
     - ECO 1 crossings
     - ECO 1 truncated
   * - One buffer at the full rate
     - 212 to 236
     - 74.9 to 81.4
     - 6 of 16
     - 198 to 219
     - 68.8 to 75.9
     - 0 of 16
   * - Both buffers at the full rate
     - 235 to 236 (cut off)
     - 81.0 to 81.4
     - 16 of 16
     - 218 to 243
     - 75.9 to 84.1
     - 0 of 16

The specification counted ``(WINDOW + SETTLE) * 2.95`` = 189 reads. Three
things added to that in 1.0:

- The scan started at the release pointer, which moves in steps of 16
  crossings, so it read up to 15 crossings (44 words) that no window word
  can be in.
- It ended at the write pointer noted at the first 8-crossing step after
  the end moment, up to 7 crossings (20 words) too late.
- Both buffers find their windows at the same time and share one hit port.
  A word that found its 1-entry output slot taken was read again, and each
  such rewind cost about 4 cycles: 8 to 12 a buffer in each saturated
  scan.

The words that a scan must read span ``WINDOW + SETTLE + 3`` crossings at
the least (a word can be written 2 crossings before its stamp's crossing
arrives), 195 words, which alone take 66 of the 80 crossings. The rule that
truncates a trigger 124 crossings past its window end plus ``SETTLE`` caps
``AGE_LIMIT`` at 87 with the reset ``LATENCY``, ``WINDOW`` and ``SETTLE``.

Where the fix belongs
---------------------

Probes of variants of the matcher during the design of the patch (same 16
phases, both buffers at the full rate; the final patch is in the table
above):

.. list-table::
   :header-rows: 1

   * - Matcher
     - Longest scan (crossings)
     - Partition area after synthesis
   * - 1.0 (age limit 80)
     - 81.4, every trigger truncated
     - 823,487 um2
   * - start at an 8-crossing note, end at the write crossing, 1-entry slot, age limit 87
     - 88.1, 7 of 16 truncated
     - not synthesized
   * - the same with a 2-entry output queue
     - 83.1
     - 832,817 um2
   * - notes every 4 crossings, 8-entry queues, age limit 80
     - 75.9
     - 894,319 um2

The matcher alone could make the claim true only with notes every 4
crossings and 8-entry output queues, which add 70,800 um2 to a partition
sized at 52% utilization: 57.7% after layout, against the plan's window of
51% to 53%, with the outline frozen. No matcher of the partition's size
fits the scan into 80 crossings, because 66 of them are the reads
themselves. We therefore put the fix in both places. The matcher starts at
its own 8-crossing note before the window's first write, stops at the first
word written after the end moment (each stored word carries the low bits of
its write crossing), and queues two in-window words a buffer; the top's
``AGE_LIMIT`` resets to 87, the most that the comparison rule allows at the
reset settings.

The design review of the change (``doc/design_review.rst``, E1 to E7)
found two losses that the first version had, and two in its fixes. Words
written after a ``clk_ro`` reset before the first crossing carried write
crossing 0 and cut the next scan short (E1): the buffers now take no word
until the first crossing.
And a long saturated scan held the release pointer at its window start, so
the buffers filled about 60 crossings in and the hits of a trigger 115 to
125 crossings later came after its end moment (E2): a lone scan now lets
the buffers release behind it, up to the crossing of the last word that
both buffers have checked. The second review found that the rule for a
retired head could name a note more than 512 words behind the release
pointer, which the buffer took for one ahead (E6, a rule that 1.0 already
had, reachable with ``LATENCY`` 69 or less by the review's arithmetic and
not simulated on 1.0), and that the comparison that keeps the release
behind a trigger accepted now could wrap when a head waits for credit more
than 128 crossings (E7). A retired head now holds the release pointer unless
it follows its own scan, and both points are measured from the scan's start
note. E1 and E2 are covered by bench runs, E6 and E7 by the review's own
runs only.

The patch
---------

- ``eoc_latency_buffer``: bits 31:26 of each stored word hold ``bx_now[5:0]``
  of its write (constant bits of a hit word otherwise); no word is taken
  before the first crossing after a reset.
- ``eoc_trigger_matcher``: start note looked up through the record's
  existing multiplexer in the first cycle of START; a count of crossings
  left to the end moment per buffer from the low 4 bits of each word's write
  crossing; a 2-entry output queue per buffer; release following a lone
  scan; a retired head holds the release pointer.
- ``eoc_pkg``: ``RESET_AGE_LIMIT`` 87.
- The model's reset value follows (``eco/eco1_model.patch``).

Area
----

The outline is frozen, so every cell of the patch raises the partition's
utilization from 52.00%, against the plan's window of 51% to 53%. The first
complete patch synthesized 9,300 um2 larger and laid out at 52.95%. The
fixes of the review added about 1,000 um2 more and took the layout to
53.04 to 53.10% with their first timing (a 50-gate path from the counts to
the release crossing, repaired at -1.08 ns). Registering the lagging
buffer's count, starting the counts from the registered window start, and
counting with 4 low bits of the write crossing and 7 bits of crossings left
(at a span of 128 or more the count is not used) brought the partition back
to 52.98% with no area recovery needed. The ECO stage can still make
release cells smaller in place where their paths keep 0.3 ns of setup
slack; the final run did not need it.

ECO stage
---------

``make eco1-layout eco1-verify`` on the routed 1.0 databases, 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eoc_partition``
     - ``eoc_top``
   * - Changed endpoints (formal comparison)
     - 182, with 161 new registers and 66 gone
     - 15: ``u_config.age_limit[2:0]`` and the partitions' pins they feed
   * - Cells added / removed / resized / moved
     - 1,812 / 1,040 / 3 / 0
     - 56 / 27 / 5 / 0
   * - Nets rerouted
     - 2,915
     - 103
   * - New clock leaves
     - 41 for the 161 new registers
     - none
   * - Router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - Utilization
     - 52.98% (1.0: 52.00%)
     - 4.74%
   * - Hold-buffer share
     - 0.61% (none added)
     - 2.70% (134 um2 added)
   * - Layout against ECO 1's netlist, functional mode
     - 18,935 endpoints, 0 not proved
     - 10,473 endpoints, 0 not proved

The ECO stage times on the parasitics that sign-off uses: the kit's cut
resistance and corner capacitance, as the partition's views do. The flow's
own route and repair extraction still takes the platform's via resistance
in release 1.0; the ECO stage corrects that for its own timing.

The ECO stage's slack on the final partition against sign-off's on the same
database (``signoff run signoff/eoc_partition_eco1.toml``):

.. list-table::
   :header-rows: 1

   * - ``eoc_partition``
     - ECO stage
     - Sign-off
   * - Worst setup, all modes and corners
     - +0.267 ns (func, slow)
     - +0.354 ns
   * - Worst hold
     - +0.104 ns (fast)
     - +0.104 ns

The ECO stage reads 87 ps pessimistic on setup and equal on hold. On the
first partition ECO, before the review's fixes, the two read +0.049 and
+0.173 ns.

Frozen figures and goals
------------------------

The ECO configurations keep ports, pins, pin order and outline of 1.0 under
``[frozen]`` and carry the ECO's own targets as goals. The first targets
came from the ECO stage's counts. Sign-off counts every net whose wiring
differs, and the router also moves some wires of the nets beside a touched
one, so its count of rerouted nets came out at 4,203 in the partition
against the stage's 2,915 and a target of 3,000, and at 138 at the top
against 103 and 110. Both targets were raised before the release run, to
4,500 and 150, and say why.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``eoc_partition``
     - Goal
     - ``eoc_top``
     - Goal
   * - cells_added
     - 1,809
     - 1,850
     - 56
     - 60
   * - cells_removed
     - 1,040
     - 1,100
     - 27
     - 30
   * - cells_resized
     - 3
     - 10
     - 5
     - 10
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 4,203
     - 4,500
     - 138
     - 150

Before and after
----------------

Release 1.0 and ECO 1 from the clean-checkout run of the release commit
(``runs/release.rst``), hits and scans from ``make eco1-bench-before``,
``make eco1-bench`` and ``make eco1-scan-cost``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Saturated partition, reset settings: in-window hits sent
     - 35 to 48 of 48, every trigger truncated
     - 46 of 46 or 48 of 48, none truncated (14 triggers)
   * - Scan of a saturated partition, both buffers
     - cut off at 81.4 crossings (age limit 80)
     - 75.9 to 84.1 crossings (age limit 87)
   * - Partition setup / hold, sign-off
     - +1.692 / +0.125 ns
     - +0.354 / +0.104 ns
   * - Top setup / hold, sign-off
     - +1.266 / +0.115 ns
     - +1.215 / +0.113 ns
   * - Partition cells added / nets rerouted
     - n/a
     - 1,809 / 4,203
   * - Top cells added / nets rerouted
     - n/a
     - 56 / 138
   * - Partition utilization
     - 52.00%
     - 52.98%

Not checked
-----------

- E6 and E7 of the review are covered only by the reviewer's own runs
  (``wrap`` and ``lead``), not by the bench.
- The matcher has no formal model of its release rules; the review and the
  bench are the evidence.
- The bench's saturated run covers 9 of the 16 phases of the trigger
  crossing; ``make eco1-scan-cost`` covers all 16 with a run that reads the
  design's own signals.
- The margin of a saturated scan to the age limit is about 1.6 crossings.
- Clock slew was judged at the typical corner only, as sign-off does. In an
  earlier ECO run the stage's own reading at the slow corner was 207.7 ps,
  where the 1.0 tree itself reaches 199.2 ps.
