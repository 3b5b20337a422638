Grayling-EOC releases
=====================

Release 2.0
-----------

Release 2.0 is commit 426cfe0, the speed grade G140: release 1.1's
function with ``clk_ro`` at 140 MHz (7.142 ns) at the slow corner, both
levels synthesized and laid out afresh. A double column can deliver
35 Mhits/s and a partition absorb 280 Mhits/s. Releases 1.0 and 1.1 still
build and sign off from the same commit with their verdicts. Every result
below was made from that commit on a clean checkout (``runs/release.rst``).

The grade's partition is signed off, also under the release bars, and its
top ends open on the two items that the sign-off command cannot judge at a
top, as release 1.1's does. A first candidate of this release (97fdfa9)
ended open on a fault of the locked testbench's reference model, which
credited a sent hit to an older captured hit of the same content. At 3.5
cycles a crossing saturated regions repeat their 8-bit stamps exactly 256
crossings apart, so the fault showed only at the grade's ratio. The lock
now holds the corrected model (commit 556960b), the design did not change,
and the bench, gate simulation, coverage and mutants run inside the grade's
own configurations (``runs/g140_function.rst``).

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - ``clk_ro`` 7.142 ns, setup uncertainty 0.215 ns, in
       ``constraints/*_g140_func.sdc``
     - The grade's clock
   * - Every crossing bound at 7.0 ns, each with its reason (the plan's
       table of crossing bounds)
     - At 7.142 ns an 8 ns bound lets a Gray pointer change twice (G1)
   * - The partition's budgets toward the top at 3.5 ns
     - Half the period each side
   * - The partition 286 rows tall (1460.64 x 1088.64 um), the top 15.12 um
       taller (5962.08 x 2003.40 um); width, pins and pin order kept
     - In 1.1's 282 rows the grade's cells came to 53.09%, outside 51% to
       53%; 286 rows is the least that gives 52% (51.98% routed)
   * - Route, ECO and finish stages extract as sign-off does
     - The platform's via resistance made the flow's slack differ from
       sign-off's
   * - No RTL change
     - No path report of the grade called for one (``runs/g140.rst``)
   * - The scan-rate bench (``tests/bench/eoc_scan_rate_tb.sv``) beside the
       regression bench, in the grade's sign-off and in CI
     - It catches a slower re-read in either buffer, which the other
       benches missed (``runs/g140_regress.rst``)
   * - The grade's placed partition proved equal to its RTL in CI
     - As release 1.0's is

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole sign-off (``make -j3 signoff``)
     - Setup / hold
   * - ``eoc_partition_g140``
     - SIGNOFF PASS, and SIGNOFF PASS under ``--release``
     - +0.348 / +0.116 ns
   * - ``eoc_top_g140``
     - SIGNOFF OPEN on the two tool rows alone
     - +0.203 / +0.142 ns
   * - ``eoc_partition_eco1``, ``eoc_partition`` (1.1, 1.0)
     - SIGNOFF PASS, as released; ``eoc_partition_eco1`` also under
       ``--release``, which release 1.1 never ran
     - as released
   * - ``eoc_top_eco1``, ``eoc_top`` (1.1, 1.0)
     - SIGNOFF OPEN on the two tool rows, as released
     - as released

On the grade's top the locked bench catches 29 of 30 mutants and 18 of 20 in
control logic, and with the regression and scan-rate benches 30 of 30 and
19 of 20. The partition's draw is 30 of 30 and 19 of 20. Coverage is 100%
of lines and 99.4% of branches at the top, 99.5% in the partition. The
project's own checks pass on the grade: flat timing across both levels in
every mode at slow and fast (worst setup +0.203 ns, worst hold +0.069 ns),
``clk_ro`` insertion 2.876 ns and skew 0.299 ns at slow, hold buffers 0.82%
and 2.01%, channels 39.84 um, utilization 51.98%, scan shift through all 20
chains, and the four-state reset check.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - Idle buffer holds a lone trigger's release
     - at 7.142 ns 4 saturated double columns on one merge, two lone
       triggers, lose 9 of 26 hits untruncated; in release 1.1 at
       ``LATENCY`` 110 and more
     - Traced to ``checked_left_q`` (specification, Known faults of the
       grade). A fix of one gate is proposed in ``g140/fixes/``; the grade
       keeps 1.1's function.
   * - Start note older than the record
     - from ``LATENCY`` 126 with a saturated partition, at both periods
     - Traced to the 128-crossing record. A fix of two gates is proposed.
       Both fixes together fail the locked ``late_quiet`` run, which the
       next release must settle with the testbench's owners.
   * - ``eoc_top_g140``: ``parasitics`` and ``electrical:port_buffers``
     - 3,300 matrix ports without top-level wire or buffer
     - As at release 1.0: the ports meet the partitions' pins by abutment.
       Tried again with signoff 1.6d; the floorplan check and the
       partition's own items stand in.
   * - Margin of a saturated scan to the age limit
     - 2.7 crossings at 7.142 ns
     - As at 1.1, the reads take most of the age limit.

Hand-off
~~~~~~~~

``make handoff`` builds the grade's views into ``build/g140/handoff``
beside release 1.1's, and its ``MANIFEST.tsv`` opens with ``# databases:
speed grade G140 of release 1.1, clk_ro at 140 MHz``: 30 files, the SDC
of every mode at the grade's period among them, and the comparison of the
top timed over the partition's Liberty with flat timing.


Release 1.1
-----------

Release 1.1 is commit e6a54f2. It is release 1.0 with ECO 1 laid
into its routed databases: a saturated partition now sends every in-window
hit of a trigger at the reset settings, as "Grayling-EOC interface"
promises, and the specification states the masking rule that the bench
asserts. The RTL, testbench and scripts of 1.0 are unchanged, so
``make signoff`` still rebuilds 1.0 first, and the ECO's patches in ``eco/``
apply to a copy. Every result below was made from that commit on a clean
checkout (``runs/release.rst``).

The block is not signed off. Both levels of 1.0 and of ECO 1 reach the
verdicts of 1.0: the partitions SIGNOFF PASS, the tops SIGNOFF OPEN on the
two items that the sign-off command cannot judge for ports joined by
abutment.

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - The matcher starts a scan at its 8-crossing write-pointer note before
       the window's first write, and stops it at the first word written
       after the window end plus ``SETTLE`` (each stored word carries the
       low bits of its write crossing)
     - 1.0 read up to 15 crossings of words too early and 7 too late, and
       truncated every trigger over a saturated partition at 80 crossings
       with as few as 31 of 48 hits sent
   * - Two in-window words wait per buffer for the hit port
     - Both buffers find their windows at once, and each word that found
       the single slot taken was read again
   * - ``AGE_LIMIT`` resets to 87
     - The reads alone take 66 crossings; 87 is the most that the
       comparison rule allows at the reset settings
   * - A trigger alone in its queue lets the buffers release behind its
       scan; other retired heads hold the release pointer
     - Review items E2 and E6: a full buffer silently cost the next
       trigger its hits, and a 232-crossing note could read as ahead
   * - The latency buffers take no word before the first crossing after a
       reset
     - Review item E1
   * - The specification states that a masked column records requests until
       its clock stops and serves them as discarded grants in arrival order
     - The clock gate cannot stop mid-handshake; the bench asserts it

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole sign-off (``make -j3 signoff``)
     - Setup / hold
   * - ``eoc_partition_eco1``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` and ``goals`` among them
     - +0.354 / +0.104 ns
   * - ``eoc_top_eco1``
     - SIGNOFF OPEN on ``parasitics`` and ``electrical``, 29 checks passed
     - +1.215 / +0.113 ns
   * - ``eoc_partition`` (1.0)
     - SIGNOFF PASS, as at release 1.0
     - +1.692 / +0.125 ns
   * - ``eoc_top`` (1.0)
     - SIGNOFF OPEN on the same two items, as at release 1.0
     - +1.266 / +0.115 ns

The project's own checks pass on both releases. On ECO 1: flat timing
across both levels in every mode at slow and fast (worst setup +0.354 ns,
worst hold +0.080 ns), ``clk_ro`` insertion 2.826 ns and skew 0.408 ns at
slow, hold buffers 0.61% and 2.77%, channels 39.84 um, utilization 52.98%,
scan shift through the top's 20 chains and the partition's 4, and the
four-state reset check. The release bars (``--release``) were not run for
1.1; they allow nothing open, so the tops would fail them on the two tool
rows as at 1.0.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - ``eoc_top`` and ``eoc_top_eco1``: ``parasitics`` and
       ``electrical:port_buffers``
     - 3,300 matrix ports without top-level wire or buffer
     - As at release 1.0: the ports meet the partitions' pins by abutment.
       Tried again with signoff 1.6d; the floorplan check and the
       partition's own items stand in (``signoff/pending``).
   * - Margin of a saturated scan to the age limit
     - about 1.6 crossings
     - The reads alone take 66 crossings, and 87 is the most that the
       comparison rule allows at the reset settings.
   * - Review items E6 and E7
     - fixed, covered by the review's own runs only
     - No bench run yet exercises a 232-crossing note or a head held for
       credit over 128 crossings.

Hand-off
~~~~~~~~

``make handoff`` builds the same views as at 1.0 from the ECO'd databases,
and ``MANIFEST.tsv`` opens with the line ``# databases: ECO 1 on release
1.0``. On the clean checkout it made 29 views in 4 minutes, and ``make
handoff-abstract`` added the comparison of the top timed over the
partition's Liberty with flat timing (``runs/release.rst``). The keep-out
check of the top's LEF passed.

Release 1.0
-----------

Release 1.0 is commit cf37de8. It holds the RTL frozen at 7b657e4, the
testbench, the constraints of every mode, the layout flow of both levels
and the hand-off build. Every result below was made from that commit on
clean checkouts (``runs/release.rst``).

The block is not signed off. The partition passes the sign-off command's
release bars, and the top fails them on two items that the command cannot
judge for ports joined by abutment.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run --release``
     - Whole sign-off (``make signoff``)
   * - ``eoc_partition``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS
   * - ``eoc_top``
     - SIGNOFF FAIL, 28 checks passed, failed ``parasitics`` and
       ``electrical``
     - SIGNOFF OPEN on the same two items, listed in ``signoff/pending``

The project's own checks pass at both levels: flat timing across both
levels in every mode at slow and fast (worst setup +1.265 ns, worst hold
+0.119 ns), clock insertion and skew, hold-buffer area, channels,
utilization (52.00%), scan shift through all 20 chains, the four-state
reset check, and the floorplan and scan targets.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Reason
   * - ``eoc_top`` ``parasitics``
     - 3,300 of 14,427 loaded nets have no parasitics, at each corner
     - The matrix ports meet the partitions' pins by abutment, as the
       requirements place the partitions against the north edge, so there
       is no top-level wire to extract. The command skips such nets only at
       pads. The floorplan check holds each port exactly on its
       partition's pin, and the partition's own ``parasitics`` check
       passes.
   * - ``eoc_top`` ``electrical:port_buffers``
     - 3,300 ports meet logic with no buffer at the top
     - Each port is buffered at its pin inside the partition, which the
       partition's own ``port_buffers`` item passes. The top cannot see
       inside a hardened block.
   * - Age limit at full rate
     - a saturated partition sends 46 or 47 of 48 in-window hits before
       its trigger is truncated at 80 crossings
     - "Grayling-EOC interface" says that the reset values cover a scan at
       the full write rate. The RTL needs about 78 crossings for one buffer
       alone and more when both share the output. The RTL's reset value or
       the specification must change (``runs/mutants.rst``).
   * - Masked column wording
     - requests that reach a masked column before its clock stops are
       recorded in arrival order
     - The specification says that requests to a masked column are
       ignored. It must say which behaviour is meant.

Not run: density checks at either level, and the kit's extra DRC rules at
the top.

Hand-off
~~~~~~~~

``make handoff`` builds the views into ``build/handoff`` and lists them in
``MANIFEST.tsv`` with their sizes, SHA-256 sums, stages and commit. "Grayling-EOC
integration notes" say which view to use at which corner.

.. list-table::
   :header-rows: 1

   * - View
     - ``eoc_partition``
     - ``eoc_top``
   * - GDS
     - alone
     - merged with its partitions and SRAMs
   * - LEF abstract
     - pins, supply pins, obstructions
     - pins, supply pins at the south edge and on TopMetal2, obstructions,
       the monitor keep-out open
   * - Liberty
     - slow, typ, fast
     - slow, typ, fast
   * - Verilog netlist
     - with and without supply pins
     - with and without supply pins
   * - SPEF
     - slow, typ, fast
     - slow, typ, fast
   * - SDC
     - func, shift, capture
     - func, shift, capture
   * - Reports
     - hold buffers, 0.64% of cell area
     - hold buffers, 2.75% of cell area; keep-out check; the top timed
       over the partition's Liberty against flat timing
